// Top bench with the four partitions' pins checked for lockstep and for the timing of their partial sums.

module partition_lockstep;

  chofu_tb tb ();

  localparam int PARTITIONS = 4;
  localparam int PSUM_FIRST = 17;     // ctl_bp_start to the first psum_valid
  localparam int PSUM_LAST  = 16397;  // ctl_bp_start to the last psum_valid
  localparam int PSUM_STEP  = 4;

  typedef struct packed {
    logic rst_n;
    logic ctl_frame_start;
    logic ctl_conv_done;
    logic ctl_bp_start;
    logic ctl_idle;
    logic psum_valid;
  } pins_t;

  string  test_name;
  int     attached = 0;
  string  name [0:PARTITIONS-1];
  pins_t  pins [0:PARTITIONS-1];
  longint samples [0:PARTITIONS-1] = '{default: 0};
  logic   reset_seen [0:PARTITIONS-1] = '{default: 1'b0};
  int     pass_cycle [0:PARTITIONS-1] = '{default: -1};      // -1 outside a pass
  longint since_start [0:PARTITIONS-1] = '{default: -1};     // -1 before the first ctl_bp_start
  int     pulses [0:PARTITIONS-1] = '{default: 0};
  logic   frame_pass = 1'b0;   // from a reset or a ctl_frame_start until ctl_idle is high again
  logic   idle_fell = 1'b0;
  longint passes = 0;
  longint compared = 0;
  longint idle_compared = 0;

  initial if (!$value$plusargs("test=%s", test_name)) test_name = "workload";

  task automatic fail(input string reason);
    $display("LOCKSTEP FAIL %s: %s (at %0.1f ns)", test_name, reason, $realtime);
    $finish;
    wait (1'b0);
  endtask

  // PROBE REGISTRATION
  function automatic int attach(input string probe);
    int cut = probe.len() - 1;
    while (cut > 0 && probe[cut] != ".") cut--;
    if (attached < PARTITIONS) name[attached] = probe.substr(0, cut - 1);
    attached++;
    return attached - 1;
  endfunction

  function automatic void sample(input int index, input pins_t now);
    if (index < PARTITIONS) begin
      pins[index] = now;
      samples[index]++;
    end
  endfunction

  // CHECKS
  // The probes sample just after each clk edge, and the checks read the samples at the next one.
  task automatic check();
    logic armed = 1'b1;
    if (attached != PARTITIONS)
      fail($sformatf("check error: %0d dep_partition instances report their pins, not %0d", attached, PARTITIONS));
    for (int i = 1; i < PARTITIONS; i++)
      if (samples[i] != samples[0])
        fail($sformatf("check error: the pins of %s and %s were sampled %0d and %0d times",
                       name[0], name[i], samples[0], samples[i]));
    if (samples[0] == 0) return;

    // nothing is judged before reset has acted
    for (int i = 0; i < PARTITIONS; i++) begin
      if (!pins[i].rst_n) begin
        reset_seen[i] = 1'b1;
        frame_pass = 1'b1;
        idle_fell = 1'b1;
        pass_cycle[i] = -1;
        since_start[i] = -1;
      end
      if (!reset_seen[i] || !pins[i].rst_n) armed = 1'b0;
    end
    if (!armed) return;
    compared++;

    // lockstep
    // While a partition deposits, its ctl_idle follows its own bins. From a reset or a frame
    // start until ctl_idle rises again, the four run the same steps on the same cycles.
    for (int i = 0; i < PARTITIONS; i++) if (pins[i].ctl_frame_start) frame_pass = 1'b1;
    if (frame_pass) idle_compared++;
    for (int i = 1; i < PARTITIONS; i++) begin
      if (frame_pass && pins[i].ctl_idle !== pins[0].ctl_idle)
        fail($sformatf("partitions out of lockstep: ctl_idle is %0b at %s and %0b at %s",
                       pins[0].ctl_idle, name[0], pins[i].ctl_idle, name[i]));
      if (pins[i].psum_valid !== pins[0].psum_valid)
        fail($sformatf("partitions out of lockstep: psum_valid is %0b at %s and %0b at %s",
                       pins[0].psum_valid, name[0], pins[i].psum_valid, name[i]));
    end

    if (frame_pass) begin
      logic all_idle = 1'b1;
      for (int i = 0; i < PARTITIONS; i++) if (!pins[i].ctl_idle) all_idle = 1'b0;
      if (!pins[0].ctl_idle) idle_fell = 1'b1;
      if (all_idle && idle_fell) begin
        frame_pass = 1'b0;
        idle_fell = 1'b0;
      end
    end

    // partial sums of each pass
    for (int i = 0; i < PARTITIONS; i++) begin
      logic due;
      if (pass_cycle[i] >= 0) pass_cycle[i]++;
      if (since_start[i] >= 0) since_start[i]++;
      if (pins[i].ctl_bp_start && pins[i].ctl_conv_done) begin
        if (pass_cycle[i] >= 0)
          fail($sformatf("%s took ctl_bp_start %0d cycles into its backprojection pass", name[i], pass_cycle[i]));
        pass_cycle[i] = 0;
        since_start[i] = 0;
        pulses[i] = 0;
      end
      due = pass_cycle[i] >= PSUM_FIRST && pass_cycle[i] <= PSUM_LAST && (pass_cycle[i] - PSUM_FIRST) % PSUM_STEP == 0;
      if (pins[i].psum_valid && pass_cycle[i] < 0)
        fail($sformatf("%s: psum_valid high outside a backprojection pass, %0d cycles after its last ctl_bp_start",
                       name[i], since_start[i]));
      if (pins[i].psum_valid && !due)
        fail($sformatf("%s: psum_valid high %0d cycles after ctl_bp_start, where no pixel is due", name[i], pass_cycle[i]));
      if (!pins[i].psum_valid && due)
        fail($sformatf("%s: psum_valid low %0d cycles after ctl_bp_start, where pixel %0d is due",
                       name[i], pass_cycle[i], pulses[i]));
      if (due) pulses[i]++;
      if (pass_cycle[i] == PSUM_LAST) begin
        pass_cycle[i] = -1;
        if (i == 0) passes++;
      end
    end
  endtask

  always @(posedge tb.clk) if (attached != 0) check();

  final $display("LOCKSTEP %0d partitions, %0d cycles compared, %0d passes of %0d partial sums, ctl_idle compared in %0d cycles",
                 attached, compared, passes, (PSUM_LAST - PSUM_FIRST) / PSUM_STEP + 1, idle_compared);

endmodule

// PARTITION PIN PROBE
module partition_pins (
  input logic clk,
  input logic rst_n,
  input logic ctl_frame_start,
  input logic ctl_conv_done,
  input logic ctl_bp_start,
  input logic ctl_idle,
  input logic psum_valid
);

  int index;

  initial index = partition_lockstep.attach($sformatf("%m"));

  // A process on the negative edge of a bound instance's clock was never woken in Verilator
  // 5.046, so the pins are sampled 1 ns after the rising edge instead.
  always begin
    @(posedge clk);
    #1;
    partition_lockstep.sample(index, {rst_n, ctl_frame_start, ctl_conv_done, ctl_bp_start, ctl_idle, psum_valid});
  end

endmodule

bind dep_partition partition_pins lockstep_pins (
  .clk             (clk),
  .rst_n           (rst_n),
  .ctl_frame_start (ctl_frame_start),
  .ctl_conv_done   (ctl_conv_done),
  .ctl_bp_start    (ctl_bp_start),
  .ctl_idle        (ctl_idle),
  .psum_valid      (psum_valid)
);
