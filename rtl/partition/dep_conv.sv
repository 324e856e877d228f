// Line-axis convolution of the four views, two outputs a cycle, written back in place.
module dep_conv #(
  parameter int KERNEL_TAPS = 7
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic                                      core_enable,
  input  logic                                      start,
  input  logic [3:0][(KERNEL_TAPS-1)/2:0][15:0]     kernel,
  input  logic [3:0][63:0]                          dout_q,
  output logic [3:0]                                bank_men,
  output logic [3:0]                                bank_wen,
  output logic [3:0]                                bank_ren,
  output logic [3:0][9:0]                           bank_addr,
  output logic [3:0][63:0]                          bank_din,
  output logic                                      done
);

  localparam int HALF = (KERNEL_TAPS - 1) / 2;
  // The window runs PAIR_LEAD column pairs ahead of the output pair.
  localparam int PAIR_LEAD = (HALF + 1) / 2;
  localparam int WINDOW = 2 * PAIR_LEAD + HALF + 2;
  localparam int CENTER = 2 * PAIR_LEAD + 1;
  localparam int SHIFT_DELAY = 2;
  localparam int PREADD_DELAY = SHIFT_DELAY + 1 + PAIR_LEAD;
  localparam int RESULT_DELAY = PREADD_DELAY + 4;
  // Reads fall on step phase 0. A write that would land on it waits one cycle.
  localparam int WRITE_WAIT = ((RESULT_DELAY + 3) % 4 == 0) ? 1 : 0;
  localparam int WRITE_DELAY = RESULT_DELAY + WRITE_WAIT;
  localparam int PAIRS = 8192;
  localparam int LAST_STEP = PAIRS - 1 + WRITE_DELAY;

  logic        active_q;
  logic [13:0] step_q;
  logic        step_clk;
  logic        engine_clk;

  logic        read_now;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [13:0] shift_pair;
  logic [13:0] preadd_pair;
  logic [13:0] result_pair;
  logic [13:0] write_pair;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        write_now;

  logic [15:0] window_q [WINDOW];
  logic [15:0] shift_even;
  logic [15:0] shift_odd;
  logic [15:0] masked [WINDOW];

  logic [HALF:0][16:0]  preadd_a;
  logic [HALF:0][16:0]  preadd_b;
  logic [HALF:0][16:0]  preadd_a_q;
  logic [HALF:0][16:0]  preadd_b_q;
  logic [HALF:0][15:0]  coef_q;
  logic [HALF:0][33:0]  product_a_q;
  logic [HALF:0][33:0]  product_b_q;
  logic signed [36:0]   sum_a;
  logic signed [36:0]   sum_b;
  logic signed [22:0]   sum_a_q;      // sum >>> 14
  logic signed [22:0]   sum_b_q;
  logic [15:0]          result_a_q;
  logic [15:0]          result_b_q;
  logic [3:0][15:0]     stage_a_q;
  logic [3:0][15:0]     stage_b_q;
  logic [15:0]          last_a;
  logic [15:0]          last_b;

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
      if (step_q == 14'(LAST_STEP)) begin
        active_q <= 1'b0;
      end
      step_q <= step_q + 14'd1;
    end
  end

  assign done = active_q & (step_q == 14'(LAST_STEP));

  assign read_now = active_q & (step_q[1:0] == 2'd0) & ~step_q[13];
  assign shift_pair = step_q - 14'(SHIFT_DELAY);
  assign preadd_pair = step_q - 14'(PREADD_DELAY);
  assign result_pair = step_q - 14'(RESULT_DELAY);
  assign write_pair = step_q - 14'(WRITE_DELAY);
  assign write_now = active_q & (step_q >= 14'(WRITE_DELAY)) & (write_pair[1:0] == 2'd3);

  clk_gate u_engine_gate (
    .clk         (clk),
    .enable      (core_enable & active_q),
    .test_enable (scan_en),
    .gclk        (engine_clk)
  );

  // Window of the row, newest sample at index 0
  assign shift_even = dout_q[{shift_pair[5], 1'b0}][16*shift_pair[1:0] +: 16];
  assign shift_odd = dout_q[{shift_pair[5], 1'b1}][16*shift_pair[1:0] +: 16];

  always_ff @(posedge engine_clk) begin
    window_q[0] <= shift_odd;
    window_q[1] <= shift_even;
    for (int i = 2; i < WINDOW; i++) begin
      window_q[i] <= window_q[i-2];
    end
  end

  // Zero padding at the row ends
  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      if (int'({preadd_pair[4:0], 1'b0}) + CENTER - i < 0) begin
        masked[i] = '0;
      end else if (int'({preadd_pair[4:0], 1'b0}) + CENTER - i > 63) begin
        masked[i] = '0;
      end else begin
        masked[i] = window_q[i];
      end
    end
  end

  // Symmetric pre-add, output a at column 2j and b at 2j+1
  always_comb begin
    preadd_a[0] = {1'b0, masked[CENTER]};
    preadd_b[0] = {1'b0, masked[CENTER-1]};
    for (int k = 1; k <= HALF; k++) begin
      preadd_a[k] = {1'b0, masked[CENTER-k]} + {1'b0, masked[CENTER+k]};
      preadd_b[k] = {1'b0, masked[CENTER-1-k]} + {1'b0, masked[CENTER-1+k]};
    end
  end

  always_ff @(posedge engine_clk) begin
    preadd_a_q <= preadd_a;
    preadd_b_q <= preadd_b;
    coef_q <= kernel[preadd_pair[12:11]];
  end

  // Multiply
  always_ff @(posedge engine_clk) begin
    for (int k = 0; k <= HALF; k++) begin
      product_a_q[k] <= $signed(coef_q[k]) * $signed({1'b0, preadd_a_q[k]});
      product_b_q[k] <= $signed(coef_q[k]) * $signed({1'b0, preadd_b_q[k]});
    end
  end

  // Tap sum
  always_comb begin
    sum_a = '0;
    sum_b = '0;
    for (int k = 0; k <= HALF; k++) begin
      sum_a = sum_a + 37'($signed(product_a_q[k]));
      sum_b = sum_b + 37'($signed(product_b_q[k]));
    end
  end

  always_ff @(posedge engine_clk) begin
    sum_a_q <= sum_a[36:14];
    sum_b_q <= sum_b[36:14];
  end

  // Scale and clamp to 0..65535
  always_ff @(posedge engine_clk) begin
    if (sum_a_q[22]) begin
      result_a_q <= '0;
    end else if (sum_a_q[21:16] != '0) begin
      result_a_q <= 16'hffff;
    end else begin
      result_a_q <= sum_a_q[15:0];
    end
    if (sum_b_q[22]) begin
      result_b_q <= '0;
    end else if (sum_b_q[21:16] != '0) begin
      result_b_q <= 16'hffff;
    end else begin
      result_b_q <= sum_b_q[15:0];
    end
  end

  // Write-back staging
  always_ff @(posedge engine_clk) begin
    stage_a_q[result_pair[1:0]] <= result_a_q;
    stage_b_q[result_pair[1:0]] <= result_b_q;
  end

  assign last_a = (WRITE_WAIT == 1) ? stage_a_q[3] : result_a_q;
  assign last_b = (WRITE_WAIT == 1) ? stage_b_q[3] : result_b_q;

  // Bank requests
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_men[b] = 1'b0;
      bank_wen[b] = 1'b0;
      bank_ren[b] = 1'b0;
      bank_addr[b] = '0;
      bank_din[b] = '0;
    end
    if (read_now) begin
      bank_men[{step_q[5], 1'b0}] = 1'b1;
      bank_men[{step_q[5], 1'b1}] = 1'b1;
      bank_ren[{step_q[5], 1'b0}] = 1'b1;
      bank_ren[{step_q[5], 1'b1}] = 1'b1;
      bank_addr[{step_q[5], 1'b0}] = {step_q[12:11], step_q[10:6], step_q[4:2]};
      bank_addr[{step_q[5], 1'b1}] = {step_q[12:11], step_q[10:6], step_q[4:2]};
    end
    if (write_now) begin
      bank_men[{write_pair[5], 1'b0}] = 1'b1;
      bank_men[{write_pair[5], 1'b1}] = 1'b1;
      bank_wen[{write_pair[5], 1'b0}] = 1'b1;
      bank_wen[{write_pair[5], 1'b1}] = 1'b1;
      bank_addr[{write_pair[5], 1'b0}] = {write_pair[12:11], write_pair[10:6], write_pair[4:2]};
      bank_addr[{write_pair[5], 1'b1}] = {write_pair[12:11], write_pair[10:6], write_pair[4:2]};
      bank_din[{write_pair[5], 1'b0}] = {last_a, stage_a_q[2], stage_a_q[1], stage_a_q[0]};
      bank_din[{write_pair[5], 1'b1}] = {last_b, stage_b_q[2], stage_b_q[1], stage_b_q[0]};
    end
  end

endmodule
