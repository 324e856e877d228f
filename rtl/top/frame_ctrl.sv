// Frame sequencing: marker drain, lockstep pass starts to the partitions and dispatch release.
module frame_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        marker_take,
  input  logic        sending,
  input  logic        credits_full,
  input  logic        all_idle,
  input  logic        all_conv_done,
  input  logic        readout_busy,
  input  logic        pipe_empty,
  output logic        dispatch_en,
  output logic        marker_ok,
  output logic        frame_start,
  output logic        bp_start,
  output logic        pass_busy,
  output logic        drained,
  output logic [31:0] frame_count
);

  typedef enum logic [1:0] {
    RUN  = 2'd0,
    CONV = 2'd1,
    BP   = 2'd2
  } state_t;

  // Partition levels reach the top 3 cycles late, so they are not trusted for
  // 16 cycles after a start pulse or 8 cycles after the last bin went out.
  localparam logic [2:0] QUIET_CYCLES = 3'd7;
  localparam logic [3:0] SETTLE_CYCLES = 4'd15;

  state_t      state_q;
  logic [2:0]  quiet_q;
  logic [3:0]  settle_q;
  logic        settled;
  logic        quiet;
  logic        frame_start_q;
  logic        bp_start_q;
  logic [31:0] frame_count_q;
  logic        open_q;

  // Quiet link
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_q <= '0;
    end else if (sending || !credits_full || !all_idle) begin
      quiet_q <= '0;
    end else if (quiet_q != QUIET_CYCLES) begin
      quiet_q <= quiet_q + 3'd1;
    end
  end

  assign quiet = (quiet_q == QUIET_CYCLES) & credits_full & all_idle;

  // Deposition window
  // Partitions drop idle while they hold bins, so idle gates only the opening
  // of the window, after reset and after each pass's bank clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= 1'b0;
    end else if (state_q != RUN || marker_take) begin
      open_q <= 1'b0;
    end else if (all_idle) begin
      open_q <= 1'b1;
    end
  end

  // Pass sequence
  assign settled = (settle_q == SETTLE_CYCLES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= RUN;
      settle_q <= '0;
      frame_start_q <= 1'b0;
      bp_start_q <= 1'b0;
      frame_count_q <= '0;
    end else begin
      frame_start_q <= 1'b0;
      bp_start_q <= 1'b0;
      if (!settled) begin
        settle_q <= settle_q + 4'd1;
      end
      case (state_q)
        RUN: begin
          if (marker_take) begin
            frame_start_q <= 1'b1;
            settle_q <= '0;
            state_q <= CONV;
          end
        end
        CONV: begin
          if (settled && all_conv_done && !readout_busy) begin
            bp_start_q <= 1'b1;
            settle_q <= '0;
            state_q <= BP;
          end
        end
        BP: begin
          if (settled && all_idle) begin
            frame_count_q <= frame_count_q + 32'd1;
            state_q <= RUN;
          end
        end
        default: begin
          state_q <= RUN;
        end
      endcase
    end
  end

  assign dispatch_en = (state_q == RUN) & open_q;
  assign marker_ok = (state_q == RUN) & quiet;
  assign frame_start = frame_start_q;
  assign bp_start = bp_start_q;
  assign pass_busy = (state_q != RUN);
  assign drained = (state_q == RUN) & quiet & pipe_empty & ~readout_busy;
  assign frame_count = frame_count_q;

endmodule
