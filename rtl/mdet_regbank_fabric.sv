// AHB-Lite slave of the register bank on the fabric clock.
// ID and HSTATUS answer with no wait state. A core register access holds the data phase while the
// address, data and direction are placed in held registers and a request is raised towards the core,
// and it completes when the synchronized acknowledge returns with the core's answer. Errors take the
// usual two-cycle ERROR response, and a core reset seen through the reset flag fails core accesses.
module mdet_regbank_fabric (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic        bus_req,
  output logic [11:2] bus_addr,
  output logic        bus_write,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata,
  input  logic        bus_err,
  input  logic        core_reset_flag,
  output logic        core_reset_ack
);

  localparam logic [31:0] ID_VALUE = 32'h4D44_4554;

  // Word addresses
  localparam logic [9:0] WORD_ID          = 10'h000;
  localparam logic [9:0] WORD_HSTATUS     = 10'h001;
  localparam logic [9:0] WORD_CTRL        = 10'h004;
  localparam logic [9:0] WORD_STATUS      = 10'h008;
  localparam logic [9:0] WORD_CNT_OVERRUN = 10'h00E;
  localparam logic [9:0] WORD_Q_FIRST     = 10'h040;
  localparam logic [9:0] WORD_Q_LAST      = 10'h04F;
  localparam logic [9:0] WORD_R_FIRST     = 10'h060;
  localparam logic [9:0] WORD_R_LAST      = 10'h069;

  // Number of cycles after a fabric reset before a request may be raised
  localparam logic [2:0] SETTLE_CYCLES = 3'd5;

  // Acknowledge and reset flag synchronizers, never reset
  logic ack_seen;
  logic flag_seen;

  mdet_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(hclk),
    .d(bus_ack),
    .q(ack_seen)
  );

  mdet_sync #(
    .WIDTH(1)
  ) u_flag_sync (
    .clk(hclk),
    .d(core_reset_flag),
    .q(flag_seen)
  );

  // Reset flag answer and sticky status
  logic core_reset_sticky;
  logic core_reset_next;
  logic status_write;

  // An HSTATUS read takes the value that the register takes at its own
  // address phase, so it sees the flag at once and a W1C just before it.
  assign core_reset_next = flag_seen | (core_reset_sticky & ~(status_write & hwdata[0]));

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      core_reset_ack <= 1'b0;
      core_reset_sticky <= 1'b0;
    end else begin
      core_reset_ack <= flag_seen;
      core_reset_sticky <= core_reset_next;
    end
  end

  // Settling count after a fabric reset
  logic [2:0] settle;

  always_ff @(posedge hclk) begin
    if (!hresetn)
      settle <= SETTLE_CYCLES;
    else if (settle != 3'd0)
      settle <= settle - 3'd1;
  end

  // Address phase decode
  logic [9:0] word;
  logic       is_fabric;
  logic       is_core;
  logic       is_read_only;
  logic       is_bad;

  assign word = haddr[11:2];
  assign is_fabric = (word == WORD_ID) | (word == WORD_HSTATUS);
  assign is_core = (word >= WORD_CTRL && word <= WORD_CNT_OVERRUN)
                 | (word >= WORD_Q_FIRST && word <= WORD_Q_LAST)
                 | (word >= WORD_R_FIRST && word <= WORD_R_LAST);
  assign is_read_only = (word == WORD_ID) | (word == WORD_STATUS);
  assign is_bad = (hsize != 3'b010)
                | (haddr[1:0] != 2'b00)
                | ~(is_fabric | is_core)
                | (hwrite & is_read_only);

  // Transfer sequence
  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    REQUEST,
    ERROR_FIRST,
    ERROR_SECOND
  } transfer_state_t;

  transfer_state_t state;
  logic            address_phase;
  logic [9:0]      data_word;
  logic            data_write;

  assign address_phase = hsel & htrans[1] & hready & (state == IDLE || state == ERROR_SECOND);

  always_ff @(posedge hclk) begin
    if (address_phase) begin
      data_word <= word;
      data_write <= hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn)
      status_write <= 1'b0;
    else
      status_write <= address_phase & ~is_bad & hwrite & (word == WORD_HSTATUS);
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      bus_req <= 1'b0;
    end else begin
      case (state)
        IDLE, ERROR_SECOND: begin
          state <= IDLE;
          hreadyout <= 1'b1;
          hresp <= 1'b0;
          if (address_phase) begin
            if (is_bad || (is_core && flag_seen)) begin
              state <= ERROR_FIRST;
              hreadyout <= 1'b0;
              hresp <= 1'b1;
            end else if (is_core) begin
              state <= WAIT;
              hreadyout <= 1'b0;
            end
          end
        end
        WAIT: begin
          if (flag_seen) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (!ack_seen && settle == 3'd0) begin
            state <= REQUEST;
            bus_req <= 1'b1;
          end
        end
        REQUEST: begin
          if (flag_seen) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
            bus_req <= 1'b0;
          end else if (ack_seen) begin
            bus_req <= 1'b0;
            if (bus_err) begin
              state <= ERROR_FIRST;
              hresp <= 1'b1;
            end else begin
              state <= IDLE;
              hreadyout <= 1'b1;
            end
          end
        end
        default: begin
          state <= ERROR_SECOND;
          hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // Held request registers, never reset, loaded only as the request rises
  always_ff @(posedge hclk) begin
    if (hresetn && state == WAIT && !flag_seen && !ack_seen && settle == 3'd0) begin
      bus_addr <= data_word;
      bus_write <= data_write;
      bus_wdata <= hwdata;
    end
  end

  // Read data
  always_ff @(posedge hclk) begin
    if (!hresetn)
      hrdata <= '0;
    else if (address_phase && !is_bad && word == WORD_ID)
      hrdata <= ID_VALUE;
    else if (address_phase && !is_bad && word == WORD_HSTATUS)
      hrdata <= {30'd0, ~flag_seen, core_reset_next};
    else if (state == REQUEST && ack_seen && !flag_seen)
      hrdata <= bus_rdata;
  end

endmodule
