// Port and spine registers of one partition's control, register, BIST and partial-sum links.
module part_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // Top side
  input  logic        frame_start,
  input  logic        bp_start,
  output logic        conv_done,
  output logic        idle,
  output logic        sum_valid,
  output logic [25:0] sum_data,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_rvalid,
  output logic [31:0] reg_rdata,
  input  logic        test_en,
  input  logic        test_men,
  input  logic        test_wen,
  input  logic        test_ren,
  input  logic [9:0]  test_addr,
  input  logic        test_data,
  input  logic        test_cmp,
  input  logic        test_clr,
  output logic [3:0]  test_fail,
  // Partition side
  output logic        ctl_frame_start,
  output logic        ctl_bp_start,
  input  logic        ctl_conv_done,
  input  logic        ctl_idle,
  input  logic        psum_valid,
  input  logic [25:0] psum_data,
  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [5:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_rvalid,
  input  logic [31:0] cfg_rdata,
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [9:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_cmp,
  output logic        bist_clr,
  input  logic [3:0]  bist_fail
);

  // OUTBOUND SPINE
  // The port registers of these links are shared by all four partitions and sit in
  // the frame, register and BIST controllers.
  logic [1:0]  ctl_spine_q;
  logic        cfg_valid_spine_q;
  logic [38:0] cfg_spine_q;
  logic [6:0]  bist_ctl_spine_q;
  logic [9:0]  bist_addr_spine_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_spine_q <= '0;
      cfg_valid_spine_q <= 1'b0;
      bist_ctl_spine_q <= '0;
      bist_addr_spine_q <= '0;
    end else begin
      ctl_spine_q <= {bp_start, frame_start};
      cfg_valid_spine_q <= reg_valid;
      bist_ctl_spine_q <= {test_clr, test_cmp, test_data, test_ren, test_wen, test_men, test_en};
      bist_addr_spine_q <= test_addr;
    end
  end

  logic bus_clk;

  clk_gate u_bus_gate (
    .clk         (clk),
    .enable      (reg_valid),
    .test_enable (scan_en),
    .gclk        (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    cfg_spine_q <= {reg_write, reg_addr, reg_wdata};
  end

  assign ctl_frame_start = ctl_spine_q[0];
  assign ctl_bp_start = ctl_spine_q[1];
  assign cfg_valid = cfg_valid_spine_q;
  assign cfg_write = cfg_spine_q[38];
  assign cfg_addr = cfg_spine_q[37:32];
  assign cfg_wdata = cfg_spine_q[31:0];
  assign bist_en = bist_ctl_spine_q[0];
  assign bist_men = bist_ctl_spine_q[1];
  assign bist_wen = bist_ctl_spine_q[2];
  assign bist_ren = bist_ctl_spine_q[3];
  assign bist_data = bist_ctl_spine_q[4];
  assign bist_cmp = bist_ctl_spine_q[5];
  assign bist_clr = bist_ctl_spine_q[6];
  assign bist_addr = bist_addr_spine_q;

  // INBOUND: SPINE THEN PORT REGISTER
  logic [1:0]  status_spine_q;
  logic [1:0]  status_port_q;
  logic        psum_valid_spine_q;
  logic        psum_valid_port_q;
  logic [25:0] psum_spine_q;
  logic [25:0] psum_port_q;
  logic        rvalid_spine_q;
  logic [31:0] rdata_spine_q;
  logic [3:0]  fail_spine_q;
  logic [3:0]  fail_port_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_spine_q <= '0;
      status_port_q <= '0;
      psum_valid_spine_q <= 1'b0;
      psum_valid_port_q <= 1'b0;
      rvalid_spine_q <= 1'b0;
      fail_spine_q <= '0;
      fail_port_q <= '0;
    end else begin
      status_spine_q <= {ctl_idle, ctl_conv_done};
      status_port_q <= status_spine_q;
      psum_valid_spine_q <= psum_valid;
      psum_valid_port_q <= psum_valid_spine_q;
      rvalid_spine_q <= cfg_rvalid;
      fail_spine_q <= bist_fail;
      fail_port_q <= fail_spine_q;
    end
  end

  // Data stages load only with their valid flags
  logic sum_spine_clk;
  logic sum_port_clk;
  logic rdata_clk;

  clk_gate u_sum_spine_gate (
    .clk         (clk),
    .enable      (psum_valid),
    .test_enable (scan_en),
    .gclk        (sum_spine_clk)
  );

  clk_gate u_sum_port_gate (
    .clk         (clk),
    .enable      (psum_valid_spine_q),
    .test_enable (scan_en),
    .gclk        (sum_port_clk)
  );

  clk_gate u_rdata_gate (
    .clk         (clk),
    .enable      (cfg_rvalid),
    .test_enable (scan_en),
    .gclk        (rdata_clk)
  );

  always_ff @(posedge sum_spine_clk) begin
    psum_spine_q <= psum_data;
  end

  always_ff @(posedge sum_port_clk) begin
    psum_port_q <= psum_spine_q;
  end

  always_ff @(posedge rdata_clk) begin
    rdata_spine_q <= cfg_rdata;
  end

  assign conv_done = status_port_q[0];
  assign idle = status_port_q[1];
  assign sum_valid = psum_valid_port_q;
  assign sum_data = psum_port_q;
  // Read data meets its port register in the register block, after the partition select.
  assign reg_rvalid = rvalid_spine_q;
  assign reg_rdata = rdata_spine_q;
  assign test_fail = fail_port_q;

endmodule
