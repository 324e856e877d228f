==================================
Power of every mode, release 1.1
==================================

The requirements size the grid for 1.25 times the power of the backprojection pass, which they take to draw
the most. Sign-off measures that window alone, and it counts each partition with the power of
its own run. We measured the block and each partition in every mode with ``scripts/signoff/power_modes.py``
(``make signoff-power``) on the release 1.1 build: the final netlists of both levels written from their
``6_final.odb``, sign-off's slow SPEF of each level (the partition's at each of ``u_part0`` to ``u_part3``), the
slow Liberty of cells and SRAMs (``slow_1p08V_125C``) and the mode's constraints, in OpenSTA 3.1.0.

Activity comes from Verilator 5.046 runs of both final netlists together with the kit's cell and SRAM models,
at each mode's clocks, dumped as SAIF over the mode's window only:

.. list-table::
   :header-rows: 1

   * - mode
     - run
     - window
   * - deposition
     - ``tb/chofu_tb.sv`` ``+test=workload``
     - first event of frame 3 to its marker, 2,000 events at one per ``evt_clk`` cycle
   * - convolution
     - the same
     - ``ctl_frame_start`` to ``ctl_conv_done`` of frame 3 at ``u_part0``
   * - backprojection
     - the same
     - the held last pixel of image 2 to the first pixel of image 3 (the bench's ``FIGURE bp_start_ns`` and
       ``bp_end_ns``)
   * - bist
     - ``+test=bist``
     - the first March C- of all 20 SRAMs, ``bist_en`` high at ``u_part0``
   * - shift
     - ``scripts/signoff/scan_shift_tb.sv``, every clock at 40 ns
     - 800 shift cycles after the longest chain (930 flops) has filled with the random pattern
   * - idle
     - ``+test=power_idle``, a case that the script writes: reset, then clocks only
     - 40 us from 1 us after ``ctl_idle`` rises

The bench finds each window itself (``scripts/signoff/power_window.sv``), so each window's run starts at once.
A full workload run beside them checks the bench and the windows. It ended ``BENCH PASS`` with all four images
matching the model, and printed ``FIGURE bp_start_ns 1171505`` and ``bp_end_ns 1335605``, the window of
sign-off's own workload run with the bench of commit 090277d; the dump ran over the same 1,171,505 to
1,335,605 ns.

Results
=======

The figures are from one complete invocation on the release 1.1 build (a copy of that build's results and
sign-off runs), at commit 4d2e03d (runs) and commit 05f8323 (power, with the fix of the shift check): ``make
signoff-power-runs`` made the benches and the runs, and ``make signoff-power`` reused them and took the power.
Every pin of the 611,497 got its activity from the run in every mode, and the run's ``clk`` and ``evt_clk``
periods, read from each activity file, lie within 0.3% of the mode's constraints.

.. list-table:: Power in mW at slow_1p08V_125C
   :header-rows: 1

   * - mode
     - window (ns)
     - block
     - internal
     - switching
     - leakage
     - clock
     - macro
     - u_part0
     - u_part1
     - u_part2
     - u_part3
   * - deposition
     - 946,498-971,498
     - 58.59
     - 44.01
     - 14.33
     - 0.256
     - 26.95
     - 7.02
     - 6.51
     - 6.31
     - 6.46
     - 6.46
   * - convolution
     - 971,785-1,053,825
     - 68.94
     - 56.02
     - 12.67
     - 0.255
     - 35.88
     - 7.90
     - 12.50
     - 12.50
     - 12.50
     - 12.50
   * - backprojection
     - 1,171,505-1,335,605
     - 161.25
     - 143.07
     - 17.92
     - 0.254
     - 40.78
     - 86.19
     - 35.83
     - 34.66
     - 34.67
     - 35.84
   * - bist
     - 70,705-173,145
     - 173.17
     - 161.81
     - 11.11
     - 0.254
     - 29.70
     - 124.64
     - 34.01
     - 34.01
     - 34.01
     - 34.01
   * - shift
     - 37,220-69,220
     - 80.37
     - 59.66
     - 20.45
     - 0.260
     - 16.95
     - 21.03
     - 15.40
     - 16.03
     - 15.56
     - 15.60
   * - idle
     - 12,285-52,285
     - 40.50
     - 32.00
     - 8.25
     - 0.252
     - 25.47
     - 0.10
     - 5.39
     - 5.39
     - 5.39
     - 5.39

Clock and macro are OpenSTA's groups over the whole block; the partition columns are each instance's total.

- Memory BIST draws the most: 173.17 mW, 7.4% above the backprojection pass (161.25 mW), because the march
  runs all 20 SRAMs in every cycle (macro group 124.64 mW against 86.19 mW). The script's ranking against
  backprojection reads ``bist +7.4%, shift -50.2%, convolution -57.2%, deposition -63.7%, idle -74.9%``.
- In backprojection the partitions differ by 3.4% (``u_part1`` and ``u_part2`` lowest), since their views hold
  different counts. In BIST they are equal.
- The deposition window also holds the readout of image 2 for its first 20 us: that image's first pixel left
  about 926 us into the run, and its pixels stream at one a cycle. This is the normal overlap of a frame's
  deposition with the readout of the image before it.

Against sign-off
================

Sign-off's power check gives 163.59 mW for the block and 35.83 mW for the partition over the same window. Its
block figure is the top's own cells and SRAMs plus four times the partition run's figure, and the partition
run takes its activity at one partition. The script compares like with like:

.. code-block:: text

   PASS  backprojection, top without its partitions: 20.25 mW against sign-off's 20.26 mW (-0.1%, at most 2%)
   PASS  backprojection, partition: u_part0 35.83 mW against the partition's sign-off run 35.83 mW (-0.0%, at
         most 2%); the four read 35.83, 34.66, 34.67, 35.84
   info  backprojection block 161.25 mW; with each partition at sign-off's own 35.83 mW, as sign-off counts it,
         163.58 mW against 163.59 mW

The block's 1.4% below sign-off comes from the partitions alone: ours are each measured (141.00 mW together),
while sign-off counts one partition's figure four times (143.33 mW).

Static drop at the BIST activity
================================

Because BIST draws more, and draws it in other places (the top's six SRAMs stand in the spine), the drop
cannot be scaled from the backprojection figure. ``make signoff-ir-mode`` (``scripts/signoff/ir_mode.py``)
takes the per-instance power of the worst mode from the power script and solves each level and rail with
OpenROAD's PDNSim on its final database: the top fed at the twelve feeds' edge ends as sign-off's configuration
gives them (a 30 x 30 um box at each), the partition over its own pins, and every layer's resistance from the
technology LEF. Every cell with a signal pin in each database was found in the table.

.. list-table:: Worst static drop, slow corner, 1.08 V
   :header-rows: 1

   * - level
     - power (mW)
     - VDD
     - VSS
     - share
   * - top, BIST
     - 173.18 in all
     - 0.687% at ``delaybuf_32_clk`` (1,315.92, 1,715.61)
     - 0.555% at ``delaybuf_27_clk`` (1,315.92, 1,727.07)
     - 0.8%
   * - partition, BIST (``u_part1``)
     - 34.01
     - 0.057% (1,090.32, 831.09)
     - 0.059% (1,102.32, 828.21)
     - 0.2%
   * - top, backprojection
     - 161.27 in all
     - 0.609%, same buffer
     - 0.466%, same buffer
     - 0.8%
   * - partition, backprojection (``u_part3``)
     - 35.84
     - 0.067%, same buffer
     - 0.078%, same buffer
     - 0.2%

At the BIST activity the two levels add up to 0.745% (VDD) and 0.614% (VSS) at the measured power, 0.931% and
0.768% at 1.25 times it (the script adds the unrounded drops), against the block's 1.0% and 1.25% and the limit's 2%. No change to the grid is
needed. At the backprojection activity the same analysis lands on sign-off's worst points and reads 0.609%
(VDD) at the top for 161.27 mW, where sign-off reads 0.612% for 163.59 mW, and the partition's 0.067% and
0.078% exactly, which we take as the check that the two analyses agree.

Feed currents
=============

The current in each feed is read where the feed is still a plain TopMetal2 wire, 40 um inside the die edge,
from the segment currents of the analysis (``scripts/signoff/feed_currents.py`` for sign-off's own
``ir/NET.current.csv``; the same code inside ``ir_mode.py``). Each rail's six feeds add up to the rail current
from the power within 0.1%.

.. list-table:: mA in each feed (x in um)
   :header-rows: 1

   * - rail
     - edge
     - feed x
     - BIST (own analysis)
     - backprojection (sign-off)
   * - VDD
     - south
     - 549.8
     - 23.97
     - 22.84
   * - VDD
     - south
     - 1,699.4
     - 23.81
     - 22.62
   * - VDD
     - south
     - 2,849.0
     - 24.66
     - 23.34
   * - VDD
     - north
     - 549.8
     - 24.77
     - 23.45
   * - VDD
     - north
     - 1,699.4
     - 29.60
     - 27.82
   * - VDD
     - north
     - 2,849.0
     - 33.54
     - 31.41
   * - VSS
     - south
     - 599.8
     - 30.94
     - 29.24
   * - VSS
     - south
     - 1,749.4
     - 21.98
     - 20.78
   * - VSS
     - south
     - 2,899.0
     - 26.47
     - 25.02
   * - VSS
     - north
     - 599.8
     - 34.22
     - 32.32
   * - VSS
     - north
     - 1,749.4
     - 21.29
     - 20.10
   * - VSS
     - north
     - 2,899.0
     - 25.45
     - 24.02

The BIST feeds carry 160.4 mA (VDD) and 160.3 mA (VSS) against 160.3 mA from 173.18 mW at 1.08 V, and sign-off's
151.5 mA a rail against 151.5 mA from its 163.59 mW.

Review and fixes
================

A reviewer with no part in the scripts read them and the development runs' files and reported nine faults
with their cases, none serious. All were fixed before the invocation above (commits 4a493e7 and 4d2e03d):

- A run was reused with changed bench cases, which the bench reads at run time: the cases' dates and sizes now
  join each run's stamp.
- A stale table of the worst mode could reach the drop analysis: it is removed at the start and written only
  when all six modes have a figure, and ``ir_mode.py`` fails on any database cell with a signal pin that the
  table lacks.
- 95% of pins with activity from the run let an error of about 10% through: the first development invocation,
  at 92.3%, put deposition 16% and shift 5% high. The bar is now 99.9%.
- The clock tree takes its activity from the SDC, not from the run, in OpenSTA: each run's clock periods are
  now read from its activity file and held to the mode's SDC.
- Smaller ones: the window agreement allowed exactly 1 ns, the comparison with sign-off took the block and
  ``u_part0`` within 5%, feed segments ending on the cut line were missed, and the drop analysis took a fixed
  die height.

Two more faults were found on the way. The kit model copies were written again at each invocation, so the
power session would have built both benches again (about 17 minutes each) and made every run again instead of
reusing them; they are now written only when their text changes (commit 4d2e03d). The full shift run and the
shift window's run shared a key, so the check read the window run's output, which ends before the chains are
compared, and failed with 0 of 20 chains (commit 05f8323). The full run itself had shifted all 20.

Tail of make signoff on the same build
======================================

The end of ``make signoff`` was run on another copy of the release 1.1 build, as ``scripts/signoff/levels.sh``
orders it from the top's sign-off run on: the sign-off run with the scan shift, four-state and BIST
simulations and the power runs beside it, then the power, the drop of the worst mode, flat timing, the
lockstep check, the feed currents, the targets and the hand-off views. It started at commit 881c556. The first
power-runs job was stopped at 21:46 UTC to take the kit-model fix of commit 4d2e03d and started again; that
second job failed its shift check with the shared key above, and the later jobs ran at commit 05f8323, so
the driver ended with status 1 for those two jobs alone.

.. code-block:: text

   2026-12-25T22:49:12Z done  top_signoff        SIGNOFF PASS chofu_dep: 31 passed (record 23 of 23)
   2026-12-25T22:51:19Z done  script_power        26 passed, 0 failed (every run reused)
   2026-12-25T22:51:59Z done  script_ir-mode      22 passed, 0 failed
   2026-12-25T22:56:44Z done  script_flat-sta     6 passed, 0 failed in each of the six sessions
   2026-12-25T22:59:00Z done  script_lockstep     PASS: 38 passes checked (top and partition builds)
   2026-12-25T22:59:05Z done  script_feeds        15 passed, 0 failed
   2026-12-25T22:59:09Z done  script_targets      18 passed, 0 failed
   2026-12-25T23:01:07Z done  handoff

The sign-off run took 87 minutes and the power runs 47 minutes beside it, so the new jobs add about 4
minutes after it (power and drop beside flat timing). The figures of every script equal those above. The
partition's sign-off run was release 1.1's own, whose gate-level build names that release's clone, so that path
was linked to this clone for the lockstep check.

What was run and what was not
=============================

- Run: ``make signoff-power-runs`` and ``make signoff-power`` (26 passed, 0 failed), ``make signoff-ir-mode``
  (22 passed), ``make signoff-feeds`` (15 passed) and ``make signoff-targets`` (18 passed) on a copy of the
  release 1.1 build; the drop analysis once more on the backprojection table. The runs took 84 s (shift) to
  2,980 s (the backprojection window's run), each power session about 66 s.
- Not run here: ``make signoff`` as a whole with these jobs from an empty build. The release 1.2 build ran it
  and read the figures of this record (:doc:`release_1_2`).
- Glitches are not counted, because the runs have no cell delays.
- The first sample of a dump counts one transition for every bit that is high at the window's start.
- The bist window's run stops at the end of the first march, so the rest of the ``bist`` case does not run
  there. The full workload run ended ``BENCH PASS`` with all four images matching the model and
  ``frame_cycles`` 24,643; the full shift run shifted its pattern through all 20 chains.
- The partitions' own clock and macro groups are not split out, since ``report_power -instances`` gives only
  internal, switching and leakage power.
- The drop is static, with ideal sources at the feeds' edge ends. No dynamic drop was computed, although the
  BIST march switches every SRAM in the same cycle.
