// Shadow and active factors, swap decision and copy lock.
// The tracker copies its working factors into the shadow in one cycle, and the slicing
// thresholds T(m) = 2m R[k][k] (m = 1..7) and the sums Rr - Ri and Rr + Ri of the shadow
// follow one cycle later. A boundary vector accepted while the shadow is full swaps: its
// flag travels down the pipeline, and each active group loads from the shadow when the flag
// reaches the stage that reads it.
// Copies are refused from the swap decision until the last group has loaded.
module mdet_factor_store (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic         trk_copy_en,
  input  logic         trk_copy_sw,
  input  logic [319:0] trk_copy_q,
  input  logic [203:0] trk_copy_r,
  input  logic [7:0]   trk_copy_order,
  input  logic         fe_accept,
  input  logic         fe_boundary,
  input  logic [11:0]  fe_tag,
  output logic         fs_copy_allowed,
  output logic         fs_shadow_full,
  output logic         fs_swap_sw,
  output logic [11:0]  fs_swap_tag,
  output logic [319:0] q_active,
  output logic [111:0] thresholds_layer3_i,
  output logic [111:0] thresholds_layer3_q,
  output logic [111:0] thresholds_layer2_i,
  output logic [111:0] thresholds_layer2_q,
  output logic [111:0] thresholds_layer1_i,
  output logic [111:0] thresholds_layer1_q,
  output logic [111:0] thresholds_layer0_i,
  output logic [111:0] thresholds_layer0_q,
  output logic [23:0]  r_layer2,
  output logic [47:0]  r_layer1,
  output logic [71:0]  r_layer0,
  output logic [33:0]  r_offset_layer2,
  output logic [67:0]  r_offset_layer1,
  output logic [101:0] r_offset_layer0,
  output logic [7:0]   order_active
);

  // reset factors
  localparam logic [319:0] Q_IDENTITY = {
    20'd256, 20'd0,   20'd0,   20'd0,
    20'd0,   20'd256, 20'd0,   20'd0,
    20'd0,   20'd0,   20'd256, 20'd0,
    20'd0,   20'd0,   20'd0,   20'd256
  };
  localparam logic [111:0] THRESHOLDS_IDENTITY = {
    16'd112, 16'd96, 16'd80, 16'd64, 16'd48, 16'd32, 16'd16
  };
  localparam logic [447:0] THRESHOLDS_RESET = {4{THRESHOLDS_IDENTITY}};
  localparam logic [47:0] DIAGONAL_IDENTITY = {4{12'd8}};
  localparam logic [33:0] OFFSET_IDENTITY = {17'd60, 17'd30};
  localparam logic [7:0] ORDER_RESET = 8'he4;

  // shadow
  logic [319:0] shadow_q;
  logic [143:0] shadow_r;
  logic [143:0] shadow_r_clone;
  logic [7:0]   shadow_order;

  // R above the diagonal is held twice, the clone for the sums Rr + Ri only
  mdet_dp_factor_reg #(
    .WIDTH       (616),
    .RESET_VALUE ({Q_IDENTITY, 288'd0, ORDER_RESET})
  ) u_shadow (
    .clk      (clk),
    .core_rst (core_rst),
    .scan_en  (scan_en),
    .load     (trk_copy_en),
    .d        ({trk_copy_q, trk_copy_r[191:48], trk_copy_r[191:48], trk_copy_order}),
    .q        ({shadow_q, shadow_r, shadow_r_clone, shadow_order})
  );

  // The diagonal is held in seven clones, one for 2, 4 and 8 R and one for each term of 3 R,
  // 5 R and 7 R, so that no bit drives more than 15 gates of the threshold products.
  logic [47:0] shadow_diagonal_c0;
  logic [47:0] shadow_diagonal_c1;
  logic [47:0] shadow_diagonal_c2;
  logic [47:0] shadow_diagonal_c3;
  logic [47:0] shadow_diagonal_c4;
  logic [47:0] shadow_diagonal_c5;
  logic [47:0] shadow_diagonal_c6;

  mdet_dp_factor_reg #(
    .WIDTH       (48),
    .RESET_VALUE (DIAGONAL_IDENTITY)
  ) u_shadow_diagonal_c0 (
    .clk      (clk),
    .core_rst (core_rst),
    .scan_en  (scan_en),
    .load     (trk_copy_en),
    .d        (trk_copy_r[47:0]),
    .q        (shadow_diagonal_c0)
  );

  mdet_dp_factor_reg #(
    .WIDTH       (48),
    .RESET_VALUE (DIAGONAL_IDENTITY)
  ) u_shadow_diagonal_c1 (
    .clk      (clk),
    .core_rst (core_rst),
    .scan_en  (scan_en),
    .load     (trk_copy_en),
    .d        (trk_copy_r[47:0]),
    .q        (shadow_diagonal_c1)
  );

  mdet_dp_factor_reg #(
    .WIDTH       (48),
    .RESET_VALUE (DIAGONAL_IDENTITY)
  ) u_shadow_diagonal_c2 (
    .clk      (clk),
    .core_rst (core_rst),
    .scan_en  (scan_en),
    .load     (trk_copy_en),
    .d        (trk_copy_r[47:0]),
    .q        (shadow_diagonal_c2)
  );

  mdet_dp_factor_reg #(
    .WIDTH       (48),
    .RESET_VALUE (DIAGONAL_IDENTITY)
  ) u_shadow_diagonal_c3 (
    .clk      (clk),
    .core_rst (core_rst),
    .scan_en  (scan_en),
    .load     (trk_copy_en),
    .d        (trk_copy_r[47:0]),
    .q        (shadow_diagonal_c3)
  );

  mdet_dp_factor_reg #(
    .WIDTH       (48),
    .RESET_VALUE (DIAGONAL_IDENTITY)
  ) u_shadow_diagonal_c4 (
    .clk      (clk),
    .core_rst (core_rst),
    .scan_en  (scan_en),
    .load     (trk_copy_en),
    .d        (trk_copy_r[47:0]),
    .q        (shadow_diagonal_c4)
  );

  mdet_dp_factor_reg #(
    .WIDTH       (48),
    .RESET_VALUE (DIAGONAL_IDENTITY)
  ) u_shadow_diagonal_c5 (
    .clk      (clk),
    .core_rst (core_rst),
    .scan_en  (scan_en),
    .load     (trk_copy_en),
    .d        (trk_copy_r[47:0]),
    .q        (shadow_diagonal_c5)
  );

  mdet_dp_factor_reg #(
    .WIDTH       (48),
    .RESET_VALUE (DIAGONAL_IDENTITY)
  ) u_shadow_diagonal_c6 (
    .clk      (clk),
    .core_rst (core_rst),
    .scan_en  (scan_en),
    .load     (trk_copy_en),
    .d        (trk_copy_r[47:0]),
    .q        (shadow_diagonal_c6)
  );

  // The thresholds and the sums of the shadow are formed in the cycle after the copy, which
  // keeps them off the tracker's rounding path. The first active group that reads them
  // loads five edges after the earliest swap that can use the copy.
  logic         copy_done;
  logic [447:0] copy_thresholds;
  logic [447:0] shadow_thresholds;
  logic [155:0] copy_sums;
  logic [155:0] shadow_sums;
  logic [155:0] shadow_sums_clone;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      copy_done <= 1'b0;
    end else begin
      copy_done <= trk_copy_en;
    end
  end

  // T(m) from 1, 3, 5 and 7 times the diagonal
  for (genvar k = 0; k < 4; k++) begin : g_diagonal
    logic signed [15:0] one;
    logic signed [15:0] three;
    logic signed [15:0] five;
    logic signed [15:0] seven;

    assign one = 16'($signed(shadow_diagonal_c0[12 * k +: 12]));

    // Three, five and seven times take each term from a clone of its own, in offset binary
    // (d + 2048) with the offset in the constant, so that the sign bit is not spread over
    // the upper bits of the sum.
    logic [11:0] three_one;
    logic [11:0] three_two;
    logic [11:0] five_one;
    logic [11:0] five_four;
    logic [11:0] seven_eight;
    logic [11:0] seven_one;

    assign three_one = shadow_diagonal_c1[12 * k +: 12] ^ 12'h800;
    assign three_two = shadow_diagonal_c6[12 * k +: 12] ^ 12'h800;
    assign five_one = shadow_diagonal_c2[12 * k +: 12] ^ 12'h800;
    assign five_four = shadow_diagonal_c4[12 * k +: 12] ^ 12'h800;
    assign seven_eight = shadow_diagonal_c3[12 * k +: 12] ^ 12'h800;
    assign seven_one = shadow_diagonal_c5[12 * k +: 12] ^ 12'h800;
    assign three = {4'b0000, three_one} + {3'b000, three_two, 1'b0} + 16'd59392;
    assign five = {4'b0000, five_one} + {2'b00, five_four, 2'b00} + 16'd55296;
    assign seven = {1'b0, seven_eight, 3'b000} + {4'b1111, ~seven_one} + 16'd51201;

    assign copy_thresholds[112 * k +: 112] = {seven <<< 1, three <<< 2, five <<< 1, one <<< 3,
                                              three <<< 1, one <<< 2, one <<< 1};
  end

  // Rr - Ri and Rr + Ri of each entry above the diagonal, in offset binary as above. The
  // sums are held twice, one copy for each term of 15 times them.
  for (genvar e = 0; e < 6; e++) begin : g_sum
    logic [11:0] r_re;
    logic [11:0] r_im;
    logic [11:0] r_re_clone;
    logic [11:0] r_im_clone;

    assign r_re = shadow_r[24 * e +: 12] ^ 12'h800;
    assign r_im = shadow_r[24 * e + 12 +: 12] ^ 12'h800;
    assign r_re_clone = shadow_r_clone[24 * e +: 12] ^ 12'h800;
    assign r_im_clone = shadow_r_clone[24 * e + 12 +: 12] ^ 12'h800;
    assign copy_sums[26 * e +: 13] = {1'b0, r_re} + {1'b1, ~r_im} + 13'd1;
    assign copy_sums[26 * e + 13 +: 13] = {1'b0, r_re_clone} + {1'b1, r_im_clone};
  end

  mdet_dp_factor_reg #(
    .WIDTH       (760),
    .RESET_VALUE ({312'd0, THRESHOLDS_RESET})
  ) u_shadow_thresholds (
    .clk      (clk),
    .core_rst (core_rst),
    .scan_en  (scan_en),
    .load     (copy_done),
    .d        ({copy_sums, copy_sums, copy_thresholds}),
    .q        ({shadow_sums, shadow_sums_clone, shadow_thresholds})
  );

  // Constant part of -R[k][j] s[j] for the offset copies, 15 (Rr - Ri) + 30 in I and
  // 15 (Rr + Ri) + 60 in Q, so that each offset bit feeds one adder input in the chain.
  // Offset copies of R itself would drive four terms of that sum with every bit, and the
  // sums are registered first because a shadow bit that fed the whole product would carry
  // far more than 16 loads. We form 16 u - u in offset binary (u = sum + 4096), so the
  // constants are 30 and 60 less 15 x 4096, plus the one that completes -u.
  logic [203:0] shadow_offsets;

  for (genvar e = 0; e < 6; e++) begin : g_offset
    logic [12:0] difference;
    logic [12:0] difference_clone;
    logic [12:0] total;
    logic [12:0] total_clone;

    assign difference = shadow_sums[26 * e +: 13] ^ 13'h1000;
    assign difference_clone = shadow_sums_clone[26 * e +: 13] ^ 13'h1000;
    assign total = shadow_sums[26 * e + 13 +: 13] ^ 13'h1000;
    assign total_clone = shadow_sums_clone[26 * e + 13 +: 13] ^ 13'h1000;
    assign shadow_offsets[34 * e +: 17] = {difference, 4'b0000} + {4'b1111, ~difference_clone}
                                        + 17'd69663;
    assign shadow_offsets[34 * e + 17 +: 17] = {total, 4'b0000} + {4'b1111, ~total_clone}
                                             + 17'd69693;
  end

  // shadow state and swap decision
  logic shadow_software;
  logic swap;
  logic swap_lock;
  logic [4:0] lock_count;

  assign swap = fe_accept & fe_boundary & fs_shadow_full;
  assign fs_copy_allowed = ~swap_lock & ~swap;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      fs_shadow_full <= 1'b0;
      shadow_software <= 1'b0;
    end else if (trk_copy_en) begin
      fs_shadow_full <= 1'b1;
      shadow_software <= trk_copy_sw;
    end else if (swap) begin
      fs_shadow_full <= 1'b0;
    end
  end

  // Copies are refused through edge n+20 of a swap accepted at edge n, the
  // first of those edges by the swap decision itself.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      lock_count <= '0;
      swap_lock <= 1'b0;
    end else if (swap) begin
      lock_count <= 5'd19;
      swap_lock <= 1'b1;
    end else begin
      if (lock_count != 5'd0) begin
        lock_count <= lock_count - 5'd1;
      end
      swap_lock <= lock_count > 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      fs_swap_sw <= 1'b0;
      fs_swap_tag <= '0;
    end else begin
      fs_swap_sw <= swap & shadow_software;
      if (swap & shadow_software) begin
        fs_swap_tag <= fe_tag;
      end
    end
  end

  // swap flag, bit s set while the swapping vector is in stage s
  logic [15:1] swap_flag;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      swap_flag <= '0;
    end else begin
      swap_flag <= {swap_flag[14:1], swap};
    end
  end

  // Active copies, loaded one edge before the stage that reads them. The thresholds have one
  // copy for the I slicer and one for the Q slicer to keep their loads below 16.
  mdet_dp_factor_reg #(
    .WIDTH       (320),
    .RESET_VALUE (Q_IDENTITY)
  ) u_q_active (
    .clk      (clk),
    .core_rst (core_rst),
    .scan_en  (scan_en),
    .load     (swap),
    .d        (shadow_q),
    .q        (q_active)
  );

  mdet_dp_factor_reg #(
    .WIDTH       (112),
    .RESET_VALUE (THRESHOLDS_IDENTITY)
  ) u_thresholds_layer3_i (
    .clk      (clk),
    .core_rst (core_rst),
    .scan_en  (scan_en),
    .load     (swap_flag[4]),
    .d        (shadow_thresholds[112 * 3 +: 112]),
    .q        (thresholds_layer3_i)
  );

  mdet_dp_factor_reg #(
    .WIDTH       (112),
    .RESET_VALUE (THRESHOLDS_IDENTITY)
  ) u_thresholds_layer3_q (
    .clk      (clk),
    .core_rst (core_rst),
    .scan_en  (scan_en),
    .load     (swap_flag[4]),
    .d        (shadow_thresholds[112 * 3 +: 112]),
    .q        (thresholds_layer3_q)
  );

  // R[2][3], R[1][3], R[0][3] for the cancellation of layer 3. Each R group has an offset
  // copy with the constant part of the product, which is used one stage earlier, so both
  // copies load two edges ahead of the stage that multiplies by the decision. With four
  // multipliers layers 1 and 0 take their first steps up to two edges later, and the
  // four-cycle spacing of vectors keeps the previous vector clear of these loads.
  mdet_dp_factor_reg #(
    .WIDTH (72)
  ) u_r_column3 (
    .clk      (clk),
    .core_rst (core_rst),
    .scan_en  (scan_en),
    .load     (swap_flag[5]),
    .d        ({shadow_r[24 * 5 +: 24], shadow_r[24 * 4 +: 24], shadow_r[24 * 2 +: 24]}),
    .q        ({r_layer2, r_layer1[23:0], r_layer0[23:0]})
  );

  mdet_dp_factor_reg #(
    .WIDTH       (102),
    .RESET_VALUE ({3{OFFSET_IDENTITY}})
  ) u_r_offset_column3 (
    .clk      (clk),
    .core_rst (core_rst),
    .scan_en  (scan_en),
    .load     (swap_flag[5]),
    .d        ({shadow_offsets[34 * 5 +: 34], shadow_offsets[34 * 4 +: 34],
                shadow_offsets[34 * 2 +: 34]}),
    .q        ({r_offset_layer2, r_offset_layer1[33:0], r_offset_layer0[33:0]})
  );

  mdet_dp_factor_reg #(
    .WIDTH       (112),
    .RESET_VALUE (THRESHOLDS_IDENTITY)
  ) u_thresholds_layer2_i (
    .clk      (clk),
    .core_rst (core_rst),
    .scan_en  (scan_en),
    .load     (swap_flag[7]),
    .d        (shadow_thresholds[112 * 2 +: 112]),
    .q        (thresholds_layer2_i)
  );

  mdet_dp_factor_reg #(
    .WIDTH       (112),
    .RESET_VALUE (THRESHOLDS_IDENTITY)
  ) u_thresholds_layer2_q (
    .clk      (clk),
    .core_rst (core_rst),
    .scan_en  (scan_en),
    .load     (swap_flag[7]),
    .d        (shadow_thresholds[112 * 2 +: 112]),
    .q        (thresholds_layer2_q)
  );

  // R[1][2], R[0][2] for the cancellation of layer 2
  mdet_dp_factor_reg #(
    .WIDTH (48)
  ) u_r_column2 (
    .clk      (clk),
    .core_rst (core_rst),
    .scan_en  (scan_en),
    .load     (swap_flag[8]),
    .d        ({shadow_r[24 * 3 +: 24], shadow_r[24 * 1 +: 24]}),
    .q        ({r_layer1[47:24], r_layer0[47:24]})
  );

  mdet_dp_factor_reg #(
    .WIDTH       (68),
    .RESET_VALUE ({2{OFFSET_IDENTITY}})
  ) u_r_offset_column2 (
    .clk      (clk),
    .core_rst (core_rst),
    .scan_en  (scan_en),
    .load     (swap_flag[8]),
    .d        ({shadow_offsets[34 * 3 +: 34], shadow_offsets[34 * 1 +: 34]}),
    .q        ({r_offset_layer1[67:34], r_offset_layer0[67:34]})
  );

  mdet_dp_factor_reg #(
    .WIDTH       (112),
    .RESET_VALUE (THRESHOLDS_IDENTITY)
  ) u_thresholds_layer1_i (
    .clk      (clk),
    .core_rst (core_rst),
    .scan_en  (scan_en),
    .load     (swap_flag[10]),
    .d        (shadow_thresholds[112 * 1 +: 112]),
    .q        (thresholds_layer1_i)
  );

  mdet_dp_factor_reg #(
    .WIDTH       (112),
    .RESET_VALUE (THRESHOLDS_IDENTITY)
  ) u_thresholds_layer1_q (
    .clk      (clk),
    .core_rst (core_rst),
    .scan_en  (scan_en),
    .load     (swap_flag[10]),
    .d        (shadow_thresholds[112 * 1 +: 112]),
    .q        (thresholds_layer1_q)
  );

  // R[0][1] for the cancellation of layer 1
  mdet_dp_factor_reg #(
    .WIDTH (24)
  ) u_r_column1 (
    .clk      (clk),
    .core_rst (core_rst),
    .scan_en  (scan_en),
    .load     (swap_flag[11]),
    .d        (shadow_r[24 * 0 +: 24]),
    .q        (r_layer0[71:48])
  );

  mdet_dp_factor_reg #(
    .WIDTH       (34),
    .RESET_VALUE (OFFSET_IDENTITY)
  ) u_r_offset_column1 (
    .clk      (clk),
    .core_rst (core_rst),
    .scan_en  (scan_en),
    .load     (swap_flag[11]),
    .d        (shadow_offsets[34 * 0 +: 34]),
    .q        (r_offset_layer0[101:68])
  );

  mdet_dp_factor_reg #(
    .WIDTH       (112),
    .RESET_VALUE (THRESHOLDS_IDENTITY)
  ) u_thresholds_layer0_i (
    .clk      (clk),
    .core_rst (core_rst),
    .scan_en  (scan_en),
    .load     (swap_flag[13]),
    .d        (shadow_thresholds[112 * 0 +: 112]),
    .q        (thresholds_layer0_i)
  );

  mdet_dp_factor_reg #(
    .WIDTH       (112),
    .RESET_VALUE (THRESHOLDS_IDENTITY)
  ) u_thresholds_layer0_q (
    .clk      (clk),
    .core_rst (core_rst),
    .scan_en  (scan_en),
    .load     (swap_flag[13]),
    .d        (shadow_thresholds[112 * 0 +: 112]),
    .q        (thresholds_layer0_q)
  );

  mdet_dp_factor_reg #(
    .WIDTH       (8),
    .RESET_VALUE (ORDER_RESET)
  ) u_order_active (
    .clk      (clk),
    .core_rst (core_rst),
    .scan_en  (scan_en),
    .load     (swap_flag[15]),
    .d        (shadow_order),
    .q        (order_active)
  );

endmodule
