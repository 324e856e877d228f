`timescale 1ns/1ps

// ACTIVITY DUMP
// With +power_saif=FILE the design's activity is dumped from +power_from_ns to +power_to_ns, and the run ends there.
module power_dump;
  string   file;
  realtime from_ns;
  realtime to_ns;

  initial begin
    if ($value$plusargs("power_saif=%s", file)) begin
      if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns)
          || to_ns <= from_ns) begin
        $display("POWER FAIL no window given for %s", file);
        $finish;
      end
      #(from_ns - $realtime);
      $dumpfile(file);
      $dumpvars(0, dut);
      $display("POWER DUMP ON %0.3f", $realtime);
      #(to_ns - from_ns);
      $display("POWER DUMP OFF %0.3f", $realtime);
      $finish;
    end
  end
endmodule

`ifndef POWER_SHIFT
// WINDOW MARKS
// Accepted markers and first events at the event port, and changes of u_part0's control pins, taken at the clock
// edges of the bench.
module power_marks;
  int   markers = 0;
  logic first_pending = 1'b1;

  always @(posedge chofu_tb.evt_clk)
    if (chofu_tb.evt_tvalid === 1'b1 && chofu_tb.evt_tready === 1'b1) begin
      if (chofu_tb.evt_tdata[63]) begin
        $display("MARK marker %0d %0.3f", markers, $realtime);
        markers++;
        first_pending = 1'b1;
      end else if (first_pending) begin
        $display("MARK first_event %0d %0.3f", markers, $realtime);
        first_pending = 1'b0;
      end
    end

  wire [4:0] pins = {chofu_tb.dut.u_part0.ctl_frame_start, chofu_tb.dut.u_part0.ctl_conv_done,
                     chofu_tb.dut.u_part0.ctl_bp_start, chofu_tb.dut.u_part0.ctl_idle, chofu_tb.dut.u_part0.bist_en};
  logic [4:0] pins_q = '0;
  string names [5] = '{"bist_en", "ctl_idle", "ctl_bp_start", "ctl_conv_done", "ctl_frame_start"};

  always @(posedge chofu_tb.clk) begin
    for (int i = 0; i < 5; i++)
      if (pins[i] !== pins_q[i]) $display("MARK %s %b %0.3f", names[i], pins[i], $realtime);
    pins_q <= pins;
  end
endmodule

bind chofu_tb power_dump power_dump ();
bind chofu_tb power_marks power_marks ();
`else
bind scan_shift_tb power_dump power_dump ();
`endif
