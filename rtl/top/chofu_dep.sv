// Top of the deposition and backprojection engine: event path, dispatch, image path, registers and BIST.
module chofu_dep (
  input  logic        clk,
  // Both resets also feed synchronizers as data, for the event FIFO hold protocol.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  input  logic        evt_clk,
  input  logic        evt_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out,
  // Event stream
  input  logic        evt_tvalid,
  output logic        evt_tready,
  input  logic [63:0] evt_tdata,
  // Image stream
  output logic        img_tvalid,
  input  logic        img_tready,
  output logic [31:0] img_tdata,
  output logic        img_tlast,
  // Configuration
  output logic        axil_aclk,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [15:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [15:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp
);

  // CLOCKS AND RESETS
  logic cfg_clk;
  logic rst_core_n;
  logic rst_evt_n;
  logic rst_core_evt_n;

  clk_reset u_clk_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .evt_clk    (evt_clk),
    .evt_rst_n  (evt_rst_n),
    .test_mode  (test_mode),
    .cfg_clk    (cfg_clk),
    .rst_core_n (rst_core_n),
    .rst_evt_n  (rst_evt_n),
    .rst_core_evt_n (rst_core_evt_n)
  );

  assign axil_aclk = cfg_clk;

  // Nets between units
  logic             tables_loaded;
  logic             accept_en;
  logic [15:0]      tof_scale;
  logic             bist_start;
  logic             drop_clear;
  logic             fifo_pop;
  logic             fifo_valid;
  logic [30:0]      fifo_data;
  logic             advance;
  logic             lookup_busy;
  logic             arith_busy;
  logic             dispatch_busy;
  logic             tbl_req;
  logic             tbl_write;
  logic [8:0]       tbl_addr;
  logic [31:0]      tbl_wdata;
  logic             tbl_ack;
  logic             tbl_rvalid;
  logic [31:0]      tbl_rdata;
  logic             s2_valid;
  logic             s2_marker;
  logic [8:0]       s2_a;
  logic [8:0]       s2_b;
  logic [11:0]      s2_t;
  logic [31:0]      s2_pos_a;
  logic [31:0]      s2_pos_b;
  logic             rot_write;
  logic [3:0]       rot_addr;
  logic [31:0]      rot_wdata;
  logic             s5_valid;
  logic             s5_marker;
  logic [3:0]       s5_view;
  logic             s5_in_range;
  logic [5:0]       s5_row;
  logic [5:0]       s5_col;
  logic             dispatch_en;
  logic             marker_ok;
  logic             marker_take;
  logic [3:0]       send;
  logic [13:0]      send_data;
  logic [3:0]       credit_ok;
  logic [3:0]       credit_full;
  logic [31:0]      drop_count;
  logic             frame_start;
  logic             bp_start;
  logic             pass_busy;
  logic             drained;
  logic [31:0]      frame_count;
  logic [3:0]       conv_done;
  logic [3:0]       idle;
  logic [3:0]       sum_valid;
  logic [3:0][25:0] sum_data;
  logic [3:0]       part_valid;
  logic             part_write;
  logic [5:0]       part_addr;
  logic [31:0]      part_wdata;
  logic [3:0]       part_rvalid;
  logic [3:0][31:0] part_rdata;
  logic [3:0][3:0]  part_fail;
  logic             pixel_valid;
  logic [11:0]      pixel_index;
  logic [27:0]      pixel_value;
  logic             image_done;
  logic             readout_busy;
  logic             rd_valid;
  logic [10:0]      rd_index;
  logic             rd_data_valid;
  logic [63:0]      rd_data;
  logic             bist_busy;
  logic             bist_done;
  logic             discard;
  logic             bist_en;
  logic             bist_men;
  logic             bist_wen;
  logic             bist_ren;
  logic [9:0]       bist_addr;
  logic             bist_data;
  logic             bist_cmp;
  logic             bist_clr;
  logic             fail_table_a;
  logic             fail_table_b;
  logic [1:0]       fail_image;
  logic [19:0]      bist_fail;
  logic             req;
  logic             req_write;
  logic [15:0]      req_addr;
  logic [31:0]      req_wdata;
  logic             req_strb_ok;
  logic             req_done;
  logic             req_err;
  logic [31:0]      req_rdata;

  // EVENT INPUT
  evt_fifo u_evt_fifo (
    .evt_clk    (evt_clk),
    .evt_rst_n  (evt_rst_n),
    .rst_evt_n  (rst_evt_n),
    .rst_core_evt_n (rst_core_evt_n),
    .evt_tvalid (evt_tvalid),
    .evt_tready (evt_tready),
    .evt_tdata  (evt_tdata),
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .accept_en  (accept_en),
    .pop        (fifo_pop),
    .head_valid (fifo_valid),
    .head_data  (fifo_data)
  );

  // EVENT PIPELINE
  evt_lookup u_evt_lookup (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .head_valid    (fifo_valid),
    .head_data     (fifo_data),
    .pop           (fifo_pop),
    .tables_loaded (tables_loaded),
    .discard       (discard),
    .advance       (advance),
    .busy          (lookup_busy),
    .tbl_req       (tbl_req),
    .tbl_write     (tbl_write),
    .tbl_addr      (tbl_addr),
    .tbl_wdata     (tbl_wdata),
    .tbl_ack       (tbl_ack),
    .tbl_rvalid    (tbl_rvalid),
    .tbl_rdata     (tbl_rdata),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_cmp      (bist_cmp),
    .bist_clr      (bist_clr),
    .fail_a        (fail_table_a),
    .fail_b        (fail_table_b),
    .s2_valid      (s2_valid),
    .s2_marker     (s2_marker),
    .s2_a          (s2_a),
    .s2_b          (s2_b),
    .s2_t          (s2_t),
    .s2_pos_a      (s2_pos_a),
    .s2_pos_b      (s2_pos_b)
  );

  evt_arith u_evt_arith (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .advance     (advance),
    .busy        (arith_busy),
    .s2_valid    (s2_valid),
    .s2_marker   (s2_marker),
    .s2_a        (s2_a),
    .s2_b        (s2_b),
    .s2_t        (s2_t),
    .s2_pos_a    (s2_pos_a),
    .s2_pos_b    (s2_pos_b),
    .tof_scale   (tof_scale),
    .rot_write   (rot_write),
    .rot_waddr   (rot_addr),
    .rot_wdata   (rot_wdata),
    .s5_valid    (s5_valid),
    .s5_marker   (s5_marker),
    .s5_view     (s5_view),
    .s5_in_range (s5_in_range),
    .s5_row      (s5_row),
    .s5_col      (s5_col)
  );

  evt_dispatch u_evt_dispatch (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .s5_valid    (s5_valid),
    .s5_marker   (s5_marker),
    .s5_view     (s5_view),
    .s5_in_range (s5_in_range),
    .s5_row      (s5_row),
    .s5_col      (s5_col),
    .dispatch_en (dispatch_en),
    .marker_ok   (marker_ok),
    .credit_ok   (credit_ok),
    .drop_clear  (drop_clear),
    .advance     (advance),
    .busy        (dispatch_busy),
    .marker_take (marker_take),
    .send        (send),
    .send_data   (send_data),
    .drop_count  (drop_count)
  );

  // FRAME CONTROL
  frame_ctrl u_frame_ctrl (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .marker_take   (marker_take),
    .sending       (|send),
    .credits_full  (&credit_full),
    .all_idle      (&idle),
    .all_conv_done (&conv_done),
    .readout_busy  (readout_busy),
    .pipe_empty    (~lookup_busy & ~arith_busy & ~dispatch_busy),
    .dispatch_en   (dispatch_en),
    .marker_ok     (marker_ok),
    .frame_start   (frame_start),
    .bp_start      (bp_start),
    .pass_busy     (pass_busy),
    .drained       (drained),
    .frame_count   (frame_count)
  );

  // PARTITION LINKS
  logic        bin_valid [4];
  logic [13:0] bin_data [4];
  logic        bin_credit [4];
  logic        ctl_frame_start [4];
  logic        ctl_conv_done [4];
  logic        ctl_bp_start [4];
  logic        ctl_idle [4];
  logic        psum_valid [4];
  logic [25:0] psum_data [4];
  logic        cfg_valid [4];
  logic        cfg_write [4];
  logic [5:0]  cfg_addr [4];
  logic [31:0] cfg_wdata [4];
  logic        cfg_rvalid [4];
  logic [31:0] cfg_rdata [4];
  logic        p_bist_en [4];
  logic        p_bist_men [4];
  logic        p_bist_wen [4];
  logic        p_bist_ren [4];
  logic [9:0]  p_bist_addr [4];
  logic        p_bist_data [4];
  logic        p_bist_cmp [4];
  logic        p_bist_clr [4];
  logic [3:0]  p_bist_fail [4];

  for (genvar p = 0; p < 4; p++) begin : g_link
    credit_sender u_sender (
      .clk         (clk),
      .rst_n       (rst_core_n),
      .scan_en     (scan_en),
      .send        (send[p]),
      .send_data   (send_data),
      .credit_ok   (credit_ok[p]),
      .credit_full (credit_full[p]),
      .bin_valid   (bin_valid[p]),
      .bin_data    (bin_data[p]),
      .bin_credit  (bin_credit[p])
    );

    part_link u_link (
      .clk             (clk),
      .rst_n           (rst_core_n),
      .scan_en         (scan_en),
      .frame_start     (frame_start),
      .bp_start        (bp_start),
      .conv_done       (conv_done[p]),
      .idle            (idle[p]),
      .sum_valid       (sum_valid[p]),
      .sum_data        (sum_data[p]),
      .reg_valid       (part_valid[p]),
      .reg_write       (part_write),
      .reg_addr        (part_addr),
      .reg_wdata       (part_wdata),
      .reg_rvalid      (part_rvalid[p]),
      .reg_rdata       (part_rdata[p]),
      .test_en         (bist_en),
      .test_men        (bist_men),
      .test_wen        (bist_wen),
      .test_ren        (bist_ren),
      .test_addr       (bist_addr),
      .test_data       (bist_data),
      .test_cmp        (bist_cmp),
      .test_clr        (bist_clr),
      .test_fail       (part_fail[p]),
      .ctl_frame_start (ctl_frame_start[p]),
      .ctl_bp_start    (ctl_bp_start[p]),
      .ctl_conv_done   (ctl_conv_done[p]),
      .ctl_idle        (ctl_idle[p]),
      .psum_valid      (psum_valid[p]),
      .psum_data       (psum_data[p]),
      .cfg_valid       (cfg_valid[p]),
      .cfg_write       (cfg_write[p]),
      .cfg_addr        (cfg_addr[p]),
      .cfg_wdata       (cfg_wdata[p]),
      .cfg_rvalid      (cfg_rvalid[p]),
      .cfg_rdata       (cfg_rdata[p]),
      .bist_en         (p_bist_en[p]),
      .bist_men        (p_bist_men[p]),
      .bist_wen        (p_bist_wen[p]),
      .bist_ren        (p_bist_ren[p]),
      .bist_addr       (p_bist_addr[p]),
      .bist_data       (p_bist_data[p]),
      .bist_cmp        (p_bist_cmp[p]),
      .bist_clr        (p_bist_clr[p]),
      .bist_fail       (p_bist_fail[p])
    );

  end

  // PARTITIONS
  dep_partition u_part0 (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .bin_valid       (bin_valid[0]),
    .bin_data        (bin_data[0]),
    .bin_credit      (bin_credit[0]),
    .ctl_frame_start (ctl_frame_start[0]),
    .ctl_conv_done   (ctl_conv_done[0]),
    .ctl_bp_start    (ctl_bp_start[0]),
    .ctl_idle        (ctl_idle[0]),
    .psum_valid      (psum_valid[0]),
    .psum_data       (psum_data[0]),
    .cfg_valid       (cfg_valid[0]),
    .cfg_write       (cfg_write[0]),
    .cfg_addr        (cfg_addr[0]),
    .cfg_wdata       (cfg_wdata[0]),
    .cfg_rvalid      (cfg_rvalid[0]),
    .cfg_rdata       (cfg_rdata[0]),
    .bist_en         (p_bist_en[0]),
    .bist_men        (p_bist_men[0]),
    .bist_wen        (p_bist_wen[0]),
    .bist_ren        (p_bist_ren[0]),
    .bist_addr       (p_bist_addr[0]),
    .bist_data       (p_bist_data[0]),
    .bist_cmp        (p_bist_cmp[0]),
    .bist_clr        (p_bist_clr[0]),
    .bist_fail       (p_bist_fail[0])
  );

  dep_partition u_part1 (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .bin_valid       (bin_valid[1]),
    .bin_data        (bin_data[1]),
    .bin_credit      (bin_credit[1]),
    .ctl_frame_start (ctl_frame_start[1]),
    .ctl_conv_done   (ctl_conv_done[1]),
    .ctl_bp_start    (ctl_bp_start[1]),
    .ctl_idle        (ctl_idle[1]),
    .psum_valid      (psum_valid[1]),
    .psum_data       (psum_data[1]),
    .cfg_valid       (cfg_valid[1]),
    .cfg_write       (cfg_write[1]),
    .cfg_addr        (cfg_addr[1]),
    .cfg_wdata       (cfg_wdata[1]),
    .cfg_rvalid      (cfg_rvalid[1]),
    .cfg_rdata       (cfg_rdata[1]),
    .bist_en         (p_bist_en[1]),
    .bist_men        (p_bist_men[1]),
    .bist_wen        (p_bist_wen[1]),
    .bist_ren        (p_bist_ren[1]),
    .bist_addr       (p_bist_addr[1]),
    .bist_data       (p_bist_data[1]),
    .bist_cmp        (p_bist_cmp[1]),
    .bist_clr        (p_bist_clr[1]),
    .bist_fail       (p_bist_fail[1])
  );

  dep_partition u_part2 (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .bin_valid       (bin_valid[2]),
    .bin_data        (bin_data[2]),
    .bin_credit      (bin_credit[2]),
    .ctl_frame_start (ctl_frame_start[2]),
    .ctl_conv_done   (ctl_conv_done[2]),
    .ctl_bp_start    (ctl_bp_start[2]),
    .ctl_idle        (ctl_idle[2]),
    .psum_valid      (psum_valid[2]),
    .psum_data       (psum_data[2]),
    .cfg_valid       (cfg_valid[2]),
    .cfg_write       (cfg_write[2]),
    .cfg_addr        (cfg_addr[2]),
    .cfg_wdata       (cfg_wdata[2]),
    .cfg_rvalid      (cfg_rvalid[2]),
    .cfg_rdata       (cfg_rdata[2]),
    .bist_en         (p_bist_en[2]),
    .bist_men        (p_bist_men[2]),
    .bist_wen        (p_bist_wen[2]),
    .bist_ren        (p_bist_ren[2]),
    .bist_addr       (p_bist_addr[2]),
    .bist_data       (p_bist_data[2]),
    .bist_cmp        (p_bist_cmp[2]),
    .bist_clr        (p_bist_clr[2]),
    .bist_fail       (p_bist_fail[2])
  );

  dep_partition u_part3 (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .bin_valid       (bin_valid[3]),
    .bin_data        (bin_data[3]),
    .bin_credit      (bin_credit[3]),
    .ctl_frame_start (ctl_frame_start[3]),
    .ctl_conv_done   (ctl_conv_done[3]),
    .ctl_bp_start    (ctl_bp_start[3]),
    .ctl_idle        (ctl_idle[3]),
    .psum_valid      (psum_valid[3]),
    .psum_data       (psum_data[3]),
    .cfg_valid       (cfg_valid[3]),
    .cfg_write       (cfg_write[3]),
    .cfg_addr        (cfg_addr[3]),
    .cfg_wdata       (cfg_wdata[3]),
    .cfg_rvalid      (cfg_rvalid[3]),
    .cfg_rdata       (cfg_rdata[3]),
    .bist_en         (p_bist_en[3]),
    .bist_men        (p_bist_men[3]),
    .bist_wen        (p_bist_wen[3]),
    .bist_ren        (p_bist_ren[3]),
    .bist_addr       (p_bist_addr[3]),
    .bist_data       (p_bist_data[3]),
    .bist_cmp        (p_bist_cmp[3]),
    .bist_clr        (p_bist_clr[3]),
    .bist_fail       (p_bist_fail[3])
  );

  // The flow stitches the top's own chains on bits 19:16.
  assign scan_out[19:16] = 4'b0;

  // IMAGE PATH
  psum_adder u_psum_adder (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .bp_start    (bp_start),
    .sum_valid   (sum_valid),
    .sum_data    (sum_data),
    .pixel_valid (pixel_valid),
    .pixel_index (pixel_index),
    .pixel_value (pixel_value),
    .image_done  (image_done)
  );

  img_buffer u_img_buffer (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .wr_valid      (pixel_valid),
    .wr_index      (pixel_index),
    .wr_value      (pixel_value),
    .rd_valid      (rd_valid),
    .rd_index      (rd_index),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_cmp      (bist_cmp),
    .bist_clr      (bist_clr),
    .fail          (fail_image)
  );

  img_readout u_img_readout (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .start         (image_done),
    .busy          (readout_busy),
    .rd_valid      (rd_valid),
    .rd_index      (rd_index),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .img_tvalid    (img_tvalid),
    .img_tready    (img_tready),
    .img_tdata     (img_tdata),
    .img_tlast     (img_tlast)
  );

  // CONFIGURATION
  axil_slave u_axil_slave (
    .cfg_clk      (cfg_clk),
    .rst_n        (rst_core_n),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .req          (req),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .req_strb_ok  (req_strb_ok),
    .done         (req_done),
    .done_err     (req_err),
    .done_rdata   (req_rdata)
  );

  assign bist_fail = {fail_image, fail_table_b, fail_table_a, part_fail[3], part_fail[2], part_fail[1], part_fail[0]};

  cfg_regs u_cfg_regs (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_strb_ok   (req_strb_ok),
    .done          (req_done),
    .done_err      (req_err),
    .done_rdata    (req_rdata),
    .tables_loaded (tables_loaded),
    .accept_en     (accept_en),
    .tof_scale     (tof_scale),
    .bist_start    (bist_start),
    .drop_clear    (drop_clear),
    .pass_busy     (pass_busy),
    .readout_busy  (readout_busy),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .drop_count    (drop_count),
    .frame_count   (frame_count),
    .rot_write     (rot_write),
    .rot_addr      (rot_addr),
    .rot_wdata     (rot_wdata),
    .tbl_req       (tbl_req),
    .tbl_write     (tbl_write),
    .tbl_addr      (tbl_addr),
    .tbl_wdata     (tbl_wdata),
    .tbl_ack       (tbl_ack),
    .tbl_rvalid    (tbl_rvalid),
    .tbl_rdata     (tbl_rdata),
    .part_valid    (part_valid),
    .part_write    (part_write),
    .part_addr     (part_addr),
    .part_wdata    (part_wdata),
    .part_rvalid   (part_rvalid),
    .part_rdata    (part_rdata)
  );

  // MEMORY BIST
  bist_ctrl u_bist_ctrl (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .start     (bist_start),
    .drained   (drained),
    .busy      (bist_busy),
    .done      (bist_done),
    .discard   (discard),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_cmp  (bist_cmp),
    .bist_clr  (bist_clr)
  );

endmodule
