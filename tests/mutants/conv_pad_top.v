// Harness of the mutant 21 proof: dep_conv with every input free after a reset at the start.
module conv_pad_top (
  input           rst_n,
  input           start,
  input           core_enable,
  input  [255:0]  dout_q
);

  reg clk = 1'b0;
  reg started = 1'b0;
  wire [3:0]   bank_men, bank_wen, bank_ren;
  wire [39:0]  bank_addr;
  wire [255:0] bank_din;
  wire         done;

  always @($global_clock) begin
    clk <= !clk;
    started <= 1'b1;
  end

  // The run starts in reset
  always @* begin
    if (!started) assume (!rst_n);
  end

  (* anyseq *) wire [191:0] kernel;

  dep_conv u_conv (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .core_enable (core_enable), .start (start), .kernel (kernel),
    .dout_q (dout_q), .bank_men (bank_men), .bank_wen (bank_wen), .bank_ren (bank_ren), .bank_addr (bank_addr),
    .bank_din (bank_din), .done (done)
  );

endmodule
