module partition_link_top (
  input         rst_n,
  input         marker_take,
  input         sending,
  input         credits_full,
  input  [2:0]  other_idle,
  input  [2:0]  other_conv_done,
  input         readout_busy,
  input         pipe_empty,
  input         bist_start,
  input         reg_valid,
  input         reg_write,
  input  [5:0]  reg_addr,
  input  [31:0] reg_wdata,
  input         bin_valid,
  input  [13:0] bin_data
);

  reg clk = 1'b0;
  reg started = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
    started <= 1'b1;
  end

  // The run starts in reset
  always @* begin
    if (!started) assume (!rst_n);
`ifdef COVER_STIMULUS
    else assume (rst_n);
`endif
  end

  partition_link u_dut (
    .clk (clk), .rst_n (rst_n), .marker_take (marker_take), .sending (sending), .credits_full (credits_full),
    .other_idle (other_idle), .other_conv_done (other_conv_done), .readout_busy (readout_busy),
    .pipe_empty (pipe_empty), .bist_start (bist_start), .reg_valid (reg_valid), .reg_write (reg_write),
    .reg_addr (reg_addr), .reg_wdata (reg_wdata), .bin_valid (bin_valid), .bin_data (bin_data)
  );

endmodule
