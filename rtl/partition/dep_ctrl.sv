// Partition sequencer for bank clear, deposition, convolution and backprojection.
module dep_ctrl (
  input  logic       clk,
  input  logic       free_clk,
  input  logic       rst_n,
  input  logic       frame_start,
  input  logic       bp_start,
  input  logic       bin_arriving,
  input  logic       fifo_not_empty,
  input  logic       deposit_busy,
  input  logic       conv_done,
  input  logic       bp_done,
  output logic       mode_clear,
  output logic       mode_deposit,
  output logic       mode_conv,
  output logic       mode_bp,
  output logic       conv_go,
  output logic       bp_go,
  output logic [9:0] clear_addr,
  output logic       ctl_idle_q,
  output logic       ctl_conv_done_q,
  output logic       busy
);

  typedef enum logic [2:0] {
    CLEAR     = 3'd0,
    DEPOSIT   = 3'd1,
    CONV      = 3'd2,
    CONV_DONE = 3'd3,
    BP        = 3'd4
  } state_t;

  state_t     state_q;
  logic [9:0] clear_count_q;
  logic       frame_pending_q;
  logic       drained;
  logic       idle_next;

  assign mode_clear = (state_q == CLEAR);
  assign mode_deposit = (state_q == DEPOSIT);
  assign mode_conv = (state_q == CONV);
  assign mode_bp = (state_q == BP);
  assign clear_addr = clear_count_q;

  assign drained = ~bin_arriving & ~fifo_not_empty & ~deposit_busy;
  assign conv_go = mode_deposit & frame_pending_q & drained;
  assign bp_go = (state_q == CONV_DONE) & bp_start;

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= CLEAR;
      clear_count_q <= '0;
      frame_pending_q <= 1'b0;
    end else begin
      case (state_q)
        CLEAR: begin
          clear_count_q <= clear_count_q + 10'd1;
          if (clear_count_q == 10'd1023) begin
            state_q <= DEPOSIT;
          end
        end
        DEPOSIT: begin
          if (frame_start) begin
            frame_pending_q <= 1'b1;
          end
          if (conv_go) begin
            frame_pending_q <= 1'b0;
            state_q <= CONV;
          end
        end
        CONV: begin
          if (conv_done) begin
            state_q <= CONV_DONE;
          end
        end
        CONV_DONE: begin
          if (bp_go) begin
            state_q <= BP;
          end
        end
        BP: begin
          if (bp_done) begin
            state_q <= CLEAR;
          end
        end
        default: begin
          state_q <= CLEAR;
        end
      endcase
    end
  end

  assign idle_next = mode_deposit & ~frame_pending_q & ~frame_start & drained;

  // Idle now and reported idle, so every register that follows the sequencer holds its value.
  assign busy = ~idle_next | ~ctl_idle_q;

  // Status port registers
  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_idle_q <= 1'b0;
      ctl_conv_done_q <= 1'b0;
    end else begin
      ctl_idle_q <= idle_next;
      ctl_conv_done_q <= (state_q == CONV_DONE);
    end
  end

endmodule
