// Top bench that counts how often each power clock gate is open, and how often its enable pin changes, in the power script's windows.

module gate_duty;

  chofu_tb tb ();

  localparam int PARTITION_GATES = 12;
  localparam int LINK_GATES = 6;
  localparam int TOP_GATES = 7;
  localparam int GATES = 4 * PARTITION_GATES + 4 * LINK_GATES + TOP_GATES;
  localparam int WINDOWS = 5;

  string window_name [WINDOWS] = '{"deposition", "idle", "convolution", "backprojection", "bist"};
  string partition_gate [PARTITION_GATES] = '{"core", "pipe0", "pipe1", "pipe2", "pipe3", "count0", "count1",
                                              "count2", "count3", "conv_step", "bp_step", "bp_engine"};
  string link_gate [LINK_GATES] = '{"link_bus", "link_sum_spine", "link_sum_port", "link_rdata", "sender_port",
                                    "sender_spine"};
  string top_gate [TOP_GATES] = '{"slot0", "slot1", "slot2", "slot3", "readout_tdata", "cfg_access", "psum_pixel"};

  // ENABLE PINS
  logic [GATES-1:0] open_now;

  for (genvar p = 0; p < 4; p++) begin : g_partition
    localparam int BASE = p * PARTITION_GATES;
    if (p == 0) begin : g_pins
      assign open_now[BASE +: PARTITION_GATES] = {
        tb.dut.u_part0.u_backproj.u_engine_gate.enable, tb.dut.u_part0.u_backproj.u_step_gate.enable,
        tb.dut.u_part0.u_conv.u_step_gate.enable,
        tb.dut.u_part0.u_deposit.g_pipe[3].u_count_gate.enable, tb.dut.u_part0.u_deposit.g_pipe[2].u_count_gate.enable,
        tb.dut.u_part0.u_deposit.g_pipe[1].u_count_gate.enable, tb.dut.u_part0.u_deposit.g_pipe[0].u_count_gate.enable,
        tb.dut.u_part0.u_deposit.g_pipe[3].u_pipe_gate.enable, tb.dut.u_part0.u_deposit.g_pipe[2].u_pipe_gate.enable,
        tb.dut.u_part0.u_deposit.g_pipe[1].u_pipe_gate.enable, tb.dut.u_part0.u_deposit.g_pipe[0].u_pipe_gate.enable,
        tb.dut.u_part0.u_core_gate.enable};
    end else if (p == 1) begin : g_pins
      assign open_now[BASE +: PARTITION_GATES] = {
        tb.dut.u_part1.u_backproj.u_engine_gate.enable, tb.dut.u_part1.u_backproj.u_step_gate.enable,
        tb.dut.u_part1.u_conv.u_step_gate.enable,
        tb.dut.u_part1.u_deposit.g_pipe[3].u_count_gate.enable, tb.dut.u_part1.u_deposit.g_pipe[2].u_count_gate.enable,
        tb.dut.u_part1.u_deposit.g_pipe[1].u_count_gate.enable, tb.dut.u_part1.u_deposit.g_pipe[0].u_count_gate.enable,
        tb.dut.u_part1.u_deposit.g_pipe[3].u_pipe_gate.enable, tb.dut.u_part1.u_deposit.g_pipe[2].u_pipe_gate.enable,
        tb.dut.u_part1.u_deposit.g_pipe[1].u_pipe_gate.enable, tb.dut.u_part1.u_deposit.g_pipe[0].u_pipe_gate.enable,
        tb.dut.u_part1.u_core_gate.enable};
    end else if (p == 2) begin : g_pins
      assign open_now[BASE +: PARTITION_GATES] = {
        tb.dut.u_part2.u_backproj.u_engine_gate.enable, tb.dut.u_part2.u_backproj.u_step_gate.enable,
        tb.dut.u_part2.u_conv.u_step_gate.enable,
        tb.dut.u_part2.u_deposit.g_pipe[3].u_count_gate.enable, tb.dut.u_part2.u_deposit.g_pipe[2].u_count_gate.enable,
        tb.dut.u_part2.u_deposit.g_pipe[1].u_count_gate.enable, tb.dut.u_part2.u_deposit.g_pipe[0].u_count_gate.enable,
        tb.dut.u_part2.u_deposit.g_pipe[3].u_pipe_gate.enable, tb.dut.u_part2.u_deposit.g_pipe[2].u_pipe_gate.enable,
        tb.dut.u_part2.u_deposit.g_pipe[1].u_pipe_gate.enable, tb.dut.u_part2.u_deposit.g_pipe[0].u_pipe_gate.enable,
        tb.dut.u_part2.u_core_gate.enable};
    end else begin : g_pins
      assign open_now[BASE +: PARTITION_GATES] = {
        tb.dut.u_part3.u_backproj.u_engine_gate.enable, tb.dut.u_part3.u_backproj.u_step_gate.enable,
        tb.dut.u_part3.u_conv.u_step_gate.enable,
        tb.dut.u_part3.u_deposit.g_pipe[3].u_count_gate.enable, tb.dut.u_part3.u_deposit.g_pipe[2].u_count_gate.enable,
        tb.dut.u_part3.u_deposit.g_pipe[1].u_count_gate.enable, tb.dut.u_part3.u_deposit.g_pipe[0].u_count_gate.enable,
        tb.dut.u_part3.u_deposit.g_pipe[3].u_pipe_gate.enable, tb.dut.u_part3.u_deposit.g_pipe[2].u_pipe_gate.enable,
        tb.dut.u_part3.u_deposit.g_pipe[1].u_pipe_gate.enable, tb.dut.u_part3.u_deposit.g_pipe[0].u_pipe_gate.enable,
        tb.dut.u_part3.u_core_gate.enable};
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_link
    localparam int BASE = 4 * PARTITION_GATES + p * LINK_GATES;
    assign open_now[BASE +: LINK_GATES] = {
      tb.dut.g_link[p].u_sender.u_spine_gate.enable, tb.dut.g_link[p].u_sender.u_port_gate.enable,
      tb.dut.g_link[p].u_link.u_rdata_gate.enable, tb.dut.g_link[p].u_link.u_sum_port_gate.enable,
      tb.dut.g_link[p].u_link.u_sum_spine_gate.enable, tb.dut.g_link[p].u_link.u_bus_gate.enable};
  end

  assign open_now[GATES-1 -: TOP_GATES] = {
    tb.dut.u_psum_adder.u_pixel_gate.enable, tb.dut.u_cfg_regs.u_access_gate.enable,
    tb.dut.u_img_readout.u_tdata_gate.enable, tb.dut.u_img_readout.g_slot[3].u_slot_gate.enable,
    tb.dut.u_img_readout.g_slot[2].u_slot_gate.enable, tb.dut.u_img_readout.g_slot[1].u_slot_gate.enable,
    tb.dut.u_img_readout.g_slot[0].u_slot_gate.enable};

  string gate_name [GATES];

  initial begin
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < PARTITION_GATES; i++) gate_name[p * PARTITION_GATES + i] = $sformatf("u_part%0d.%s", p, partition_gate[i]);
      for (int i = 0; i < LINK_GATES; i++) gate_name[4 * PARTITION_GATES + p * LINK_GATES + i] = $sformatf("g_link[%0d].%s", p, link_gate[i]);
    end
    for (int i = 0; i < TOP_GATES; i++) gate_name[GATES - TOP_GATES + i] = top_gate[i];
  end

  longint open_count [WINDOWS][GATES];
  longint toggle_count [WINDOWS][GATES];
  longint cycles [WINDOWS];
  logic   in_window [WINDOWS] = '{default: 1'b0};
  logic [GATES-1:0] open_last;

  // WINDOWS
  // As the power script marks them: the deposition of frame 3 from its first event to its marker, 40 us of idle
  // from 1 us after the first ctl_idle, and partition 0's convolution, backprojection and BIST
  int   markers = 0;
  logic first_pending = 1'b1;

  always @(posedge tb.evt_clk)
    if (tb.evt_tvalid === 1'b1 && tb.evt_tready === 1'b1) begin
      if (tb.evt_tdata[63]) begin
        if (markers == 3) in_window[0] = 1'b0;
        markers++;
        first_pending = 1'b1;
      end else if (first_pending) begin
        if (markers == 3) in_window[0] = 1'b1;
        first_pending = 1'b0;
      end
    end

  logic idle_seen = 1'b0;

  always @(posedge tb.clk) begin
    if (!idle_seen && tb.dut.u_part0.ctl_idle === 1'b1) begin
      idle_seen = 1'b1;
      fork
        begin
          #1000;
          in_window[1] = 1'b1;
          #40000;
          in_window[1] = 1'b0;
        end
      join_none
    end
    in_window[2] = (tb.dut.u_part0.u_ctrl.state_q == 3'd2);
    in_window[3] = (tb.dut.u_part0.u_ctrl.state_q == 3'd4);
    in_window[4] = (tb.dut.u_part0.bist_en === 1'b1);
    for (int w = 0; w < WINDOWS; w++) begin
      if (in_window[w]) begin
        cycles[w]++;
        for (int i = 0; i < GATES; i++) begin
          if (open_now[i] === 1'b1) open_count[w][i]++;
          if (open_now[i] !== open_last[i]) toggle_count[w][i]++;
        end
      end
    end
    open_last = open_now;
  end

  final begin
    for (int w = 0; w < WINDOWS; w++) begin
      for (int i = 0; i < GATES; i++) begin
        $display("DUTY %s %s %0d %0d %0d", window_name[w], gate_name[i], open_count[w][i], toggle_count[w][i], cycles[w]);
      end
    end
  end

endmodule
