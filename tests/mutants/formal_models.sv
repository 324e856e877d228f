// Formal stand-ins for the clock gate cell and the 1024x64 SRAM macro.

module clk_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  logic enable_latch;

  // Latch open while the clock is low, as in sg13g2_slgcp_1
  always_latch begin
    if (!clk) enable_latch = enable | test_enable;
  end

  assign gclk = clk & enable_latch;

endmodule

// The kit's behavioural model changes A_DOUT only at a clock edge with an enabled read of the
// selected port (a write with A_REN also returns the written word). The contents are left
// out: each such read returns any value.
module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  (* anyseq *) logic [63:0] read_data;
  logic [63:0] dr_r;
  logic        men;
  logic        ren;

  assign men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign ren = A_BIST_EN ? A_BIST_REN : A_REN;

  // DOUT_ON_WRITE: a macro whose output also moves on a plain write, for the negative runs
  always_ff @(posedge A_CLK) begin
`ifdef DOUT_ON_WRITE
    if (men) dr_r <= read_data;
`else
    if (men && ren) dr_r <= read_data;
`endif
  end

  assign A_DOUT = dr_r;

endmodule
