module bank_read (
  input         rst_n,
  input         scan_en,
  input         men,
  input         wen,
  input         ren,
  input  [9:0]  addr,
  input  [63:0] din,
  input  [3:0]  lanes,
  input         bist_en,
  input         bist_men,
  input         bist_wen,
  input         bist_ren,
  input  [9:0]  bist_addr,
  input         bist_data,
  input         bist_cmp,
  input         bist_clr
);

  reg         clk = 1'b0;
  reg         started = 1'b0;
  wire [63:0] dout_q;
  wire        bist_fail_q;

  always @($global_clock) begin
    clk <= !clk;
    started <= 1'b1;
  end

  // Scan shift is out of scope, and the run starts in reset
  always @* begin
    assume (!scan_en);
    if (!started) assume (!rst_n);
  end

  dep_bank u_bank (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .men (men), .wen (wen), .ren (ren), .addr (addr),
    .din (din), .lanes (lanes), .dout_q (dout_q), .bist_en (bist_en), .bist_men (bist_men),
    .bist_wen (bist_wen), .bist_ren (bist_ren), .bist_addr (bist_addr), .bist_data (bist_data),
    .bist_cmp (bist_cmp), .bist_clr (bist_clr), .bist_fail_q (bist_fail_q)
  );

endmodule
