`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_PERIOD = 10.0;
  localparam real EVT_PERIOD = 12.5;
  localparam int  RESET_CYCLES = 32;  // of evt_clk, the slower clock

  logic clk = 1'b0;
  logic evt_clk = 1'b0;
  logic rst_n = 1'b0;
  logic evt_rst_n = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  // The event clock starts out of phase, as it is asynchronous to clk.
  initial begin
    #3.1;
    forever #(EVT_PERIOD / 2) evt_clk = ~evt_clk;
  end

  wire        evt_tready;
  wire        img_tvalid;
  wire [31:0] img_tdata;
  wire        img_tlast;
  wire        axil_aclk;
  wire        axil_awready;
  wire        axil_wready;
  wire        axil_bvalid;
  wire [1:0]  axil_bresp;
  wire        axil_arready;
  wire        axil_rvalid;
  wire [31:0] axil_rdata;
  wire [1:0]  axil_rresp;
  wire [19:0] scan_out;

  // DESIGN
  // Every input idle: no event, no image sink, no register access, functional mode
  chofu_dep dut (
    .clk (clk), .rst_n (rst_n), .evt_clk (evt_clk), .evt_rst_n (evt_rst_n),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (20'd0), .scan_out (scan_out),
    .evt_tvalid (1'b0), .evt_tready (evt_tready), .evt_tdata (64'd0),
    .img_tvalid (img_tvalid), .img_tready (1'b0), .img_tdata (img_tdata), .img_tlast (img_tlast),
    .axil_aclk (axil_aclk), .axil_awvalid (1'b0), .axil_awready (axil_awready), .axil_awaddr (16'd0),
    .axil_wvalid (1'b0), .axil_wready (axil_wready), .axil_wdata (32'd0), .axil_wstrb (4'd0),
    .axil_bvalid (axil_bvalid), .axil_bready (1'b0), .axil_bresp (axil_bresp),
    .axil_arvalid (1'b0), .axil_arready (axil_arready), .axil_araddr (16'd0),
    .axil_rvalid (axil_rvalid), .axil_rready (1'b0), .axil_rdata (axil_rdata), .axil_rresp (axil_rresp)
  );

  // CONTROL OUTPUTS
  localparam int OUTPUTS = 9 + 4 * 6;
  logic [OUTPUTS-1:0] unknown_now;
  logic [OUTPUTS-1:0] high_now;
  string              name [OUTPUTS];
  integer             unknown_count [OUTPUTS];
  integer             high_count [OUTPUTS];
  real                first_unknown [OUTPUTS];

  function automatic logic is_unknown(input logic [3:0] value);
    return ^value === 1'bx;
  endfunction

  assign unknown_now = {
    is_unknown(evt_tready), is_unknown(img_tvalid), is_unknown(img_tlast), is_unknown(axil_awready),
    is_unknown(axil_wready), is_unknown(axil_bvalid), is_unknown(axil_arready), is_unknown(axil_rvalid),
    is_unknown(axil_aclk),
    is_unknown(dut.u_part0.bin_credit), is_unknown(dut.u_part0.ctl_conv_done), is_unknown(dut.u_part0.ctl_idle),
    is_unknown(dut.u_part0.psum_valid), is_unknown(dut.u_part0.cfg_rvalid),
    is_unknown(dut.u_part0.bist_fail),
    is_unknown(dut.u_part1.bin_credit), is_unknown(dut.u_part1.ctl_conv_done), is_unknown(dut.u_part1.ctl_idle),
    is_unknown(dut.u_part1.psum_valid), is_unknown(dut.u_part1.cfg_rvalid),
    is_unknown(dut.u_part1.bist_fail),
    is_unknown(dut.u_part2.bin_credit), is_unknown(dut.u_part2.ctl_conv_done), is_unknown(dut.u_part2.ctl_idle),
    is_unknown(dut.u_part2.psum_valid), is_unknown(dut.u_part2.cfg_rvalid),
    is_unknown(dut.u_part2.bist_fail),
    is_unknown(dut.u_part3.bin_credit), is_unknown(dut.u_part3.ctl_conv_done), is_unknown(dut.u_part3.ctl_idle),
    is_unknown(dut.u_part3.psum_valid), is_unknown(dut.u_part3.cfg_rvalid),
    is_unknown(dut.u_part3.bist_fail)
  };

  initial begin : names
    string top [9];
    string part [6];
    integer index;
    top = '{"evt_tready", "img_tvalid", "img_tlast", "axil_awready", "axil_wready", "axil_bvalid",
            "axil_arready", "axil_rvalid", "axil_aclk"};
    part = '{"bin_credit", "ctl_conv_done", "ctl_idle", "psum_valid", "cfg_rvalid", "bist_fail"};
    for (index = 0; index < 9; index = index + 1) name[OUTPUTS - 1 - index] = top[index];
    for (index = 0; index < 24; index = index + 1)
      name[23 - index] = $sformatf("u_part%0d.%s", index / 6, part[index % 6]);
  end

  assign high_now = {
    evt_tready, img_tvalid, img_tlast, axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid, axil_aclk,
    dut.u_part0.bin_credit, dut.u_part0.ctl_conv_done, dut.u_part0.ctl_idle, dut.u_part0.psum_valid,
    dut.u_part0.cfg_rvalid, |dut.u_part0.bist_fail,
    dut.u_part1.bin_credit, dut.u_part1.ctl_conv_done, dut.u_part1.ctl_idle, dut.u_part1.psum_valid,
    dut.u_part1.cfg_rvalid, |dut.u_part1.bist_fail,
    dut.u_part2.bin_credit, dut.u_part2.ctl_conv_done, dut.u_part2.ctl_idle, dut.u_part2.psum_valid,
    dut.u_part2.cfg_rvalid, |dut.u_part2.bist_fail,
    dut.u_part3.bin_credit, dut.u_part3.ctl_conv_done, dut.u_part3.ctl_idle, dut.u_part3.psum_valid,
    dut.u_part3.cfg_rvalid, |dut.u_part3.bist_fail
  };

  // RESET AND CHECK
  integer cycles;
  integer cycle;
  integer index;

  task automatic sample();
    for (index = 0; index < OUTPUTS; index = index + 1)
      if (unknown_now[index]) begin
        if (unknown_count[index] == 0) first_unknown[index] = $realtime;
        unknown_count[index] = unknown_count[index] + 1;
      end else if (high_now[index] === 1'b1) begin
        high_count[index] = high_count[index] + 1;
      end
  endtask

  initial begin
    cycles = 1500;
    void'($value$plusargs("cycles=%d", cycles));
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      unknown_count[index] = 0;
      high_count[index] = 0;
    end

    // Both resets held for 32 evt_clk cycles with both clocks running
    #(RESET_CYCLES * EVT_PERIOD);
    rst_n = 1'b1;
    evt_rst_n = 1'b1;
    $display("RESET released at %0.1f ns", $realtime);

    // Sampled inside both phases of clk, so that the forwarded clock is seen high and low
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(posedge clk);
      #2;
      sample();
      @(negedge clk);
      #2;
      sample();
    end

    for (index = OUTPUTS - 1; index >= 0; index = index - 1)
      $display("OUTPUT %s UNKNOWN %0d FIRST %0.1f HIGH %0d LAST %b", name[index], unknown_count[index],
               unknown_count[index] ? first_unknown[index] : -1.0, high_count[index], high_now[index]);
    $display("CHECKED %0d cycles of clk after reset", cycles);
    $display("BENCH DONE");
    $finish;
  end

endmodule
