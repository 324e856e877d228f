// Asynchronous event FIFO from evt_clk to clk with the two-sided hold protocol.
module evt_fifo (
  // Event side
  input  logic        evt_clk,
  input  logic        evt_rst_n,
  input  logic        rst_evt_n,
  input  logic        rst_core_evt_n,
  input  logic        evt_tvalid,
  output logic        evt_tready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] evt_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  // Core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        accept_en,
  input  logic        pop,
  output logic        head_valid,
  output logic [30:0] head_data
);

  localparam int DEPTH = 16;

  // EVENT SIDE
  logic        evt_rst_sync;
  logic        core_rst_sync;
  logic        rd_hold_sync;
  logic        accept_sync;
  logic [4:0]  rptr_gray_sync;
  logic [4:0]  rptr_sync;
  logic        wr_hold;
  logic        wr_hold_q;
  logic        write;
  logic [4:0]  wptr_q;
  logic [4:0]  wptr_gray_q;
  logic [4:0]  wptr_next;
  logic [4:0]  used_now;
  logic [4:0]  used_after_write;
  logic        write_ok;
  logic        ready_if_idle;
  logic        ready_if_write;
  logic        tready_q;
  logic        tready_rst_n;
  logic [30:0] entry_d;
  logic [DEPTH-1:0][30:0] entries;
  logic [DEPTH-1:0] entry_clk;

  // CORE SIDE
  logic        evt_rst_seen_n;
  logic        wr_hold_sync;
  logic [4:0]  wptr_gray_sync;
  logic [4:0]  wptr_sync;
  logic        rd_hold;
  logic        rd_hold_q;
  logic        read;
  logic [4:0]  rptr_q;
  logic [4:0]  rptr_gray_q;
  logic [4:0]  rptr_next;

  // Hold sources seen on evt_clk, asserted synchronously
  cdc_sync u_sync_evt_rst (
    .clk   (evt_clk),
    .rst_n (1'b1),
    .d     (evt_rst_n),
    .q     (evt_rst_sync)
  );

  cdc_sync u_sync_core_rst (
    .clk   (evt_clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_rst_sync)
  );

  cdc_sync u_sync_rd_hold (
    .clk   (evt_clk),
    .rst_n (1'b1),
    .d     (rd_hold_q),
    .q     (rd_hold_sync)
  );

  cdc_sync u_sync_accept (
    .clk   (evt_clk),
    .rst_n (rst_evt_n),
    .d     (accept_en),
    .q     (accept_sync)
  );

  cdc_sync #(.WIDTH(5)) u_sync_rptr (
    .clk   (evt_clk),
    .rst_n (rst_evt_n),
    .d     (rptr_gray_q),
    .q     (rptr_gray_sync)
  );

  assign wr_hold = ~evt_rst_sync | ~core_rst_sync;

  always_ff @(posedge evt_clk or negedge rst_evt_n) begin
    if (!rst_evt_n) begin
      wr_hold_q <= 1'b1;
    end else begin
      wr_hold_q <= wr_hold;
    end
  end

  // Write pointer
  // No asynchronous reset here: the pointer may only move on evt_clk, and it clears
  // once both sides hold, so the reader never sees it jump.
  assign write = evt_tvalid & tready_q;
  assign wptr_next = wptr_q + 5'd1;

  always_ff @(posedge evt_clk) begin
    if (wr_hold && rd_hold_sync) begin
      wptr_q <= '0;
      wptr_gray_q <= '0;
    end else if (write) begin
      wptr_q <= wptr_next;
      wptr_gray_q <= wptr_next ^ (wptr_next >> 1);
    end
  end

  // Ready
  assign rptr_sync[4] = rptr_gray_sync[4];
  assign rptr_sync[3] = rptr_sync[4] ^ rptr_gray_sync[3];
  assign rptr_sync[2] = rptr_sync[3] ^ rptr_gray_sync[2];
  assign rptr_sync[1] = rptr_sync[2] ^ rptr_gray_sync[1];
  assign rptr_sync[0] = rptr_sync[1] ^ rptr_gray_sync[0];

  assign used_now = wptr_q - rptr_sync;
  assign used_after_write = wptr_next - rptr_sync;
  assign write_ok = ~wr_hold & ~rd_hold_sync & accept_sync;
  assign ready_if_idle = write_ok & (used_now < 5'(DEPTH));
  assign ready_if_write = write_ok & (used_after_write < 5'(DEPTH));

  // Either reset clears the ready flag at its assertion, so no word is taken while the logic behind the input is in
  // reset. Both clears are released on evt_clk.
  assign tready_rst_n = rst_evt_n & rst_core_evt_n;

  always_ff @(posedge evt_clk or negedge tready_rst_n) begin
    if (!tready_rst_n) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= write ? ready_if_write : ready_if_idle;
    end
  end

  assign evt_tready = tready_q;

  // Storage
  assign entry_d = {evt_tdata[63], evt_tdata[43:32], evt_tdata[24:16], evt_tdata[8:0]};

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    clk_gate u_gate (
      .clk         (evt_clk),
      .enable      (write && (wptr_q[3:0] == 4'(e))),
      .test_enable (scan_en),
      .gclk        (entry_clk[e])
    );

    logic [30:0] entry_q;

    always_ff @(posedge entry_clk[e]) begin
      entry_q <= entry_d;
    end

    assign entries[e] = entry_q;
  end

  // CORE SIDE
  cdc_sync u_sync_evt_seen (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (evt_rst_n),
    .q     (evt_rst_seen_n)
  );

  cdc_sync u_sync_wr_hold (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (wr_hold_q),
    .q     (wr_hold_sync)
  );

  cdc_sync #(.WIDTH(5)) u_sync_wptr (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (wptr_gray_q),
    .q     (wptr_gray_sync)
  );

  // The core reset holds every flop here, so the hold only needs the event reset term.
  assign rd_hold = ~evt_rst_seen_n;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rd_hold_q <= 1'b1;
    end else begin
      rd_hold_q <= rd_hold;
    end
  end

  assign wptr_sync[4] = wptr_gray_sync[4];
  assign wptr_sync[3] = wptr_sync[4] ^ wptr_gray_sync[3];
  assign wptr_sync[2] = wptr_sync[3] ^ wptr_gray_sync[2];
  assign wptr_sync[1] = wptr_sync[2] ^ wptr_gray_sync[1];
  assign wptr_sync[0] = wptr_sync[1] ^ wptr_gray_sync[0];

  // Read pointer
  assign head_valid = ~rd_hold & ~wr_hold_sync & (rptr_q != wptr_sync);
  assign head_data = entries[rptr_q[3:0]];
  assign read = pop & head_valid;
  assign rptr_next = rptr_q + 5'd1;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rptr_q <= '0;
      rptr_gray_q <= '0;
    end else if (rd_hold && wr_hold_sync) begin
      rptr_q <= '0;
      rptr_gray_q <= '0;
    end else if (read) begin
      rptr_q <= rptr_next;
      rptr_gray_q <= rptr_next ^ (rptr_next >> 1);
    end
  end

endmodule
