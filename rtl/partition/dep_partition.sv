// Partition of four views: bin deposition, convolution, backprojection and bank BIST.
module dep_partition #(
  parameter int KERNEL_TAPS = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        bin_valid,
  input  logic [13:0] bin_data,
  output logic        bin_credit,
  input  logic        ctl_frame_start,
  output logic        ctl_conv_done,
  input  logic        ctl_bp_start,
  output logic        ctl_idle,
  output logic        psum_valid,
  output logic [25:0] psum_data,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_cmp,
  input  logic        bist_clr,
  output logic [3:0]  bist_fail
);

  localparam int HALF = (KERNEL_TAPS - 1) / 2;
  localparam int BIN_FIFO_DEPTH = 16;
  // Bin at the pin to its credit at the pin, when the FIFO pops at once
  /* verilator lint_off UNUSEDPARAM */
  localparam int CREDIT_LATENCY = 3;
  /* verilator lint_on UNUSEDPARAM */

  // Input port registers
  logic        bin_valid_q;
  logic [13:0] bin_data_q;
  logic        frame_start_q;
  logic        bp_start_q;
  logic        cfg_valid_q;
  logic        cfg_write_q;
  logic [5:0]  cfg_addr_q;
  logic [31:0] cfg_wdata_q;
  logic        bist_en_q;
  logic        bist_men_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [9:0]  bist_addr_q;
  logic        bist_data_q;
  logic        bist_cmp_q;
  logic        bist_clr_q;

  logic [13:0] fifo_head;
  logic        fifo_not_empty;
  logic        fifo_pop;

  logic [3:0][31:0]            rot;
  logic [3:0][15:0]            weight;
  logic [3:0][HALF:0][15:0]    kernel;

  logic        mode_clear;
  logic        mode_deposit;
  logic        mode_conv;
  logic        mode_bp;
  logic        conv_go;
  logic        bp_go;
  logic        conv_done;
  logic        bp_done;
  logic [9:0]  clear_addr;
  logic        deposit_busy;

  logic [3:0]        dep_men;
  logic [3:0]        dep_wen;
  logic [3:0]        dep_ren;
  logic [3:0][9:0]   dep_addr;
  logic [3:0][63:0]  dep_din;
  logic [3:0][3:0]   dep_lanes;
  logic [3:0]        conv_men;
  logic [3:0]        conv_wen;
  logic [3:0]        conv_ren;
  logic [3:0][9:0]   conv_addr;
  logic [3:0][63:0]  conv_din;
  logic [3:0]        bp_men;
  logic [3:0][9:0]   bp_addr;

  logic [3:0]        bank_men;
  logic [3:0]        bank_wen;
  logic [3:0]        bank_ren;
  logic [3:0][9:0]   bank_addr;
  logic [3:0][63:0]  bank_din;
  logic [3:0][3:0]   bank_lanes;
  logic [3:0][63:0]  dout_q;

  logic unused_test;
  logic ctrl_busy;
  logic core_enable;
  logic core_clk;

  // Chains are stitched by the flow
  assign scan_out = '0;
  assign unused_test = &{1'b0, test_mode, scan_in};

  // PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid_q <= 1'b0;
      bin_data_q <= '0;
      frame_start_q <= 1'b0;
      bp_start_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      cfg_write_q <= 1'b0;
      cfg_addr_q <= '0;
      cfg_wdata_q <= '0;
      bist_en_q <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
      bist_addr_q <= '0;
      bist_data_q <= 1'b0;
      bist_cmp_q <= 1'b0;
      bist_clr_q <= 1'b0;
    end else begin
      bin_valid_q <= bin_valid;
      bin_data_q <= bin_data;
      frame_start_q <= ctl_frame_start;
      bp_start_q <= ctl_bp_start;
      cfg_valid_q <= cfg_valid;
      cfg_write_q <= cfg_write;
      cfg_addr_q <= cfg_addr;
      cfg_wdata_q <= cfg_wdata;
      bist_en_q <= bist_en;
      bist_men_q <= bist_men;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
      bist_addr_q <= bist_addr;
      bist_data_q <= bist_data;
      bist_cmp_q <= bist_cmp;
      bist_clr_q <= bist_clr;
    end
  end

  // CORE CLOCK
  // The sequencer, bin FIFO pointers and deposition queues stop while the partition reports idle. The
  // units' own gates take clk and this enable as well, so that no register sits behind two gates and
  // every gated branch of the tree is equally deep. The port registers, the view registers and the
  // banks stay on clk, since register accesses and BIST run while the partition is idle.
  assign core_enable = ctrl_busy;

  clk_gate u_core_gate (
    .clk         (clk),
    .enable      (core_enable),
    .test_enable (scan_en),
    .gclk        (core_clk)
  );

  // BIN INPUT
  dep_bin_fifo #(
    .DEPTH (BIN_FIFO_DEPTH)
  ) u_bin_fifo (
    .clk          (core_clk),
    .free_clk     (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .core_enable  (core_enable),
    .push         (bin_valid_q),
    .push_data    (bin_data_q),
    .pop          (fifo_pop),
    .head         (fifo_head),
    .not_empty    (fifo_not_empty),
    .bin_credit_q (bin_credit)
  );

  // VIEW REGISTERS
  dep_view_regs #(
    .KERNEL_TAPS (KERNEL_TAPS)
  ) u_view_regs (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cfg_valid    (cfg_valid_q),
    .cfg_write    (cfg_write_q),
    .cfg_addr     (cfg_addr_q),
    .cfg_wdata    (cfg_wdata_q),
    .cfg_rvalid_q (cfg_rvalid),
    .cfg_rdata_q  (cfg_rdata),
    .rot          (rot),
    .weight       (weight),
    .kernel       (kernel)
  );

  // SEQUENCER
  dep_ctrl u_ctrl (
    .clk             (core_clk),
    .free_clk        (clk),
    .rst_n           (rst_n),
    .frame_start     (frame_start_q),
    .bp_start        (bp_start_q),
    .bin_arriving    (bin_valid_q),
    .fifo_not_empty  (fifo_not_empty),
    .deposit_busy    (deposit_busy),
    .conv_done       (conv_done),
    .bp_done         (bp_done),
    .mode_clear      (mode_clear),
    .mode_deposit    (mode_deposit),
    .mode_conv       (mode_conv),
    .mode_bp         (mode_bp),
    .conv_go         (conv_go),
    .bp_go           (bp_go),
    .clear_addr      (clear_addr),
    .ctl_idle_q      (ctl_idle),
    .ctl_conv_done_q (ctl_conv_done),
    .busy            (ctrl_busy)
  );

  // DEPOSITION
  dep_deposit u_deposit (
    .clk            (core_clk),
    .free_clk       (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .core_enable    (core_enable),
    .enable         (mode_deposit),
    .flush          (mode_clear),
    .fifo_head      (fifo_head),
    .fifo_not_empty (fifo_not_empty),
    .fifo_pop       (fifo_pop),
    .dout_q         (dout_q),
    .bank_men       (dep_men),
    .bank_wen       (dep_wen),
    .bank_ren       (dep_ren),
    .bank_addr      (dep_addr),
    .bank_din       (dep_din),
    .bank_lanes     (dep_lanes),
    .busy           (deposit_busy)
  );

  // CONVOLUTION
  dep_conv #(
    .KERNEL_TAPS (KERNEL_TAPS)
  ) u_conv (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .core_enable (core_enable),
    .start       (conv_go),
    .kernel      (kernel),
    .dout_q      (dout_q),
    .bank_men    (conv_men),
    .bank_wen    (conv_wen),
    .bank_ren    (conv_ren),
    .bank_addr   (conv_addr),
    .bank_din    (conv_din),
    .done        (conv_done)
  );

  // BACKPROJECTION
  dep_backproj u_backproj (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .core_enable  (core_enable),
    .start        (bp_go),
    .rot          (rot),
    .weight       (weight),
    .dout_q       (dout_q),
    .bank_men     (bp_men),
    .bank_addr    (bp_addr),
    .psum_valid_q (psum_valid),
    .psum_data_q  (psum_data),
    .done         (bp_done)
  );

  // BANK PORT SELECT
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_men[b] = 1'b0;
      bank_wen[b] = 1'b0;
      bank_ren[b] = 1'b0;
      bank_addr[b] = '0;
      bank_din[b] = '0;
      bank_lanes[b] = 4'b1111;
      if (mode_clear) begin
        bank_men[b] = 1'b1;
        bank_wen[b] = 1'b1;
        bank_addr[b] = clear_addr;
      end else if (mode_deposit) begin
        bank_men[b] = dep_men[b];
        bank_wen[b] = dep_wen[b];
        bank_ren[b] = dep_ren[b];
        bank_addr[b] = dep_addr[b];
        bank_din[b] = dep_din[b];
        bank_lanes[b] = dep_lanes[b];
      end else if (mode_conv) begin
        bank_men[b] = conv_men[b];
        bank_wen[b] = conv_wen[b];
        bank_ren[b] = conv_ren[b];
        bank_addr[b] = conv_addr[b];
        bank_din[b] = conv_din[b];
      end else if (mode_bp) begin
        bank_men[b] = bp_men[b];
        bank_ren[b] = bp_men[b];
        bank_addr[b] = bp_addr[b];
      end
    end
  end

  // BANKS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    dep_bank u_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .men         (bank_men[b]),
      .wen         (bank_wen[b]),
      .ren         (bank_ren[b]),
      .addr        (bank_addr[b]),
      .din         (bank_din[b]),
      .lanes       (bank_lanes[b]),
      .dout_q      (dout_q[b]),
      .bist_en     (bist_en_q),
      .bist_men    (bist_men_q),
      .bist_wen    (bist_wen_q),
      .bist_ren    (bist_ren_q),
      .bist_addr   (bist_addr_q),
      .bist_data   (bist_data_q),
      .bist_cmp    (bist_cmp_q),
      .bist_clr    (bist_clr_q),
      .bist_fail_q (bist_fail[b])
    );
  end

endmodule
