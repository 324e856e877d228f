==================================
Power of every mode, release 1.1
==================================

The specification sizes the grid for 1.25 times the power of the backprojection pass, the mode that was
expected to draw the most. Sign-off measures that window alone, and it counts each partition with the power of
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
matching the model, and printed ``FIGURE bp_start_ns 1171506`` and ``bp_end_ns 1335606``, the window of
sign-off's own workload run; the dump ran from 1,171,505 to 1,335,605 ns at the clock edges.

Results
=======

.. list-table:: Power in mW at slow_1p08V_125C (first invocation, see below)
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
     - 67.87
     - 47.72
     - 19.89
     - 0.256
     - 26.95
     - 7.02
     - 6.52
     - 6.32
     - 6.47
     - 6.47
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
     - 161.26
     - 143.07
     - 17.93
     - 0.254
     - 40.78
     - 86.19
     - 35.83
     - 34.66
     - 34.67
     - 35.85
   * - bist
     - 70,705-173,145
     - 172.91
     - 161.71
     - 10.94
     - 0.254
     - 29.70
     - 124.64
     - 33.95
     - 33.95
     - 33.95
     - 33.95
   * - shift
     - 37,220-69,220
     - 84.50
     - 61.34
     - 22.90
     - 0.260
     - 16.95
     - 21.03
     - 15.43
     - 16.06
     - 15.59
     - 15.63
   * - idle
     - 12,285-52,285
     - 40.50
     - 32.00
     - 8.24
     - 0.252
     - 25.47
     - 0.10
     - 5.39
     - 5.39
     - 5.39
     - 5.39

Clock and macro are OpenSTA's groups over the whole block. The partition columns are each instance's total.

- The memory BIST draws the most: 172.91 mW, 7.2% above the backprojection pass (161.26 mW), because the march
  runs all 20 SRAMs in every cycle (macro group 124.64 mW against 86.19 mW). It stays below the 1.25 times
  backprojection (201.6 mW) that the grid is sized for, with 14% to spare.
- In backprojection the partitions differ by 3.4% (u_part1 and u_part2 lowest), since their views hold
  different counts. In deposition they differ by 3%, following the events' directions.

These figures come from the script's first complete invocation, whose benches were built without
``--trace-underscore``. Verilator then leaves out of its trace every cell that Yosys named with a leading
underscore, so only 92.3% of the 611,497 pins got activity from the run (76,251 from the SAIF, 487,880 from the
activity commands for cells named after a flattened hierarchy and from annotated pins on the same net), and
OpenSTA propagated activity to the other 47,366 from their inputs. The script's 95% check fails on them. The
benches were then built again with ``--trace-underscore`` (commit 8e4f18f), and every pin got its activity from
the run. Five modes finished in that second invocation before this record was written:

.. list-table:: Second invocation, 611,497 of 611,497 pins annotated (mW)
   :header-rows: 1

   * - mode
     - block
     - internal
     - switching
     - leakage
     - clock
     - macro
     - each partition
     - first invocation
   * - deposition
     - 58.59
     - 44.01
     - 14.33
     - 0.256
     - 26.95
     - 7.02
     - 6.31 to 6.51
     - 67.87
   * - convolution
     - 68.94
     - 56.02
     - 12.67
     - 0.255
     - 35.88
     - 7.90
     - 12.50
     - 68.94
   * - bist
     - 173.17
     - 161.81
     - 11.11
     - 0.254
     - 29.70
     - 124.65
     - 34.01
     - 172.91
   * - shift
     - 80.37
     - 59.66
     - 20.45
     - 0.260
     - 16.95
     - 21.03
     - 15.40 to 16.03
     - 84.50
   * - idle
     - 40.50
     - 32.00
     - 8.25
     - 0.252
     - 25.47
     - 0.10
     - 5.39
     - 40.50

The propagated estimates of the first invocation were 16% high in deposition (the top's event arithmetic is
mostly named by Yosys) and 5% in shift, and within 0.2% in the other modes. The backprojection window had not
finished again (about 45 minutes of simulation), so its figures above, and the comparison with sign-off below,
still rest on 92.3% of the pins. Bist stays the worst mode, 7.4% above that backprojection figure. The per-instance table of the bist window from the second
invocation is ``build/signoff_scripts_dev/power_modes/instances_worst.tsv`` (196,628 leaf cells).

Against sign-off
================

Sign-off's power check gives 163.59 mW for the block and 35.83 mW for the partition over the same window. Its
block figure is the top's own cells and SRAMs (20.26 mW) plus four times the partition run's 35.83 mW, and the
partition run takes its activity at ``u_part3``. Like with like, from the first invocation:

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
     - own
     - difference
   * - partition, at u_part3
     - 35.83
     - 35.85
     - +0.1%
   * - partition, at u_part0
     - 35.83
     - 35.83
     - 0.0%
   * - top without the partitions
     - 20.26
     - 20.25
     - 0.0%
   * - block
     - 163.59
     - 161.26
     - -1.4%

The whole difference at the block comes from the partitions: ours are each measured (141.01 mW together), while
sign-off repeats u_part3's figure four times (143.33 mW). With each partition at 35.83 mW our block would read
163.58 mW.

What was run and what was not
=============================

- The first invocation is ``make signoff-power`` at commit fb72869 (log
  ``build/signoff_scripts/power_modes.log``), stopped after its simulations because its SAIF files could not be
  read; the dumps were then taken through the handling of commits 74d0258 and c3a9ffd and the power sessions of
  ``scripts/signoff/power_modes.tcl`` by a short driver. The second is ``make signoff-power
  SIGNOFF_SCRIPTS_LOGS=build/signoff_scripts_dev POWER_JOBS=6`` at commit 8e4f18f, stopped in its workload
  runs; its deposition, convolution, bist, shift and idle dumps went through the same driver. No invocation has yet ended with the
  script's own table and PASS and FAIL lines.
- Glitches are not counted, because the runs have no cell delays.
- The first sample of a dump counts one transition for every bit that is high at the window's start.
- The bist window's run stops at the end of the first march, so the rest of the ``bist`` case did not run there.
  The full workload run ended ``BENCH PASS``; the shift run shifted its pattern through all 20 chains.
- The partitions' own clock and macro groups are not split out, since ``report_power -instances`` gives only
  internal, switching and leakage power.
