// One clock gate behind a root buffer, driving four flops and a dummy load through a buffer; one free flop.
module gated_case (clk, enable, scan_en, d, q, free_d, free_q);
  input clk;
  input enable;
  input scan_en;
  input [3:0] d;
  output [3:0] q;
  input free_d;
  output free_q;

  wire clk_root;
  wire gclk;
  wire gclk_buf;

  sg13g2_buf_4 u_root (.A(clk), .X(clk_root));
  sg13g2_slgcp_1 u_gate (.CLK(clk_root), .GATE(enable), .SCE(scan_en), .GCLK(gclk));
  sg13g2_buf_2 u_gclk_buf (.A(gclk), .X(gclk_buf));
  sg13g2_dfrbpq_1 u_gated_0 (.CLK(gclk_buf), .D(d[0]), .RESET_B(1'b1), .Q(q[0]));
  sg13g2_dfrbpq_1 u_gated_1 (.CLK(gclk_buf), .D(d[1]), .RESET_B(1'b1), .Q(q[1]));
  sg13g2_dfrbpq_1 u_gated_2 (.CLK(gclk_buf), .D(d[2]), .RESET_B(1'b1), .Q(q[2]));
  sg13g2_dfrbpq_1 u_gated_3 (.CLK(gclk_buf), .D(d[3]), .RESET_B(1'b1), .Q(q[3]));
  sg13g2_buf_1 u_dummy_load (.A(gclk_buf), .X());
  sg13g2_dfrbpq_1 u_free (.CLK(clk_root), .D(free_d), .RESET_B(1'b1), .Q(free_q));
endmodule
