// Mutant 6 of the partition: the read register of a bank loads at every clock edge.

module bank_read_check (
  input logic        clk,
  input logic        rst_n,
  input logic        men,
  input logic        ren,
  input logic        bist_read,
  input logic        read_sampled_q,
  input logic [63:0] dout,
  input logic [63:0] dout_q
);

  logic [63:0] every_edge_q;  // the mutant's dout_q
  logic        loaded_q;
  logic        read_edge_q;   // read_sampled_q without its reset
  logic        edge_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    every_edge_q <= dout;
    read_edge_q <= (men & ren) | bist_read;
    edge_seen_q <= 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) loaded_q <= 1'b0;
    else if (read_sampled_q) loaded_q <= 1'b1;
  end

  always_comb begin
    if (loaded_q) assert (dout_q == every_edge_q);
  end

  // Helpers: A_DOUT moved at the last edge only if a read was sampled there
  always_comb begin
    if (edge_seen_q && !read_edge_q) assert (every_edge_q == dout);
    if (loaded_q && !read_edge_q) assert (dout_q == dout);
  end

`ifdef COVER
  // A read and a BIST read load dout_q, and before the first read the mutant's register differs
  logic bist_sampled_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) bist_sampled_q <= 1'b0;
    else bist_sampled_q <= bist_read;
  end

  always_comb begin
    cover (read_sampled_q && !bist_sampled_q);
    cover (read_sampled_q && bist_sampled_q);
    cover (rst_n && edge_seen_q && !loaded_q && dout_q != every_edge_q);
  end
`endif

endmodule

bind dep_bank bank_read_check u_check (.*);
