// Mutants 103 of the top and 91 of the partition: the partition's BIST read and its
// backprojection start, with the frame and BIST controllers and the link that drive them.

// 103: a bank sees bist_men only with bist_en, so 'bist_en & bist_men & bist_ren' equals 'bist_men & bist_ren'
module bist_enable_check (
  input logic bist_en_q,
  input logic bist_men_q
);

  always_comb begin
    assert (!bist_men_q || bist_en_q);
  end

endmodule

// 91: ctl_bp_start reaches the sequencer only in CONV_DONE, so '(state_q == CONV_DONE) & bp_start' equals 'bp_start'
module bp_start_check (
  input logic       bp_start,
  input logic [2:0] state_q
);

  always_comb begin
    if (bp_start) assert (state_q == 3'd3);
  end

`ifdef DEEP_BP
  // False from the backprojection on, about 18,500 steps after reset, so the induction must fail
  always_comb assert (state_q != 3'd4);
`endif

endmodule

// Helpers
module bist_ctrl_check (
  input logic [2:0] state_q,
  input logic       en_q,
  input logic [6:0] command_q
);

  always_comb begin
    assert (en_q == (state_q == 3'd2 || state_q == 3'd3 || state_q == 3'd4));
    assert (!command_q[1] || command_q[0]);
  end

endmodule

module part_link_check (
  input logic [6:0] bist_ctl_spine_q
);

  always_comb begin
    assert (!bist_ctl_spine_q[1] || bist_ctl_spine_q[0]);
  end

endmodule

bind dep_partition bist_enable_check u_bist_enable_check (.*);
bind dep_ctrl bp_start_check u_bp_start_check (.bp_start (bp_start), .state_q (state_q));
bind bist_ctrl bist_ctrl_check u_bist_ctrl_check (.state_q (state_q), .en_q (en_q), .command_q (command_q));
bind part_link part_link_check u_part_link_check (.*);

// The frame, BIST and link logic of the top around one partition, with the other partitions'
// status and every other input free
module partition_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        marker_take,
  input  logic        sending,
  input  logic        credits_full,
  input  logic [2:0]  other_idle,
  input  logic [2:0]  other_conv_done,
  input  logic        readout_busy,
  input  logic        pipe_empty,
  input  logic        bist_start,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        bin_valid,
  input  logic [13:0] bin_data
);

  logic        dispatch_en, marker_ok, frame_start, bp_start, pass_busy, drained;
  logic [31:0] frame_count;
  logic        conv_done, idle, sum_valid, reg_rvalid;
  logic [25:0] sum_data;
  logic [31:0] reg_rdata;
  logic        bist_busy, bist_done, discard;
  logic        bist_en, bist_men, bist_wen, bist_ren, bist_data, bist_cmp, bist_clr;
  logic [9:0]  bist_addr;
  logic [3:0]  test_fail;
  logic        ctl_frame_start, ctl_bp_start, ctl_conv_done, ctl_idle, psum_valid;
  logic [25:0] psum_data;
  logic        cfg_valid, cfg_write, cfg_rvalid;
  logic [5:0]  cfg_addr;
  logic [31:0] cfg_wdata, cfg_rdata;
  logic        p_bist_en, p_bist_men, p_bist_wen, p_bist_ren, p_bist_data, p_bist_cmp, p_bist_clr;
  logic [9:0]  p_bist_addr;
  logic [3:0]  p_bist_fail;
  logic [3:0]  scan_out;
  logic        bin_credit;

  // FREE_BP_START and FREE_BIST_MEN give the partition a start or a BIST enable from a free input,
  // for the negative runs
  logic bp_start_link;
  logic bist_men_link;
  (* anyseq *) logic free_bit;

`ifdef FREE_BP_START
  assign bp_start_link = free_bit;
`else
  assign bp_start_link = bp_start;
`endif
`ifdef FREE_BIST_MEN
  assign bist_men_link = free_bit;
`else
  assign bist_men_link = bist_men;
`endif

  frame_ctrl u_frame_ctrl (
    .clk (clk), .rst_n (rst_n), .marker_take (marker_take), .sending (sending), .credits_full (credits_full),
    .all_idle (idle & (&other_idle)), .all_conv_done (conv_done & (&other_conv_done)),
    .readout_busy (readout_busy), .pipe_empty (pipe_empty), .dispatch_en (dispatch_en), .marker_ok (marker_ok),
    .frame_start (frame_start), .bp_start (bp_start), .pass_busy (pass_busy), .drained (drained),
    .frame_count (frame_count)
  );

  bist_ctrl u_bist_ctrl (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .start (bist_start), .drained (drained), .busy (bist_busy),
    .done (bist_done), .discard (discard), .bist_en (bist_en), .bist_men (bist_men), .bist_wen (bist_wen),
    .bist_ren (bist_ren), .bist_addr (bist_addr), .bist_data (bist_data), .bist_cmp (bist_cmp), .bist_clr (bist_clr)
  );

  part_link u_link (
    .clk (clk), .rst_n (rst_n), .frame_start (frame_start), .bp_start (bp_start_link), .conv_done (conv_done),
    .idle (idle), .sum_valid (sum_valid), .sum_data (sum_data), .reg_valid (reg_valid), .reg_write (reg_write),
    .reg_addr (reg_addr), .reg_wdata (reg_wdata), .reg_rvalid (reg_rvalid), .reg_rdata (reg_rdata),
    .test_en (bist_en), .test_men (bist_men_link), .test_wen (bist_wen), .test_ren (bist_ren), .test_addr (bist_addr),
    .test_data (bist_data), .test_cmp (bist_cmp), .test_clr (bist_clr), .test_fail (test_fail),
    .ctl_frame_start (ctl_frame_start), .ctl_bp_start (ctl_bp_start), .ctl_conv_done (ctl_conv_done),
    .ctl_idle (ctl_idle), .psum_valid (psum_valid), .psum_data (psum_data), .cfg_valid (cfg_valid),
    .cfg_write (cfg_write), .cfg_addr (cfg_addr), .cfg_wdata (cfg_wdata), .cfg_rvalid (cfg_rvalid),
    .cfg_rdata (cfg_rdata), .bist_en (p_bist_en), .bist_men (p_bist_men), .bist_wen (p_bist_wen),
    .bist_ren (p_bist_ren), .bist_addr (p_bist_addr), .bist_data (p_bist_data), .bist_cmp (p_bist_cmp),
    .bist_clr (p_bist_clr), .bist_fail (p_bist_fail)
  );

  dep_partition u_part (
    .clk (clk), .rst_n (rst_n), .test_mode (1'b0), .scan_en (1'b0), .scan_in (4'd0), .scan_out (scan_out),
    .bin_valid (bin_valid), .bin_data (bin_data), .bin_credit (bin_credit), .ctl_frame_start (ctl_frame_start),
    .ctl_conv_done (ctl_conv_done), .ctl_bp_start (ctl_bp_start), .ctl_idle (ctl_idle), .psum_valid (psum_valid),
    .psum_data (psum_data), .cfg_valid (cfg_valid), .cfg_write (cfg_write), .cfg_addr (cfg_addr),
    .cfg_wdata (cfg_wdata), .cfg_rvalid (cfg_rvalid), .cfg_rdata (cfg_rdata), .bist_en (p_bist_en),
    .bist_men (p_bist_men), .bist_wen (p_bist_wen), .bist_ren (p_bist_ren), .bist_addr (p_bist_addr),
    .bist_data (p_bist_data), .bist_cmp (p_bist_cmp), .bist_clr (p_bist_clr), .bist_fail (p_bist_fail)
  );

endmodule

`ifdef COVER
// COVERS
// COVER_BIST: the bank's BIST enable and a BIST read reach the partition. COVER_PASS: ctl_bp_start
// reaches the sequencer. Both come from reset under the proof's assumptions.
module bist_read_cover (
  input logic bist_en_q,
  input logic bist_men_q,
  input logic bist_ren_q
);

  always_comb begin
    cover (bist_men_q);
    cover (bist_en_q & bist_men_q & bist_ren_q);
  end

endmodule

module bp_start_cover (
  input logic bp_start,
  input logic bp_go
);

  always_comb begin
    cover (bp_start);
    cover (bp_go);
  end

endmodule

`ifdef COVER_BIST
bind dep_partition bist_read_cover u_bist_read_cover (.*);
`else
bind dep_ctrl bp_start_cover u_bp_start_cover (.*);
`endif

// COVER_STIMULUS fixes one stimulus, so that the solver finds the long trace in reasonable time. A
// trace under these extra assumptions is also a trace of the proof, whose inputs are free.
`ifdef COVER_STIMULUS
module cover_stimulus (
  input logic       bist_start,
  input logic       marker_take,
  input logic       marker_ok,
  input logic       sending,
  input logic       credits_full,
  input logic [2:0] other_idle,
  input logic [2:0] other_conv_done,
  input logic       readout_busy,
  input logic       pipe_empty,
  input logic       reg_valid,
  input logic       bin_valid
);

  always_comb begin
`ifdef COVER_BIST
    assume (bist_start);
    assume (!marker_take);
`else
    assume (!bist_start);
    assume (marker_take == marker_ok);
`endif
    assume (!sending);
    assume (credits_full);
    assume (other_idle == 3'b111);
    assume (other_conv_done == 3'b111);
    assume (!readout_busy);
    assume (pipe_empty);
    assume (!reg_valid);
    assume (!bin_valid);
  end

endmodule

bind partition_link cover_stimulus u_cover_stimulus (.*);
`endif
`endif
