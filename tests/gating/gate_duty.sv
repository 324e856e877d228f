// Top bench that counts how often each power clock gate is open in the power script's windows.

module gate_duty;

  chofu_tb tb ();

  localparam int GATES = 24;
  localparam int WINDOWS = 5;

  // Partition 0 and link 0 stand for all four
  string gate_name [GATES] = '{"core", "pipe0", "pipe1", "pipe2", "pipe3", "count0", "count1", "count2", "count3",
                               "conv_step", "bp_step", "bp_engine", "read", "link_bus", "link_sum_spine",
                               "link_sum_port", "link_rdata", "sender_port", "sender_spine", "slot0", "slot1",
                               "slot2", "slot3", "readout_tdata"};
  string window_name [WINDOWS] = '{"deposition", "idle", "convolution", "backprojection", "bist"};

  logic core;
  logic [GATES-1:0] open_now;

  assign core = tb.dut.u_part0.core_enable;
  assign open_now[0] = core;
  assign open_now[4:1] = {4{core}} & tb.dut.u_part0.u_deposit.pipe_enable;
  assign open_now[8:5] = {4{core}} & tb.dut.u_part0.u_deposit.update_valid_q;
  assign open_now[9] = core & (tb.dut.u_part0.conv_go | tb.dut.u_part0.u_conv.active_q);
  assign open_now[10] = core & (tb.dut.u_part0.bp_go | tb.dut.u_part0.u_backproj.active_q);
  assign open_now[11] = core & tb.dut.u_part0.u_backproj.active_q;
  assign open_now[12] = core & tb.dut.u_part0.u_view_regs.read_strobe;
  assign open_now[13] = tb.dut.g_link[0].u_link.reg_valid;
  assign open_now[14] = tb.dut.g_link[0].u_link.psum_valid;
  assign open_now[15] = tb.dut.g_link[0].u_link.psum_valid_spine_q;
  assign open_now[16] = tb.dut.g_link[0].u_link.cfg_rvalid;
  assign open_now[17] = tb.dut.g_link[0].u_sender.send;
  assign open_now[18] = tb.dut.g_link[0].u_sender.port_valid_q;
  for (genvar i = 0; i < 4; i++) begin : g_slot
    assign open_now[19+i] = tb.dut.u_img_readout.rd_data_valid & (tb.dut.u_img_readout.push_ptr_q == 2'(i));
  end
  assign open_now[23] = tb.dut.u_img_readout.take;

  // The cfg_regs and psum_adder gates
  logic access_open;
  logic pixel_open;
  assign access_open = tb.dut.u_cfg_regs.req | (tb.dut.u_cfg_regs.state_q != 2'd0) | (|tb.dut.u_cfg_regs.part_rvalid);
  assign pixel_open = tb.dut.u_psum_adder.bp_start | (&tb.dut.u_psum_adder.sum_valid);

  longint open_count [WINDOWS][GATES + 2];
  longint cycles [WINDOWS];
  logic   in_window [WINDOWS] = '{default: 1'b0};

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
        for (int i = 0; i < GATES; i++) if (open_now[i] === 1'b1) open_count[w][i]++;
        if (access_open === 1'b1) open_count[w][GATES]++;
        if (pixel_open === 1'b1) open_count[w][GATES+1]++;
      end
    end
  end

  final begin
    for (int w = 0; w < WINDOWS; w++) begin
      for (int i = 0; i < GATES; i++) $display("DUTY %s %s %0d %0d", window_name[w], gate_name[i], open_count[w][i], cycles[w]);
      $display("DUTY %s cfg_access %0d %0d", window_name[w], open_count[w][GATES], cycles[w]);
      $display("DUTY %s psum_pixel %0d %0d", window_name[w], open_count[w][GATES+1], cycles[w]);
    end
  end

endmodule
