// Malindi-MDET detector top level
module mdet #(
  parameter int NUM_CMUL = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic [63:0] eq_data,
  input  logic        eq_valid,
  output logic [31:0] dec_data,
  output logic        dec_valid,
  output logic [11:0] dec_tag,
  input  logic [11:0] vd_tag,
  input  logic        vd_pass,
  input  logic        vd_valid,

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

  input  logic        scan_en,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  // Chains are stitched after placement.
  assign scan_out = '0;

  // core reset
  logic core_rst;

  mdet_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .core_rst (core_rst)
  );

  // register bank
  logic        bus_req;
  logic [11:2] bus_addr;
  logic        bus_write;
  logic [31:0] bus_wdata;
  logic        bus_ack;
  logic [31:0] bus_rdata;
  logic        bus_err;
  logic        core_reset_flag;
  logic        core_reset_ack;

  mdet_regbank_fabric u_regbank_fabric (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .bus_req         (bus_req),
    .bus_addr        (bus_addr),
    .bus_write       (bus_write),
    .bus_wdata       (bus_wdata),
    .bus_ack         (bus_ack),
    .bus_rdata       (bus_rdata),
    .bus_err         (bus_err),
    .core_reset_flag (core_reset_flag),
    .core_reset_ack  (core_reset_ack)
  );

  logic        cfg_track_en;
  logic [5:0]  cfg_track_index;
  logic [5:0]  cfg_cw_phase;
  logic [15:0] cfg_step;
  logic        fac_req;
  logic        fac_write;
  logic [11:0] fac_addr;
  logic [31:0] fac_wdata;
  logic        fac_done;
  logic        fac_err;
  logic [31:0] fac_rdata;
  logic        trk_busy;
  logic        trk_run_active;
  logic        trk_copy_pending;
  logic        trk_slot_occupied;
  logic        fs_shadow_full;
  logic        fs_copy_allowed;
  logic        hist_warmup;
  logic        hist_load_guard;
  logic        evt_applied;
  logic        evt_late;
  logic        evt_early;
  logic        evt_failed;
  logic        evt_dropped;
  logic        evt_slot_discard;
  logic        evt_overrun;

  mdet_regbank_core u_regbank_core (
    .clk               (clk),
    .core_rst          (core_rst),
    .bus_req           (bus_req),
    .bus_addr          (bus_addr),
    .bus_write         (bus_write),
    .bus_wdata         (bus_wdata),
    .bus_ack           (bus_ack),
    .bus_rdata         (bus_rdata),
    .bus_err           (bus_err),
    .core_reset_flag   (core_reset_flag),
    .core_reset_ack    (core_reset_ack),
    .cfg_track_en      (cfg_track_en),
    .cfg_track_index   (cfg_track_index),
    .cfg_cw_phase      (cfg_cw_phase),
    .cfg_step          (cfg_step),
    .fac_req           (fac_req),
    .fac_write         (fac_write),
    .fac_addr          (fac_addr),
    .fac_wdata         (fac_wdata),
    .fac_done          (fac_done),
    .fac_err           (fac_err),
    .fac_rdata         (fac_rdata),
    .trk_busy          (trk_busy),
    .trk_run_active    (trk_run_active),
    .fs_shadow_full    (fs_shadow_full),
    .fs_copy_allowed   (fs_copy_allowed),
    .trk_slot_occupied (trk_slot_occupied),
    .hist_warmup       (hist_warmup),
    .hist_load_guard   (hist_load_guard),
    .trk_copy_pending  (trk_copy_pending),
    .evt_applied       (evt_applied),
    .evt_late          (evt_late),
    .evt_early         (evt_early),
    .evt_failed        (evt_failed),
    .evt_dropped       (evt_dropped),
    .evt_slot_discard  (evt_slot_discard),
    .evt_overrun       (evt_overrun)
  );

  // history buffer
  logic         rec_valid;
  logic [11:0]  rec_tag;
  logic [127:0] rec_data;
  logic         fs_swap_sw;
  logic [11:0]  fs_swap_tag;
  logic         hist_cand_accept;
  logic         hist_cand_valid;
  logic [95:0]  hist_cand_y;
  logic [31:0]  hist_cand_d;

  mdet_history u_history (
    .clk               (clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .cfg_track_en      (cfg_track_en),
    .cfg_track_index   (cfg_track_index),
    .cfg_cw_phase      (cfg_cw_phase),
    .rec_valid         (rec_valid),
    .rec_tag           (rec_tag),
    .rec_data          (rec_data),
    .vd_valid          (vd_valid),
    .vd_tag            (vd_tag),
    .vd_pass           (vd_pass),
    .fs_swap_sw        (fs_swap_sw),
    .fs_swap_tag       (fs_swap_tag),
    .trk_slot_occupied (trk_slot_occupied),
    .hist_cand_accept  (hist_cand_accept),
    .hist_cand_valid   (hist_cand_valid),
    .hist_cand_y       (hist_cand_y),
    .hist_cand_d       (hist_cand_d),
    .evt_late          (evt_late),
    .evt_early         (evt_early),
    .evt_failed        (evt_failed),
    .evt_dropped       (evt_dropped),
    .hist_warmup       (hist_warmup),
    .hist_load_guard   (hist_load_guard)
  );

  // tracker
  logic         fe_accept;
  logic         fe_boundary;
  logic [11:0]  fe_tag;
  logic         trk_copy_en;
  logic         trk_copy_sw;
  logic [319:0] trk_copy_q;
  logic [203:0] trk_copy_r;
  logic [7:0]   trk_copy_order;

  mdet_tracker u_tracker (
    .clk               (clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .cfg_track_en      (cfg_track_en),
    .cfg_step          (cfg_step),
    .cfg_cw_phase      (cfg_cw_phase),
    .vd_tag            (vd_tag),
    .fe_accept         (fe_accept),
    .fe_boundary       (fe_boundary),
    .fe_tag            (fe_tag),
    .hist_cand_accept  (hist_cand_accept),
    .hist_cand_valid   (hist_cand_valid),
    .hist_cand_y       (hist_cand_y),
    .hist_cand_d       (hist_cand_d),
    .trk_slot_occupied (trk_slot_occupied),
    .fac_req           (fac_req),
    .fac_write         (fac_write),
    .fac_addr          (fac_addr),
    .fac_wdata         (fac_wdata),
    .fac_done          (fac_done),
    .fac_err           (fac_err),
    .fac_rdata         (fac_rdata),
    .trk_busy          (trk_busy),
    .trk_run_active    (trk_run_active),
    .trk_copy_pending  (trk_copy_pending),
    .evt_applied       (evt_applied),
    .evt_slot_discard  (evt_slot_discard),
    .trk_copy_en       (trk_copy_en),
    .trk_copy_sw       (trk_copy_sw),
    .trk_copy_q        (trk_copy_q),
    .trk_copy_r        (trk_copy_r),
    .trk_copy_order    (trk_copy_order),
    .fs_copy_allowed   (fs_copy_allowed),
    .fs_swap_sw        (fs_swap_sw)
  );

  // pipeline valid bits
  logic [17:1] stage_valid;

  mdet_dp_sequence u_sequence (
    .clk         (clk),
    .core_rst    (core_rst),
    .fe_accept   (fe_accept),
    .stage_valid (stage_valid)
  );

  // factor store
  logic [319:0] q_active;
  logic [111:0] thresholds_layer3_i;
  logic [111:0] thresholds_layer3_q;
  logic [111:0] thresholds_layer2_i;
  logic [111:0] thresholds_layer2_q;
  logic [111:0] thresholds_layer1_i;
  logic [111:0] thresholds_layer1_q;
  logic [111:0] thresholds_layer0_i;
  logic [111:0] thresholds_layer0_q;
  logic [23:0]  r_layer2;
  logic [47:0]  r_layer1;
  logic [71:0]  r_layer0;
  logic [33:0]  r_offset_layer2;
  logic [67:0]  r_offset_layer1;
  logic [101:0] r_offset_layer0;
  logic [7:0]   order_active;

  mdet_factor_store u_factor_store (
    .clk                 (clk),
    .core_rst            (core_rst),
    .scan_en             (scan_en),
    .trk_copy_en         (trk_copy_en),
    .trk_copy_sw         (trk_copy_sw),
    .trk_copy_q          (trk_copy_q),
    .trk_copy_r          (trk_copy_r),
    .trk_copy_order      (trk_copy_order),
    .fe_accept           (fe_accept),
    .fe_boundary         (fe_boundary),
    .fe_tag              (fe_tag),
    .fs_copy_allowed     (fs_copy_allowed),
    .fs_shadow_full      (fs_shadow_full),
    .fs_swap_sw          (fs_swap_sw),
    .fs_swap_tag         (fs_swap_tag),
    .q_active            (q_active),
    .thresholds_layer3_i (thresholds_layer3_i),
    .thresholds_layer3_q (thresholds_layer3_q),
    .thresholds_layer2_i (thresholds_layer2_i),
    .thresholds_layer2_q (thresholds_layer2_q),
    .thresholds_layer1_i (thresholds_layer1_i),
    .thresholds_layer1_q (thresholds_layer1_q),
    .thresholds_layer0_i (thresholds_layer0_i),
    .thresholds_layer0_q (thresholds_layer0_q),
    .r_layer2            (r_layer2),
    .r_layer1            (r_layer1),
    .r_layer0            (r_layer0),
    .r_offset_layer2     (r_offset_layer2),
    .r_offset_layer1     (r_offset_layer1),
    .r_offset_layer0     (r_offset_layer0),
    .order_active        (order_active)
  );

  // Front end. Layer k is registered at edge n + Y_EDGE_k, one edge apart at 4 and in pairs
  // at 8, and the chain and the record take it from there.
  localparam int Y_EDGE_LAYER3 = 5;
  localparam int Y_EDGE_LAYER2 = (NUM_CMUL == 4) ? 6 : 5;
  localparam int Y_EDGE_LAYER1 = (NUM_CMUL == 4) ? 7 : 6;
  localparam int Y_EDGE_LAYER0 = (NUM_CMUL == 4) ? 8 : 6;

  logic [23:0] y_layer3;
  logic [23:0] y_layer2;
  logic [23:0] y_layer1;
  logic [23:0] y_layer0;

  mdet_frontend #(
    .NUM_CMUL (NUM_CMUL)
  ) u_frontend (
    .clk          (clk),
    .core_rst     (core_rst),
    .scan_en      (scan_en),
    .eq_data      (eq_data),
    .eq_valid     (eq_valid),
    .cfg_cw_phase (cfg_cw_phase),
    .stage_valid  (stage_valid[7:1]),
    .q_active     (q_active),
    .fe_accept    (fe_accept),
    .fe_boundary  (fe_boundary),
    .fe_tag       (fe_tag),
    .evt_overrun  (evt_overrun),
    .y_layer3     (y_layer3),
    .y_layer2     (y_layer2),
    .y_layer1     (y_layer1),
    .y_layer0     (y_layer0)
  );

  // Detection chain. Decision clone 2u serves the real part and clone 2u + 1 the
  // imaginary part of the u-th layer below, clone 0 also feeds the record.
  logic [23:0] dec3_i;
  logic [23:0] dec3_q;
  logic [15:0] dec2_i;
  logic [15:0] dec2_q;
  logic [7:0]  dec1_i;
  logic [7:0]  dec1_q;
  logic [3:0]  dec0_i;
  logic [3:0]  dec0_q;

  mdet_detect_layer #(
    .LAYER      (3),
    .INPUT_EDGE (Y_EDGE_LAYER3)
  ) u_layer3 (
    .clk          (clk),
    .core_rst     (core_rst),
    .scan_en      (scan_en),
    .stage_valid  (stage_valid),
    .y_in         (y_layer3),
    .r_row        (24'd0),
    .r_row_offset (34'd0),
    .decisions    (16'd0),
    .thresholds_i (thresholds_layer3_i),
    .thresholds_q (thresholds_layer3_q),
    .dec_i        (dec3_i),
    .dec_q        (dec3_q)
  );

  mdet_detect_layer #(
    .LAYER      (2),
    .INPUT_EDGE (Y_EDGE_LAYER2)
  ) u_layer2 (
    .clk          (clk),
    .core_rst     (core_rst),
    .scan_en      (scan_en),
    .stage_valid  (stage_valid),
    .y_in         (y_layer2),
    .r_row        (r_layer2),
    .r_row_offset (r_offset_layer2),
    .decisions    ({dec3_i[3:0], dec3_q[3:0], dec3_i[7:4], dec3_q[7:4]}),
    .thresholds_i (thresholds_layer2_i),
    .thresholds_q (thresholds_layer2_q),
    .dec_i        (dec2_i),
    .dec_q        (dec2_q)
  );

  mdet_detect_layer #(
    .LAYER      (1),
    .INPUT_EDGE (Y_EDGE_LAYER1)
  ) u_layer1 (
    .clk          (clk),
    .core_rst     (core_rst),
    .scan_en      (scan_en),
    .stage_valid  (stage_valid),
    .y_in         (y_layer1),
    .r_row        (r_layer1),
    .r_row_offset (r_offset_layer1),
    .decisions    ({dec2_i[3:0], dec2_q[3:0], dec2_i[7:4], dec2_q[7:4],
                    dec3_i[11:8], dec3_q[11:8], dec3_i[15:12], dec3_q[15:12]}),
    .thresholds_i (thresholds_layer1_i),
    .thresholds_q (thresholds_layer1_q),
    .dec_i        (dec1_i),
    .dec_q        (dec1_q)
  );

  mdet_detect_layer #(
    .LAYER      (0),
    .INPUT_EDGE (Y_EDGE_LAYER0)
  ) u_layer0 (
    .clk          (clk),
    .core_rst     (core_rst),
    .scan_en      (scan_en),
    .stage_valid  (stage_valid),
    .y_in         (y_layer0),
    .r_row        (r_layer0),
    .r_row_offset (r_offset_layer0),
    .decisions    ({dec1_i[3:0], dec1_q[3:0], dec1_i[7:4], dec1_q[7:4],
                    dec2_i[11:8], dec2_q[11:8], dec2_i[15:12], dec2_q[15:12],
                    dec3_i[19:16], dec3_q[19:16], dec3_i[23:20], dec3_q[23:20]}),
    .thresholds_i (thresholds_layer0_i),
    .thresholds_q (thresholds_layer0_q),
    .dec_i        (dec0_i),
    .dec_q        (dec0_q)
  );

  // record to the history buffer
  mdet_dp_record #(
    .Y_LOWER_EDGE (Y_EDGE_LAYER0)
  ) u_record (
    .clk         (clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .fe_accept   (fe_accept),
    .fe_tag      (fe_tag),
    .stage_valid (stage_valid),
    .y_upper     ({y_layer3, y_layer2}),
    .y_lower     ({y_layer1, y_layer0}),
    .dec3        ({dec3_i[3:0], dec3_q[3:0]}),
    .dec2        ({dec2_i[3:0], dec2_q[3:0]}),
    .dec1        ({dec1_i[3:0], dec1_q[3:0]}),
    .dec0        ({dec0_i, dec0_q}),
    .rec_valid   (rec_valid),
    .rec_tag     (rec_tag),
    .rec_data    (rec_data)
  );

  // stream order and decision ports
  mdet_reorder u_reorder (
    .clk             (clk),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .stage_valid     (stage_valid[17:16]),
    .layer_decisions (rec_data[31:0]),
    .layer_tag       (rec_tag),
    .order_active    (order_active),
    .dec_valid       (dec_valid),
    .dec_data        (dec_data),
    .dec_tag         (dec_tag)
  );

endmodule
