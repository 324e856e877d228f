// Top bench with every clock gate added for power checked against the free-running registers it replaced.

module gate_check;

  chofu_tb tb ();

endmodule

// CHECKERS
// Each samples on the free clock at the rising edge, before any register of that edge has loaded, and only
// once the reset has been seen low, since the state before the first reset is random.

// The registers behind a closed gate must already hold their next value.
module hold_check #(
  parameter int    WIDTH = 1,
  parameter string GATE = ""
) (
  input logic             clk,
  input logic             rst_n,
  input logic             enable,
  input logic [WIDTH-1:0] next,
  input logic [WIDTH-1:0] held
);

  longint closed = 0;
  longint missed = 0;
  logic   reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) reset_seen <= 1'b1;
    if (reset_seen && rst_n === 1'b1 && enable !== 1'b1) begin
      closed++;
      if (next !== held) begin
        missed++;
        if (missed == 1) $display("GATECHECK FAIL %m: closed gate with next %h and held %h at %0t", next, held, $time);
      end
    end
  end

  final $display("GATECHECK %m gate %s closed %0d compared %0d missed %0d", GATE, closed, closed, missed);

endmodule

// A copy of the register as it was before the gate, on the free clock, must match it in every cycle.
module shadow_check #(
  parameter int    WIDTH = 1,
  parameter string GATE = ""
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
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      loaded <= 1'b0;
      if (rst_n === 1'b0) reset_seen <= 1'b1;
    end else if (reset_seen) begin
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

  final $display("GATECHECK %m gate %s closed %0d compared %0d missed %0d", GATE, closed, compared, missed);

endmodule

// The forwarded count is compared in the cycles where the forwarding path reads it.
module forward_check #(
  parameter string GATE = ""
) (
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
  logic   reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) reset_seen <= 1'b1;
    if (reset_seen && rst_n === 1'b1) begin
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

  final $display("GATECHECK %m gate %s closed %0d compared %0d missed %0d", GATE, closed, compared, missed);

endmodule

// PARTITION
// Each checker reads the enable pin of the gate that clocks its registers, so a gate wired to another
// enable than the one that the checker expects shows as a miss. The units' gates take the core enable
// themselves, so their pins already hold it.
module partition_gates (
  input logic             clk,
  input logic             rst_n,
  input logic             core_open,
  // registers behind the core gate
  input logic [1:0]       fifo_move,
  input logic [2:0]       ctrl_state,
  input logic [7:0]       queue_move,
  input logic [11:0]      stage_next,
  input logic [11:0]      stage_held,
  // deposition pipelines
  input logic [3:0]       pipe_open,
  input logic [3:0][59:0] pipe_next,
  input logic [3:0][59:0] pipe_held,
  input logic [3:0]       count_open,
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
  // backprojection valid flags and sum
  input logic             bp_engine_open,
  input logic [1:0]       sample_valid_next,
  input logic [1:0]       sample_valid,
  input logic [4:0]       stage_valid_next,
  input logic [4:0]       stage_valid,
  input logic             accum_load,
  input logic [25:0]      accum_next,
  input logic [25:0]      accum
);

  localparam string PIPE_GATE[4] = '{"u_deposit.g_pipe[0].u_pipe_gate", "u_deposit.g_pipe[1].u_pipe_gate",
                                     "u_deposit.g_pipe[2].u_pipe_gate", "u_deposit.g_pipe[3].u_pipe_gate"};
  localparam string COUNT_GATE[4] = '{"u_deposit.g_pipe[0].u_count_gate", "u_deposit.g_pipe[1].u_count_gate",
                                      "u_deposit.g_pipe[2].u_count_gate", "u_deposit.g_pipe[3].u_count_gate"};

  hold_check #(.WIDTH(2), .GATE("u_core_gate")) core_fifo (.clk, .rst_n, .enable(core_open), .next(fifo_move),
                                                           .held(2'd0));
  hold_check #(.WIDTH(3), .GATE("u_core_gate")) core_ctrl (.clk, .rst_n, .enable(core_open), .next(ctrl_state),
                                                           .held(3'b100));
  hold_check #(.WIDTH(8), .GATE("u_core_gate")) core_queues (.clk, .rst_n, .enable(core_open), .next(queue_move),
                                                             .held(8'd0));
  hold_check #(.WIDTH(12), .GATE("u_core_gate")) core_stages (.clk, .rst_n, .enable(core_open), .next(stage_next),
                                                              .held(stage_held));

  for (genvar b = 0; b < 4; b++) begin : g_bank
    hold_check #(.WIDTH(60), .GATE(PIPE_GATE[b])) pipe (.clk, .rst_n, .enable(pipe_open[b]),
                                                        .next(pipe_next[b]), .held(pipe_held[b]));
    forward_check #(.GATE(COUNT_GATE[b])) count (.clk, .rst_n, .gate_open(count_open[b]),
                                                 .new_count(new_count[b]), .forward_valid(forward_valid[b]),
                                                 .gated(forward_count[b]));
  end

  shadow_check #(.WIDTH(15), .GATE("u_conv.u_step_gate")) conv_counter (.clk, .rst_n,
    .gate_open(conv_step_open), .load(1'b1), .next(conv_step_next), .gated(conv_step));
  shadow_check #(.WIDTH(16), .GATE("u_backproj.u_step_gate")) bp_counter (.clk, .rst_n,
    .gate_open(bp_step_open), .load(1'b1), .next(bp_step_next), .gated(bp_step));
  shadow_check #(.WIDTH(7), .GATE("u_backproj.u_engine_gate")) bp_valid (.clk, .rst_n,
    .gate_open(bp_engine_open), .load(1'b1), .next({sample_valid_next, stage_valid_next}),
    .gated({sample_valid, stage_valid}));
  shadow_check #(.WIDTH(26), .GATE("u_backproj.u_engine_gate")) bp_accum (.clk, .rst_n,
    .gate_open(bp_engine_open), .load(accum_load), .next(accum_next), .gated(accum));

endmodule

bind dep_partition partition_gates gate_check (
  .clk               (clk),
  .rst_n             (rst_n),
  .core_open         (u_core_gate.enable),
  .fifo_move         ({u_bin_fifo.write, u_bin_fifo.read}),
  .ctrl_state        ({mode_deposit, frame_start_q, conv_go}),
  .queue_move        ({u_deposit.queue_push, u_deposit.read_go}),
  .stage_next        ({u_deposit.read_go, u_deposit.read_valid_q, u_deposit.update_valid_q}),
  .stage_held        ({u_deposit.read_valid_q, u_deposit.update_valid_q, u_deposit.forward_valid_q}),
  .pipe_open         ({u_deposit.g_pipe[3].u_pipe_gate.enable, u_deposit.g_pipe[2].u_pipe_gate.enable,
                       u_deposit.g_pipe[1].u_pipe_gate.enable, u_deposit.g_pipe[0].u_pipe_gate.enable}),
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
  .count_open        ({u_deposit.g_pipe[3].u_count_gate.enable, u_deposit.g_pipe[2].u_count_gate.enable,
                       u_deposit.g_pipe[1].u_count_gate.enable, u_deposit.g_pipe[0].u_count_gate.enable}),
  .forward_valid     (u_deposit.forward_valid_q),
  .new_count         (u_deposit.new_count),
  .forward_count     (u_deposit.forward_count_q),
  .conv_step_open    (u_conv.u_step_gate.enable),
  .conv_step_next    (conv_go ? {1'b1, 14'd0} : u_conv.active_q ? {~u_conv.done, u_conv.step_q + 14'd1}
                                                                : {u_conv.active_q, u_conv.step_q}),
  .conv_step         ({u_conv.active_q, u_conv.step_q}),
  .bp_step_open      (u_backproj.u_step_gate.enable),
  .bp_step_next      (bp_go ? {1'b1, 15'd0} : u_backproj.active_q ? {~u_backproj.done, u_backproj.step_q + 15'd1}
                                                                  : {u_backproj.active_q, u_backproj.step_q}),
  .bp_step           ({u_backproj.active_q, u_backproj.step_q}),
  .bp_engine_open    (u_backproj.u_engine_gate.enable),
  .sample_valid_next ({u_backproj.sample_valid_q[1], u_backproj.run_now}),
  .sample_valid      (u_backproj.sample_valid_q),
  .stage_valid_next  ({u_backproj.stage_valid_q[6:3], u_backproj.sample_valid_q[2]}),
  .stage_valid       (u_backproj.stage_valid_q),
  .accum_load        (u_backproj.stage_valid_q[7]),
  .accum_next        (u_backproj.accum_next),
  .accum             (u_backproj.accum_q)
);

// TOP
bind part_link shadow_check #(.WIDTH(39), .GATE("u_bus_gate")) gate_check_bus (
  .clk(clk), .rst_n(rst_n), .gate_open(u_bus_gate.enable), .load(reg_valid),
  .next({reg_write, reg_addr, reg_wdata}), .gated(cfg_spine_q)
);

bind part_link shadow_check #(.WIDTH(26), .GATE("u_sum_spine_gate")) gate_check_sum_spine (
  .clk(clk), .rst_n(rst_n), .gate_open(u_sum_spine_gate.enable), .load(psum_valid), .next(psum_data),
  .gated(psum_spine_q)
);

bind part_link shadow_check #(.WIDTH(26), .GATE("u_sum_port_gate")) gate_check_sum_port (
  .clk(clk), .rst_n(rst_n), .gate_open(u_sum_port_gate.enable), .load(psum_valid_spine_q), .next(psum_spine_q),
  .gated(psum_port_q)
);

bind part_link shadow_check #(.WIDTH(32), .GATE("u_rdata_gate")) gate_check_rdata (
  .clk(clk), .rst_n(rst_n), .gate_open(u_rdata_gate.enable), .load(cfg_rvalid), .next(cfg_rdata),
  .gated(rdata_spine_q)
);

bind credit_sender shadow_check #(.WIDTH(14), .GATE("u_port_gate")) gate_check_port (
  .clk(clk), .rst_n(rst_n), .gate_open(u_port_gate.enable), .load(send), .next(send_data), .gated(port_data_q)
);

bind credit_sender shadow_check #(.WIDTH(14), .GATE("u_spine_gate")) gate_check_spine (
  .clk(clk), .rst_n(rst_n), .gate_open(u_spine_gate.enable), .load(port_valid_q), .next(port_data_q),
  .gated(spine_data_q)
);

bind img_readout shadow_check #(.WIDTH(64), .GATE("g_slot[0].u_slot_gate")) gate_check_slot0 (
  .clk(clk), .rst_n(rst_n), .gate_open(g_slot[0].u_slot_gate.enable), .load(rd_data_valid & (push_ptr_q == 2'd0)),
  .next(rd_data), .gated(slot_q[0])
);

bind img_readout shadow_check #(.WIDTH(64), .GATE("g_slot[1].u_slot_gate")) gate_check_slot1 (
  .clk(clk), .rst_n(rst_n), .gate_open(g_slot[1].u_slot_gate.enable), .load(rd_data_valid & (push_ptr_q == 2'd1)),
  .next(rd_data), .gated(slot_q[1])
);

bind img_readout shadow_check #(.WIDTH(64), .GATE("g_slot[2].u_slot_gate")) gate_check_slot2 (
  .clk(clk), .rst_n(rst_n), .gate_open(g_slot[2].u_slot_gate.enable), .load(rd_data_valid & (push_ptr_q == 2'd2)),
  .next(rd_data), .gated(slot_q[2])
);

bind img_readout shadow_check #(.WIDTH(64), .GATE("g_slot[3].u_slot_gate")) gate_check_slot3 (
  .clk(clk), .rst_n(rst_n), .gate_open(g_slot[3].u_slot_gate.enable), .load(rd_data_valid & (push_ptr_q == 2'd3)),
  .next(rd_data), .gated(slot_q[3])
);

bind img_readout shadow_check #(.WIDTH(32), .GATE("u_tdata_gate")) gate_check_tdata (
  .clk(clk), .rst_n(rst_n), .gate_open(u_tdata_gate.enable), .load(take),
  .next(half_q ? slot_q[pop_ptr_q][63:32] : slot_q[pop_ptr_q][31:0]), .gated(tdata_q)
);

bind cfg_regs shadow_check #(.WIDTH(16), .GATE("u_access_gate")) gate_check_tof (
  .clk(clk), .rst_n(rst_n), .gate_open(u_access_gate.enable),
  .load(start & ~error & req_write & sel_tof), .next(req_wdata[15:0]), .gated(tof_scale_q)
);

bind cfg_regs shadow_check #(.WIDTH(39), .GATE("u_access_gate")) gate_check_part (
  .clk(clk), .rst_n(rst_n), .gate_open(u_access_gate.enable), .load(part_go),
  .next({req_write, sel_kernel ? {1'b1, view[3:2], req_addr[4:2]} : {3'b000, sel_weight, view[3:2]}, req_wdata}),
  .gated({part_write_q, part_addr_q, part_wdata_q})
);

bind cfg_regs shadow_check #(.WIDTH(32), .GATE("u_access_gate")) gate_check_rdata (
  .clk(clk), .rst_n(rst_n), .gate_open(u_access_gate.enable), .load(|part_rvalid),
  .next(part_rdata[0] & {32{part_rvalid[0]}} | part_rdata[1] & {32{part_rvalid[1]}}
        | part_rdata[2] & {32{part_rvalid[2]}} | part_rdata[3] & {32{part_rvalid[3]}}),
  .gated(rdata_q)
);

// The access sequence as it ran on the free clock before the gate, from the registers' present values
module access_sequence (
  input  logic        req,
  input  logic        req_write,
  input  logic        error,
  input  logic        table_access,
  input  logic        part_read,
  input  logic [31:0] local_rdata,
  input  logic        tbl_ack,
  input  logic        tbl_rvalid,
  input  logic [31:0] tbl_rdata,
  input  logic        rvalid_q,
  input  logic [31:0] rdata_q,
  input  logic [1:0]  state_q,
  input  logic        done_err_q,
  input  logic [31:0] done_rdata_q,
  input  logic        tbl_req_q,
  output logic [35:0] next
);

  logic [1:0]  state;
  logic        done_err;
  logic [31:0] done_rdata;
  logic        tbl_req;

  always_comb begin
    state = state_q;
    done_err = done_err_q;
    done_rdata = done_rdata_q;
    tbl_req = tbl_req_q;
    case (state_q)
      2'd0: begin
        if (req) begin
          done_err = error;
          done_rdata = '0;
          if (error) begin
            state = 2'd3;
          end else if (table_access) begin
            tbl_req = 1'b1;
            state = 2'd1;
          end else if (part_read) begin
            state = 2'd2;
          end else begin
            done_rdata = req_write ? 32'b0 : local_rdata;
            state = 2'd3;
          end
        end
      end
      2'd1: begin
        if (tbl_ack) begin
          tbl_req = 1'b0;
        end
        if (tbl_ack && req_write) begin
          state = 2'd3;
        end
        if (tbl_rvalid) begin
          done_rdata = tbl_rdata;
          state = 2'd3;
        end
      end
      2'd2: begin
        if (rvalid_q) begin
          done_rdata = rdata_q;
          state = 2'd3;
        end
      end
      default: begin
        if (!req) begin
          state = 2'd0;
        end
      end
    endcase
    next = {state, done_err, done_rdata, tbl_req};
  end

endmodule

module sequence_gate_check (
  input logic        clk,
  input logic        rst_n,
  input logic        gate_open,
  input logic        req,
  input logic        req_write,
  input logic        error,
  input logic        table_access,
  input logic        part_read,
  input logic [31:0] local_rdata,
  input logic        tbl_ack,
  input logic        tbl_rvalid,
  input logic [31:0] tbl_rdata,
  input logic        rvalid_q,
  input logic [31:0] rdata_q,
  input logic [1:0]  state_q,
  input logic        done_err_q,
  input logic [31:0] done_rdata_q,
  input logic        tbl_req_q
);

  logic [35:0] next;

  access_sequence u_model (.req, .req_write, .error, .table_access, .part_read, .local_rdata, .tbl_ack, .tbl_rvalid,
                           .tbl_rdata, .rvalid_q, .rdata_q, .state_q, .done_err_q, .done_rdata_q, .tbl_req_q, .next);

  shadow_check #(.WIDTH(36), .GATE("u_access_gate")) sequence_copy (
    .clk, .rst_n, .gate_open, .load(1'b1), .next, .gated({state_q, done_err_q, done_rdata_q, tbl_req_q})
  );

endmodule

bind cfg_regs sequence_gate_check gate_check_sequence (
  .clk(clk), .rst_n(rst_n), .gate_open(u_access_gate.enable), .req(req), .req_write(req_write), .error(error),
  .table_access(sel_crystal & ~(bist_busy & ~req_write)), .part_read((sel_rot | sel_weight | sel_kernel) & ~req_write),
  .local_rdata(local_rdata), .tbl_ack(tbl_ack), .tbl_rvalid(tbl_rvalid), .tbl_rdata(tbl_rdata), .rvalid_q(rvalid_q),
  .rdata_q(rdata_q), .state_q(state_q), .done_err_q(done_err_q), .done_rdata_q(done_rdata_q), .tbl_req_q(tbl_req_q)
);

bind psum_adder shadow_check #(.WIDTH(12), .GATE("u_pixel_gate")) gate_check_index (
  .clk(clk), .rst_n(rst_n), .gate_open(u_pixel_gate.enable), .load(1'b1),
  .next(bp_start ? 12'd0 : all_valid ? next_index_q + 12'd1 : next_index_q), .gated(next_index_q)
);

bind psum_adder shadow_check #(.WIDTH(40), .GATE("u_pixel_gate")) gate_check_pixel (
  .clk(clk), .rst_n(rst_n), .gate_open(u_pixel_gate.enable), .load(all_valid),
  .next({next_index_q, {1'b0, pair_low} + {1'b0, pair_high}}), .gated({pixel_index_q, pixel_value_q})
);

// GATE LIST
// Every clock gate of the design names itself, so that the summary can require a checker for each.
module gate_name;
  final $display("GATE %m");
endmodule

bind clk_gate gate_name gate_name ();
