// Run engine of the tracker: error, step scaling, the seven rotations of one update and the
// norm correction of column 0 of Q between the two sweeps.
// A fixed table indexed by the run cycle issues one job to each of the two lanes and one
// power sum per cycle. A rotation element (one column of two R rows, or one row of two
// Q columns) uses both lanes. Its operands are registered in the lanes at the edge after
// its cycle, and its two outputs are written to the working copy four edges later.
module mdet_tracker_engine (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         active,
  input  logic         start,
  input  logic [6:0]   count,
  input  logic [95:0]  cand_y,
  input  logic [31:0]  cand_d,
  input  logic [15:0]  step,
  input  logic [927:0] factors,
  output logic [4:0]   write_a_entry,
  output logic [31:0]  write_a_value,
  output logic [4:0]   write_b_entry,
  output logic [31:0]  write_b_value
);

  // jobs
  localparam logic [4:0] JOB_NONE = 5'd0;
  localparam logic [4:0] JOB_ROT = 5'd1;
  localparam logic [4:0] JOB_DIAG = 5'd2;
  localparam logic [4:0] JOB_ERR0 = 5'd3;
  localparam logic [4:0] JOB_ERR1 = 5'd4;
  localparam logic [4:0] JOB_ERR2 = 5'd5;
  localparam logic [4:0] JOB_C23 = 5'd6;
  localparam logic [4:0] JOB_D23 = 5'd7;
  localparam logic [4:0] JOB_C12 = 5'd8;
  localparam logic [4:0] JOB_D12 = 5'd9;
  localparam logic [4:0] JOB_C01 = 5'd10;
  localparam logic [4:0] JOB_D01 = 5'd11;
  localparam logic [4:0] JOB_ROOT23 = 5'd12;
  localparam logic [4:0] JOB_ROOT123 = 5'd13;
  localparam logic [4:0] JOB_ROOT0123 = 5'd14;
  localparam logic [4:0] JOB_RHO = 5'd15;
  localparam logic [4:0] JOB_S2C = 5'd16;
  localparam logic [4:0] JOB_PHC = 5'd17;
  localparam logic [4:0] JOB_PHR = 5'd18;
  localparam logic [4:0] JOB_PHQ0 = 5'd19;
  localparam logic [4:0] JOB_PHQ1 = 5'd20;
  localparam logic [4:0] JOB_PHQ2 = 5'd21;
  localparam logic [4:0] JOB_PHQ3 = 5'd22;
  localparam logic [4:0] JOB_NRM0 = 5'd23;
  localparam logic [4:0] JOB_NRM1 = 5'd24;
  localparam logic [4:0] JOB_NRM2 = 5'd25;
  localparam logic [4:0] JOB_NRM3 = 5'd26;

  // power sums
  localparam logic [3:0] SQ_NONE = 4'd0;
  localparam logic [3:0] SQ_E2 = 4'd1;
  localparam logic [3:0] SQ_E3 = 4'd2;
  localparam logic [3:0] SQ_E1 = 4'd3;
  localparam logic [3:0] SQ_E0 = 4'd4;
  localparam logic [3:0] SQ_B2 = 4'd5;
  localparam logic [3:0] SQ_B0 = 4'd6;
  localparam logic [3:0] SQ_B1 = 4'd7;
  localparam logic [3:0] SQ_A0 = 4'd8;
  localparam logic [3:0] SQ_A1 = 4'd9;
  localparam logic [3:0] SQ_A2 = 4'd10;
  localparam logic [3:0] SQ_A3 = 4'd11;
  localparam logic [3:0] SQ_N0 = 4'd12;
  localparam logic [3:0] SQ_N1 = 4'd13;
  localparam logic [3:0] SQ_N2 = 4'd14;
  localparam logic [3:0] SQ_N3 = 4'd15;

  localparam logic [4:0] NO_ENTRY = 5'd31;
  localparam logic [1:0] SAT_NONE = 2'd0;
  localparam logic [1:0] SAT_16 = 2'd1;
  localparam logic [1:0] SAT_15 = 2'd2;
  localparam logic signed [15:0] ONE = 16'sd16384;
  // norm factor: unsigned, value / 2^15, at least 0.5; 1.0 when the error is zero
  localparam logic [15:0] NORM_ONE = 16'd32768;
  localparam logic [15:0] NORM_FLOOR = 16'd16384;
  localparam logic [4:0] NORM_SHIFT = 5'd15;

  // schedule
  // The table is looked up one cycle ahead and registered, so the operand selection starts
  // from flops rather than from the count.
  logic [6:0] next_count;
  logic [4:0] next_job_a;
  logic [4:0] next_job_b;
  logic [2:0] next_rotation;
  logic [2:0] next_element;
  logic [3:0] next_square_op;
  logic       next_norm_load;

  assign next_count = start ? 7'd1 : (active ? count + 7'd1 : 7'd0);

  always_comb begin
    next_job_a = JOB_NONE;
    next_job_b = JOB_NONE;
    next_rotation = 3'd0;
    next_element = 3'd0;
    next_square_op = SQ_NONE;
    next_norm_load = 1'b0;
    case (next_count)
      7'd1: {next_job_a, next_job_b} = {JOB_ERR0, JOB_ERR0};
      7'd2: {next_job_a, next_job_b} = {JOB_ERR1, JOB_ERR1};
      7'd6: {next_job_a, next_job_b, next_square_op} = {JOB_ERR2, JOB_ERR2, SQ_E2};
      7'd7: next_square_op = SQ_E3;
      7'd10: next_square_op = SQ_E1;
      7'd11: next_square_op = SQ_E0;
      7'd14: {next_job_a, next_job_b} = {JOB_C23, JOB_D23};
      7'd15: {next_job_a, next_job_b} = {JOB_NONE, JOB_ROOT23};
      7'd17: {next_job_a, next_job_b} = {JOB_ROOT123, JOB_NONE};
      7'd18: {next_job_a, next_job_b} = {JOB_ROOT0123, JOB_C01};
      7'd19: {next_job_a, next_job_b, next_rotation, next_element} = {JOB_ROT, JOB_ROT, 3'd0, 3'd2};
      7'd20: {next_job_a, next_job_b} = {JOB_C12, JOB_D12};
      7'd21: {next_job_a, next_job_b, next_rotation, next_element} = {JOB_ROT, JOB_ROT, 3'd0, 3'd3};
      7'd22: {next_job_a, next_job_b} = {JOB_D01, JOB_NONE};
      7'd23: {next_job_a, next_job_b, next_square_op} = {JOB_RHO, JOB_NONE, SQ_B2};
      7'd24: {next_job_a, next_job_b, next_rotation, next_element} = {JOB_ROT, JOB_ROT, 3'd0, 3'd4};
      7'd25: {next_job_a, next_job_b, next_rotation, next_element} = {JOB_ROT, JOB_ROT, 3'd0, 3'd5};
      7'd26: {next_job_a, next_job_b, next_rotation, next_element} = {JOB_ROT, JOB_ROT, 3'd0, 3'd6};
      7'd27: {next_job_a, next_job_b, next_rotation, next_element} = {JOB_ROT, JOB_ROT, 3'd2, 3'd0};
      7'd28: {next_job_a, next_job_b, next_rotation, next_element} = {JOB_ROT, JOB_ROT, 3'd0, 3'd7};
      7'd29: {next_job_a, next_job_b, next_rotation, next_element} = {JOB_ROT, JOB_ROT, 3'd1, 3'd1};
      7'd30: {next_job_a, next_job_b, next_rotation, next_element} = {JOB_ROT, JOB_ROT, 3'd1, 3'd2};
      7'd31: {next_job_a, next_job_b, next_rotation, next_element, next_square_op} = {JOB_ROT, JOB_ROT, 3'd1, 3'd3, SQ_B0};
      7'd32: {next_job_a, next_job_b, next_rotation, next_element, next_square_op} = {JOB_ROT, JOB_ROT, 3'd1, 3'd4, SQ_A0};
      7'd33: {next_job_a, next_job_b, next_rotation, next_element, next_square_op} = {JOB_ROT, JOB_ROT, 3'd1, 3'd5, SQ_B1};
      7'd34: {next_job_a, next_job_b, next_rotation, next_element} = {JOB_ROT, JOB_ROT, 3'd1, 3'd6};
      7'd35: {next_job_a, next_job_b, next_rotation, next_element} = {JOB_ROT, JOB_ROT, 3'd1, 3'd7};
      7'd36: {next_job_a, next_job_b, next_rotation, next_element} = {JOB_ROT, JOB_ROT, 3'd2, 3'd1};
      7'd37: {next_job_a, next_job_b, next_rotation, next_element} = {JOB_ROT, JOB_ROT, 3'd2, 3'd2};
      7'd38: {next_job_a, next_job_b, next_rotation, next_element} = {JOB_ROT, JOB_ROT, 3'd2, 3'd3};
      7'd39: {next_job_a, next_job_b, next_rotation, next_element} = {JOB_S2C, JOB_S2C, 3'd3, 3'd0};
      7'd40: {next_job_a, next_job_b, next_rotation, next_element} = {JOB_ROT, JOB_ROT, 3'd2, 3'd4};
      7'd41: {next_job_a, next_job_b, next_rotation, next_element} = {JOB_ROT, JOB_ROT, 3'd2, 3'd5};
      7'd42: {next_job_a, next_job_b, next_rotation, next_element} = {JOB_ROT, JOB_ROT, 3'd2, 3'd6};
      7'd43: {next_job_a, next_job_b, next_rotation, next_element} = {JOB_ROT, JOB_ROT, 3'd3, 3'd1};
      7'd44: {next_job_a, next_job_b, next_rotation, next_element} = {JOB_ROT, JOB_ROT, 3'd2, 3'd7};
      7'd45: {next_job_a, next_job_b, next_rotation, next_element} = {JOB_ROT, JOB_ROT, 3'd3, 3'd2};
      7'd46: {next_job_a, next_job_b, next_rotation, next_element} = {JOB_ROT, JOB_ROT, 3'd3, 3'd3};
      7'd47: {next_job_a, next_job_b, next_rotation, next_element, next_square_op} = {JOB_DIAG, JOB_DIAG, 3'd3, 3'd0, SQ_A1};
      7'd49: next_square_op = SQ_N0;
      7'd50: next_square_op = SQ_N1;
      7'd51: next_square_op = SQ_N2;
      7'd52: next_square_op = SQ_N3;
      7'd54: {next_job_a, next_job_b, next_rotation, next_element} = {JOB_S2C, JOB_S2C, 3'd4, 3'd1};
      7'd55: next_norm_load = 1'b1;
      7'd56: {next_job_a, next_job_b} = {JOB_NRM0, JOB_NRM1};
      7'd57: {next_job_a, next_job_b} = {JOB_NRM2, JOB_NRM3};
      7'd58: {next_job_a, next_job_b, next_rotation, next_element} = {JOB_ROT, JOB_ROT, 3'd4, 3'd2};
      7'd59: {next_job_a, next_job_b, next_rotation, next_element} = {JOB_ROT, JOB_ROT, 3'd4, 3'd3};
      7'd60: {next_job_a, next_job_b, next_rotation, next_element} = {JOB_DIAG, JOB_DIAG, 3'd4, 3'd1};
      7'd61: {next_job_a, next_job_b, next_rotation, next_element} = {JOB_ROT, JOB_ROT, 3'd3, 3'd4};
      7'd62: {next_job_a, next_job_b, next_rotation, next_element, next_square_op} = {JOB_ROT, JOB_ROT, 3'd3, 3'd5, SQ_A2};
      7'd63: {next_job_a, next_job_b, next_rotation, next_element} = {JOB_ROT, JOB_ROT, 3'd3, 3'd6};
      7'd64: {next_job_a, next_job_b, next_rotation, next_element} = {JOB_ROT, JOB_ROT, 3'd3, 3'd7};
      7'd66: {next_job_a, next_job_b, next_rotation, next_element} = {JOB_ROT, JOB_ROT, 3'd4, 3'd4};
      7'd67: {next_job_a, next_job_b, next_rotation, next_element} = {JOB_ROT, JOB_ROT, 3'd4, 3'd5};
      7'd68: {next_job_a, next_job_b, next_rotation, next_element} = {JOB_ROT, JOB_ROT, 3'd4, 3'd6};
      7'd69: {next_job_a, next_job_b, next_rotation, next_element} = {JOB_S2C, JOB_S2C, 3'd5, 3'd2};
      7'd70: {next_job_a, next_job_b, next_rotation, next_element} = {JOB_ROT, JOB_ROT, 3'd4, 3'd7};
      7'd73: {next_job_a, next_job_b, next_rotation, next_element} = {JOB_ROT, JOB_ROT, 3'd5, 3'd3};
      7'd74: {next_job_a, next_job_b, next_rotation, next_element} = {JOB_DIAG, JOB_DIAG, 3'd5, 3'd2};
      7'd75: {next_job_a, next_job_b, next_rotation, next_element} = {JOB_ROT, JOB_ROT, 3'd5, 3'd4};
      7'd76: {next_job_a, next_job_b, next_rotation, next_element} = {JOB_ROT, JOB_ROT, 3'd5, 3'd5};
      7'd77: {next_job_a, next_job_b, next_rotation, next_element, next_square_op} = {JOB_ROT, JOB_ROT, 3'd5, 3'd6, SQ_A3};
      7'd78: {next_job_a, next_job_b, next_rotation, next_element} = {JOB_ROT, JOB_ROT, 3'd5, 3'd7};
      7'd84: {next_job_a, next_job_b} = {JOB_PHC, JOB_NONE};
      7'd88: {next_job_a, next_job_b} = {JOB_PHR, JOB_PHQ0};
      7'd89: {next_job_a, next_job_b} = {JOB_PHQ1, JOB_PHQ2};
      7'd90: {next_job_a, next_job_b} = {JOB_PHQ3, JOB_NONE};
      default: next_job_a = JOB_NONE;
    endcase
  end

  // The jobs have copies for the coefficient and data selections, to share out their loads.
  // The keep attribute stops synthesis from merging them.
  logic [4:0] job_a;
  logic [4:0] job_b;
  logic [2:0] rotation;
  logic [2:0] element;
  logic [3:0] square_op;
  logic [4:0] job_a_k;
  logic [4:0] job_a_x;
  logic [4:0] job_b_k;
  logic [4:0] job_b_x;
  logic [2:0] rotation_c;
  logic [2:0] rotation_d;
  logic       norm_load;

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      job_a <= JOB_NONE;
      job_b <= JOB_NONE;
      rotation <= 3'd0;
      element <= 3'd0;
      square_op <= SQ_NONE;
      job_a_k <= JOB_NONE;
      job_a_x <= JOB_NONE;
      job_b_k <= JOB_NONE;
      job_b_x <= JOB_NONE;
      rotation_c <= 3'd0;
      rotation_d <= 3'd0;
      norm_load <= 1'b0;
    end else begin
      job_a <= next_job_a;
      job_b <= next_job_b;
      rotation <= next_rotation;
      element <= next_element;
      square_op <= next_square_op;
      job_a_k <= next_job_a;
      job_a_x <= next_job_a;
      job_b_k <= next_job_b;
      job_b_x <= next_job_b;
      rotation_c <= next_rotation;
      rotation_d <= next_rotation;
      norm_load <= next_norm_load;
    end
  end

  // entry numbering: Q[i][k] = 4i + k, R upper in register order from 16, subdiagonal from 26
  function automatic logic [4:0] r_entry(input logic [1:0] row, input logic [1:0] column);
    logic [4:0] entry;
    entry = NO_ENTRY;
    case ({row, column})
      4'b00_00: entry = 5'd16;
      4'b00_01: entry = 5'd17;
      4'b00_10: entry = 5'd18;
      4'b00_11: entry = 5'd19;
      4'b01_01: entry = 5'd20;
      4'b01_10: entry = 5'd21;
      4'b01_11: entry = 5'd22;
      4'b10_10: entry = 5'd23;
      4'b10_11: entry = 5'd24;
      4'b11_11: entry = 5'd25;
      4'b01_00: entry = 5'd26;
      4'b10_01: entry = 5'd27;
      4'b11_10: entry = 5'd28;
      default: entry = NO_ENTRY;
    endcase
    return entry;
  endfunction

  function automatic logic [1:0] upper_row(input logic [2:0] rot);
    logic [1:0] row;
    case (rot)
      3'd0: row = 2'd2;
      3'd1: row = 2'd1;
      3'd4: row = 2'd1;
      3'd5: row = 2'd2;
      default: row = 2'd0;
    endcase
    return row;
  endfunction

  function automatic logic [4:0] first_entry(input logic [2:0] rot, input logic [2:0] elem);
    logic [4:0] entry;
    if (elem[2]) begin
      entry = {1'b0, elem[1:0], upper_row(rot)};
    end else begin
      entry = r_entry(upper_row(rot), elem[1:0]);
    end
    return entry;
  endfunction

  function automatic logic [4:0] second_entry(input logic [2:0] rot, input logic [2:0] elem);
    logic [4:0] entry;
    if (elem[2]) begin
      entry = {1'b0, elem[1:0], upper_row(rot) + 2'd1};
    end else begin
      entry = r_entry(upper_row(rot) + 2'd1, elem[1:0]);
    end
    return entry;
  endfunction

  function automatic logic [4:0] phase_entry(input logic [4:0] job);
    logic [4:0] entry;
    case (job)
      JOB_PHC: entry = 5'd25;
      JOB_PHR: entry = 5'd25;
      JOB_PHQ0: entry = 5'd3;
      JOB_PHQ1: entry = 5'd7;
      JOB_PHQ2: entry = 5'd11;
      JOB_PHQ3: entry = 5'd15;
      JOB_NRM0: entry = 5'd0;
      JOB_NRM1: entry = 5'd4;
      JOB_NRM2: entry = 5'd8;
      JOB_NRM3: entry = 5'd12;
      default: entry = NO_ENTRY;
    endcase
    return entry;
  endfunction

  function automatic logic [31:0] entry_value(input logic [927:0] all, input logic [4:0] entry);
    logic [31:0] value;
    if (entry > 5'd28) begin
      value = 32'd0;
    end else begin
      value = all[32 * entry +: 32];
    end
    return value;
  endfunction

  function automatic logic [33:0] widen(input logic [31:0] value);
    return {value[31], value[31:16], value[15], value[15:0]};
  endfunction

  function automatic logic [33:0] real_unsigned(input logic [15:0] value);
    return {17'd0, 1'b0, value};
  endfunction

  function automatic logic [33:0] symbol(input logic [7:0] pair);
    logic signed [16:0] level_i;
    logic signed [16:0] level_q;
    level_i = $signed({13'd0, pair[7:4]}) * 17'sd2 - 17'sd15;
    level_q = $signed({13'd0, pair[3:0]}) * 17'sd2 - 17'sd15;
    return {level_q, level_i};
  endfunction

  function automatic logic [9:0] small_symbol(input logic [7:0] pair);
    logic [4:0] level_i;
    logic [4:0] level_q;
    level_i = {pair[7:4], 1'b0} - 5'd15;
    level_q = {pair[3:0], 1'b0} - 5'd15;
    return {level_q, level_i};
  endfunction

  function automatic logic [33:0] widen_error(input logic [29:0] value);
    return {value[29], value[29], value[29:15], value[14], value[14], value[14:0]};
  endfunction

  function automatic logic [31:0] error_word(input logic [29:0] value);
    return {value[29], value[29:15], value[14], value[14:0]};
  endfunction

  function automatic logic [47:0] rotated_sample(input logic [95:0] all, input logic [1:0] layer);
    logic signed [11:0] sample_re;
    logic signed [11:0] sample_im;
    sample_re = all[84 - 24 * layer +: 12];
    sample_im = all[72 - 24 * layer +: 12];
    return {24'(sample_im) <<< 7, 24'(sample_re) <<< 7};
  endfunction

  // run state sampled at the start
  logic [31:0] decisions;
  logic [15:0] step_size;
  logic        gclk_start;

  mdet_clock_gate start_gate (
    .clk     (clk),
    .en      (start),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (gclk_start)
  );

  always_ff @(posedge gclk_start) begin
    decisions <= cand_d;
    step_size <= step;
  end

  // A zero step gives a zero error, so every rotation of the run is the identity.
  logic clear_error;

  assign clear_error = (step_size == 16'd0);

  // read ports
  logic [4:0]  port_a_entry;
  logic [4:0]  port_b_entry;
  logic [31:0] port_a;
  logic [31:0] port_b;
  logic        pair_job;

  assign pair_job = (job_a == JOB_ROT) || (job_a == JOB_DIAG) || (job_a == JOB_S2C);
  assign port_a_entry = pair_job ? first_entry(rotation, element) : phase_entry(job_a);
  assign port_b_entry = pair_job ? second_entry(rotation, element) : phase_entry(job_b);
  assign port_a = entry_value(factors, port_a_entry);
  assign port_b = entry_value(factors, port_b_entry);

  // stored results
  logic [29:0] error [4];
  logic [47:0] partial [2];
  logic [31:0] coeff_c [4];
  logic [31:0] coeff_d [4];
  logic [15:0] root [3];
  logic [14:0] rho;
  logic [14:0] rho_copy;
  logic [15:0] inverse [3];
  logic [15:0] mantissa [3];
  logic signed [4:0] level [3];
  logic [2:0]  zero;
  logic [15:0] norm_factor;

  // coefficient bank selection for a rotation
  logic [31:0] set_c;
  logic [31:0] set_d;

  // The second sweep reuses the first sweep's sets once their rotations are applied.
  function automatic logic [1:0] coefficient_set(input logic [2:0] rot);
    logic [1:0] set;
    case (rot)
      3'd0: set = 2'd0;
      3'd1: set = 2'd1;
      3'd2: set = 2'd2;
      3'd3: set = 2'd3;
      3'd4: set = 2'd0;
      default: set = 2'd1;
    endcase
    return set;
  endfunction

  assign set_c = coeff_c[coefficient_set(rotation_c)];
  assign set_d = coeff_d[coefficient_set(rotation_d)];

  // lane results
  logic [31:0] result_a;
  logic [31:0] result_b;
  logic [47:0] wide_a;
  logic [47:0] wide_b;
  logic [10:0] tag_a;
  logic [10:0] tag_b;
  logic [4:0]  done_job_a;
  logic [4:0]  done_job_b;
  logic [31:0] fresh_c;
  logic [31:0] fresh_d;
  logic        bypass;

  assign done_job_a = tag_a[10:6];
  assign done_job_b = tag_b[10:6];
  assign fresh_c = zero[0] ? {16'd0, ONE} : result_a;
  assign fresh_d = zero[0] ? 32'd0 : result_b;
  assign bypass = (done_job_a == JOB_S2C) || (done_job_a == JOB_PHC);

  function automatic logic [4:0] coefficient_shift(input logic signed [4:0] level_value);
    return 5'(6'sd17 - 6'(level_value));
  endfunction

  // operands, lane A
  logic [33:0] a_k0;
  logic [33:0] a_k1;
  logic [33:0] a_x0;
  logic [33:0] a_x1;
  logic        a_conj0;
  logic        a_conj1;
  logic        a_neg0;
  logic        a_neg1;
  logic [47:0] a_base;
  logic        a_rank;
  logic [9:0]  a_symbol;
  logic [4:0]  a_shift;
  logic [1:0]  a_sat;

  always_comb begin
    a_k0 = 34'd0;
    a_k1 = 34'd0;
    case (job_a_k)
      JOB_ROT, JOB_DIAG: begin
        a_k0 = widen(bypass ? fresh_c : set_c);
        a_k1 = widen(bypass ? fresh_d : set_d);
      end
      JOB_ERR0: begin
        a_k0 = symbol(decisions[23:16]);
        a_k1 = symbol(decisions[15:8]);
      end
      JOB_ERR1: begin
        a_k0 = symbol(decisions[15:8]);
        a_k1 = symbol(decisions[7:0]);
      end
      JOB_ERR2: begin
        a_k0 = symbol(decisions[7:0]);
      end
      JOB_C23: begin
        a_k0 = real_unsigned(inverse[0]);
      end
      JOB_C12: begin
        a_k0 = real_unsigned(inverse[1]);
      end
      JOB_ROOT123: begin
        a_k0 = real_unsigned(inverse[1]);
      end
      JOB_ROOT0123: begin
        a_k0 = real_unsigned(inverse[2]);
      end
      JOB_D01: begin
        a_k0 = real_unsigned(inverse[2]);
      end
      JOB_RHO: begin
        a_k0 = real_unsigned(step_size);
      end
      JOB_S2C, JOB_PHC: begin
        a_k0 = real_unsigned(inverse[0]);
      end
      JOB_PHR: begin
        a_k0 = widen(bypass ? fresh_c : coeff_c[2]);
      end
      JOB_PHQ1, JOB_PHQ3: begin
        a_k0 = widen(bypass ? fresh_c : coeff_c[2]);
      end
      JOB_NRM0, JOB_NRM2: begin
        a_k0 = real_unsigned(norm_factor);
      end
      default: a_k0 = 34'd0;
    endcase
  end

  always_comb begin
    a_x0 = 34'd0;
    a_x1 = 34'd0;
    a_conj0 = 1'b0;
    a_conj1 = 1'b0;
    a_neg0 = 1'b0;
    a_neg1 = 1'b0;
    a_base = 48'd0;
    a_rank = 1'b0;
    a_symbol = 10'd0;
    a_shift = 5'd14;
    a_sat = SAT_16;
    case (job_a_x)
      JOB_ROT, JOB_DIAG: begin
        a_x0 = widen(port_a);
        a_x1 = widen(port_b);
        a_conj0 = !element[2];
        a_conj1 = !element[2];
        a_rank = (rotation == 3'd2) && !element[2];
        a_symbol = small_symbol(decisions[24 - 8 * element[1:0] +: 8]);
      end
      JOB_ERR0: begin
        a_x0 = widen(factors[32 * 20 +: 32]);
        a_x1 = widen(factors[32 * 21 +: 32]);
        a_neg0 = 1'b1;
        a_neg1 = 1'b1;
        a_base = rotated_sample(cand_y, 2'd1);
        a_shift = 5'd0;
        a_sat = SAT_NONE;
      end
      JOB_ERR1: begin
        a_x0 = widen(factors[32 * 23 +: 32]);
        a_x1 = widen(factors[32 * 24 +: 32]);
        a_neg0 = 1'b1;
        a_neg1 = 1'b1;
        a_base = rotated_sample(cand_y, 2'd2);
        a_shift = 5'd4;
        a_sat = SAT_15;
      end
      JOB_ERR2: begin
        a_x0 = widen(factors[32 * 22 +: 32]);
        a_neg0 = 1'b1;
        a_base = partial[1];
        a_shift = 5'd4;
        a_sat = SAT_15;
      end
      JOB_C23: begin
        a_x0 = widen_error(error[2]);
        a_shift = coefficient_shift(level[0]);
      end
      JOB_C12: begin
        a_x0 = widen_error(error[1]);
        a_shift = coefficient_shift(level[1]);
      end
      JOB_ROOT123: begin
        a_x0 = real_unsigned(mantissa[1]);
        a_shift = 5'd16;
      end
      JOB_ROOT0123: begin
        a_x0 = real_unsigned(mantissa[2]);
        a_shift = 5'd16;
      end
      JOB_D01: begin
        a_x0 = real_unsigned(root[1]);
        a_shift = 5'(6'sd16 + 6'(level[1]) - 6'(level[2]));
      end
      JOB_RHO: begin
        a_x0 = real_unsigned(root[2]);
        a_shift = 5'(6'sd15 + 6'(level[2]));
      end
      JOB_S2C, JOB_PHC: begin
        a_x0 = widen(port_a);
        a_shift = coefficient_shift(level[0]);
      end
      JOB_PHR: begin
        a_x0 = widen(port_a);
        a_conj0 = 1'b1;
      end
      JOB_PHQ1, JOB_PHQ3: begin
        a_x0 = widen(port_a);
      end
      JOB_NRM0, JOB_NRM2: begin
        a_x0 = widen(port_a);
        a_shift = NORM_SHIFT;
      end
      default: a_shift = 5'd14;
    endcase
  end

  // operands, lane B
  logic [33:0] b_k0;
  logic [33:0] b_k1;
  logic [33:0] b_x0;
  logic [33:0] b_x1;
  logic        b_conj0;
  logic        b_conj1;
  logic        b_neg0;
  logic        b_neg1;
  logic [47:0] b_base;
  logic [4:0]  b_shift;
  logic [1:0]  b_sat;

  always_comb begin
    b_k0 = 34'd0;
    b_k1 = 34'd0;
    case (job_b_k)
      JOB_ROT, JOB_DIAG: begin
        b_k0 = widen(bypass ? fresh_d : set_d);
        b_k1 = widen(bypass ? fresh_c : set_c);
      end
      JOB_ERR0: begin
        b_k0 = symbol(decisions[31:24]);
        b_k1 = symbol(decisions[23:16]);
      end
      JOB_ERR1: begin
        b_k0 = symbol(decisions[7:0]);
      end
      JOB_ERR2: begin
        b_k0 = symbol(decisions[15:8]);
        b_k1 = symbol(decisions[7:0]);
      end
      JOB_D23: begin
        b_k0 = real_unsigned(inverse[0]);
      end
      JOB_ROOT23: begin
        b_k0 = real_unsigned(inverse[0]);
      end
      JOB_C01: begin
        b_k0 = real_unsigned(inverse[2]);
      end
      JOB_D12: begin
        b_k0 = real_unsigned(inverse[1]);
      end
      JOB_S2C: begin
        b_k0 = real_unsigned(inverse[0]);
      end
      JOB_PHQ0, JOB_PHQ2: begin
        b_k0 = widen(bypass ? fresh_c : coeff_c[2]);
      end
      JOB_NRM1, JOB_NRM3: begin
        b_k0 = real_unsigned(norm_factor);
      end
      default: b_k0 = 34'd0;
    endcase
  end

  always_comb begin
    b_x0 = 34'd0;
    b_x1 = 34'd0;
    b_conj0 = 1'b0;
    b_conj1 = 1'b0;
    b_neg0 = 1'b0;
    b_neg1 = 1'b0;
    b_base = 48'd0;
    b_shift = 5'd14;
    b_sat = SAT_16;
    case (job_b_x)
      JOB_ROT, JOB_DIAG: begin
        b_x0 = widen(port_a);
        b_x1 = widen(port_b);
        b_conj0 = element[2];
        b_conj1 = element[2];
        b_neg0 = 1'b1;
      end
      JOB_ERR0: begin
        b_x0 = widen(factors[32 * 16 +: 32]);
        b_x1 = widen(factors[32 * 17 +: 32]);
        b_neg0 = 1'b1;
        b_neg1 = 1'b1;
        b_base = rotated_sample(cand_y, 2'd0);
        b_shift = 5'd0;
        b_sat = SAT_NONE;
      end
      JOB_ERR1: begin
        b_x0 = widen(factors[32 * 25 +: 32]);
        b_neg0 = 1'b1;
        b_base = rotated_sample(cand_y, 2'd3);
        b_shift = 5'd4;
        b_sat = SAT_15;
      end
      JOB_ERR2: begin
        b_x0 = widen(factors[32 * 18 +: 32]);
        b_x1 = widen(factors[32 * 19 +: 32]);
        b_neg0 = 1'b1;
        b_neg1 = 1'b1;
        b_base = partial[0];
        b_shift = 5'd4;
        b_sat = SAT_15;
      end
      JOB_D23: begin
        b_x0 = widen_error(error[3]);
        b_shift = coefficient_shift(level[0]);
      end
      JOB_ROOT23: begin
        b_x0 = real_unsigned(mantissa[0]);
        b_shift = 5'd16;
      end
      JOB_C01: begin
        b_x0 = widen_error(error[0]);
        b_shift = coefficient_shift(level[2]);
      end
      JOB_D12: begin
        b_x0 = real_unsigned(root[0]);
        b_shift = 5'(6'sd16 + 6'(level[0]) - 6'(level[1]));
      end
      JOB_S2C: begin
        b_x0 = widen(port_b);
        b_shift = coefficient_shift(level[0]);
      end
      JOB_PHQ0, JOB_PHQ2: begin
        b_x0 = widen(port_b);
      end
      JOB_NRM1, JOB_NRM3: begin
        b_x0 = widen(port_b);
        b_shift = NORM_SHIFT;
      end
      default: b_shift = 5'd14;
    endcase
  end

  // lanes
  mdet_tracker_lane lane_a (
    .clk         (clk),
    .rst         (rst),
    .test_en     (test_en),
    .enable      (active),
    .k0          (a_k0),
    .k1          (a_k1),
    .x0          (a_x0),
    .x1          (a_x1),
    .conj0       (a_conj0),
    .conj1       (a_conj1),
    .neg0        (a_neg0),
    .neg1        (a_neg1),
    .base        (a_base),
    .rank        (a_rank),
    .rank_symbol (a_symbol),
    .shift       (a_shift),
    .sat_mode    (a_sat),
    .tag         ({job_a, rotation, element}),
    .rho         ({rho_copy, rho}),
    .result      (result_a),
    .wide        (wide_a),
    .tag_out     (tag_a)
  );

  mdet_tracker_lane lane_b (
    .clk         (clk),
    .rst         (rst),
    .test_en     (test_en),
    .enable      (active),
    .k0          (b_k0),
    .k1          (b_k1),
    .x0          (b_x0),
    .x1          (b_x1),
    .conj0       (b_conj0),
    .conj1       (b_conj1),
    .neg0        (b_neg0),
    .neg1        (b_neg1),
    .base        (b_base),
    .rank        (1'b0),
    .rank_symbol (10'd0),
    .shift       (b_shift),
    .sat_mode    (b_sat),
    .tag         ({job_b, rotation, element}),
    .rho         (30'd0),
    .result      (result_b),
    .wide        (wide_b),
    .tag_out     (tag_b)
  );

  // power sums and reciprocal square roots
  logic [31:0] square_operand;
  logic [1:0]  square_addend;
  logic [1:0]  square_destination;
  logic        square_normalize;
  logic [1:0]  square_slot;
  logic [33:0] power_sum;
  logic        power_start;
  logic [1:0]  power_slot;

  always_comb begin
    square_operand = result_b;
    square_addend = 2'd0;
    square_destination = 2'd0;
    square_normalize = 1'b0;
    square_slot = 2'd0;
    case (square_op)
      SQ_E2: square_operand = clear_error ? 32'd0 : result_a;
      SQ_E3: begin
        square_operand = error_word(error[3]);
        square_addend = 2'd1;
        square_normalize = 1'b1;
      end
      SQ_E1: begin
        square_operand = clear_error ? 32'd0 : result_a;
        square_addend = 2'd1;
        square_normalize = 1'b1;
        square_slot = 2'd1;
      end
      SQ_E0: begin
        square_operand = error_word(error[0]);
        square_addend = 2'd1;
        square_normalize = 1'b1;
        square_slot = 2'd2;
      end
      SQ_B2: square_destination = 2'd2;
      SQ_B1: square_destination = 2'd1;
      SQ_A0: begin
        square_operand = factors[32 * 16 +: 32];
        square_addend = 2'd1;
        square_normalize = 1'b1;
      end
      SQ_A1: begin
        square_addend = 2'd2;
        square_normalize = 1'b1;
      end
      SQ_A2: begin
        square_addend = 2'd3;
        square_normalize = 1'b1;
      end
      SQ_A3: square_normalize = 1'b1;
      // |Q[i][0]|^2 summed over the rows for the norm correction
      SQ_N0: square_operand = factors[32 * 0 +: 32];
      SQ_N1: begin
        square_operand = factors[32 * 4 +: 32];
        square_addend = 2'd1;
      end
      SQ_N2: begin
        square_operand = factors[32 * 8 +: 32];
        square_addend = 2'd1;
      end
      SQ_N3: begin
        square_operand = factors[32 * 12 +: 32];
        square_addend = 2'd1;
      end
      default: square_operand = result_b;
    endcase
  end

  mdet_tracker_power power (
    .clk           (clk),
    .rst           (rst),
    .test_en       (test_en),
    .enable        (active),
    .load          (square_op != SQ_NONE),
    .operand       (square_operand),
    .addend_select (square_addend),
    .destination   (square_destination),
    .normalize     (square_normalize),
    .slot          (square_slot),
    .sum           (power_sum),
    .sum_start     (power_start),
    .sum_slot      (power_slot)
  );

  logic [15:0]       root_inverse;
  logic [15:0]       root_mantissa;
  logic signed [4:0] root_level;
  logic              root_zero;
  logic              root_valid;
  logic [1:0]        root_slot;

  mdet_rsqrt rsqrt (
    .clk      (clk),
    .rst      (rst),
    .test_en  (test_en),
    .enable   (active),
    .start    (power_start),
    .slot_in  (power_slot),
    .u        (power_sum),
    .y        (root_inverse),
    .mantissa (root_mantissa),
    .level    (root_level),
    .zero     (root_zero),
    .valid    (root_valid),
    .slot_out (root_slot)
  );

  // result stores, each behind its own clock gate
  logic [2:0]  inverse_load;
  logic [3:0]  error_load;
  logic [1:0]  partial_load;
  logic [3:0]  c_load;
  logic [3:0]  d_load;
  logic [2:0]  root_load;
  logic        rho_load;

  always_comb begin
    for (int n = 0; n < 3; n++) begin
      inverse_load[n] = root_valid && (root_slot == 2'(n));
    end
  end

  assign error_load[0] = (done_job_b == JOB_ERR2);
  assign error_load[1] = (done_job_a == JOB_ERR2);
  assign error_load[2] = (done_job_a == JOB_ERR1);
  assign error_load[3] = (done_job_b == JOB_ERR1);
  assign partial_load[0] = (done_job_b == JOB_ERR0);
  assign partial_load[1] = (done_job_a == JOB_ERR0);
  logic [2:0] done_rotation_a;

  assign done_rotation_a = tag_a[5:3];
  assign c_load[0] = (done_job_a == JOB_C23) || (done_job_a == JOB_S2C && done_rotation_a == 3'd4);
  assign d_load[0] = (done_job_b == JOB_D23) || (done_job_a == JOB_S2C && done_rotation_a == 3'd4);
  assign c_load[1] = (done_job_a == JOB_C12) || (done_job_a == JOB_S2C && done_rotation_a == 3'd5);
  assign d_load[1] = (done_job_b == JOB_D12) || (done_job_a == JOB_S2C && done_rotation_a == 3'd5);
  assign c_load[2] = (done_job_b == JOB_C01) || (done_job_a == JOB_PHC);
  assign d_load[2] = (done_job_a == JOB_D01);
  assign c_load[3] = (done_job_a == JOB_S2C && done_rotation_a == 3'd3);
  assign d_load[3] = (done_job_a == JOB_S2C && done_rotation_a == 3'd3);
  assign root_load[0] = (done_job_b == JOB_ROOT23);
  assign root_load[1] = (done_job_a == JOB_ROOT123);
  assign root_load[2] = (done_job_a == JOB_ROOT0123);
  assign rho_load = (done_job_a == JOB_RHO);

  genvar g;

  generate
    for (g = 0; g < 3; g++) begin : inverse_store
      logic gclk_store;

      mdet_clock_gate gate (
        .clk     (clk),
        .en      (inverse_load[g]),
        .rst     (rst),
        .test_en (test_en),
        .gclk    (gclk_store)
      );

      logic [15:0]       inverse_value;
      logic [15:0]       mantissa_value;
      logic signed [4:0] level_value;
      logic              zero_value;

      always_ff @(posedge gclk_store) begin
        inverse_value <= root_inverse;
        mantissa_value <= root_mantissa;
        level_value <= root_level;
        zero_value <= root_zero;
      end

      assign inverse[g] = inverse_value;
      assign mantissa[g] = mantissa_value;
      assign level[g] = level_value;
      assign zero[g] = zero_value;
    end

    for (g = 0; g < 4; g++) begin : error_store
      logic gclk_store;
      logic [31:0] error_value;

      mdet_clock_gate gate (
        .clk     (clk),
        .en      (error_load[g]),
        .rst     (rst),
        .test_en (test_en),
        .gclk    (gclk_store)
      );

      assign error_value = (g == 0 || g == 3) ? result_b : result_a;

      logic [29:0] stored;

      always_ff @(posedge gclk_store) begin
        stored <= clear_error ? 30'd0 : {error_value[30:16], error_value[14:0]};
      end

      assign error[g] = stored;
    end

    for (g = 0; g < 2; g++) begin : partial_store
      logic gclk_store;

      mdet_clock_gate gate (
        .clk     (clk),
        .en      (partial_load[g]),
        .rst     (rst),
        .test_en (test_en),
        .gclk    (gclk_store)
      );

      logic [47:0] stored;

      always_ff @(posedge gclk_store) begin
        stored <= (g == 0) ? wide_b : wide_a;
      end

      assign partial[g] = stored;
    end

    for (g = 0; g < 4; g++) begin : coefficient_store
      logic gclk_c;
      logic gclk_d;
      logic [31:0] c_value;
      logic [31:0] d_value;
      logic        identity;

      mdet_clock_gate gate_c (
        .clk     (clk),
        .en      (c_load[g]),
        .rst     (rst),
        .test_en (test_en),
        .gclk    (gclk_c)
      );

      mdet_clock_gate gate_d (
        .clk     (clk),
        .en      (d_load[g]),
        .rst     (rst),
        .test_en (test_en),
        .gclk    (gclk_d)
      );

      logic [31:0] stored_c;
      logic [31:0] stored_d;

      // first-sweep jobs use their own power sum, the second sweep and the phase use slot 0
      assign identity = (done_job_a == JOB_S2C || done_job_a == JOB_PHC) ? zero[0] : zero[(g == 3) ? 0 : g];
      assign c_value = (g == 2 && done_job_b == JOB_C01) ? result_b : result_a;
      assign d_value = (g == 2) ? result_a : result_b;

      always_ff @(posedge gclk_c) begin
        stored_c <= identity ? {16'd0, ONE} : c_value;
      end

      always_ff @(posedge gclk_d) begin
        stored_d <= identity ? 32'd0 : d_value;
      end

      assign coeff_c[g] = stored_c;
      assign coeff_d[g] = stored_d;
    end

    for (g = 0; g < 3; g++) begin : root_store
      logic gclk_store;

      mdet_clock_gate gate (
        .clk     (clk),
        .en      (root_load[g]),
        .rst     (rst),
        .test_en (test_en),
        .gclk    (gclk_store)
      );

      logic [15:0] stored;

      always_ff @(posedge gclk_store) begin
        stored <= (g == 0) ? result_b[15:0] : result_a[15:0];
      end

      assign root[g] = stored;
    end
  endgenerate

  logic gclk_rho;

  mdet_clock_gate rho_gate (
    .clk     (clk),
    .en      (rho_load),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (gclk_rho)
  );

  // One copy of rho for each part of the rank-one term
  (* keep *)
  always_ff @(posedge gclk_rho) begin
    rho <= result_a[14:0];
    rho_copy <= result_a[14:0];
  end

  // Norm factor of column 0: one Newton step (3 - |q|^2) / 2 toward unit norm, from
  // |q|^2 = power_sum / 2^28, in units of 2^-15 and held at 0.5 or more. A zero error
  // leaves Q as it is, with a factor of exactly 1.
  logic        gclk_norm;
  logic signed [35:0] norm_step;
  logic [15:0] norm_value;

  assign norm_step = 36'sd805306368 + 36'sd8192 - $signed({2'b00, power_sum});
  assign norm_value = (norm_step < 36'sd268435456) ? NORM_FLOOR : norm_step[29:14];

  mdet_clock_gate norm_gate (
    .clk     (clk),
    .en      (norm_load),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (gclk_norm)
  );

  always_ff @(posedge gclk_norm) begin
    norm_factor <= zero[2] ? NORM_ONE : norm_value;
  end

  // working-copy writes
  function automatic logic [4:0] done_entry(input logic [10:0] tag, input logic second);
    logic [4:0] entry;
    logic [4:0] job;
    job = tag[10:6];
    case (job)
      JOB_ROT, JOB_DIAG: entry = second ? second_entry(tag[5:3], tag[2:0]) : first_entry(tag[5:3], tag[2:0]);
      JOB_PHR, JOB_PHQ0, JOB_PHQ1, JOB_PHQ2, JOB_PHQ3, JOB_NRM0, JOB_NRM1, JOB_NRM2, JOB_NRM3:
        entry = phase_entry(job);
      default: entry = NO_ENTRY;
    endcase
    return entry;
  endfunction

  assign write_a_entry = active ? done_entry(tag_a, 1'b0) : NO_ENTRY;
  assign write_b_entry = active ? done_entry(tag_b, 1'b1) : NO_ENTRY;
  assign write_a_value = (done_job_a == JOB_DIAG || done_job_a == JOB_PHR) ? {16'd0, result_a[15:0]} : result_a;
  assign write_b_value = (done_job_b == JOB_DIAG) ? 32'd0 : result_b;

endmodule
