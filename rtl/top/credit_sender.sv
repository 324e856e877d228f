// Credit-link sender to one partition, with its port and spine registers both ways.
module credit_sender (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        send,
  input  logic [13:0] send_data,
  output logic        credit_ok,
  output logic        credit_full,
  // Partition side
  output logic        bin_valid,
  output logic [13:0] bin_data,
  input  logic        bin_credit
);

  localparam logic [4:0] CREDITS = 5'd16;

  logic        port_valid_q;
  logic [13:0] port_data_q;
  logic        spine_valid_q;
  logic [13:0] spine_data_q;
  logic        credit_spine_q;
  logic        credit_in_q;
  logic [4:0]  count_q;
  logic        port_clk;
  logic        spine_clk;

  // Outbound port and spine registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      spine_valid_q <= 1'b0;
    end else begin
      port_valid_q <= send;
      spine_valid_q <= port_valid_q;
    end
  end

  clk_gate u_port_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gclk        (port_clk)
  );

  clk_gate u_spine_gate (
    .clk         (clk),
    .enable      (port_valid_q),
    .test_enable (scan_en),
    .gclk        (spine_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data_q <= send_data;
  end

  always_ff @(posedge spine_clk) begin
    spine_data_q <= port_data_q;
  end

  assign bin_valid = spine_valid_q;
  assign bin_data = spine_data_q;

  // Inbound spine and port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_spine_q <= 1'b0;
      credit_in_q <= 1'b0;
    end else begin
      credit_spine_q <= bin_credit;
      credit_in_q <= credit_spine_q;
    end
  end

  // Credit counter
  // A credit arriving this cycle may be spent at once, which keeps the round trip at 7 cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= CREDITS;
    end else if (send && !credit_in_q) begin
      count_q <= count_q - 5'd1;
    end else if (credit_in_q && !send) begin
      count_q <= count_q + 5'd1;
    end
  end

  assign credit_ok = (count_q != '0) | credit_in_q;
  assign credit_full = (count_q == CREDITS);

endmodule
