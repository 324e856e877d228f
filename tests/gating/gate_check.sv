// Top bench with every clock gate added for power checked against the free-running registers it replaced.

module gate_check;

  chofu_tb tb ();

endmodule

// CHECKERS
// Each samples on the free clock at the rising edge, before any register of that edge has loaded.

// The registers behind a closed gate must already hold their next value.
module hold_check #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             rst_n,
  input logic             enable,
  input logic [WIDTH-1:0] next,
  input logic [WIDTH-1:0] held
);

  longint closed = 0;
  longint missed = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && enable !== 1'b1) begin
      closed++;
      if (next !== held) begin
        missed++;
        if (missed == 1) $display("GATECHECK FAIL %m: closed gate with next %h and held %h at %0t", next, held, $time);
      end
    end
  end

  final $display("GATECHECK %m closed %0d compared %0d missed %0d", closed, closed, missed);

endmodule

// A copy of the register as it was before the gate, on the free clock, must match it in every cycle.
module shadow_check #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             rst_n,
  input logic             gate_open,
  input logic             load,
  input logic [WIDTH-1:0] next,
  input logic [WIDTH-1:0] gated
);

  logic [WIDTH-1:0] shadow;
  logic             loaded = 1'b0;
  longint closed = 0;
  longint compared = 0;
  longint missed = 0;

  // Reset clears both copies alike, so the comparison starts at the first load after it.
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      loaded <= 1'b0;
    end else begin
      if (gate_open !== 1'b1) closed++;
      if (loaded) begin
        compared++;
        if (gated !== shadow) begin
          missed++;
          if (missed == 1) $display("GATECHECK FAIL %m: gated %h, free-running copy %h at %0t", gated, shadow, $time);
        end
      end
      if (load === 1'b1) begin
        shadow <= next;
        loaded <= 1'b1;
      end
    end
  end

  final $display("GATECHECK %m closed %0d compared %0d missed %0d", closed, compared, missed);

endmodule

// The forwarded count is compared in the cycles where the forwarding path reads it.
module forward_check (
  input logic        clk,
  input logic        rst_n,
  input logic        gate_open,
  input logic [15:0] new_count,
  input logic        forward_valid,
  input logic [15:0] gated
);

  logic [15:0] shadow;
  longint closed = 0;
  longint compared = 0;
  longint missed = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (gate_open !== 1'b1) closed++;
      if (forward_valid === 1'b1) begin
        compared++;
        if (gated !== shadow) begin
          missed++;
          if (missed == 1) $display("GATECHECK FAIL %m: forwarded count %h, free-running copy %h at %0t", gated, shadow, $time);
        end
      end
    end
    shadow <= new_count;
  end

  final $display("GATECHECK %m closed %0d compared %0d missed %0d", closed, compared, missed);

endmodule

// PARTITION
module partition_gates (
  input logic             clk,
  input logic             rst_n,
  input logic             core_enable,
  // units that follow the core gate
  input logic [14:0]      nested_enable,
  input logic [1:0]       fifo_move,
  input logic             fifo_read,
  input logic             fifo_credit,
  input logic [2:0]       ctrl_state,
  input logic             idle_next,
  input logic             idle_q,
  input logic             conv_done_next,
  input logic             conv_done_q,
  input logic             read_strobe,
  input logic             rvalid_q,
  input logic [7:0]       queue_move,
  input logic [11:0]      stage_next,
  input logic [11:0]      stage_held,
  // deposition pipelines
  input logic [3:0]       pipe_enable,
  input logic [3:0][59:0] pipe_next,
  input logic [3:0][59:0] pipe_held,
  input logic [3:0]       update_valid,
  input logic [3:0]       forward_valid,
  input logic [3:0][15:0] new_count,
  input logic [3:0][15:0] forward_count,
  // step counters
  input logic             conv_step_open,
  input logic [14:0]      conv_step_next,
  input logic [14:0]      conv_step,
  input logic             bp_step_open,
  input logic [15:0]      bp_step_next,
  input logic [15:0]      bp_step,
  // backprojection output stages
  input logic             bp_engine_open,
  input logic [1:0]       sample_valid_next,
  input logic [1:0]       sample_valid,
  input logic [4:0]       stage_valid_next,
  input logic [4:0]       stage_valid,
  input logic             psum_valid_next,
  input logic             psum_valid,
  input logic             accum_load,
  input logic             psum_load,
  input logic [25:0]      accum_next,
  input logic [25:0]      accum,
  input logic [25:0]      psum_data,
  // register read-back
  input logic             read_open,
  input logic [31:0]      read_data,
  input logic [31:0]      cfg_rdata
);

  hold_check #(.WIDTH(15)) core_nested (.clk, .rst_n, .enable(core_enable), .next(nested_enable), .held(15'd0));
  hold_check #(.WIDTH(2)) core_fifo (.clk, .rst_n, .enable(core_enable), .next(fifo_move), .held(2'd0));
  hold_check core_credit (.clk, .rst_n, .enable(core_enable), .next(fifo_read), .held(fifo_credit));
  hold_check #(.WIDTH(3)) core_ctrl (.clk, .rst_n, .enable(core_enable), .next(ctrl_state), .held(3'b100));
  hold_check #(.WIDTH(2)) core_status (.clk, .rst_n, .enable(core_enable), .next({idle_next, conv_done_next}),
                                       .held({idle_q, conv_done_q}));
  hold_check core_rvalid (.clk, .rst_n, .enable(core_enable), .next(read_strobe), .held(rvalid_q));
  hold_check #(.WIDTH(8)) core_queues (.clk, .rst_n, .enable(core_enable), .next(queue_move), .held(8'd0));
  hold_check #(.WIDTH(12)) core_stages (.clk, .rst_n, .enable(core_enable), .next(stage_next), .held(stage_held));

  for (genvar b = 0; b < 4; b++) begin : g_bank
    hold_check #(.WIDTH(60)) pipe (.clk, .rst_n, .enable(core_enable & pipe_enable[b]), .next(pipe_next[b]),
                                   .held(pipe_held[b]));
    forward_check count (.clk, .rst_n, .gate_open(core_enable & update_valid[b]), .new_count(new_count[b]),
                         .forward_valid(forward_valid[b]), .gated(forward_count[b]));
  end

  shadow_check #(.WIDTH(15)) conv_counter (.clk, .rst_n, .gate_open(core_enable & conv_step_open), .load(1'b1),
                                        .next(conv_step_next), .gated(conv_step));
  shadow_check #(.WIDTH(16)) bp_counter (.clk, .rst_n, .gate_open(core_enable & bp_step_open), .load(1'b1),
                                      .next(bp_step_next), .gated(bp_step));
  shadow_check #(.WIDTH(8)) bp_valid (.clk, .rst_n, .gate_open(core_enable & bp_engine_open), .load(1'b1),
                                      .next({sample_valid_next, stage_valid_next, psum_valid_next}),
                                      .gated({sample_valid, stage_valid, psum_valid}));
  shadow_check #(.WIDTH(26)) bp_accum (.clk, .rst_n, .gate_open(core_enable & bp_engine_open), .load(accum_load),
                                       .next(accum_next), .gated(accum));
  shadow_check #(.WIDTH(26)) bp_psum (.clk, .rst_n, .gate_open(core_enable & bp_engine_open), .load(psum_load),
                                      .next(accum_next), .gated(psum_data));
  shadow_check #(.WIDTH(32)) read_back (.clk, .rst_n, .gate_open(core_enable & read_open), .load(read_open),
                                        .next(read_data), .gated(cfg_rdata));

endmodule

bind dep_partition partition_gates gate_check (
  .clk               (clk),
  .rst_n             (rst_n),
  .core_enable       (core_enable),
  .nested_enable     ({u_bin_fifo.write, u_view_regs.write_strobe, u_view_regs.read_strobe,
                       conv_go | u_conv.active_q, u_conv.active_q, bp_go | u_backproj.active_q, u_backproj.active_q,
                       u_deposit.pipe_enable, u_deposit.update_valid_q}),
  .fifo_move         ({u_bin_fifo.write, u_bin_fifo.read}),
  .fifo_read         (u_bin_fifo.read),
  .fifo_credit       (bin_credit),
  .ctrl_state        ({mode_deposit, frame_start_q, conv_go}),
  .idle_next         (u_ctrl.idle_next),
  .idle_q            (ctl_idle),
  .conv_done_next    (u_ctrl.state_q == 3'd3),
  .conv_done_q       (ctl_conv_done),
  .read_strobe       (u_view_regs.read_strobe),
  .rvalid_q          (cfg_rvalid),
  .queue_move        ({u_deposit.queue_push, u_deposit.read_go}),
  .stage_next        ({u_deposit.read_go, u_deposit.read_valid_q, u_deposit.update_valid_q}),
  .stage_held        ({u_deposit.read_valid_q, u_deposit.update_valid_q, u_deposit.forward_valid_q}),
  .pipe_enable       (u_deposit.pipe_enable),
  .pipe_next         ({u_deposit.read_go[3] ? ((u_deposit.queue_count_q[3] == 2'd2) ? u_deposit.queue_second_q[3] : u_deposit.head_entry)
                         : (u_deposit.queue_push[3] && u_deposit.queue_count_q[3] == 2'd0) ? u_deposit.head_entry : u_deposit.queue_first_q[3],
                       u_deposit.queue_push[3] ? u_deposit.head_entry : u_deposit.queue_second_q[3],
                       u_deposit.queue_first_q[3], u_deposit.read_entry_q[3], u_deposit.update_entry_q[3],
                       u_deposit.read_go[2] ? ((u_deposit.queue_count_q[2] == 2'd2) ? u_deposit.queue_second_q[2] : u_deposit.head_entry)
                         : (u_deposit.queue_push[2] && u_deposit.queue_count_q[2] == 2'd0) ? u_deposit.head_entry : u_deposit.queue_first_q[2],
                       u_deposit.queue_push[2] ? u_deposit.head_entry : u_deposit.queue_second_q[2],
                       u_deposit.queue_first_q[2], u_deposit.read_entry_q[2], u_deposit.update_entry_q[2],
                       u_deposit.read_go[1] ? ((u_deposit.queue_count_q[1] == 2'd2) ? u_deposit.queue_second_q[1] : u_deposit.head_entry)
                         : (u_deposit.queue_push[1] && u_deposit.queue_count_q[1] == 2'd0) ? u_deposit.head_entry : u_deposit.queue_first_q[1],
                       u_deposit.queue_push[1] ? u_deposit.head_entry : u_deposit.queue_second_q[1],
                       u_deposit.queue_first_q[1], u_deposit.read_entry_q[1], u_deposit.update_entry_q[1],
                       u_deposit.read_go[0] ? ((u_deposit.queue_count_q[0] == 2'd2) ? u_deposit.queue_second_q[0] : u_deposit.head_entry)
                         : (u_deposit.queue_push[0] && u_deposit.queue_count_q[0] == 2'd0) ? u_deposit.head_entry : u_deposit.queue_first_q[0],
                       u_deposit.queue_push[0] ? u_deposit.head_entry : u_deposit.queue_second_q[0],
                       u_deposit.queue_first_q[0], u_deposit.read_entry_q[0], u_deposit.update_entry_q[0]}),
  .pipe_held         ({u_deposit.queue_first_q[3], u_deposit.queue_second_q[3], u_deposit.read_entry_q[3],
                       u_deposit.update_entry_q[3], u_deposit.forward_entry_q[3],
                       u_deposit.queue_first_q[2], u_deposit.queue_second_q[2], u_deposit.read_entry_q[2],
                       u_deposit.update_entry_q[2], u_deposit.forward_entry_q[2],
                       u_deposit.queue_first_q[1], u_deposit.queue_second_q[1], u_deposit.read_entry_q[1],
                       u_deposit.update_entry_q[1], u_deposit.forward_entry_q[1],
                       u_deposit.queue_first_q[0], u_deposit.queue_second_q[0], u_deposit.read_entry_q[0],
                       u_deposit.update_entry_q[0], u_deposit.forward_entry_q[0]}),
  .update_valid      (u_deposit.update_valid_q),
  .forward_valid     (u_deposit.forward_valid_q),
  .new_count         (u_deposit.new_count),
  .forward_count     (u_deposit.forward_count_q),
  .conv_step_open    (conv_go | u_conv.active_q),
  .conv_step_next    (conv_go ? {1'b1, 14'd0} : u_conv.active_q ? {~u_conv.done, u_conv.step_q + 14'd1}
                                                                : {u_conv.active_q, u_conv.step_q}),
  .conv_step         ({u_conv.active_q, u_conv.step_q}),
  .bp_step_open      (bp_go | u_backproj.active_q),
  .bp_step_next      (bp_go ? {1'b1, 15'd0} : u_backproj.active_q ? {~u_backproj.done, u_backproj.step_q + 15'd1}
                                                                  : {u_backproj.active_q, u_backproj.step_q}),
  .bp_step           ({u_backproj.active_q, u_backproj.step_q}),
  .bp_engine_open    (u_backproj.active_q),
  .sample_valid_next ({u_backproj.sample_valid_q[1], u_backproj.run_now}),
  .sample_valid      (u_backproj.sample_valid_q),
  .stage_valid_next  ({u_backproj.stage_valid_q[6:3], u_backproj.sample_valid_q[2]}),
  .stage_valid       (u_backproj.stage_valid_q),
  .psum_valid_next   (u_backproj.stage_valid_q[7] & (u_backproj.stage_view_q[7] == 2'd3)),
  .psum_valid        (psum_valid),
  .accum_load        (u_backproj.stage_valid_q[7]),
  .psum_load         (u_backproj.stage_valid_q[7] & (u_backproj.stage_view_q[7] == 2'd3)),
  .accum_next        (u_backproj.accum_next),
  .accum             (u_backproj.accum_q),
  .psum_data         (psum_data),
  .read_open         (u_view_regs.read_strobe),
  .read_data         (u_view_regs.read_data),
  .cfg_rdata         (cfg_rdata)
);

// TOP
bind part_link shadow_check #(.WIDTH(39)) gate_check_bus (
  .clk(clk), .rst_n(rst_n), .gate_open(reg_valid), .load(reg_valid),
  .next({reg_write, reg_addr, reg_wdata}), .gated(cfg_spine_q)
);

bind part_link shadow_check #(.WIDTH(26)) gate_check_sum_spine (
  .clk(clk), .rst_n(rst_n), .gate_open(psum_valid), .load(psum_valid), .next(psum_data), .gated(psum_spine_q)
);

bind part_link shadow_check #(.WIDTH(26)) gate_check_sum_port (
  .clk(clk), .rst_n(rst_n), .gate_open(psum_valid_spine_q), .load(psum_valid_spine_q), .next(psum_spine_q),
  .gated(psum_port_q)
);

bind part_link shadow_check #(.WIDTH(32)) gate_check_rdata (
  .clk(clk), .rst_n(rst_n), .gate_open(cfg_rvalid), .load(cfg_rvalid), .next(cfg_rdata), .gated(rdata_spine_q)
);

bind credit_sender shadow_check #(.WIDTH(14)) gate_check_port (
  .clk(clk), .rst_n(rst_n), .gate_open(send), .load(send), .next(send_data), .gated(port_data_q)
);

bind credit_sender shadow_check #(.WIDTH(14)) gate_check_spine (
  .clk(clk), .rst_n(rst_n), .gate_open(port_valid_q), .load(port_valid_q), .next(port_data_q), .gated(spine_data_q)
);

bind img_readout shadow_check #(.WIDTH(64)) gate_check_slot0 (
  .clk(clk), .rst_n(rst_n), .gate_open(rd_data_valid & (push_ptr_q == 2'd0)), .load(rd_data_valid & (push_ptr_q == 2'd0)),
  .next(rd_data), .gated(slot_q[0])
);

bind img_readout shadow_check #(.WIDTH(64)) gate_check_slot1 (
  .clk(clk), .rst_n(rst_n), .gate_open(rd_data_valid & (push_ptr_q == 2'd1)), .load(rd_data_valid & (push_ptr_q == 2'd1)),
  .next(rd_data), .gated(slot_q[1])
);

bind img_readout shadow_check #(.WIDTH(64)) gate_check_slot2 (
  .clk(clk), .rst_n(rst_n), .gate_open(rd_data_valid & (push_ptr_q == 2'd2)), .load(rd_data_valid & (push_ptr_q == 2'd2)),
  .next(rd_data), .gated(slot_q[2])
);

bind img_readout shadow_check #(.WIDTH(64)) gate_check_slot3 (
  .clk(clk), .rst_n(rst_n), .gate_open(rd_data_valid & (push_ptr_q == 2'd3)), .load(rd_data_valid & (push_ptr_q == 2'd3)),
  .next(rd_data), .gated(slot_q[3])
);

bind img_readout shadow_check #(.WIDTH(32)) gate_check_tdata (
  .clk(clk), .rst_n(rst_n), .gate_open(take), .load(take),
  .next(half_q ? slot_q[pop_ptr_q][63:32] : slot_q[pop_ptr_q][31:0]), .gated(tdata_q)
);

bind cfg_regs shadow_check #(.WIDTH(16)) gate_check_tof (
  .clk(clk), .rst_n(rst_n), .gate_open(req | (state_q != IDLE) | (|part_rvalid)),
  .load(start & ~error & req_write & sel_tof), .next(req_wdata[15:0]), .gated(tof_scale_q)
);

bind cfg_regs shadow_check #(.WIDTH(39)) gate_check_part (
  .clk(clk), .rst_n(rst_n), .gate_open(req | (state_q != IDLE) | (|part_rvalid)), .load(part_go),
  .next({req_write, sel_kernel ? {1'b1, view[3:2], req_addr[4:2]} : {3'b000, sel_weight, view[3:2]}, req_wdata}),
  .gated({part_write_q, part_addr_q, part_wdata_q})
);

bind cfg_regs shadow_check #(.WIDTH(32)) gate_check_rdata (
  .clk(clk), .rst_n(rst_n), .gate_open(req | (state_q != IDLE) | (|part_rvalid)), .load(|part_rvalid),
  .next(part_rdata[0] & {32{part_rvalid[0]}} | part_rdata[1] & {32{part_rvalid[1]}}
        | part_rdata[2] & {32{part_rvalid[2]}} | part_rdata[3] & {32{part_rvalid[3]}}),
  .gated(rdata_q)
);

// The access sequence loads only on a request or outside IDLE, as its case statement is written.
bind cfg_regs hold_check #(.WIDTH(3)) gate_check_sequence (
  .clk(clk), .rst_n(rst_n), .enable(req | (state_q != IDLE) | (|part_rvalid)),
  .next({req, state_q != IDLE, |part_rvalid}), .held(3'd0)
);

bind psum_adder shadow_check #(.WIDTH(12)) gate_check_index (
  .clk(clk), .rst_n(rst_n), .gate_open(bp_start | all_valid), .load(1'b1),
  .next(bp_start ? 12'd0 : all_valid ? next_index_q + 12'd1 : next_index_q), .gated(next_index_q)
);

bind psum_adder shadow_check #(.WIDTH(40)) gate_check_pixel (
  .clk(clk), .rst_n(rst_n), .gate_open(bp_start | all_valid), .load(all_valid),
  .next({next_index_q, {1'b0, pair_low} + {1'b0, pair_high}}), .gated({pixel_index_q, pixel_value_q})
);
