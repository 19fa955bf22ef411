// Core side of the register bank.
// A request from the fabric is acted on once its synchronized level is seen high, after it was seen
// low with the core out of reset and the reset flag answered. The held address, data and direction
// are then captured, the access is carried out on a core register or passed to the tracker, and the
// acknowledge stays high with the held answer until the request is seen low.
module mdet_regbank_core (
  input  logic        clk,
  input  logic        core_rst,

  input  logic        bus_req,
  input  logic [11:2] bus_addr,
  input  logic        bus_write,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic [31:0] bus_rdata,
  output logic        bus_err,
  output logic        core_reset_flag,
  input  logic        core_reset_ack,

  output logic        cfg_track_en,
  output logic [5:0]  cfg_track_index,
  output logic [5:0]  cfg_cw_phase,
  output logic [15:0] cfg_step,

  output logic        fac_req,
  output logic        fac_write,
  output logic [11:0] fac_addr,
  output logic [31:0] fac_wdata,
  input  logic        fac_done,
  input  logic        fac_err,
  input  logic [31:0] fac_rdata,

  input  logic        trk_busy,
  input  logic        trk_run_active,
  input  logic        fs_shadow_full,
  input  logic        fs_copy_allowed,
  input  logic        trk_slot_occupied,
  input  logic        hist_warmup,
  input  logic        hist_load_guard,
  input  logic        trk_copy_pending,

  input  logic        evt_applied,
  input  logic        evt_late,
  input  logic        evt_early,
  input  logic        evt_failed,
  input  logic        evt_dropped,
  input  logic        evt_slot_discard,
  input  logic        evt_overrun
);

  // Word addresses
  localparam logic [9:0] WORD_CTRL        = 10'h004;
  localparam logic [9:0] WORD_LOAD        = 10'h005;
  localparam logic [9:0] WORD_STEP        = 10'h006;
  localparam logic [9:0] WORD_ORDER       = 10'h007;
  localparam logic [9:0] WORD_STATUS      = 10'h008;
  localparam logic [9:0] WORD_CNT_APPLIED = 10'h009;
  localparam logic [9:0] WORD_CNT_LATE    = 10'h00A;
  localparam logic [9:0] WORD_CNT_EARLY   = 10'h00B;
  localparam logic [9:0] WORD_CNT_FAILED  = 10'h00C;
  localparam logic [9:0] WORD_CNT_DROPPED = 10'h00D;
  localparam logic [9:0] WORD_CNT_OVERRUN = 10'h00E;
  localparam logic [9:0] WORD_Q_FIRST     = 10'h040;
  localparam logic [9:0] WORD_Q_LAST      = 10'h04F;
  localparam logic [9:0] WORD_R_FIRST     = 10'h060;
  localparam logic [9:0] WORD_R_LAST      = 10'h069;

  // Handshake synchronizers
  logic request_seen;
  logic reset_ack_seen;

  mdet_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .d(bus_req),
    .q(request_seen)
  );

  mdet_sync #(
    .WIDTH(1)
  ) u_reset_ack_sync (
    .clk(clk),
    .d(core_reset_ack),
    .q(reset_ack_seen)
  );

  // Reset flag, held until the fabric answers it
  always_ff @(posedge clk) begin
    if (core_rst)
      core_reset_flag <= 1'b1;
    else if (reset_ack_seen)
      core_reset_flag <= 1'b0;
  end

  // Access sequence
  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    FACTOR,
    ANSWER
  } access_state_t;

  access_state_t state;
  logic          armed;
  logic [9:0]    req_word;
  logic          req_write;
  logic [31:0]   req_wdata;

  // A request counts only once it has been seen low with the reset flag already answered. A request
  // that the fabric raised before it saw the flag is then answered ERROR there and never acted on here.
  always_ff @(posedge clk) begin
    if (core_rst || core_reset_flag)
      armed <= 1'b0;
    else if (!request_seen)
      armed <= 1'b1;
  end

  // Held request data, qualified by the synchronized request
  always_ff @(posedge clk) begin
    if (state == IDLE && armed && request_seen) begin
      req_word <= bus_addr;
      req_write <= bus_write;
      req_wdata <= bus_wdata;
    end
  end

  assign fac_addr = {req_word, 2'b00};
  assign fac_write = req_write;
  assign fac_wdata = req_wdata;

  // Decode, registered one cycle after the capture
  logic       is_factor;
  logic       is_local;
  logic       select_ctrl;
  logic       select_step;
  logic [5:0] select_counter;
  logic       local_write;

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      is_factor <= (req_word == WORD_ORDER)
                 | (req_word >= WORD_Q_FIRST && req_word <= WORD_Q_LAST)
                 | (req_word >= WORD_R_FIRST && req_word <= WORD_R_LAST)
                 | (req_word == WORD_LOAD && req_write);
      is_local <= (req_word == WORD_CTRL)
                | (req_word == WORD_STEP)
                | (req_word == WORD_LOAD)
                | (req_word == WORD_STATUS && !req_write)
                | (req_word >= WORD_CNT_APPLIED && req_word <= WORD_CNT_OVERRUN);
      select_ctrl <= req_word == WORD_CTRL;
      select_step <= req_word == WORD_STEP;
      for (int counter = 0; counter < 6; counter++)
        select_counter[counter] <= req_word == WORD_CNT_APPLIED + 10'(counter);
    end
  end

  assign local_write = (state == EXECUTE) & req_write & ~is_factor;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      state <= IDLE;
      bus_ack <= 1'b0;
      fac_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (armed && request_seen)
            state <= DECODE;
        end
        DECODE: begin
          state <= EXECUTE;
        end
        EXECUTE: begin
          if (is_factor) begin
            fac_req <= 1'b1;
            state <= FACTOR;
          end else begin
            bus_ack <= 1'b1;
            state <= ANSWER;
          end
        end
        FACTOR: begin
          fac_req <= 1'b0;
          if (fac_done) begin
            bus_ack <= 1'b1;
            state <= ANSWER;
          end
        end
        default: begin
          if (!request_seen) begin
            bus_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Configuration registers
  always_ff @(posedge clk) begin
    if (core_rst) begin
      cfg_track_en <= 1'b0;
      cfg_track_index <= 6'd63;
      cfg_cw_phase <= 6'd0;
      cfg_step <= 16'd0;
    end else if (local_write) begin
      if (select_ctrl) begin
        cfg_track_en <= req_wdata[0];
        cfg_track_index <= req_wdata[13:8];
        cfg_cw_phase <= req_wdata[21:16];
      end
      if (select_step)
        cfg_step <= req_wdata[15:0];
    end
  end

  // Event counters
  logic [15:0] count_applied;
  logic [15:0] count_late;
  logic [15:0] count_early;
  logic [15:0] count_failed;
  logic [15:0] count_dropped;
  logic [15:0] count_overrun;

  mdet_ctl_counter u_count_applied (
    .clk(clk),
    .rst(core_rst),
    .clear(local_write & select_counter[0]),
    .increment({1'b0, evt_applied}),
    .value(count_applied)
  );

  mdet_ctl_counter u_count_late (
    .clk(clk),
    .rst(core_rst),
    .clear(local_write & select_counter[1]),
    .increment({1'b0, evt_late}),
    .value(count_late)
  );

  mdet_ctl_counter u_count_early (
    .clk(clk),
    .rst(core_rst),
    .clear(local_write & select_counter[2]),
    .increment({1'b0, evt_early}),
    .value(count_early)
  );

  mdet_ctl_counter u_count_failed (
    .clk(clk),
    .rst(core_rst),
    .clear(local_write & select_counter[3]),
    .increment({1'b0, evt_failed}),
    .value(count_failed)
  );

  // A verdict drop and a slot discard can fall in the same cycle
  mdet_ctl_counter u_count_dropped (
    .clk(clk),
    .rst(core_rst),
    .clear(local_write & select_counter[4]),
    .increment({evt_dropped & evt_slot_discard, evt_dropped ^ evt_slot_discard}),
    .value(count_dropped)
  );

  mdet_ctl_counter u_count_overrun (
    .clk(clk),
    .rst(core_rst),
    .clear(local_write & select_counter[5]),
    .increment({1'b0, evt_overrun}),
    .value(count_overrun)
  );

  // Read data
  logic [31:0] local_rdata;

  always_comb begin
    case (req_word)
      WORD_CTRL:        local_rdata = {10'd0, cfg_cw_phase, 2'd0, cfg_track_index, 7'd0, cfg_track_en};
      WORD_STEP:        local_rdata = {16'd0, cfg_step};
      WORD_STATUS:      local_rdata = {24'd0, trk_copy_pending, hist_load_guard, hist_warmup, trk_slot_occupied,
                                       ~fs_copy_allowed, fs_shadow_full, trk_run_active, trk_busy};
      WORD_CNT_APPLIED: local_rdata = {16'd0, count_applied};
      WORD_CNT_LATE:    local_rdata = {16'd0, count_late};
      WORD_CNT_EARLY:   local_rdata = {16'd0, count_early};
      WORD_CNT_FAILED:  local_rdata = {16'd0, count_failed};
      WORD_CNT_DROPPED: local_rdata = {16'd0, count_dropped};
      WORD_CNT_OVERRUN: local_rdata = {16'd0, count_overrun};
      default:          local_rdata = 32'd0;
    endcase
  end

  // Held answer, stable while the acknowledge is high
  always_ff @(posedge clk) begin
    if (state == EXECUTE && !is_factor) begin
      bus_rdata <= local_rdata;
      bus_err <= ~is_local;
    end else if (state == FACTOR && fac_done) begin
      bus_rdata <= fac_rdata;
      bus_err <= fac_err;
    end
  end

endmodule
