// Raster-order readout of the image buffers on the image AXI4-Stream.
module img_readout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  output logic        busy,
  // Buffer reads
  output logic        rd_valid,
  output logic [10:0] rd_index,
  input  logic        rd_data_valid,
  input  logic [63:0] rd_data,
  // Image stream
  output logic        img_tvalid,
  input  logic        img_tready,
  output logic [31:0] img_tdata,
  output logic        img_tlast
);

  localparam int SLOTS = 4;

  logic        busy_q;
  logic        issuing_q;
  logic [10:0] word_q;
  logic        rd_valid_q;
  logic [10:0] rd_index_q;
  logic [2:0]  reserved_q;
  logic        issue;

  logic [SLOTS-1:0][63:0] slot_q;
  logic [1:0]  push_ptr_q;
  logic [1:0]  pop_ptr_q;
  logic [2:0]  count_q;
  logic        pop;
  logic        take;
  logic        half_q;
  logic        tdata_clk;

  logic        tvalid_q;
  logic [31:0] tdata_q;
  logic        tlast_q;
  logic [11:0] pixel_q;

  // READ ISSUE
  // Reads in flight and words waiting are bounded by the slots, so a stalled sink loses nothing.
  assign issue = issuing_q & (reserved_q != 3'(SLOTS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing_q <= 1'b0;
      word_q <= '0;
      rd_valid_q <= 1'b0;
      rd_index_q <= '0;
      reserved_q <= '0;
    end else begin
      rd_valid_q <= issue;
      if (start) begin
        issuing_q <= 1'b1;
        word_q <= '0;
      end else if (issue) begin
        rd_index_q <= word_q;
        word_q <= word_q + 11'd1;
        if (word_q == 11'd2047) begin
          issuing_q <= 1'b0;
        end
      end
      if (issue && !pop) begin
        reserved_q <= reserved_q + 3'd1;
      end else if (pop && !issue) begin
        reserved_q <= reserved_q - 3'd1;
      end
    end
  end

  assign rd_valid = rd_valid_q;
  assign rd_index = rd_index_q;

  // WORD SLOTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_ptr_q <= '0;
      pop_ptr_q <= '0;
      count_q <= '0;
    end else begin
      if (rd_data_valid) begin
        push_ptr_q <= push_ptr_q + 2'd1;
      end
      if (pop) begin
        pop_ptr_q <= pop_ptr_q + 2'd1;
      end
      if (rd_data_valid && !pop) begin
        count_q <= count_q + 3'd1;
      end else if (pop && !rd_data_valid) begin
        count_q <= count_q - 3'd1;
      end
    end
  end

  // Each slot loads only when a word arrives for it
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic slot_clk;

    clk_gate u_slot_gate (
      .clk         (clk),
      .enable      (rd_data_valid & (push_ptr_q == 2'(i))),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q[i] <= rd_data;
    end
  end

  // STREAM OUTPUT
  assign take = (count_q != '0) & (~tvalid_q | img_tready);
  assign pop = take & half_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      tvalid_q <= 1'b0;
      tlast_q <= 1'b0;
      half_q <= 1'b0;
      pixel_q <= '0;
    end else begin
      if (start) begin
        busy_q <= 1'b1;
        half_q <= 1'b0;
        pixel_q <= '0;
      end else if (tvalid_q && img_tready && tlast_q) begin
        busy_q <= 1'b0;
      end
      if (take) begin
        tvalid_q <= 1'b1;
        tlast_q <= (pixel_q == 12'd4095);
        half_q <= ~half_q;
        pixel_q <= pixel_q + 12'd1;
      end else if (img_tready) begin
        tvalid_q <= 1'b0;
      end
    end
  end

  clk_gate u_tdata_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (tdata_clk)
  );

  always_ff @(posedge tdata_clk) begin
    tdata_q <= half_q ? slot_q[pop_ptr_q][63:32] : slot_q[pop_ptr_q][31:0];
  end

  assign busy = busy_q;
  assign img_tvalid = tvalid_q;
  assign img_tdata = tdata_q;
  assign img_tlast = tlast_q;

endmodule
