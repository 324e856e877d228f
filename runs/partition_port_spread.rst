=================================================
Partition port registers: the spread of rebuild 7
=================================================

Sign-off of ``dep_partition`` in the seventh rebuild (:doc:`make_signoff_7`) reads the port registers' clock
arrival at up to 0.374 ns from the mean at the slow corner (``u_deposit/bank_wen[1]`` at 2.394 ns against
2.020 ns), inside the specification's 500 ps. We traced it in the build's databases, from the tree stage to the
final one, with the platform's slow Liberty, sign-off's slow SPEF for the routed stages, ``func.sdc`` and
propagated clocks. With derates at 1.0 every register's arrival equals sign-off's figure within 0.1 ps. No flow
stage was run.

Cause
=====

Sign-off counts 656 port registers: the 650 that ``rst_n`` reaches through recovery and removal, so every
asynchronously reset register, and six bank read registers. The late ones hang on shallow gated branches that
the tree builder's latency balancing padded with delay buffers ("inserted 67 delay buffers" in the tree stage's
log). ``u_core_gate`` (``core_clk``, 49 registers) and the two step-clock gates have two buffer levels behind
the gate, where the engine trees have six. Eight ``sg13g2_buf_8`` delay buffers stand ahead of them, about
0.10 ns each in the timer, 0.93 ns in all on the path of ``bank_wen[1]``. Its path passes 14 cells against 11.1
for the mean register and is shorter in wire (973 um against 1,137 um), so depth, not distance, makes it late.

.. list-table::
   :header-rows: 1

   * - branch
     - registers
     - of them port registers
     - from the mean at the tree stage (ns)
     - at global route
     - final
   * - ``u_core_gate``
     - 49
     - 49
     - +0.311
     - +0.309
     - +0.374
   * - ``u_conv/u_step_gate``
     - 15
     - 15
     - +0.274
     - +0.272
     - +0.351
   * - ``u_backproj/u_step_gate``
     - 16
     - 16
     - +0.243
     - +0.275
     - +0.298
   * - ungated ``clk_regs`` (12 delay buffers)
     - 153
     - 153
     - +0.210
     - +0.246
     - +0.245
   * - ``u_view_regs/u_regs_gate``
     - 384
     - 384
     - -0.053
     - -0.093
     - -0.054
   * - engine trees of ``u_conv`` and ``u_backproj``
     - 1,168
     - 33
     - 
     - 
     - -0.05 to -0.10 (branch means)

The worst figure is 0.311 ns right after the tree and 0.309 ns at global route. Detailed routing raised it to
0.374 ns: the root buffer's output came 0.066 ns later, which the engine trees' routed stages gave back while
the padded branches did not, so the mean moved by 2 ps. The repair after the tree changed no clock path, the
global-route hold repair only moved 17 ``clk_regs`` tree cells by up to 24 um, and the ECO's four clock-buffer
twins sit on pipe-gate branches without port registers.

The clock tree run's 0.131 ns (:doc:`clock_tree_power`) counts another set: ``runs/scripts/clock_tree_report.tcl``
leaves out ``rst_n`` and so sees only the 141 registers at the functional ports. On this build that set reads
0.246 ns at global route and 0.245 ns final, and that run was made on release 1.2's RTL, which had no core gate.

A trim of the balancing buffers
===============================

We tried the simplest fix at the tree stage, on release 1.4's ``4_1_cts.odb`` (equal to the seventh rebuild's),
without writing a database: ``runs/scripts/port_spread_trim.tcl`` bypasses a delay buffer wherever every
register behind it lies more than 0.10 ns (one buffer) after the mean, the latest first, and times the tree
again after each bypass with placement parasitics, the platform's slow Liberty and derates at 1.0. The port
registers are sign-off's 656, from the ``port_register`` rows of its timing folder. It does not cure the spread:

.. code-block:: text

   before: registers 2569, mean 1.979, port-register spread 0.311 (u_deposit/queue_count_q[6]$_DFFE_PN0P_)
   round 0: bypassed delaybuf_42_clk (16 registers behind), earliest register 0.273 after the mean; now mean 1.978, spread 0.311
   round 1: bypassed delaybuf_46_clk (32 registers behind), earliest register 0.236 after the mean; now mean 1.974, spread 0.286
   round 2: bypassed delaybuf_43_clk (16 registers behind), earliest register 0.171 after the mean; now mean 1.973, spread 0.286
   round 3: bypassed delaybuf_55_clk (153 registers behind), earliest register 0.126 after the mean; now mean 1.703, spread 0.290
   after: 4 removed, registers 2569, mean 1.703, port-register spread 0.290 (u_deposit/queue_count_q[6]$_DFFE_PN0P_)

The buffers ahead of ``core_clk`` (``delaybuf_47_clk`` and ``delaybuf_48_clk``) also feed 216 registers, the
earliest 0.235 ns after the mean before the trim. They were not picked in any round, and we did not trace their
figures round by round. Bypassing the head of the ``clk_regs`` chain moved the mean of all registers by 0.27 ns,
which the 153 registers behind it cannot explain; we did not find out why. A fix therefore needs the late
branches rebalanced as a whole (their gates moved to an earlier tap, or the balancing told to leave them),
and was not made. The tree builder's ``-delay_buffer_derate`` and ``-no_insertion_delay`` were not tried. The
clock tree report script should also count the registers that ``rst_n`` reaches, as sign-off does.

Not checked
===========

Why the balancing overshoots on these branches, why the root buffer's delay rose at routing, the typical and
fast corners, and which port reaches the six bank read registers.
