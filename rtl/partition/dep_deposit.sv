// Deposition read-modify-write on the four banks, with a two-entry queue per bank.
module dep_deposit (
  input  logic              clk,
  input  logic              free_clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              core_enable,
  input  logic              enable,
  input  logic              flush,
  input  logic [13:0]       fifo_head,
  input  logic              fifo_not_empty,
  output logic              fifo_pop,
  input  logic [3:0][63:0]  dout_q,
  output logic [3:0]        bank_men,
  output logic [3:0]        bank_wen,
  output logic [3:0]        bank_ren,
  output logic [3:0][9:0]   bank_addr,
  output logic [3:0][63:0]  bank_din,
  output logic [3:0][3:0]   bank_lanes,
  output logic              busy
);

  logic [1:0]  head_bank;
  logic [11:0] head_entry;
  logic [3:0]  queue_push;
  logic [3:0]  read_go;

  logic [3:0][1:0]  queue_count_q;
  logic [3:0][11:0] queue_first_q;    // {word address, lane}
  logic [3:0][11:0] queue_second_q;

  logic [3:0]       read_valid_q;     // read sampled at the last edge
  logic [3:0][11:0] read_entry_q;
  logic [3:0]       update_valid_q;   // read data in dout_q, write this cycle
  logic [3:0][11:0] update_entry_q;
  logic [3:0]       forward_valid_q;  // write sampled at the last edge
  logic [3:0][11:0] forward_entry_q;
  logic [3:0][15:0] forward_count_q;

  logic [3:0]       pipe_enable;
  logic [3:0]       pipe_clk;
  logic [3:0]       count_clk;

  logic [3:0]       forward_hit;
  logic [3:0][15:0] read_count;
  logic [3:0][15:0] base_count;
  logic [3:0][15:0] new_count;

  // Dispatch from the FIFO head
  assign head_bank = {fifo_head[6], fifo_head[0]};
  assign head_entry = {fifo_head[13:12], fifo_head[11:7], fifo_head[5:3], fifo_head[2:1]};
  assign fifo_pop = enable & fifo_not_empty & (queue_count_q[head_bank] != 2'd2);

  always_comb begin
    queue_push = '0;
    queue_push[head_bank] = fifo_pop;
  end

  // A read at t owns the port again at t+2 for its write.
  assign read_go[0] = (queue_count_q[0] != 2'd0) & ~update_valid_q[0];
  assign read_go[1] = (queue_count_q[1] != 2'd0) & ~update_valid_q[1];
  assign read_go[2] = (queue_count_q[2] != 2'd0) & ~update_valid_q[2];
  assign read_go[3] = (queue_count_q[3] != 2'd0) & ~update_valid_q[3];

  // Bank queues
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count_q <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (queue_push[b] && !read_go[b]) begin
          queue_count_q[b] <= queue_count_q[b] + 2'd1;
        end else if (read_go[b] && !queue_push[b]) begin
          queue_count_q[b] <= queue_count_q[b] - 2'd1;
        end
      end
    end
  end

  // Read, update and forward stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= '0;
      update_valid_q <= '0;
      forward_valid_q <= '0;
    end else begin
      read_valid_q <= read_go;
      update_valid_q <= read_valid_q;
      forward_valid_q <= update_valid_q;
    end
  end

  // BANK PIPELINES
  // A bank's queue and entry registers change only in the three cycles after a push or a read, so
  // they stop with the bank's queue and stages empty. The bank clear after reset opens them too, to
  // settle their first values.
  for (genvar b = 0; b < 4; b++) begin : g_pipe
    assign pipe_enable[b] = flush | queue_push[b] | (queue_count_q[b] != 2'd0) | read_valid_q[b]
                          | update_valid_q[b] | forward_valid_q[b];

    clk_gate u_pipe_gate (
      .clk         (free_clk),
      .enable      (core_enable & pipe_enable[b]),
      .test_enable (scan_en),
      .gclk        (pipe_clk[b])
    );

    always_ff @(posedge pipe_clk[b]) begin
      if (read_go[b]) begin
        queue_first_q[b] <= (queue_count_q[b] == 2'd2) ? queue_second_q[b] : head_entry;
      end else if (queue_push[b] && queue_count_q[b] == 2'd0) begin
        queue_first_q[b] <= head_entry;
      end
      if (queue_push[b]) begin
        queue_second_q[b] <= head_entry;
      end
      read_entry_q[b] <= queue_first_q[b];
      update_entry_q[b] <= read_entry_q[b];
      forward_entry_q[b] <= update_entry_q[b];
    end

    // The forwarded count is read only in the cycle after its write, so it loads with the write alone.
    clk_gate u_count_gate (
      .clk         (free_clk),
      .enable      (core_enable & update_valid_q[b]),
      .test_enable (scan_en),
      .gclk        (count_clk[b])
    );

    always_ff @(posedge count_clk[b]) begin
      forward_count_q[b] <= new_count[b];
    end
  end

  // Saturating increment with forwarding of the write still in flight.
  // Writes touch only their own lane, so only a hit on the same bin needs forwarding.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      forward_hit[b] = forward_valid_q[b] & (forward_entry_q[b] == update_entry_q[b]);
      read_count[b] = dout_q[b][16*update_entry_q[b][1:0] +: 16];
      base_count[b] = forward_hit[b] ? forward_count_q[b] : read_count[b];
      new_count[b] = (base_count[b] == 16'hffff) ? base_count[b] : base_count[b] + 16'd1;
    end
  end

  // Bank requests
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_men[b] = read_go[b] | update_valid_q[b];
      bank_wen[b] = update_valid_q[b];
      bank_ren[b] = read_go[b];
      bank_addr[b] = update_valid_q[b] ? update_entry_q[b][11:2] : queue_first_q[b][11:2];
      bank_din[b] = {4{new_count[b]}};
      bank_lanes[b] = 4'b0001 << update_entry_q[b][1:0];
    end
  end

  assign busy = (|queue_count_q) | (|read_valid_q) | (|update_valid_q);

endmodule
