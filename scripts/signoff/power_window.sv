`timescale 1ns/1ps

// WINDOW STATE
package power_window_state;
  localparam real FINISH_NS = 0.05;    // from the closing edge to the end of the run
  localparam real SETTLE_NS = 0.02;    // from a counted edge to its enables' second sample, before any register moves
  bit      opened = 1'b0;
  realtime opened_ns = 0.0;
endpackage

// ACTIVITY DUMP
// With +power_saif=FILE, +power_from_ns and +power_to_ns the design's activity is dumped over that window, and the
// run ends with it. The workload bench takes +power_window=NAME instead, and power_marks finds that window.
module power_dump;
  string   file;
  realtime from_ns;
  realtime to_ns;

  initial begin
    if ($value$plusargs("power_saif=%s", file) && !$test$plusargs("power_window=")) begin
      if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns)
          || to_ns <= from_ns) begin
        $display("POWER FAIL no window given for %s", file);
        $finish;
      end
      #(from_ns - $realtime);
      $dumpfile(file);
      $dumpvars(0, dut);
      power_window_state::opened_ns = $realtime;
      power_window_state::opened = 1'b1;
      $display("POWER DUMP ON %0.3f", $realtime);
      #(to_ns - from_ns);
      $display("POWER DUMP OFF %0.3f", $realtime);
      #(power_window_state::FINISH_NS);
      $finish;
    end
  end
endmodule

// SRAM ACCESSES
// Every rising clock edge after the window opens is counted by the state of each port's enables, indexed
// {MEN, WEN, REN}, for the access energy that the Liberty gives each state. The window opens and closes on rising
// edges: the edge at its opening belongs to the cycle before it, and the run ends a little after the closing edge so
// that this edge is counted. An enable that has changed shortly after the edge is counted as unsettled, since the
// edge then raced it.
module sram_access_count (
  input A_CLK,
  input A_MEN,
  input A_WEN,
  input A_REN,
  input A_BIST_CLK,
  input A_BIST_MEN,
  input A_BIST_WEN,
  input A_BIST_REN
);
  longint unsigned port [8];
  longint unsigned bist [8];
  longint unsigned unsettled = 0;
  logic [2:0] port_state;
  logic [2:0] bist_state;

  initial
    for (int i = 0; i < 8; i++) begin
      port[i] = 0;
      bist[i] = 0;
    end

  // Functional port
  always @(posedge A_CLK) begin
    port_state = {A_MEN, A_WEN, A_REN};
    if (power_window_state::opened && $realtime > power_window_state::opened_ns) begin
      port[port_state]++;
      #(power_window_state::SETTLE_NS);
      if ({A_MEN, A_WEN, A_REN} != port_state) unsettled++;
    end
  end

  // BIST port
  always @(posedge A_BIST_CLK) begin
    bist_state = {A_BIST_MEN, A_BIST_WEN, A_BIST_REN};
    if (power_window_state::opened && $realtime > power_window_state::opened_ns) begin
      bist[bist_state]++;
      #(power_window_state::SETTLE_NS);
      if ({A_BIST_MEN, A_BIST_WEN, A_BIST_REN} != bist_state) unsettled++;
    end
  end

  final
    if (power_window_state::opened)
      $display("SRAM ACCESS %m A %0d %0d %0d %0d %0d %0d %0d %0d BIST %0d %0d %0d %0d %0d %0d %0d %0d UNSETTLED %0d",
               port[0], port[1], port[2], port[3], port[4], port[5], port[6], port[7],
               bist[0], bist[1], bist[2], bist[3], bist[4], bist[5], bist[6], bist[7], unsettled);
endmodule

bind RM_IHPSG13_1P_1024x64_c2_bm_bist sram_access_count power_access (.*);
bind RM_IHPSG13_1P_512x32_c2_bm_bist sram_access_count power_access (.*);

`ifndef POWER_SHIFT
// WINDOW MARKS
// Accepted markers and first events at the event port, image transfers, and changes of u_part0's control pins,
// taken at the bench's clock edges. The windows belong to frame +power_frame (its deposition, convolution and
// backprojection), to the first march (bist), or to idle time after the partitions' first ctl_idle.
module power_marks;
  localparam realtime IDLE_SETTLE_NS = 1000.0;
  localparam realtime IDLE_WINDOW_NS = 40000.0;

  string file;
  string window = "";
  int    frame = 3;
  int    markers = 0;
  logic  first_pending = 1'b1;
  logic  frame_marked = 1'b0;     // marker of the power frame accepted
  logic  convolving = 1'b0;
  logic  last_seen = 1'b0;        // the last pixel of the image before the power frame's
  logic  idle_started = 1'b0;
  logic  opened = 1'b0;

  initial begin
    if ($value$plusargs("power_saif=%s", file)) begin
      void'($value$plusargs("power_window=%s", window));
      void'($value$plusargs("power_frame=%d", frame));
    end
  end

  task automatic open_window();
    if (!opened) begin
      $dumpfile(file);
      $dumpvars(0, chofu_tb.dut);
      opened = 1'b1;
      power_window_state::opened_ns = $realtime;
      power_window_state::opened = 1'b1;
      $display("POWER DUMP ON %0.3f", $realtime);
    end
  endtask

  task automatic close_window();
    if (opened) begin
      $display("POWER DUMP OFF %0.3f", $realtime);
      #(power_window_state::FINISH_NS);
      $finish;
    end
  endtask

  // EVENT PORT
  always @(posedge chofu_tb.evt_clk)
    if (chofu_tb.evt_tvalid === 1'b1 && chofu_tb.evt_tready === 1'b1) begin
      if (chofu_tb.evt_tdata[63]) begin
        $display("MARK marker %0d %0.3f", markers, $realtime);
        if (window == "deposition" && markers == frame) close_window();
        if (markers == frame) frame_marked = 1'b1;
        markers++;
        first_pending = 1'b1;
      end else if (first_pending) begin
        $display("MARK first_event %0d %0.3f", markers, $realtime);
        if (window == "deposition" && markers == frame) open_window();
        first_pending = 1'b0;
      end
    end

  // IMAGE PORT
  // The bench holds the last pixel of the image before the power frame's until that frame is convolved, so its
  // transfer starts the backprojection and the next transfer, the power frame's first pixel, ends it.
  always @(posedge chofu_tb.clk)
    if (frame_marked && chofu_tb.img_tvalid === 1'b1 && chofu_tb.img_tready === 1'b1) begin
      if (last_seen) begin
        $display("MARK first_pixel %0d %0.3f", frame, $realtime);
        if (window == "backprojection") close_window();
        frame_marked = 1'b0;
      end else if (chofu_tb.img_tlast === 1'b1) begin
        $display("MARK last_pixel %0d %0.3f", frame - 1, $realtime);
        if (window == "backprojection") open_window();
        last_seen = 1'b1;
      end
    end

  // PARTITION PINS
  wire [4:0] pins = {chofu_tb.dut.u_part0.ctl_frame_start, chofu_tb.dut.u_part0.ctl_conv_done,
                     chofu_tb.dut.u_part0.ctl_bp_start, chofu_tb.dut.u_part0.ctl_idle, chofu_tb.dut.u_part0.bist_en};
  logic [4:0] pins_q = '0;
  string names [5] = '{"bist_en", "ctl_idle", "ctl_bp_start", "ctl_conv_done", "ctl_frame_start"};

  always @(posedge chofu_tb.clk) begin
    for (int i = 0; i < 5; i++)
      if (pins[i] !== pins_q[i]) $display("MARK %s %b %0.3f", names[i], pins[i], $realtime);
    if (window == "convolution" && frame_marked && pins[4] === 1'b1 && pins_q[4] !== 1'b1) begin
      open_window();
      convolving = 1'b1;
    end
    if (window == "convolution" && convolving && pins[3] === 1'b1 && pins_q[3] !== 1'b1)
      close_window();
    if (window == "bist" && pins[0] === 1'b1 && pins_q[0] !== 1'b1) open_window();
    if (window == "bist" && pins[0] !== 1'b1 && pins_q[0] === 1'b1) close_window();
    if (window == "idle" && !idle_started && pins[1] === 1'b1 && pins_q[1] !== 1'b1) begin
      idle_started = 1'b1;
      fork
        begin
          #(IDLE_SETTLE_NS);
          open_window();
          #(IDLE_WINDOW_NS);
          close_window();
        end
      join_none
    end
    pins_q <= pins;
  end
endmodule

bind chofu_tb power_dump power_dump ();
bind chofu_tb power_marks power_marks ();
`else
bind scan_shift_tb power_dump power_dump ();
`endif
