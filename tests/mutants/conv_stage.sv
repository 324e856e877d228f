// Mutant 111 of the top: bit 15 of the odd-column staging register 2 loads at every engine edge.
// At 5 taps a word is written in the cycle after its third output was staged, so the value
// written is the same.

module conv_stage_check (
  input logic             engine_clk,
  input logic             done,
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

`ifdef DEEP_DONE
  // False at the end of every pass, about 16,400 steps after a start, so the induction must fail
  always_comb assert (!done);
`endif

`ifdef COVER
  // A write happens, and after it the mutant's bit differs from the original's until the next one
  logic written_q = 1'b0;

  always_ff @(posedge engine_clk) begin
    if (write_now) written_q <= 1'b1;
  end

  always_comb begin
    cover (write_now);
    cover (written_q && !write_now && stage_b_q[2][15] != every_edge_q[15]);
  end
`endif

endmodule

bind dep_conv conv_stage_check u_check (.*);
