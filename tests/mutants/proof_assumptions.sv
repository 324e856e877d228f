// Top bench with the pin assumptions of the mutant proofs checked where the design meets them.

// CHECK TABLE
package proof_checks;

typedef enum int {
  BANK_SCAN_EN,
  BANK_RESET_FIRST,
  SRAM_DOUT_ON_READ,
  GATE_LATCH,
  CONV_SCAN_EN,
  CONV_KERNEL_TAPS,
  CONV_RESET_FIRST,
  PART_TEST_MODE,
  PART_SCAN_EN,
  PART_SCAN_IN,
  PART_RESET_FIRST,
  BIST_SCAN_EN,
  BIST_RESET_FIRST,
  FRAME_RESET_FIRST,
  LINK_RESET_FIRST,
  BACKPROJ_RESET_FIRST,
  CHECKS
} check_t;

endpackage

module proof_assumptions;

  import proof_checks::*;

  chofu_tb tb ();

  string  name [CHECKS] = '{
    "dep_bank.scan_en_low",
    "dep_bank.reset_first",
    "macro_1024x64.dout_moves_on_read",
    "clk_gate.latched_enable",
    "dep_conv.scan_en_low",
    "dep_conv.kernel_taps",
    "dep_conv.reset_first",
    "dep_partition.test_mode_low",
    "dep_partition.scan_en_low",
    "dep_partition.scan_in_low",
    "dep_partition.reset_first",
    "bist_ctrl.scan_en_low",
    "bist_ctrl.reset_first",
    "frame_ctrl.reset_first",
    "part_link.reset_first",
    "dep_backproj.reset_first"
  };
  int     instances [CHECKS] = '{default: 0};
  longint evaluations [CHECKS] = '{default: 0};
  longint failures [CHECKS] = '{default: 0};
  longint early_edges [CHECKS] = '{default: 0};
  string  test_name;

  initial if (!$value$plusargs("test=%s", test_name)) test_name = "workload";

  function automatic void attach(input int check);
    instances[check]++;
  endfunction

  function automatic void evaluate(input int check, input logic ok);
    evaluations[check]++;
    if (ok !== 1'b1) failures[check]++;
  endfunction

  function automatic void report(input int check, input string where);
    if (failures[check] <= 3)
      $display("ASSUMPTION FAIL %s: %s at %s (at %0.1f ns)", test_name, name[check], where, $realtime);
  endfunction

  // Left out of the proofs' traces, which begin in reset: the power-on value of the macro output
  // and an edge before the first reset
  function automatic void before_reset(input int check);
    early_edges[check]++;
  endfunction

  final begin
    for (int i = 0; i < CHECKS; i++)
      $display("ASSUMPTION %s instances %0d evaluations %0d failures %0d before_reset %0d",
               name[i], instances[i], evaluations[i], failures[i], early_edges[i]);
  end

  // NEGATIVE RUNS
  // A build with NEGATIVE breaks one group of checks in each run, chosen by +break=NAME.
`ifdef NEGATIVE
  logic break_pins = $test$plusargs("break=pins");
  logic break_reset = $test$plusargs("break=reset");
  logic break_taps = $test$plusargs("break=taps");
  logic break_sram = $test$plusargs("break=sram");
  logic break_gate = $test$plusargs("break=gate");

  // The test pins go high for one clk cycle.
  initial begin
    if (break_pins) begin
      #50000.0;
      @(posedge tb.clk);
      force tb.dut.scan_en = 1'b1;
      force tb.dut.test_mode = 1'b1;
      force tb.dut.scan_in = 20'hfffff;
      @(posedge tb.clk);
      #1.0;
      release tb.dut.scan_en;
      release tb.dut.test_mode;
      release tb.dut.scan_in;
    end
  end
`else
  localparam logic break_reset = 1'b0;
  localparam logic break_taps = 1'b0;
  localparam logic break_sram = 1'b0;
  localparam logic break_gate = 1'b0;
`endif

endmodule

// PIN LEVEL
module level_check #(
  parameter int CHECK = 0,
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic [WIDTH-1:0] value
);

  logic ok;

  initial proof_assumptions.attach(CHECK);

  always @(posedge clk) begin
    ok = (value === '0);
    proof_assumptions.evaluate(CHECK, ok);
    if (!ok) proof_assumptions.report(CHECK, $sformatf("%m"));
  end

endmodule

// RESET BEFORE THE FIRST FUNCTIONAL EDGE
// The reset synchronizer's flops take the port reset only at the first clk edge, so that one edge
// may come before the first reset. A second one fails.
module reset_first_check #(
  parameter int CHECK = 0
) (
  input logic clk,
  input logic rst_n
);

  logic reset_seen = 1'b0;
  int   early = 0;

  initial proof_assumptions.attach(CHECK);

  // The negative run ignores the power-on reset.
  always @(rst_n) begin
    if (rst_n === 1'b0 && !(proof_assumptions.break_reset && $realtime < 2000.0)) reset_seen = 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      if (!(proof_assumptions.break_reset && $realtime < 2000.0)) reset_seen = 1'b1;
    end else if (!reset_seen && early == 0) begin
      early++;
      proof_assumptions.before_reset(CHECK);
    end else begin
      proof_assumptions.evaluate(CHECK, reset_seen);
      if (!reset_seen) proof_assumptions.report(CHECK, $sformatf("%m"));
    end
  end

endmodule

// KERNEL LENGTH
module taps_check (
  input logic clk,
  input int   taps
);

  logic ok;

  initial proof_assumptions.attach(proof_checks::CONV_KERNEL_TAPS);

  always @(posedge clk) begin
    ok = (taps == (proof_assumptions.break_taps ? 7 : 5));
    proof_assumptions.evaluate(proof_checks::CONV_KERNEL_TAPS, ok);
    if (!ok) proof_assumptions.report(proof_checks::CONV_KERNEL_TAPS, $sformatf("%m: %0d taps", taps));
  end

endmodule

// SRAM READ PORT
// A_DOUT may change only at a rising A_CLK at which the selected port had A_MEN and A_REN high.
module sram_read_check (
  input logic        A_CLK,
  input logic        A_MEN,
  input logic        A_WEN,
  input logic        A_REN,
  input logic        A_BIST_EN,
  input logic        A_BIST_MEN,
  input logic        A_BIST_WEN,
  input logic        A_BIST_REN,
  input logic [63:0] A_DOUT
);

  logic read_at_edge = 1'b0;
  real  edge_time = -1.0;
  logic ok;

  initial proof_assumptions.attach(proof_checks::SRAM_DOUT_ON_READ);

  always @(posedge A_CLK) begin
    edge_time = $realtime;
    read_at_edge = A_BIST_EN ? (A_BIST_MEN & A_BIST_REN) : (A_MEN & A_REN);
    // the negative run takes only a write-through as a read
    if (proof_assumptions.break_sram) read_at_edge &= A_BIST_EN ? A_BIST_WEN : A_WEN;
  end

  // The simulator sets the power-on value at time 0, before any edge.
  always @(A_DOUT) begin
    if ($realtime == 0.0 && edge_time < 0.0) begin
      proof_assumptions.before_reset(proof_checks::SRAM_DOUT_ON_READ);
    end else begin
      ok = (read_at_edge === 1'b1 && edge_time == $realtime);
      proof_assumptions.evaluate(proof_checks::SRAM_DOUT_ON_READ, ok);
      if (!ok) proof_assumptions.report(proof_checks::SRAM_DOUT_ON_READ, $sformatf("%m"));
    end
  end

endmodule

// CLOCK GATE
// In the high phase the gated clock follows the enable as it stood before the rising edge.
module gate_check (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gclk
);

  logic latched;
  logic ok;

  initial proof_assumptions.attach(proof_checks::GATE_LATCH);

  always begin
    @(posedge clk);
    // the negative run takes the enable after the edge
    if (proof_assumptions.break_gate) #0.2;
    latched = enable | test_enable;
    #0.5;
    if (clk === 1'b1 && latched !== 1'bx) begin
      ok = (gclk === latched);
      proof_assumptions.evaluate(proof_checks::GATE_LATCH, ok);
      if (!ok) proof_assumptions.report(proof_checks::GATE_LATCH, $sformatf("%m"));
    end
  end

endmodule

// BINDINGS
bind dep_bank level_check #(proof_checks::BANK_SCAN_EN) u_proof_scan_en (.clk (clk), .value (scan_en));
bind dep_bank reset_first_check #(proof_checks::BANK_RESET_FIRST) u_proof_reset (.clk (clk), .rst_n (rst_n));
bind RM_IHPSG13_1P_1024x64_c2_bm_bist sram_read_check u_proof_read (.*);
bind clk_gate gate_check u_proof_gate (.*);
bind dep_conv level_check #(proof_checks::CONV_SCAN_EN) u_proof_scan_en (.clk (clk), .value (scan_en));
bind dep_conv taps_check u_proof_taps (.clk (clk), .taps (KERNEL_TAPS));
bind dep_conv reset_first_check #(proof_checks::CONV_RESET_FIRST) u_proof_reset (.clk (clk), .rst_n (rst_n));
bind dep_partition level_check #(proof_checks::PART_TEST_MODE) u_proof_test_mode (.clk (clk), .value (test_mode));
bind dep_partition level_check #(proof_checks::PART_SCAN_EN) u_proof_scan_en (.clk (clk), .value (scan_en));
bind dep_partition level_check #(proof_checks::PART_SCAN_IN, 4) u_proof_scan_in (.clk (clk), .value (scan_in));
bind dep_partition reset_first_check #(proof_checks::PART_RESET_FIRST) u_proof_reset (.clk (clk), .rst_n (rst_n));
bind bist_ctrl level_check #(proof_checks::BIST_SCAN_EN) u_proof_scan_en (.clk (clk), .value (scan_en));
bind bist_ctrl reset_first_check #(proof_checks::BIST_RESET_FIRST) u_proof_reset (.clk (clk), .rst_n (rst_n));
bind frame_ctrl reset_first_check #(proof_checks::FRAME_RESET_FIRST) u_proof_reset (.clk (clk), .rst_n (rst_n));
bind part_link reset_first_check #(proof_checks::LINK_RESET_FIRST) u_proof_reset (.clk (clk), .rst_n (rst_n));
bind dep_backproj reset_first_check #(proof_checks::BACKPROJ_RESET_FIRST) u_proof_reset (.clk (clk), .rst_n (rst_n));
