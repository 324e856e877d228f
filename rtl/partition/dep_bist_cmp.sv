// March read comparator of one bank with a sticky fail flag.
module dep_bist_cmp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        compare,
  input  logic        expect_data,
  input  logic        clear,
  input  logic [63:0] dout_q,
  output logic        fail_q
);

  logic       compare_read_q;
  logic       compare_check_q;
  logic       expect_read_q;
  logic       expect_check_q;
  logic       mismatch;

  // Follow the read to its data in dout_q
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_read_q <= 1'b0;
      compare_check_q <= 1'b0;
      expect_read_q <= 1'b0;
      expect_check_q <= 1'b0;
    end else begin
      compare_read_q <= compare;
      compare_check_q <= compare_read_q;
      expect_read_q <= expect_data;
      expect_check_q <= expect_read_q;
    end
  end

  assign mismatch = compare_check_q & (dout_q != {64{expect_check_q}});

  // Sticky flag, also the port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q <= 1'b0;
    end else if (clear) begin
      fail_q <= 1'b0;
    end else if (mismatch) begin
      fail_q <= 1'b1;
    end
  end

endmodule
