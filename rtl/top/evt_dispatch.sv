// Head of the event pipeline: dispatch of bins to the partitions, drops and frame markers.
module evt_dispatch (
  input  logic        clk,
  input  logic        rst_n,
  // Stage 5
  input  logic        s5_valid,
  input  logic        s5_marker,
  input  logic [3:0]  s5_view,
  input  logic        s5_in_range,
  input  logic [5:0]  s5_row,
  input  logic [5:0]  s5_col,
  // Control
  input  logic        dispatch_en,
  input  logic        marker_ok,
  input  logic [3:0]  credit_ok,
  input  logic        drop_clear,
  output logic        advance,
  output logic        busy,
  output logic        marker_take,
  output logic [3:0]  send,
  output logic [13:0] send_data,
  output logic [31:0] drop_count
);

  logic        s6_valid_q;
  logic        s6_marker_q;
  logic        s6_in_range_q;
  logic [1:0]  s6_part_q;
  logic [13:0] s6_bin_q;
  logic        event_go;
  logic        head_go;
  logic        drop;
  logic [31:0] drop_count_q;

  // STAGE 6: HEAD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_valid_q <= 1'b0;
    end else if (advance) begin
      s6_valid_q <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s5_valid) begin
      s6_marker_q <= s5_marker;
      s6_in_range_q <= s5_in_range;
      s6_part_q <= s5_view[1:0];
      s6_bin_q <= {s5_view[3:2], s5_row, s5_col};
    end
  end

  // Dispatch decision
  assign event_go = dispatch_en & (~s6_in_range_q | credit_ok[s6_part_q]);
  assign head_go = s6_marker_q ? marker_ok : event_go;
  assign advance = ~s6_valid_q | head_go;
  assign marker_take = s6_valid_q & s6_marker_q & marker_ok;
  assign drop = s6_valid_q & ~s6_marker_q & ~s6_in_range_q & dispatch_en;

  for (genvar p = 0; p < 4; p++) begin : g_send
    assign send[p] = s6_valid_q & ~s6_marker_q & s6_in_range_q & event_go & (s6_part_q == 2'(p));
  end

  assign send_data = s6_bin_q;
  assign busy = s6_valid_q;

  // Drop counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count_q <= '0;
    end else if (drop_clear) begin
      drop_count_q <= '0;
    end else if (drop && (drop_count_q != '1)) begin
      drop_count_q <= drop_count_q + 32'd1;
    end
  end

  assign drop_count = drop_count_q;

endmodule
