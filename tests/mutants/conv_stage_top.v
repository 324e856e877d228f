module conv_stage_top (
  input           rst_n,
  input           start,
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

  (* anyseq *) wire [255:0] kernel;

  // KERNEL_TAPS is set where the RTL is read; the kernel port is as wide as the widest setting
  dep_conv u_conv (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .start (start), .kernel (kernel), .dout_q (dout_q),
    .bank_men (bank_men), .bank_wen (bank_wen), .bank_ren (bank_ren), .bank_addr (bank_addr),
    .bank_din (bank_din), .done (done)
  );

endmodule
