// Backprojection of the four local views into the partial-sum stream.
module dep_backproj (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              core_enable,
  input  logic              start,
  input  logic [3:0][31:0]  rot,
  input  logic [3:0][15:0]  weight,
  input  logic [3:0][63:0]  dout_q,
  output logic [3:0]        bank_men,
  output logic [3:0][9:0]   bank_addr,
  output logic              psum_valid_q,
  output logic [25:0]       psum_data_q,
  output logic              done
);

  localparam int BP_LATENCY = 8;
  localparam int INIT_STEPS = 4;
  localparam int RUN_STEPS = 16384;
  localparam int LAST_STEP = INIT_STEPS + RUN_STEPS - 1 + BP_LATENCY;
  localparam logic signed [23:0] ORIGIN = 24'sd1032192;

  logic        active_q;
  logic [14:0] step_q;
  logic        step_clk;
  logic        engine_clk;
  logic        init_now;
  logic        run_now;
  logic [1:0]  view;
  logic        row_end;

  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic signed [23:0] cos_wide;
  logic signed [23:0] sin_wide;
  logic signed [23:0] base_u;
  logic signed [23:0] base_w;
  logic signed [23:0] u_cos;
  logic signed [23:0] u_cos_far;
  logic signed [23:0] u_sin;
  logic signed [23:0] u_sin_far;
  logic signed [23:0] w_cos;
  logic signed [23:0] w_cos_far;
  logic signed [23:0] w_sin;
  logic signed [23:0] w_sin_far;
  logic signed [23:0] next_u;
  logic signed [23:0] next_w;
  logic signed [23:0] pos_u_q [4];
  logic signed [23:0] pos_w_q [4];

  logic signed [9:0] col_low;
  logic signed [9:0] col_high;
  logic signed [9:0] row_low;
  logic signed [9:0] row_high;
  logic [3:0][9:0]   bank_col;
  logic [3:0][9:0]   bank_row;
  logic [3:0]        bank_in;
  logic [3:0][1:0]   bank_lane;

  // Sample pipeline
  logic [2:1]        sample_valid_q;
  logic [2:1][1:0]   sample_view_q;
  logic [2:1][7:0]   sample_fu_q;
  logic [2:1][7:0]   sample_fw_q;
  logic [2:1][3:0]   sample_in_q;
  logic [2:1][7:0]   sample_lane_q;
  logic [2:1][1:0]   sample_parity_q;  // {row_low[0], col_low[0]}

  logic [3:0][15:0]  bank_bin;
  logic [15:0]       bin00;
  logic [15:0]       bin01;
  logic [15:0]       bin10;
  logic [15:0]       bin11;

  logic [7:3]        stage_valid_q;
  logic [7:3][1:0]   stage_view_q;
  logic [15:0]       bin00_q;
  logic [15:0]       bin10_q;
  logic signed [16:0] diff_low_q;
  logic signed [16:0] diff_high_q;
  logic [3:3][7:0]   stage_fu_q;
  logic [5:3][7:0]   stage_fw_q;
  logic [23:0]       row_low_sum_q;
  logic [23:0]       row_high_sum_q;
  logic [23:0]       blend_base_q;
  logic signed [24:0] blend_diff_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]       blend;
  logic [31:0]       weighted_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]       interp_q;
  logic [15:0]       weight_q;
  logic [23:0]       weighted_q;
  logic [25:0]       accum_q;
  logic [25:0]       accum_next;

  // Step counter
  clk_gate u_step_gate (
    .clk         (clk),
    .enable      (core_enable & (start | active_q)),
    .test_enable (scan_en),
    .gclk        (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      step_q <= '0;
    end else if (start) begin
      active_q <= 1'b1;
      step_q <= '0;
    end else if (active_q) begin
      if (step_q == 15'(LAST_STEP)) begin
        active_q <= 1'b0;
      end
      step_q <= step_q + 15'd1;
    end
  end

  assign done = active_q & (step_q == 15'(LAST_STEP));
  assign init_now = active_q & (step_q < 15'(INIT_STEPS));
  assign run_now = active_q & ~init_now & (step_q < 15'(INIT_STEPS + RUN_STEPS));
  assign view = step_q[1:0];

  // Pixel x is step_q[7:2] - 1, so the last pixel of a row has step_q[7:2] = 0.
  assign row_end = (step_q[7:2] == 6'd0);

  clk_gate u_engine_gate (
    .clk         (clk),
    .enable      (core_enable & active_q),
    .test_enable (scan_en),
    .gclk        (engine_clk)
  );

  // Incremental rotation, one view a cycle in a ring of four
  assign cosine = rot[view][15:0];
  assign sine = rot[view][31:16];
  assign cos_wide = 24'(cosine);
  assign sin_wide = 24'(sine);

  // Start at pixel (0,0), then step along the row, and at the row end back to x = 0 of the next row.
  // Each update is one multi-operand sum, so that synthesis builds a single carry-save tree.
  assign base_u = init_now ? ORIGIN : pos_u_q[0];
  assign base_w = init_now ? ORIGIN : pos_w_q[0];
  assign u_cos = init_now ? cos_wide : (cos_wide <<< 1);
  assign u_cos_far = init_now ? (cos_wide <<< 6) : (row_end ? (cos_wide <<< 7) : 24'sd0);
  assign u_sin = init_now ? sin_wide : (row_end ? (sin_wide <<< 1) : 24'sd0);
  assign u_sin_far = init_now ? (sin_wide <<< 6) : 24'sd0;
  assign w_cos = init_now ? cos_wide : (row_end ? (cos_wide <<< 1) : 24'sd0);
  assign w_cos_far = init_now ? (cos_wide <<< 6) : 24'sd0;
  assign w_sin = init_now ? sin_wide : (sin_wide <<< 1);
  assign w_sin_far = init_now ? (sin_wide <<< 6) : (row_end ? (sin_wide <<< 7) : 24'sd0);
  assign next_u = base_u + u_cos - u_cos_far + u_sin - u_sin_far;
  assign next_w = base_w + w_cos - w_cos_far - w_sin + w_sin_far;

  always_ff @(posedge engine_clk) begin
    for (int i = 0; i < 3; i++) begin
      pos_u_q[i] <= pos_u_q[i+1];
      pos_w_q[i] <= pos_w_q[i+1];
    end
    pos_u_q[3] <= next_u;
    pos_w_q[3] <= next_w;
  end

  // Neighbourhood addresses, one bin from each bank
  assign col_low = 10'($signed(pos_u_q[0][23:15]));
  assign col_high = col_low + 10'sd1;
  assign row_low = 10'($signed(pos_w_q[0][23:15]));
  assign row_high = row_low + 10'sd1;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_row[b] = (row_low[0] == b[1]) ? row_low : row_high;
      bank_col[b] = (col_low[0] == b[0]) ? col_low : col_high;
      bank_in[b] = run_now & (bank_row[b][9:6] == 4'd0) & (bank_col[b][9:6] == 4'd0);
      bank_men[b] = bank_in[b];
      bank_addr[b] = '0;
      bank_lane[b] = '0;
      if (bank_in[b]) begin
        bank_addr[b] = {view, bank_row[b][5:1], bank_col[b][5:3]};
        bank_lane[b] = bank_col[b][2:1];
      end
    end
  end

  // Wait for the bank data
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid_q <= '0;
    end else begin
      sample_valid_q[1] <= run_now;
      sample_valid_q[2] <= sample_valid_q[1];
    end
  end

  always_ff @(posedge engine_clk) begin
    sample_view_q[1] <= view;
    sample_fu_q[1] <= pos_u_q[0][14:7];
    sample_fw_q[1] <= pos_w_q[0][14:7];
    sample_in_q[1] <= bank_in;
    sample_lane_q[1] <= {bank_lane[3], bank_lane[2], bank_lane[1], bank_lane[0]};
    sample_parity_q[1] <= {row_low[0], col_low[0]};
    sample_view_q[2] <= sample_view_q[1];
    sample_fu_q[2] <= sample_fu_q[1];
    sample_fw_q[2] <= sample_fw_q[1];
    sample_in_q[2] <= sample_in_q[1];
    sample_lane_q[2] <= sample_lane_q[1];
    sample_parity_q[2] <= sample_parity_q[1];
  end

  // Lane select, out-of-range bins read as zero
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_bin[b] = sample_in_q[2][b] ? dout_q[b][16*sample_lane_q[2][2*b +: 2] +: 16] : 16'd0;
    end
  end

  assign bin00 = bank_bin[sample_parity_q[2]];
  assign bin01 = bank_bin[sample_parity_q[2] ^ 2'b01];
  assign bin10 = bank_bin[sample_parity_q[2] ^ 2'b10];
  assign bin11 = bank_bin[sample_parity_q[2] ^ 2'b11];

  // Bilinear blend in two separable steps
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q[3] <= sample_valid_q[2];
      stage_valid_q[7:4] <= stage_valid_q[6:3];
    end
  end

  always_ff @(posedge engine_clk) begin
    bin00_q <= bin00;
    bin10_q <= bin10;
    diff_low_q <= $signed({1'b0, bin01}) - $signed({1'b0, bin00});
    diff_high_q <= $signed({1'b0, bin11}) - $signed({1'b0, bin10});
    stage_fu_q[3] <= sample_fu_q[2];
    stage_fw_q[3] <= sample_fw_q[2];
    stage_view_q[3] <= sample_view_q[2];

    row_low_sum_q <= 24'($signed({1'b0, bin00_q, 8'd0}) + diff_low_q * $signed({1'b0, stage_fu_q[3]}));
    row_high_sum_q <= 24'($signed({1'b0, bin10_q, 8'd0}) + diff_high_q * $signed({1'b0, stage_fu_q[3]}));
    stage_fw_q[4] <= stage_fw_q[3];
    stage_view_q[4] <= stage_view_q[3];

    blend_base_q <= row_low_sum_q;
    blend_diff_q <= $signed({1'b0, row_high_sum_q}) - $signed({1'b0, row_low_sum_q});
    stage_fw_q[5] <= stage_fw_q[4];
    stage_view_q[5] <= stage_view_q[4];

    interp_q <= blend[31:16];
    weight_q <= weight[stage_view_q[5]];
    stage_view_q[6] <= stage_view_q[5];

    weighted_q <= weighted_full[31:8];
    stage_view_q[7] <= stage_view_q[6];
  end

  assign blend = 32'($signed({1'b0, blend_base_q, 8'd0}) + blend_diff_q * $signed({1'b0, stage_fw_q[5]}));
  assign weighted_full = interp_q * weight_q;

  // Sum over the four views
  // The last partial sum leaves in the last step, so the valid flags and the sum change only while
  // active_q is set and share the engine clock. The port registers stay on clk.
  assign accum_next = ((stage_view_q[7] == 2'd0) ? 26'd0 : accum_q) + 26'(weighted_q);

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      accum_q <= '0;
    end else if (stage_valid_q[7]) begin
      accum_q <= accum_next;
    end
  end

  // Partial-sum port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      psum_valid_q <= 1'b0;
      psum_data_q <= '0;
    end else begin
      psum_valid_q <= stage_valid_q[7] & (stage_view_q[7] == 2'd3);
      if (stage_valid_q[7] && stage_view_q[7] == 2'd3) begin
        psum_data_q <= accum_next;
      end
    end
  end

endmodule
