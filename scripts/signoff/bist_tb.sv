`timescale 1ns/1ps

module bist_tb;

  localparam real         CLK_PERIOD = 10.0;
  localparam real         EVT_PERIOD = 12.5;
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_BIST_FAIL = 16'h0018;
  localparam logic [31:0] ID = 32'h43444550;
  localparam int          STATUS_BIST_DONE = 4;
  localparam int          STATUS_BIST_FAIL_ANY = 5;

  logic clk = 1'b0;
  logic evt_clk = 1'b0;
  logic rst_n = 1'b0;
  logic evt_rst_n = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  initial begin
    #3.1;
    forever #(EVT_PERIOD / 2) evt_clk = ~evt_clk;
  end

  wire        axil_aclk;
  logic       axil_awvalid = 1'b0;
  wire        axil_awready;
  logic [15:0] axil_awaddr = '0;
  logic       axil_wvalid = 1'b0;
  wire        axil_wready;
  logic [31:0] axil_wdata = '0;
  wire        axil_bvalid;
  logic       axil_bready = 1'b0;
  wire [1:0]  axil_bresp;
  logic       axil_arvalid = 1'b0;
  wire        axil_arready;
  logic [15:0] axil_araddr = '0;
  wire        axil_rvalid;
  logic       axil_rready = 1'b0;
  wire [31:0] axil_rdata;
  wire [1:0]  axil_rresp;

  // DESIGN
  chofu_dep dut (
    .clk (clk), .rst_n (rst_n), .evt_clk (evt_clk), .evt_rst_n (evt_rst_n),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (20'd0), .scan_out (),
    .evt_tvalid (1'b0), .evt_tready (), .evt_tdata (64'd0),
    .img_tvalid (), .img_tready (1'b1), .img_tdata (), .img_tlast (),
    .axil_aclk (axil_aclk), .axil_awvalid (axil_awvalid), .axil_awready (axil_awready), .axil_awaddr (axil_awaddr),
    .axil_wvalid (axil_wvalid), .axil_wready (axil_wready), .axil_wdata (axil_wdata), .axil_wstrb (4'hF),
    .axil_bvalid (axil_bvalid), .axil_bready (axil_bready), .axil_bresp (axil_bresp),
    .axil_arvalid (axil_arvalid), .axil_arready (axil_arready), .axil_araddr (axil_araddr),
    .axil_rvalid (axil_rvalid), .axil_rready (axil_rready), .axil_rdata (axil_rdata), .axil_rresp (axil_rresp)
  );

  // AXI4-LITE MASTER
  // Inputs change 1 ns after a rising edge of axil_aclk; handshakes are taken at the edge.
  task automatic fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $finish;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic address_done = 1'b0;
    logic data_done = 1'b0;
    integer guard = 0;
    @(posedge axil_aclk);
    #1;
    axil_awaddr = address;
    axil_awvalid = 1'b1;
    axil_wdata = data;
    axil_wvalid = 1'b1;
    while (!(address_done && data_done)) begin
      @(posedge axil_aclk);
      if (axil_awvalid && axil_awready === 1'b1) address_done = 1'b1;
      if (axil_wvalid && axil_wready === 1'b1) data_done = 1'b1;
      #1;
      if (address_done) axil_awvalid = 1'b0;
      if (data_done) axil_wvalid = 1'b0;
      if (++guard > 1000) fail($sformatf("write to %04h not accepted", address));
    end
    axil_bready = 1'b1;
    do begin
      @(posedge axil_aclk);
      if (++guard > 2000) fail($sformatf("write to %04h got no response", address));
    end while (axil_bvalid !== 1'b1);
    if (axil_bresp !== 2'b00) fail($sformatf("write to %04h answered %b", address, axil_bresp));
    #1;
    axil_bready = 1'b0;
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    integer guard = 0;
    @(posedge axil_aclk);
    #1;
    axil_araddr = address;
    axil_arvalid = 1'b1;
    do begin
      @(posedge axil_aclk);
      if (++guard > 1000) fail($sformatf("read of %04h not accepted", address));
    end while (axil_arready !== 1'b1);
    #1;
    axil_arvalid = 1'b0;
    axil_rready = 1'b1;
    do begin
      @(posedge axil_aclk);
      if (++guard > 2000) fail($sformatf("read of %04h got no response", address));
    end while (axil_rvalid !== 1'b1);
    data = axil_rdata;
    if (axil_rresp !== 2'b00) fail($sformatf("read of %04h answered %b", address, axil_rresp));
    #1;
    axil_rready = 1'b0;
  endtask

  // WATCHDOG
  // The master waits on edges of axil_aclk, which never come if that clock is stuck or unknown.
  realtime watchdog_ns;

  initial begin
    watchdog_ns = 1000000.0;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail($sformatf("no result after %0.0f ns of simulation", watchdog_ns));
  end

  // MARCH
  logic [31:0] data;
  logic [31:0] status;
  integer      polls;
  integer      limit;
  realtime     started;

  initial begin
    limit = 20000;
    void'($value$plusargs("polls=%d", limit));

    // Both resets held for 32 evt_clk cycles with both clocks running
    #(32 * EVT_PERIOD);
    rst_n = 1'b1;
    evt_rst_n = 1'b1;

    read(ADDR_ID, data);
    if (data !== ID) fail($sformatf("ID reads %h", data));
    $display("ID %h", data);

    write(ADDR_CTRL, 32'h2);
    started = $realtime;
    polls = 0;
    do begin
      read(ADDR_STATUS, status);
      if (^status === 1'bx) fail($sformatf("STATUS reads %h", status));
      if (++polls > limit) fail($sformatf("no bist_done after %0d reads of STATUS", limit));
    end while (!status[STATUS_BIST_DONE]);
    $display("BIST done after %0.0f ns (%0d clk cycles), STATUS %h", $realtime - started,
             ($realtime - started) / CLK_PERIOD, status);

    read(ADDR_BIST_FAIL, data);
    $display("BIST_FAIL %h STATUS_FAIL_ANY %b", data, status[STATUS_BIST_FAIL_ANY]);
    $display("BENCH DONE");
    $finish;
  end

endmodule
