// March C- controller driving the BIST ports of all SRAMs at once.
module bist_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       start,
  input  logic       drained,
  output logic       busy,
  output logic       done,
  output logic       discard,
  // Command to every SRAM
  output logic       bist_en,
  output logic       bist_men,
  output logic       bist_wen,
  output logic       bist_ren,
  output logic [9:0] bist_addr,
  output logic       bist_data,
  output logic       bist_cmp,
  output logic       bist_clr
);

  typedef enum logic [2:0] {
    IDLE  = 3'd0,
    DRAIN = 3'd1,
    ENTER = 3'd2,
    MARCH = 3'd3,
    LEAVE = 3'd4,
    EXIT  = 3'd5
  } state_t;

  // The exit wait covers 2 cycles without A_BIST_EN, the command register and the
  // return of the partitions' fail flags.
  localparam logic [3:0] GAP_CYCLES = 4'd1;
  localparam logic [3:0] EXIT_CYCLES = 4'd13;

  state_t     state_q;
  logic [3:0] wait_q;
  logic       done_q;
  logic       clr_q;
  logic       en_q;
  logic [2:0] element_q;
  logic [9:0] addr_q;
  logic       second_q;
  logic       march_clk;
  logic       single_op;
  logic       last_op;
  logic       down;
  logic       next_down;
  logic       last_addr;
  logic       is_read;
  logic       value;

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      wait_q <= '0;
      done_q <= 1'b0;
      clr_q <= 1'b0;
      en_q <= 1'b0;
    end else begin
      clr_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (start) begin
            done_q <= 1'b0;
            clr_q <= 1'b1;
            state_q <= DRAIN;
          end
        end
        DRAIN: begin
          if (drained) begin
            en_q <= 1'b1;
            wait_q <= '0;
            state_q <= ENTER;
          end
        end
        ENTER: begin
          wait_q <= wait_q + 4'd1;
          if (wait_q == GAP_CYCLES) begin
            state_q <= MARCH;
          end
        end
        MARCH: begin
          if (last_op && last_addr && (element_q == 3'd5)) begin
            wait_q <= '0;
            state_q <= LEAVE;
          end
        end
        LEAVE: begin
          wait_q <= wait_q + 4'd1;
          if (wait_q == GAP_CYCLES) begin
            en_q <= 1'b0;
            wait_q <= '0;
            state_q <= EXIT;
          end
        end
        EXIT: begin
          wait_q <= wait_q + 4'd1;
          if (wait_q == EXIT_CYCLES) begin
            done_q <= 1'b1;
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // MARCH COUNTERS
  // Elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign single_op = (element_q == 3'd0) | (element_q == 3'd5);
  assign last_op = single_op | second_q;
  assign down = (element_q == 3'd3) | (element_q == 3'd4);
  assign next_down = (element_q == 3'd2) | (element_q == 3'd3);
  assign last_addr = down ? (addr_q == 10'd0) : (addr_q == 10'd1023);
  assign is_read = (element_q == 3'd5) | ((element_q != 3'd0) & ~second_q);
  // Element 1 and 3 read 0 and write 1, elements 2 and 4 read 1 and write 0.
  assign value = (element_q == 3'd2) | (element_q == 3'd4) ? ~second_q : ((element_q == 3'd1) | (element_q == 3'd3)) & second_q;

  clk_gate u_gate_march (
    .clk         (clk),
    .enable      ((state_q == ENTER) | (state_q == MARCH)),
    .test_enable (scan_en),
    .gclk        (march_clk)
  );

  always_ff @(posedge march_clk or negedge rst_n) begin
    if (!rst_n) begin
      element_q <= '0;
      addr_q <= '0;
      second_q <= 1'b0;
    end else if (state_q == ENTER) begin
      element_q <= '0;
      addr_q <= '0;
      second_q <= 1'b0;
    end else if (!last_op) begin
      second_q <= 1'b1;
    end else begin
      second_q <= 1'b0;
      if (!last_addr) begin
        addr_q <= down ? addr_q - 10'd1 : addr_q + 10'd1;
      end else begin
        element_q <= element_q + 3'd1;
        addr_q <= next_down ? 10'd1023 : 10'd0;
      end
    end
  end

  // COMMAND
  // Registered once here, which also serves as the port register of every partition spine.
  logic [6:0] command_q;
  logic [9:0] command_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_q <= '0;
      command_addr_q <= '0;
    end else begin
      command_q <= {clr_q, (state_q == MARCH) & is_read, value, (state_q == MARCH) & is_read, (state_q == MARCH) & ~is_read, (state_q == MARCH), en_q};
      command_addr_q <= addr_q;
    end
  end

  assign bist_en = command_q[0];
  assign bist_men = command_q[1];
  assign bist_wen = command_q[2];
  assign bist_ren = command_q[3];
  assign bist_data = command_q[4];
  assign bist_cmp = command_q[5];
  assign bist_clr = command_q[6];
  assign bist_addr = command_addr_q;

  assign busy = (state_q != IDLE);
  assign done = done_q;
  assign discard = (state_q != IDLE);

endmodule
