module backproj_accum_top (
  input          rst_n,
  input          scan_en,
  input          core_enable,
  input          start,
  input  [127:0] rot,
  input  [63:0]  weight,
  input  [255:0] dout_q
);

  reg clk = 1'b0;
  reg started = 1'b0;
  wire [3:0]  bank_men;
  wire [39:0] bank_addr;
  wire        psum_valid_q;
  wire [25:0] psum_data_q;
  wire        done;

  always @($global_clock) begin
    clk <= !clk;
    started <= 1'b1;
  end

  // The run starts in reset
  always @* begin
    if (!started) assume (!rst_n);
  end

  dep_backproj u_backproj (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .core_enable (core_enable), .start (start), .rot (rot),
    .weight (weight), .dout_q (dout_q), .bank_men (bank_men), .bank_addr (bank_addr),
    .psum_valid_q (psum_valid_q), .psum_data_q (psum_data_q), .done (done)
  );

endmodule
