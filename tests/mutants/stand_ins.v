// The formal stand-ins held against the cell and macro models that the bench simulates.

// CLOCK GATE
// The wrapper on the kit cell and the stand-in give the same gated clock for any clock and enables,
// once both latches have been open.
module clock_gate_equiv (
  input clk,
  input enable,
  input test_enable
);

  wire gclk_kit;
  wire gclk_standin;
  reg  opened = 1'b0;

  clk_gate u_kit (
    .clk (clk), .enable (enable), .test_enable (test_enable), .gclk (gclk_kit)
  );

  standin_clk_gate u_standin (
    .clk (clk), .enable (enable), .test_enable (test_enable), .gclk (gclk_standin)
  );

  always @($global_clock) begin
    if (!clk) opened <= 1'b1;
  end

  // NO_LATCH compares with a gate that has no latch, for the negative run
  always @* begin
`ifdef NO_LATCH
    if (opened || !clk) assert (gclk_kit == (clk & (enable | test_enable)));
`else
    if (opened || !clk) assert (gclk_kit == gclk_standin);
`endif
  end

endmodule

// SRAM READ PORT
// A_DOUT of the kit's model moves only at a rising clock edge at which the selected port had
// A_MEN and A_REN high. A_CLK and A_BIST_CLK share one net, as in the wrapper.
module sram_read_port (
  input        clk,
  input        men,
  input        wen,
  input        ren,
  input [9:0]  addr,
  input [63:0] din,
  input [63:0] bm,
  input        bist_en,
  input        bist_men,
  input        bist_wen,
  input        bist_ren,
  input [9:0]  bist_addr,
  input [63:0] bist_din,
  input [63:0] bist_bm
);

  wire [63:0] dout;
  reg  [63:0] dout_last;
  reg         clk_last;
  reg         read_last;
  reg         started = 1'b0;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK (clk), .A_MEN (men), .A_WEN (wen), .A_REN (ren), .A_ADDR (addr), .A_DIN (din), .A_DLY (1'b1),
    .A_DOUT (dout), .A_BM (bm), .A_BIST_CLK (clk), .A_BIST_EN (bist_en), .A_BIST_MEN (bist_men),
    .A_BIST_WEN (bist_wen), .A_BIST_REN (bist_ren), .A_BIST_ADDR (bist_addr), .A_BIST_DIN (bist_din),
    .A_BIST_BM (bist_bm)
  );

  always @($global_clock) begin
    dout_last <= dout;
    clk_last <= clk;
`ifdef NO_WRITE_THROUGH
    // a read without a write, for the negative run
    read_last <= bist_en ? (bist_men & bist_ren & !bist_wen) : (men & ren & !wen);
`else
    read_last <= bist_en ? (bist_men & bist_ren) : (men & ren);
`endif
    started <= 1'b1;
  end

  always @* begin
    if (started && dout != dout_last) assert (clk && !clk_last && read_last);
  end

endmodule
