// Unit testbench of mdet_tracker against vectors from model/gen_tracker_cases.py
`timescale 1ns / 1ps

module tracker_tb;

  localparam int RUN_CYCLES = 94;
  localparam int MAX_WORDS = 32768;

  localparam logic [7:0] WRITE = 8'h01;
  localparam logic [7:0] READ = 8'h02;
  localparam logic [7:0] CONFIG = 8'h03;
  localparam logic [7:0] CAND_Y = 8'h04;
  localparam logic [7:0] CAND_D = 8'h05;
  localparam logic [7:0] COPY_PART = 8'h06;
  localparam logic [7:0] WORKING = 8'h07;
  localparam logic [7:0] LOAD = 8'h08;
  localparam logic [7:0] DISCARD = 8'h09;
  localparam logic [7:0] RESET = 8'h0A;
  localparam logic [7:0] END = 8'h0B;
  localparam logic [7:0] BOUNDARY = 8'h0C;

  logic         clk = 1'b0;
  logic         core_rst = 1'b1;
  logic         cfg_track_en = 1'b0;
  logic [15:0]  cfg_step = 16'd0;
  logic         hist_cand_accept = 1'b0;
  logic         hist_cand_valid = 1'b0;
  logic [95:0]  hist_cand_y = '0;
  logic [31:0]  hist_cand_d = '0;
  logic         fs_copy_allowed = 1'b0;
  logic [11:0]  vd_tag = '0;
  logic         fe_accept = 1'b0;
  logic         fe_boundary = 1'b0;
  logic [11:0]  fe_tag = '0;
  logic         fs_swap_sw = 1'b0;
  logic         fac_req = 1'b0;
  logic         fac_write = 1'b0;
  logic [11:0]  fac_addr = '0;
  logic [31:0]  fac_wdata = '0;

  logic         trk_slot_occupied;
  logic         trk_copy_en;
  logic         trk_copy_sw;
  logic [319:0] trk_copy_q;
  logic [203:0] trk_copy_r;
  logic [7:0]   trk_copy_order;
  logic         evt_applied;
  logic         evt_slot_discard;
  logic         fac_done;
  logic         fac_err;
  logic [31:0]  fac_rdata;
  logic         trk_busy;
  logic         trk_run_active;
  logic         trk_copy_pending;

  always #0.5 clk = !clk;

  mdet_tracker dut (
    .clk               (clk),
    .core_rst          (core_rst),
    .scan_en           (1'b0),
    .cfg_track_en      (cfg_track_en),
    .cfg_step          (cfg_step),
    .cfg_cw_phase      (6'd0),
    .vd_tag            (vd_tag),
    .fe_accept         (fe_accept),
    .fe_boundary       (fe_boundary),
    .fe_tag            (fe_tag),
    .hist_cand_accept  (hist_cand_accept),
    .hist_cand_valid   (hist_cand_valid),
    .hist_cand_y       (hist_cand_y),
    .hist_cand_d       (hist_cand_d),
    .trk_slot_occupied (trk_slot_occupied),
    .trk_copy_en       (trk_copy_en),
    .trk_copy_sw       (trk_copy_sw),
    .trk_copy_q        (trk_copy_q),
    .trk_copy_r        (trk_copy_r),
    .trk_copy_order    (trk_copy_order),
    .fs_copy_allowed   (fs_copy_allowed),
    .fs_swap_sw        (fs_swap_sw),
    .evt_applied       (evt_applied),
    .evt_slot_discard  (evt_slot_discard),
    .fac_req           (fac_req),
    .fac_write         (fac_write),
    .fac_addr          (fac_addr),
    .fac_wdata         (fac_wdata),
    .fac_done          (fac_done),
    .fac_err           (fac_err),
    .fac_rdata         (fac_rdata),
    .trk_busy          (trk_busy),
    .trk_run_active    (trk_run_active),
    .trk_copy_pending  (trk_copy_pending)
  );

  // full-precision working copy, read through the hierarchy
  logic [31:0] working [29];

  genvar g;

  generate
    for (g = 0; g < 29; g++) begin : peek
      assign working[g] = dut.working_copy[g].value;
    end
  endgenerate

  logic [127:0] words [MAX_WORDS];
  logic [559:0] captured;
  int           errors = 0;
  int           checks = 0;
  int           runs = 0;
  int           copies = 0;
  string        vectors;
  logic         boundary_at_copy = 1'b0;
  logic [11:0]  boundary_tag = '0;

  task automatic tick();
    @(posedge clk);
    #0.1;
  endtask

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("MISMATCH at %0t: %s", $time, what);
    end
  endtask

  task automatic expect_bit(input logic actual, input logic wanted, input string what);
    checks++;
    if (actual !== wanted) begin
      fail($sformatf("%s is %b, expected %b", what, actual, wanted));
    end
  endtask

  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        input logic want_error, input logic check_data);
    fac_req = 1'b1;
    fac_write = write;
    fac_addr = address;
    fac_wdata = write ? data : 32'd0;
    tick();
    fac_req = 1'b0;
    fac_write = 1'b0;
    expect_bit(fac_done, 1'b1, "fac_done");
    expect_bit(fac_err, want_error, $sformatf("fac_err at %03h", address));
    if (!write && check_data && !want_error) begin
      checks++;
      if (fac_rdata !== data) begin
        fail($sformatf("read %03h gave %08h, expected %08h", address, fac_rdata, data));
      end
    end
    tick();
    expect_bit(fac_done, 1'b0, "fac_done clear");
  endtask

  // capture the copy bus while the store is allowed to copy
  task automatic copy_after(input int delay, input logic software);
    int waited;
    waited = 0;
    while (!trk_copy_pending && waited < 400) begin
      tick();
      waited++;
    end
    expect_bit(trk_copy_pending, 1'b1, "copy pending");
    repeat (delay) begin
      tick();
    end
    fs_copy_allowed = 1'b1;
    if (boundary_at_copy) begin
      fe_accept = 1'b1;
      fe_boundary = 1'b1;
      fe_tag = boundary_tag;
    end
    #0.1;
    expect_bit(trk_copy_en, 1'b1, "trk_copy_en");
    expect_bit(trk_copy_sw, software, "trk_copy_sw");
    captured = '0;
    captured[532:0] = {trk_copy_sw, trk_copy_order, trk_copy_r, trk_copy_q};
    tick();
    fs_copy_allowed = 1'b0;
    fe_accept = 1'b0;
    fe_boundary = 1'b0;
    boundary_at_copy = 1'b0;
    expect_bit(trk_copy_pending, 1'b0, "copy pending after copy");
    expect_bit(evt_applied, !software, "evt_applied");
    copies++;
  endtask

  task automatic candidate(input logic [95:0] y, input logic [127:0] command);
    int gap;
    int delay;
    gap = int'(command[63:48]);
    delay = int'(command[47:32]);
    // the tracker takes the verdict's tag two edges before the accept
    vd_tag = {1'b0, command[76:72], 6'd0};
    repeat (2) begin
      tick();
    end
    repeat (gap) begin
      tick();
    end
    expect_bit(trk_busy, cfg_track_en, "busy before a candidate");
    hist_cand_accept = 1'b1;
    tick();
    hist_cand_accept = 1'b0;
    expect_bit(trk_slot_occupied, 1'b1, "slot occupied at v+2");
    repeat (2) begin
      tick();
    end
    expect_bit(trk_run_active, 1'b0, "idle at v+4");
    hist_cand_valid = 1'b1;
    hist_cand_y = y;
    hist_cand_d = command[31:0];
    fs_swap_sw = command[64];
    tick();
    hist_cand_valid = 1'b0;
    hist_cand_y = '0;
    hist_cand_d = '0;
    fs_swap_sw = 1'b0;
    expect_bit(trk_run_active, 1'b1, "run started at v+5");
    expect_bit(trk_slot_occupied, 1'b0, "slot free at s");
    expect_bit(evt_slot_discard, 1'b0, "no discard at the start edge");
    repeat (RUN_CYCLES - 1) begin
      tick();
      if (!trk_run_active || trk_copy_pending) begin
        fail("run ended early");
        break;
      end
    end
    tick();
    expect_bit(trk_run_active, 1'b0, "run over at s+T");
    expect_bit(trk_copy_pending, 1'b1, "copy pending at s+T");
    runs++;
    copy_after(delay, 1'b0);
  endtask

  // A discard comes from a software swap (bit 16) or from tracking switched off, either a given
  // number of edges after the accept or at the accept's own edge (bit 17).
  task automatic discard(input logic [127:0] command);
    hist_cand_accept = 1'b1;
    if (!command[17]) begin
      tick();
      hist_cand_accept = 1'b0;
      expect_bit(trk_slot_occupied, 1'b1, "slot occupied before a discard");
      repeat (int'(command[15:0])) begin
        tick();
      end
    end
    if (command[16]) begin
      fs_swap_sw = 1'b1;
    end else begin
      cfg_track_en = 1'b0;
    end
    tick();
    hist_cand_accept = 1'b0;
    fs_swap_sw = 1'b0;
    expect_bit(evt_slot_discard, 1'b1, "evt_slot_discard");
    expect_bit(trk_slot_occupied, 1'b0, "slot free after discard");
    hist_cand_valid = 1'b1;
    tick();
    hist_cand_valid = 1'b0;
    expect_bit(evt_slot_discard, 1'b0, "one discard pulse");
    repeat (20) begin
      tick();
      expect_bit(trk_run_active, 1'b0, "no run after a discard");
      expect_bit(trk_slot_occupied, 1'b0, "slot stays free after a discard");
    end
  endtask

  logic [127:0] command;
  logic [95:0]  pending_y;
  int           position;
  int           part;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $display("BENCH FAIL: no +vectors=FILE");
      $finish;
    end
    for (int n = 0; n < MAX_WORDS; n++) begin
      words[n] = {8'hFF, 120'd0};
    end
    $readmemh(vectors, words);
    position = 0;
    while (words[position][127:120] != END) begin
      command = words[position];
      position++;
      case (command[127:120])
        RESET: begin
          core_rst = 1'b1;
          cfg_track_en = 1'b0;
          repeat (int'(command[15:0])) begin
            tick();
          end
          core_rst = 1'b0;
          tick();
        end
        WRITE: access(1'b1, command[43:32], command[31:0], command[48], 1'b0);
        READ: access(1'b0, command[43:32], command[31:0], command[48], 1'b1);
        CONFIG: begin
          cfg_track_en = command[16];
          cfg_step = command[15:0];
          tick();
        end
        // A boundary of the given codeword, now or beside the next copy (bit 8)
        BOUNDARY: begin
          if (command[8]) begin
            boundary_at_copy = 1'b1;
            boundary_tag = {1'b0, command[4:0], 6'd0};
          end else begin
            fe_accept = 1'b1;
            fe_boundary = 1'b1;
            fe_tag = {1'b0, command[4:0], 6'd0};
            tick();
            fe_accept = 1'b0;
            fe_boundary = 1'b0;
          end
        end
        CAND_Y: pending_y = command[95:0];
        CAND_D: candidate(pending_y, command);
        LOAD: begin
          access(1'b1, 12'h014, 32'd1, 1'b0, 1'b0);
          copy_after(int'(command[15:0]), 1'b1);
        end
        COPY_PART: begin
          part = int'(command[119:112]);
          checks++;
          if (captured[112 * part +: 112] !== command[111:0]) begin
            fail($sformatf("copy part %0d is %028h, expected %028h", part, captured[112 * part +: 112], command[111:0]));
          end
        end
        WORKING: begin
          checks++;
          if (working[command[36:32]] !== command[31:0]) begin
            fail($sformatf("working entry %0d is %08h, expected %08h", command[36:32], working[command[36:32]], command[31:0]));
          end
        end
        DISCARD: discard(command);
        default: begin
          fail($sformatf("unknown command %032h", command));
        end
      endcase
    end
    $display("FIGURE runs %0d", runs);
    $display("FIGURE copies %0d", copies);
    $display("FIGURE checks %0d", checks);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS %s", vectors);
    end else begin
      $display("BENCH FAIL %s: %0d mismatches", vectors, errors);
    end
    $finish;
  end

endmodule
