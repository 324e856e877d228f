// Event arithmetic from crystal positions to a bin: midpoint, view, rotation and time-of-flight offset.
module evt_arith (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  output logic        busy,
  // Stage 2 from the lookup
  input  logic        s2_valid,
  input  logic        s2_marker,
  input  logic [8:0]  s2_a,
  input  logic [8:0]  s2_b,
  input  logic [11:0] s2_t,
  input  logic [31:0] s2_pos_a,
  input  logic [31:0] s2_pos_b,
  // Settings
  input  logic [15:0] tof_scale,
  input  logic        rot_write,
  input  logic [3:0]  rot_waddr,
  input  logic [31:0] rot_wdata,
  // Stage 5 result
  output logic        s5_valid,
  output logic        s5_marker,
  output logic [3:0]  s5_view,
  output logic        s5_in_range,
  output logic [5:0]  s5_row,
  output logic [5:0]  s5_col
);

  // VIEW ROTATION COPY
  logic [15:0][31:0] rot_q;
  logic [15:0] rot_clk;

  for (genvar v = 0; v < 16; v++) begin : g_rot
    clk_gate u_gate (
      .clk         (clk),
      .enable      (rot_write && (rot_waddr == 4'(v))),
      .test_enable (scan_en),
      .gclk        (rot_clk[v])
    );

    logic [31:0] word_q;

    always_ff @(posedge rot_clk[v] or negedge rst_n) begin
      if (!rst_n) begin
        word_q <= '0;
      end else begin
        word_q <= rot_wdata;
      end
    end

    assign rot_q[v] = word_q;
  end

  // STAGE 2: MIDPOINT, VIEW AND DIRECTION
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]         sum_ab;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]         view;
  logic               forward;
  logic signed [12:0] t_wide;
  logic signed [12:0] te;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [16:0] sum_x;
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [16:0] sum_y;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]        rot_sel;

  assign sum_ab = {1'b0, s2_a} + {1'b0, s2_b};
  assign view = sum_ab[8:5];
  // Direction from A to B along the view axis flips with the order of the pair and with the carry of a + b.
  assign forward = (s2_b > s2_a) == ~sum_ab[9];
  assign t_wide = {s2_t[11], s2_t};
  assign te = forward ? t_wide : -t_wide;
  assign sum_x = $signed({s2_pos_a[15], s2_pos_a[15:0]}) + $signed({s2_pos_b[15], s2_pos_b[15:0]});
  assign sum_y = $signed({s2_pos_a[31], s2_pos_a[31:16]}) + $signed({s2_pos_b[31], s2_pos_b[31:16]});
  assign rot_sel = rot_q[view];

  logic               s3_valid_q;
  logic               s3_marker_q;
  logic [3:0]         s3_view_q;
  logic signed [15:0] s3_mx_q;
  logic signed [15:0] s3_my_q;
  logic signed [12:0] s3_te_q;
  logic signed [15:0] s3_cos_q;
  logic signed [15:0] s3_sin_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid_q <= 1'b0;
    end else if (advance) begin
      s3_valid_q <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s2_valid) begin
      s3_marker_q <= s2_marker;
      s3_view_q <= view;
      s3_mx_q <= sum_x[16:1];
      s3_my_q <= sum_y[16:1];
      s3_te_q <= te;
      s3_cos_q <= rot_sel[15:0];
      s3_sin_q <= rot_sel[31:16];
    end
  end

  // STAGE 3: PARTIAL PRODUCTS
  // Each 16x16 product is split on the second operand into a signed high byte and an
  // unsigned low byte, and the halves are added in stage 4.
  logic signed [23:0] cos_mx_hi;
  logic signed [24:0] cos_mx_lo;
  logic signed [23:0] sin_my_hi;
  logic signed [24:0] sin_my_lo;
  logic signed [23:0] cos_my_hi;
  logic signed [24:0] cos_my_lo;
  logic signed [23:0] sin_mx_hi;
  logic signed [24:0] sin_mx_lo;
  logic signed [21:0] te_scale_hi;
  logic signed [21:0] te_scale_lo;

  assign cos_mx_hi = s3_cos_q * $signed(s3_mx_q[15:8]);
  assign cos_mx_lo = s3_cos_q * $signed({1'b0, s3_mx_q[7:0]});
  assign sin_my_hi = s3_sin_q * $signed(s3_my_q[15:8]);
  assign sin_my_lo = s3_sin_q * $signed({1'b0, s3_my_q[7:0]});
  assign cos_my_hi = s3_cos_q * $signed(s3_my_q[15:8]);
  assign cos_my_lo = s3_cos_q * $signed({1'b0, s3_my_q[7:0]});
  assign sin_mx_hi = s3_sin_q * $signed(s3_mx_q[15:8]);
  assign sin_mx_lo = s3_sin_q * $signed({1'b0, s3_mx_q[7:0]});
  assign te_scale_hi = s3_te_q * $signed({1'b0, tof_scale[15:8]});
  assign te_scale_lo = s3_te_q * $signed({1'b0, tof_scale[7:0]});

  logic               s4_valid_q;
  logic               s4_marker_q;
  logic [3:0]         s4_view_q;
  logic signed [23:0] s4_cos_mx_hi_q;
  logic signed [24:0] s4_cos_mx_lo_q;
  logic signed [23:0] s4_sin_my_hi_q;
  logic signed [24:0] s4_sin_my_lo_q;
  logic signed [23:0] s4_cos_my_hi_q;
  logic signed [24:0] s4_cos_my_lo_q;
  logic signed [23:0] s4_sin_mx_hi_q;
  logic signed [24:0] s4_sin_mx_lo_q;
  logic signed [21:0] s4_te_scale_hi_q;
  logic signed [21:0] s4_te_scale_lo_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid_q <= 1'b0;
    end else if (advance) begin
      s4_valid_q <= s3_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s3_valid_q) begin
      s4_marker_q <= s3_marker_q;
      s4_view_q <= s3_view_q;
      s4_cos_mx_hi_q <= cos_mx_hi;
      s4_cos_mx_lo_q <= cos_mx_lo;
      s4_sin_my_hi_q <= sin_my_hi;
      s4_sin_my_lo_q <= sin_my_lo;
      s4_cos_my_hi_q <= cos_my_hi;
      s4_cos_my_lo_q <= cos_my_lo;
      s4_sin_mx_hi_q <= sin_mx_hi;
      s4_sin_mx_lo_q <= sin_mx_lo;
      s4_te_scale_hi_q <= te_scale_hi;
      s4_te_scale_lo_q <= te_scale_lo;
    end
  end

  // STAGE 4: ROTATED COORDINATES AND OFFSET
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [32:0] u_full;
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [32:0] w_full;
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [29:0] off_full;
  /* verilator lint_on UNUSEDSIGNAL */

  assign u_full = ((33'(s4_cos_mx_hi_q) + 33'(s4_sin_my_hi_q)) <<< 8) + 33'(s4_cos_mx_lo_q) + 33'(s4_sin_my_lo_q);
  assign w_full = ((33'(s4_cos_my_hi_q) - 33'(s4_sin_mx_hi_q)) <<< 8) + 33'(s4_cos_my_lo_q) - 33'(s4_sin_mx_lo_q);
  assign off_full = (30'(s4_te_scale_hi_q) <<< 8) + 30'(s4_te_scale_lo_q);

  logic               s5_valid_q;
  logic               s5_marker_q;
  logic [3:0]         s5_view_q;
  logic signed [18:0] s5_u_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [18:0] s5_w_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [21:0] s5_off_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid_q <= 1'b0;
    end else if (advance) begin
      s5_valid_q <= s4_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s4_valid_q) begin
      s5_marker_q <= s4_marker_q;
      s5_view_q <= s4_view_q;
      s5_u_q <= u_full[32:14];
      s5_w_q <= w_full[32:14];
      s5_off_q <= 22'(off_full[29:8]);
    end
  end

  // STAGE 5: BIN AND RANGE
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [22:0] u2;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               col_ok;
  logic               row_ok;

  assign u2 = 23'(s5_u_q) + 23'(s5_off_q);
  // col = (u2 >>> 6) + 32 lies in 0..63 exactly when u2 fits 12 signed bits.
  assign col_ok = (u2[22:11] == {12{u2[11]}});
  assign row_ok = (s5_w_q[18:11] == {8{s5_w_q[11]}});

  assign s5_valid = s5_valid_q;
  assign s5_marker = s5_marker_q;
  assign s5_view = s5_view_q;
  assign s5_in_range = col_ok & row_ok;
  assign s5_col = {~u2[11], u2[10:6]};
  assign s5_row = {~s5_w_q[11], s5_w_q[10:6]};
  assign busy = s3_valid_q | s4_valid_q | s5_valid_q;

endmodule
