// Mutant 111 of the top: bit 15 of the odd-column staging register 2 loads at every engine edge.
// At 5 taps a word is written in the cycle after its third output was staged, so the value
// written is the same.

module conv_stage_check (
  input logic             engine_clk,
  input logic             write_now,
  input logic [15:0]      result_b_q,
  input logic [3:0][15:0] stage_b_q
);

  logic [15:0] every_edge_q;  // staging register 2 loaded at every edge

  always_ff @(posedge engine_clk) begin
    every_edge_q <= result_b_q;
  end

  always_comb begin
    if (write_now) assert (stage_b_q[2] == every_edge_q);
  end

endmodule

bind dep_conv conv_stage_check u_check (.*);
