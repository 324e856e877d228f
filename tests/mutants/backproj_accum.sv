// Mutant 105 of the top: the view sum accum_q loads at every engine edge, not only with a valid sample.
// A valid sample of views 1 to 3 always follows the valid sample of the view before it at the
// previous engine edge, so the sum that reaches the partial-sum port is the same.

module backproj_accum_check (
  input logic             clk,
  input logic             engine_clk,
  input logic             rst_n,
  input logic             run_now,
  input logic [1:0]       view,
  input logic             done,
  input logic [2:1]       sample_valid_q,
  input logic [2:1][1:0]  sample_view_q,
  input logic [7:3]       stage_valid_q,
  input logic [7:3][1:0]  stage_view_q,
  input logic [23:0]      weighted_q,
  input logic [25:0]      accum_q,
  input logic             psum_valid_q,
  input logic [25:0]      psum_data_q
);

  logic [25:0] every_edge_q;   // the mutant's accum_q
  logic [25:0] every_edge_next;
  logic [25:0] psum_mutant_q;  // the mutant's psum_data_q
  logic [7:1]  valid;
  logic [7:1][1:0] valid_view;

  assign every_edge_next = ((stage_view_q[7] == 2'd0) ? 26'd0 : every_edge_q) + 26'(weighted_q);

  // FREE_CLOCK: the same sum on clk, which also loads while the engine is stopped, for the negative run
`ifdef FREE_CLOCK
  always_ff @(posedge clk or negedge rst_n) begin
`else
  always_ff @(posedge engine_clk or negedge rst_n) begin
`endif
    if (!rst_n) every_edge_q <= '0;
    else every_edge_q <= every_edge_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) psum_mutant_q <= '0;
    else if (stage_valid_q[7] && stage_view_q[7] == 2'd3) psum_mutant_q <= every_edge_next;
  end

  always_comb begin
    assert (psum_data_q == psum_mutant_q);
    if (stage_valid_q[7] && stage_view_q[7] != 2'd0) assert (accum_q == every_edge_q);
  end

  // Helpers: a valid sample of view v > 0 has the valid sample of view v - 1 one stage ahead
  assign valid = {stage_valid_q, sample_valid_q};
  assign valid_view = {stage_view_q, sample_view_q};

  always_comb begin
    if (run_now && view != 2'd0) assert (valid[1] && valid_view[1] == view - 2'd1);
    for (int stage = 1; stage < 7; stage++) begin
      if (valid[stage] && valid_view[stage] != 2'd0)
        assert (valid[stage+1] && valid_view[stage+1] == valid_view[stage] - 2'd1);
    end
  end

`ifdef DEEP_DONE
  // False at the end of every pass, about 16,400 cycles after a start, so the induction must fail
  always_comb assert (!done);
`endif

`ifdef COVER
  // The mutant's sum differs from the original's, and a partial sum leaves after such a difference
  logic differed_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) differed_q <= 1'b0;
    else if (accum_q != every_edge_q) differed_q <= 1'b1;
  end

  always_comb begin
    cover (rst_n && accum_q != every_edge_q);
    cover (psum_valid_q && differed_q);
  end
`endif

endmodule

bind dep_backproj backproj_accum_check u_check (.*);
