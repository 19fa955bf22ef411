// Tracker: working copy of the factors, candidate slot, run control and factor access.
// The slot is reserved at the edge that samples an accepted verdict and the candidate arrives
// three edges later, and a run of exactly RUN_CYCLES edges in mdet_tracker_engine can start at
// that same edge. Its result then waits as a pending copy until the factor store allows it.
// Each run's step is limited by the number of copies into the shadow since its candidate's
// codeword began, which are the updates that its error does not yet see.
// Software reads the working copy rounded like the shadow and may write it only while idle.
module mdet_tracker (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,

  input  logic         cfg_track_en,
  input  logic [15:0]  cfg_step,
  input  logic [5:0]   cfg_cw_phase,

  input  logic [11:0]  vd_tag,
  input  logic         fe_accept,
  input  logic         fe_boundary,
  input  logic [11:0]  fe_tag,

  input  logic         hist_cand_accept,
  input  logic         hist_cand_valid,
  input  logic [95:0]  hist_cand_y,
  input  logic [31:0]  hist_cand_d,
  output logic         trk_slot_occupied,

  output logic         trk_copy_en,
  output logic         trk_copy_sw,
  output logic [319:0] trk_copy_q,
  output logic [203:0] trk_copy_r,
  output logic [7:0]   trk_copy_order,
  input  logic         fs_copy_allowed,
  input  logic         fs_swap_sw,

  output logic         evt_applied,
  output logic         evt_slot_discard,

  input  logic         fac_req,
  input  logic         fac_write,
  input  logic [11:0]  fac_addr,
  input  logic [31:0]  fac_wdata,
  output logic         fac_done,
  output logic         fac_err,
  output logic [31:0]  fac_rdata,

  output logic         trk_busy,
  output logic         trk_run_active,
  output logic         trk_copy_pending
);

  localparam logic [6:0] RUN_CYCLES = 7'd94;
  localparam int ENTRIES = 29;

  // control state
  logic       occupied;
  logic [2:0] accept_age;
  logic       arrived;
  logic       run_active;
  logic [6:0] count;
  logic       copy_pending;
  logic       copy_sw;
  logic       busy;
  logic       discard;
  logic       start;
  logic       arrival;
  logic       finish;
  logic       copy_now;

  assign busy = cfg_track_en || run_active || occupied || copy_pending || !fs_copy_allowed;
  // A run that can start at the edge of a software swap takes the candidate first, so only a
  // candidate left waiting is discarded. An accept that meets the swap or a cleared enable goes too.
  assign arrival = hist_cand_valid && accept_age[2] && occupied;
  assign start = (arrived || arrival) && !run_active && !copy_pending && cfg_track_en;
  assign discard = (occupied || hist_cand_accept) && (!cfg_track_en || fs_swap_sw) && !start;
  assign finish = run_active && (count == RUN_CYCLES);
  assign copy_now = copy_pending && fs_copy_allowed;

  // factor access decode
  logic       access_ok;
  logic       access_load;
  logic       access_order;
  logic       access_q;
  logic       access_r;
  logic [4:0] access_entry;
  logic       write_ok;
  logic       load_request;

  always_comb begin
    access_load = (fac_addr == 12'h014);
    access_order = (fac_addr == 12'h01C);
    access_q = (fac_addr[11:6] == 6'b000100) && (fac_addr[1:0] == 2'b00);
    access_r = (fac_addr[11:6] == 6'b000110) && (fac_addr[1:0] == 2'b00) && (fac_addr[5:2] < 4'd10);
    access_ok = access_load || access_order || access_q || access_r;
    if (access_q) begin
      access_entry = {1'b0, fac_addr[5:2]};
    end else if (access_r) begin
      access_entry = 5'd16 + {1'b0, fac_addr[5:2]};
    end else begin
      access_entry = 5'd31;
    end
  end

  assign write_ok = fac_req && fac_write && access_ok && !busy;
  assign load_request = write_ok && access_load && fac_wdata[0];

  // slot
  always_ff @(posedge clk) begin
    if (core_rst) begin
      occupied <= 1'b0;
      accept_age <= 3'd0;
      arrived <= 1'b0;
    end else begin
      if (discard || start) begin
        occupied <= 1'b0;
      end else if (hist_cand_accept) begin
        occupied <= 1'b1;
      end
      if (discard) begin
        accept_age <= 3'd0;
      end else begin
        accept_age <= {accept_age[1:0], hist_cand_accept && !occupied};
      end
      if (discard || start) begin
        arrived <= 1'b0;
      end else if (arrival && !discard) begin
        arrived <= 1'b1;
      end
    end
  end

  logic [95:0] slot_y;
  logic [31:0] slot_d;
  logic        gclk_slot;

  mdet_clock_gate slot_gate (
    .clk     (clk),
    .en      (arrival),
    .rst     (core_rst),
    .test_en (scan_en),
    .gclk    (gclk_slot)
  );

  always_ff @(posedge gclk_slot) begin
    slot_y <= hist_cand_y;
    slot_d <= hist_cand_d;
  end

  // copies since the candidate's codeword
  // Every boundary records the running count of copies into the shadow. A copy at the
  // boundary's own accept edge is already in the factors it detects with, and one at the next
  // edge is not, so the entry takes the count register as it stands.
  logic [4:0]  copy_count;
  logic [4:0]  codeword_copies [32];
  logic [11:0] boundary_offset;
  logic        boundary;

  assign boundary = fe_accept && fe_boundary;
  assign boundary_offset = fe_tag - {6'd0, cfg_cw_phase};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      copy_count <= 5'd0;
    end else if (copy_now) begin
      copy_count <= copy_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 32; n++) begin
      if (core_rst) begin
        codeword_copies[n] <= 5'd0;
      end else if (boundary && boundary_offset[10:6] == 5'(n)) begin
        codeword_copies[n] <= copy_count;
      end
    end
  end

  // The verdict's tag is taken two edges late, beside the accept that it caused.
  logic [11:0] verdict_tag [2];
  logic [11:0] verdict_offset;
  logic [4:0]  cand_codeword;

  assign verdict_offset = verdict_tag[1] - {6'd0, cfg_cw_phase};

  always_ff @(posedge clk) begin
    verdict_tag[0] <= vd_tag;
    verdict_tag[1] <= verdict_tag[0];
    if (core_rst) begin
      cand_codeword <= 5'd0;
    end else if (hist_cand_accept && !occupied) begin
      cand_codeword <= verdict_offset[10:6];
    end
  end

  // step limit
  // At a start edge the engine is idle and no copy is pending, so the copies made since the
  // candidate's codeword are exactly the updates in flight for it. With n of them the run uses
  // at most 2^15 / (n + 1).
  logic [4:0]  copies_since;
  logic [15:0] step_limit;
  logic [15:0] run_step;

  assign copies_since = copy_count - codeword_copies[cand_codeword];

  always_comb begin
    case (copies_since)
      5'd0: step_limit = 16'd65535;
      5'd1: step_limit = 16'd16384;
      5'd2: step_limit = 16'd10922;
      5'd3: step_limit = 16'd8192;
      5'd4: step_limit = 16'd6553;
      5'd5: step_limit = 16'd5461;
      5'd6: step_limit = 16'd4681;
      5'd7: step_limit = 16'd4096;
      5'd8: step_limit = 16'd3640;
      5'd9: step_limit = 16'd3276;
      5'd10: step_limit = 16'd2978;
      5'd11: step_limit = 16'd2730;
      5'd12: step_limit = 16'd2520;
      5'd13: step_limit = 16'd2340;
      5'd14: step_limit = 16'd2184;
      5'd15: step_limit = 16'd2048;
      5'd16: step_limit = 16'd1927;
      5'd17: step_limit = 16'd1820;
      5'd18: step_limit = 16'd1724;
      5'd19: step_limit = 16'd1638;
      5'd20: step_limit = 16'd1560;
      5'd21: step_limit = 16'd1489;
      5'd22: step_limit = 16'd1424;
      5'd23: step_limit = 16'd1365;
      5'd24: step_limit = 16'd1310;
      5'd25: step_limit = 16'd1260;
      5'd26: step_limit = 16'd1213;
      5'd27: step_limit = 16'd1170;
      5'd28: step_limit = 16'd1129;
      5'd29: step_limit = 16'd1092;
      5'd30: step_limit = 16'd1057;
      5'd31: step_limit = 16'd1024;
    endcase
  end

  assign run_step = (cfg_step > step_limit) ? step_limit : cfg_step;

  // The engine samples the decisions at the start edge, which may be the arrival edge itself.
  logic [31:0] start_d;

  assign start_d = arrival ? hist_cand_d : slot_d;

  // run and copy
  always_ff @(posedge clk) begin
    if (core_rst) begin
      run_active <= 1'b0;
      count <= 7'd0;
      copy_pending <= 1'b0;
      copy_sw <= 1'b0;
      evt_applied <= 1'b0;
      evt_slot_discard <= 1'b0;
    end else begin
      if (start) begin
        run_active <= 1'b1;
        count <= 7'd1;
      end else if (finish) begin
        run_active <= 1'b0;
        count <= 7'd0;
      end else if (run_active) begin
        count <= count + 7'd1;
      end
      if (finish) begin
        copy_pending <= 1'b1;
        copy_sw <= 1'b0;
      end else if (load_request) begin
        copy_pending <= 1'b1;
        copy_sw <= 1'b1;
      end else if (copy_now) begin
        copy_pending <= 1'b0;
      end
      evt_applied <= copy_now && !copy_sw;
      evt_slot_discard <= discard;
    end
  end

  // working copy
  logic [31:0]  factor [ENTRIES];
  logic [7:0]   order;
  logic [927:0] factors;
  logic [4:0]   write_a_entry;
  logic [31:0]  write_a_value;
  logic [4:0]   write_b_entry;
  logic [31:0]  write_b_value;
  logic [31:0]  access_value;

  function automatic logic [31:0] reset_factor(input int entry);
    logic [31:0] value;
    value = 32'd0;
    if (entry == 0 || entry == 5 || entry == 10 || entry == 15) begin
      value = 32'd16384;
    end
    if (entry == 16 || entry == 20 || entry == 23 || entry == 25) begin
      value = 32'd128;
    end
    return value;
  endfunction

  // A register write widens the 10-bit Q or 12-bit R fields; a diagonal R entry has no imaginary part.
  always_comb begin
    if (access_q) begin
      access_value = {fac_wdata[25:16], 6'd0, fac_wdata[9:0], 6'd0};
    end else if (access_entry == 5'd16 || access_entry == 5'd20 || access_entry == 5'd23 || access_entry == 5'd25) begin
      access_value = {16'd0, fac_wdata[11:0], 4'd0};
    end else begin
      access_value = {fac_wdata[27:16], 4'd0, fac_wdata[11:0], 4'd0};
    end
  end

  // Entries each lane can write under the engine's schedule. Lane A writes row or column p of
  // a rotation and lane B row or column p + 1, so an entry outside a lane's set needs no port.
  // The norm correction writes Q[1][0] and Q[3][0] from lane B as well.
  localparam logic [ENTRIES-1:0] LANE_A_WRITES = 29'h03FF_F7F7;
  localparam logic [ENTRIES-1:0] LANE_B_WRITES = 29'h1FF0_FEFE;

  genvar g;

  generate
    for (g = 0; g < ENTRIES; g++) begin : working_copy
      logic        gclk_entry;
      logic [31:0] value;
      logic        hit_a;
      logic        hit_b;
      logic        hit_access;

      assign hit_a = LANE_A_WRITES[g] && (write_a_entry == 5'(g));
      assign hit_b = LANE_B_WRITES[g] && (write_b_entry == 5'(g));
      assign hit_access = write_ok && (access_entry == 5'(g));

      mdet_clock_gate gate (
        .clk     (clk),
        .en      (hit_a || hit_b || hit_access),
        .rst     (core_rst),
        .test_en (scan_en),
        .gclk    (gclk_entry)
      );

      always_ff @(posedge gclk_entry) begin
        if (core_rst) begin
          value <= reset_factor(g);
        end else if (hit_b) begin
          value <= write_b_value;
        end else if (hit_a) begin
          value <= write_a_value;
        end else begin
          value <= access_value;
        end
      end

      assign factor[g] = value;
      assign factors[32 * g +: 32] = value;
    end
  endgenerate

  logic gclk_order;

  mdet_clock_gate order_gate (
    .clk     (clk),
    .en      (write_ok && access_order),
    .rst     (core_rst),
    .test_en (scan_en),
    .gclk    (gclk_order)
  );

  always_ff @(posedge gclk_order) begin
    if (core_rst) begin
      order <= 8'hE4;
    end else begin
      order <= fac_wdata[7:0];
    end
  end

  // engine
  mdet_tracker_engine engine (
    .clk           (clk),
    .rst           (core_rst),
    .test_en       (scan_en),
    .active        (run_active),
    .start         (start),
    .count         (count),
    .cand_y        (slot_y),
    .cand_d        (start_d),
    .step          (run_step),
    .factors       (factors),
    .write_a_entry (write_a_entry),
    .write_a_value (write_a_value),
    .write_b_entry (write_b_entry),
    .write_b_value (write_b_value)
  );

  // shadow rounding
  function automatic logic [9:0] round_q(input logic [15:0] value);
    logic signed [16:0] rounded;
    logic [9:0]         narrowed;
    rounded = ($signed({value[15], value}) + 17'sd32) >>> 6;
    if (rounded > 17'sd511) begin
      narrowed = 10'h1FF;
    end else if (rounded < -17'sd512) begin
      narrowed = 10'h200;
    end else begin
      narrowed = rounded[9:0];
    end
    return narrowed;
  endfunction

  function automatic logic [11:0] round_r(input logic [15:0] value);
    logic signed [16:0] rounded;
    logic [11:0]        narrowed;
    rounded = ($signed({value[15], value}) + 17'sd8) >>> 4;
    if (rounded > 17'sd2047) begin
      narrowed = 12'h7FF;
    end else if (rounded < -17'sd2048) begin
      narrowed = 12'h800;
    end else begin
      narrowed = rounded[11:0];
    end
    return narrowed;
  endfunction

  // copy to the factor store
  always_comb begin
    for (int e = 0; e < 16; e++) begin
      trk_copy_q[20 * e +: 20] = {round_q(factor[e][31:16]), round_q(factor[e][15:0])};
    end
    trk_copy_r[11:0] = round_r(factor[16][15:0]);
    trk_copy_r[23:12] = round_r(factor[20][15:0]);
    trk_copy_r[35:24] = round_r(factor[23][15:0]);
    trk_copy_r[47:36] = round_r(factor[25][15:0]);
    trk_copy_r[71:48] = {round_r(factor[17][31:16]), round_r(factor[17][15:0])};
    trk_copy_r[95:72] = {round_r(factor[18][31:16]), round_r(factor[18][15:0])};
    trk_copy_r[119:96] = {round_r(factor[19][31:16]), round_r(factor[19][15:0])};
    trk_copy_r[143:120] = {round_r(factor[21][31:16]), round_r(factor[21][15:0])};
    trk_copy_r[167:144] = {round_r(factor[22][31:16]), round_r(factor[22][15:0])};
    trk_copy_r[191:168] = {round_r(factor[24][31:16]), round_r(factor[24][15:0])};
    trk_copy_r[203:192] = 12'd0;
  end

  assign trk_copy_order = order;
  assign trk_copy_en = copy_now;
  assign trk_copy_sw = copy_sw;

  // factor reads, answered one edge after the request from the rounded copy fields
  logic [31:0] read_value;
  logic [19:0] read_q;
  logic [23:0] read_r;
  logic [23:0] r_fields [10];
  logic        gclk_access;

  assign r_fields[0] = {12'd0, trk_copy_r[11:0]};
  assign r_fields[1] = trk_copy_r[71:48];
  assign r_fields[2] = trk_copy_r[95:72];
  assign r_fields[3] = trk_copy_r[119:96];
  assign r_fields[4] = {12'd0, trk_copy_r[23:12]};
  assign r_fields[5] = trk_copy_r[143:120];
  assign r_fields[6] = trk_copy_r[167:144];
  assign r_fields[7] = {12'd0, trk_copy_r[35:24]};
  assign r_fields[8] = trk_copy_r[191:168];
  assign r_fields[9] = {12'd0, trk_copy_r[47:36]};
  assign read_q = trk_copy_q[20 * fac_addr[5:2] +: 20];
  assign read_r = (fac_addr[5:2] < 4'd10) ? r_fields[fac_addr[5:2]] : 24'd0;

  always_comb begin
    read_value = 32'd0;
    if (access_order) begin
      read_value = {24'd0, order};
    end else if (access_q) begin
      read_value = {{6{read_q[19]}}, read_q[19:10], {6{read_q[9]}}, read_q[9:0]};
    end else if (access_r) begin
      read_value = {{4{read_r[23]}}, read_r[23:12], {4{read_r[11]}}, read_r[11:0]};
    end
  end

  mdet_clock_gate access_gate (
    .clk     (clk),
    .en      (fac_req),
    .rst     (core_rst),
    .test_en (scan_en),
    .gclk    (gclk_access)
  );

  always_ff @(posedge gclk_access) begin
    fac_rdata <= read_value;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      fac_done <= 1'b0;
      fac_err <= 1'b0;
    end else begin
      fac_done <= fac_req;
      fac_err <= fac_req && (!access_ok || (fac_write && busy));
    end
  end

  assign trk_slot_occupied = occupied;
  assign trk_busy = busy;
  assign trk_run_active = run_active;
  assign trk_copy_pending = copy_pending;

endmodule
