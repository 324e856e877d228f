// Sum of the four lockstep partial-sum streams into image pixels.
module psum_adder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             bp_start,
  input  logic [3:0]       sum_valid,
  input  logic [3:0][25:0] sum_data,
  output logic             pixel_valid,
  output logic [11:0]      pixel_index,
  output logic [27:0]      pixel_value,
  output logic             image_done
);

  logic        pixel_valid_q;
  logic [11:0] pixel_index_q;
  logic [27:0] pixel_value_q;
  logic [11:0] next_index_q;
  logic        image_done_q;
  logic        all_valid;
  logic        pixel_clk;
  logic [26:0] pair_low;
  logic [26:0] pair_high;

  assign all_valid = &sum_valid;
  assign pair_low = {1'b0, sum_data[0]} + {1'b0, sum_data[1]};
  assign pair_high = {1'b0, sum_data[2]} + {1'b0, sum_data[3]};

  // Pixel count in raster order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid_q <= 1'b0;
      image_done_q <= 1'b0;
    end else begin
      pixel_valid_q <= all_valid;
      image_done_q <= pixel_valid_q & (pixel_index_q == 12'd4095);
    end
  end

  clk_gate u_pixel_gate (
    .clk         (clk),
    .enable      (bp_start | all_valid),
    .test_enable (scan_en),
    .gclk        (pixel_clk)
  );

  always_ff @(posedge pixel_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index_q <= '0;
    end else if (bp_start) begin
      next_index_q <= '0;
    end else if (all_valid) begin
      next_index_q <= next_index_q + 12'd1;
    end
  end

  always_ff @(posedge pixel_clk) begin
    if (all_valid) begin
      pixel_index_q <= next_index_q;
      pixel_value_q <= {1'b0, pair_low} + {1'b0, pair_high};
    end
  end

  assign pixel_valid = pixel_valid_q;
  assign pixel_index = pixel_index_q;
  assign pixel_value = pixel_value_q;
  assign image_done = image_done_q;

endmodule
