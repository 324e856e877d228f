// One histogram bank with its read register and BIST comparator.
module dep_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [9:0]  addr,
  input  logic [63:0] din,
  input  logic [3:0]  lanes,
  output logic [63:0] dout_q,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_cmp,
  input  logic        bist_clr,
  output logic        bist_fail_q
);

  logic [63:0] dout;
  logic [63:0] bit_mask;
  logic        read_sampled_q;
  logic        dout_clk;
  logic        bist_read;

  assign bit_mask = {{16{lanes[3]}}, {16{lanes[2]}}, {16{lanes[1]}}, {16{lanes[0]}}};

  sram_1024x64 u_sram (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (men),
    .wen       (wen),
    .ren       (ren),
    .addr      (addr),
    .din       (din),
    .bm        (bit_mask),
    .dout      (dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_data}}),
    .bist_bm   ({64{1'b1}})
  );

  // Read register, clocked only after a read
  assign bist_read = bist_en & bist_men & bist_ren;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sampled_q <= 1'b0;
    end else begin
      read_sampled_q <= (men & ren) | bist_read;
    end
  end

  clk_gate u_dout_gate (
    .clk         (clk),
    .enable      (read_sampled_q),
    .test_enable (scan_en),
    .gclk        (dout_clk)
  );

  // The macro's output arrives late in the cycle, so nothing sits between it and this flop.
  always_ff @(posedge dout_clk) begin
    dout_q <= dout;
  end

  // BIST compare
  dep_bist_cmp u_bist_cmp (
    .clk         (clk),
    .rst_n       (rst_n),
    .compare     (bist_read & bist_cmp),
    .expect_data (bist_data),
    .clear       (bist_clr),
    .dout_q      (dout_q),
    .fail_q      (bist_fail_q)
  );

endmodule
