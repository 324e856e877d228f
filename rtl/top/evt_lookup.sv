// Event head register and crystal position lookup in the two tables.
module evt_lookup (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // Event FIFO
  input  logic        head_valid,
  input  logic [30:0] head_data,
  output logic        pop,
  // Pipeline control
  input  logic        tables_loaded,
  input  logic        discard,
  input  logic        advance,
  output logic        busy,
  // Register access to the tables
  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic [8:0]  tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic        tbl_ack,
  output logic        tbl_rvalid,
  output logic [31:0] tbl_rdata,
  // BIST
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_cmp,
  input  logic        bist_clr,
  output logic        fail_a,
  output logic        fail_b,
  // Stage 2
  output logic        s2_valid,
  output logic        s2_marker,
  output logic [8:0]  s2_a,
  output logic [8:0]  s2_b,
  output logic [11:0] s2_t,
  output logic [31:0] s2_pos_a,
  output logic [31:0] s2_pos_b
);

  logic        s0_valid_q;
  logic        s0_marker_q;
  logic [8:0]  s0_a_q;
  logic [8:0]  s0_b_q;
  logic [11:0] s0_t_q;
  logic        s0_take;
  logic        s0_move;

  logic        s1_valid_q;
  logic        s1_marker_q;
  logic [8:0]  s1_a_q;
  logic [8:0]  s1_b_q;
  logic [11:0] s1_t_q;
  logic        s1_move;
  logic        replay_q;
  logic        replay_read;

  logic        s2_valid_q;
  logic        s2_marker_q;
  logic [8:0]  s2_a_q;
  logic [8:0]  s2_b_q;
  logic [11:0] s2_t_q;
  logic [31:0] pos_a_q;
  logic [31:0] pos_b_q;
  logic        capture_en;
  logic        capture_clk;

  logic        steal;
  logic        steal_read;
  logic        steal_read_q;
  logic        tbl_rvalid_q;
  logic [31:0] tbl_rdata_q;
  logic        rdata_clk;

  logic        lookup_read;
  logic [8:0]  lookup_a;
  logic [8:0]  lookup_b;
  logic        men_a;
  logic        men_b;
  logic        wen;
  logic        ren_a;
  logic        ren_b;
  logic [8:0]  addr_a;
  logic [8:0]  addr_b;
  logic [31:0] dout_a;
  logic [31:0] dout_b;

  logic        bist_table_men;
  logic        bist_read_q;
  logic        bist_expect_q;
  logic        bist_check_q;
  logic        bist_check_value_q;
  logic        fail_a_q;
  logic        fail_b_q;

  // PORT ARBITRATION
  // A register read overwrites A_DOUT, so an event held in stage 1 across it is read again
  // in the next cycle and may not advance until then. Writes leave A_DOUT alone.
  assign replay_read = replay_q & s1_valid_q;
  assign steal = tbl_req & ~replay_read;
  assign steal_read = steal & ~tbl_write;
  assign tbl_ack = steal;

  // STAGE 0: FIFO HEAD
  assign s1_move = s1_valid_q & advance & ~replay_q;
  assign s0_move = s0_valid_q & advance & tables_loaded & ~discard & ~steal & (~s1_valid_q | ~replay_q);
  assign s0_take = head_valid & tables_loaded & ~discard & (~s0_valid_q | s0_move);
  assign pop = s0_take | (head_valid & discard);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid_q <= 1'b0;
    end else if (discard) begin
      s0_valid_q <= 1'b0;
    end else if (s0_take) begin
      s0_valid_q <= 1'b1;
    end else if (s0_move) begin
      s0_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s0_take) begin
      s0_a_q <= head_data[8:0];
      s0_b_q <= head_data[17:9];
      s0_t_q <= head_data[29:18];
      s0_marker_q <= head_data[30];
    end
  end

  // STAGE 1: TABLE READ
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
      replay_q <= 1'b0;
    end else begin
      if (s0_move) begin
        s1_valid_q <= 1'b1;
      end else if (s1_move) begin
        s1_valid_q <= 1'b0;
      end
      replay_q <= steal_read & s1_valid_q & ~s1_move;
    end
  end

  always_ff @(posedge clk) begin
    if (s0_move) begin
      s1_a_q <= s0_a_q;
      s1_b_q <= s0_b_q;
      s1_t_q <= s0_t_q;
      s1_marker_q <= s0_marker_q;
    end
  end

  // Table ports
  assign lookup_read = s0_move | replay_read;
  assign lookup_a = replay_read ? s1_a_q : s0_a_q;
  assign lookup_b = replay_read ? s1_b_q : s0_b_q;

  assign wen = steal & tbl_write;
  assign men_a = lookup_read | steal;
  assign men_b = lookup_read | wen;
  assign ren_a = lookup_read | steal_read;
  assign ren_b = lookup_read;
  assign addr_a = steal ? tbl_addr : lookup_a;
  assign addr_b = steal ? tbl_addr : lookup_b;

  assign bist_table_men = bist_men & ~bist_addr[9];

  sram_512x32 u_table_a (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (men_a),
    .wen       (wen),
    .ren       (ren_a),
    .addr      (addr_a),
    .din       (tbl_wdata),
    .bm        ({32{1'b1}}),
    .dout      (dout_a),
    .bist_en   (bist_en),
    .bist_men  (bist_table_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[8:0]),
    .bist_din  ({32{bist_data}}),
    .bist_bm   ({32{1'b1}})
  );

  sram_512x32 u_table_b (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (men_b),
    .wen       (wen),
    .ren       (ren_b),
    .addr      (addr_b),
    .din       (tbl_wdata),
    .bm        ({32{1'b1}}),
    .dout      (dout_b),
    .bist_en   (bist_en),
    .bist_men  (bist_table_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[8:0]),
    .bist_din  ({32{bist_data}}),
    .bist_bm   ({32{1'b1}})
  );

  // STAGE 2: POSITIONS
  // A_DOUT goes straight into gated flops, loaded when stage 1 advances or a BIST read returns.
  assign capture_en = s1_move | bist_read_q;

  clk_gate u_gate_capture (
    .clk         (clk),
    .enable      (capture_en),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    pos_a_q <= dout_a;
    pos_b_q <= dout_b;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
    end else if (advance) begin
      s2_valid_q <= s1_move;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_move) begin
      s2_a_q <= s1_a_q;
      s2_b_q <= s1_b_q;
      s2_t_q <= s1_t_q;
      s2_marker_q <= s1_marker_q;
    end
  end

  assign s2_valid = s2_valid_q;
  assign s2_marker = s2_marker_q;
  assign s2_a = s2_a_q;
  assign s2_b = s2_b_q;
  assign s2_t = s2_t_q;
  assign s2_pos_a = pos_a_q;
  assign s2_pos_b = pos_b_q;
  assign busy = s0_valid_q | s1_valid_q | s2_valid_q;

  // REGISTER READ DATA
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steal_read_q <= 1'b0;
      tbl_rvalid_q <= 1'b0;
    end else begin
      steal_read_q <= steal_read;
      tbl_rvalid_q <= steal_read_q;
    end
  end

  clk_gate u_gate_rdata (
    .clk         (clk),
    .enable      (steal_read_q),
    .test_enable (scan_en),
    .gclk        (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    tbl_rdata_q <= dout_a;
  end

  assign tbl_rvalid = tbl_rvalid_q;
  assign tbl_rdata = tbl_rdata_q;

  // BIST COMPARE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_read_q <= 1'b0;
      bist_expect_q <= 1'b0;
      bist_check_q <= 1'b0;
      bist_check_value_q <= 1'b0;
      fail_a_q <= 1'b0;
      fail_b_q <= 1'b0;
    end else begin
      bist_read_q <= bist_en & bist_table_men & bist_ren & bist_cmp;
      bist_expect_q <= bist_data;
      bist_check_q <= bist_read_q;
      bist_check_value_q <= bist_expect_q;
      if (bist_clr) begin
        fail_a_q <= 1'b0;
        fail_b_q <= 1'b0;
      end else if (bist_check_q) begin
        fail_a_q <= fail_a_q | (pos_a_q != {32{bist_check_value_q}});
        fail_b_q <= fail_b_q | (pos_b_q != {32{bist_check_value_q}});
      end
    end
  end

  assign fail_a = fail_a_q;
  assign fail_b = fail_b_q;

endmodule
