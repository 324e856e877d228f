// Per-view rotation, weight and kernel registers on the configuration bus.
module dep_view_regs #(
  parameter int KERNEL_TAPS = 7
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   cfg_valid,
  input  logic                                   cfg_write,
  input  logic [5:0]                             cfg_addr,
  input  logic [31:0]                            cfg_wdata,
  output logic                                   cfg_rvalid_q,
  output logic [31:0]                            cfg_rdata_q,
  output logic [3:0][31:0]                       rot,
  output logic [3:0][15:0]                       weight,
  output logic [3:0][(KERNEL_TAPS-1)/2:0][15:0]  kernel
);

  localparam int HALF = (KERNEL_TAPS - 1) / 2;
  // Request at the pin to data at the pin, counting both port registers
  /* verilator lint_off UNUSEDPARAM */
  localparam int CFG_READ_LATENCY = 2;
  /* verilator lint_on UNUSEDPARAM */

  logic        write_strobe;
  logic        read_strobe;
  logic        regs_clk;
  logic [1:0]  view;
  logic [2:0]  tap;
  logic        is_rot;
  logic        is_weight;
  logic        is_kernel;
  logic [31:0] read_data;

  assign write_strobe = cfg_valid & cfg_write;
  assign view = cfg_addr[1:0];
  assign tap = cfg_addr[2:0];
  assign is_rot = (cfg_addr[5:2] == 4'b0000);
  assign is_weight = (cfg_addr[5:2] == 4'b0001);
  assign is_kernel = cfg_addr[5] & (32'(tap) <= HALF);

  clk_gate u_regs_gate (
    .clk         (clk),
    .enable      (write_strobe),
    .test_enable (scan_en),
    .gclk        (regs_clk)
  );

  // Register file
  always_ff @(posedge regs_clk or negedge rst_n) begin
    if (!rst_n) begin
      rot <= '0;
      weight <= '0;
      kernel <= '0;
    end else if (write_strobe) begin
      if (is_rot) begin
        rot[view] <= cfg_wdata;
      end
      if (is_weight) begin
        weight[view] <= cfg_wdata[15:0];
      end
      if (is_kernel) begin
        kernel[cfg_addr[4:3]][tap] <= cfg_wdata[15:0];
      end
    end
  end

  // Read-back
  always_comb begin
    read_data = '0;
    if (is_rot) begin
      read_data = rot[view];
    end else if (is_weight) begin
      read_data = {16'd0, weight[view]};
    end else if (is_kernel) begin
      read_data = {16'd0, kernel[cfg_addr[4:3]][tap]};
    end
  end

  assign read_strobe = cfg_valid & ~cfg_write;

  // Read port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rvalid_q <= 1'b0;
      cfg_rdata_q <= '0;
    end else begin
      cfg_rvalid_q <= read_strobe;
      if (read_strobe) begin
        cfg_rdata_q <= read_data;
      end
    end
  end

endmodule
