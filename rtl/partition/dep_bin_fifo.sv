// Bin input FIFO of the credit link, returning one credit per freed entry.
module dep_bin_fifo #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        free_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_enable,
  input  logic        push,
  input  logic [13:0] push_data,
  input  logic        pop,
  output logic [13:0] head,
  output logic        not_empty,
  output logic        bin_credit_q
);

  localparam int PTR_WIDTH = $clog2(DEPTH);

  logic [PTR_WIDTH-1:0] write_ptr_q;
  logic [PTR_WIDTH-1:0] read_ptr_q;
  logic [PTR_WIDTH:0]   count_q;
  logic                 full;
  logic                 write;
  logic                 read;
  logic                 store_clk;
  logic [13:0]          entry_q [DEPTH];

  assign full = (count_q == (PTR_WIDTH+1)'(DEPTH));
  assign not_empty = (count_q != '0);
  assign write = push & ~full;
  assign read = pop & not_empty;
  assign head = entry_q[read_ptr_q];

  // Pointers and count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
    end else begin
      if (write) begin
        write_ptr_q <= write_ptr_q + 1'b1;
      end
      if (read) begin
        read_ptr_q <= read_ptr_q + 1'b1;
      end
      if (write && !read) begin
        count_q <= count_q + 1'b1;
      end else if (read && !write) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  // Storage
  clk_gate u_store_gate (
    .clk         (free_clk),
    .enable      (core_enable & write),
    .test_enable (scan_en),
    .gclk        (store_clk)
  );

  always_ff @(posedge store_clk) begin
    if (write) begin
      entry_q[write_ptr_q] <= push_data;
    end
  end

  // Credit port register
  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_credit_q <= 1'b0;
    end else begin
      bin_credit_q <= read;
    end
  end

endmodule
