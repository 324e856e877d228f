// Two 1024x64 image buffers holding one 64x64 image at 32 bits per pixel.
module img_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // Pixel writes
  input  logic        wr_valid,
  input  logic [11:0] wr_index,
  input  logic [27:0] wr_value,
  // Word reads
  input  logic        rd_valid,
  input  logic [10:0] rd_index,
  output logic        rd_data_valid,
  output logic [63:0] rd_data,
  // BIST
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_cmp,
  input  logic        bist_clr,
  output logic [1:0]  fail
);

  logic [31:0] pixel_word;
  logic [63:0] write_mask;
  logic [9:0]  addr;
  logic [1:0]  men;
  logic [1:0]  read_q;
  logic        read_sel_q;
  logic        rd_data_valid_q;
  logic [1:0]  capture_clk;
  logic [63:0] dout [2];
  logic [1:0][63:0] capture_q;

  logic        bist_read_q;
  logic        bist_expect_q;
  logic        bist_check_q;
  logic        bist_check_value_q;
  logic [1:0]  fail_q;

  // Pixel (x, y) with index {y, x} goes to buffer y[5], word {y[4:0], x[5:1]}, half x[0].
  assign pixel_word = {4'b0, wr_value};
  assign write_mask = wr_index[0] ? {{32{1'b1}}, 32'b0} : {32'b0, {32{1'b1}}};
  assign addr = wr_valid ? wr_index[10:1] : rd_index[9:0];

  for (genvar k = 0; k < 2; k++) begin : g_buffer
    assign men[k] = (wr_valid & (wr_index[11] == 1'(k))) | (rd_valid & (rd_index[10] == 1'(k)));

    sram_1024x64 u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .men       (men[k]),
      .wen       (wr_valid),
      .ren       (rd_valid & ~wr_valid),
      .addr      (addr),
      .din       ({pixel_word, pixel_word}),
      .bm        (write_mask),
      .dout      (dout[k]),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  ({64{bist_data}}),
      .bist_bm   ({64{1'b1}})
    );

    // A_DOUT straight into gated flops
    clk_gate u_gate_capture (
      .clk         (clk),
      .enable      (read_q[k] | bist_read_q),
      .test_enable (scan_en),
      .gclk        (capture_clk[k])
    );

    logic [63:0] word_q;

    always_ff @(posedge capture_clk[k]) begin
      word_q <= dout[k];
    end

    assign capture_q[k] = word_q;
  end

  // Read return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= '0;
      read_sel_q <= 1'b0;
      rd_data_valid_q <= 1'b0;
    end else begin
      read_q <= men & {2{rd_valid & ~wr_valid}};
      rd_data_valid_q <= |read_q;
      if (|read_q) begin
        read_sel_q <= read_q[1];
      end
    end
  end

  assign rd_data_valid = rd_data_valid_q;
  assign rd_data = capture_q[read_sel_q];

  // BIST compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_read_q <= 1'b0;
      bist_expect_q <= 1'b0;
      bist_check_q <= 1'b0;
      bist_check_value_q <= 1'b0;
      fail_q <= '0;
    end else begin
      bist_read_q <= bist_en & bist_men & bist_ren & bist_cmp;
      bist_expect_q <= bist_data;
      bist_check_q <= bist_read_q;
      bist_check_value_q <= bist_expect_q;
      if (bist_clr) begin
        fail_q <= '0;
      end else if (bist_check_q) begin
        fail_q[0] <= fail_q[0] | (capture_q[0] != {64{bist_check_value_q}});
        fail_q[1] <= fail_q[1] | (capture_q[1] != {64{bist_check_value_q}});
      end
    end
  end

  assign fail = fail_q;

endmodule
