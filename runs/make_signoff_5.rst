================================================================
Fifth rebuild: the top through the jobs of make signoff (partial)
================================================================

A build of the top alone through the jobs of ``make signoff`` (``scripts/signoff/levels.sh``), on the fourth
rebuild's partition (:doc:`make_signoff_4`), to try the top's changes of this record and the pipeline before a whole
``make signoff`` run. The clone's ``build/`` held copies of that partition's routed database before its ECO, its
final views and GDS, and the SRAM views. The commands are in ``runs/scripts/rebuild5.sh``. The top's sign-off run
did not give a result for five checks (below), and the project's scripts did not run; this is not a sign-off of
the design.

Commits
=======

- 79d3f1e: the top's row segments narrower than 30 um lose their rows (``flow/chofu_dep/rows.tcl``); the top's
  one-corner ECO passes give the functional and scan inputs 0.15 ns of hold room against the sign-off budget's
  reference register (``flow/chofu_dep/eco_one_corner.tcl``). On the fourth rebuild's routed top this took
  ``img_tready`` to ``u_img_readout.img_tvalid`` from +0.01 to -0.14 ns for the ECO to repair (fast corner,
  the ECO's own timing, not sign-off's).
- 4337d36 and a1c8ba9: ``make signoff`` as one pipeline; the spare-cell ECO picks its own pairs
  (``flow/common/eco_spare_pick.tcl``). On the fourth rebuild's top the pick chose ``place9888`` to
  ``spare_32_6``, the pair named there by hand.
- 9c15b6c: the top's detailed route in the flow skips its antenna rounds (``SKIP_ANTENNA_REPAIR_POST_DRT``),
  since the ECO's last pass routes every signal net again with its own antenna repair.

The early views were written at 4337d36, the top's stages at 9c15b6c.

Stages
======

.. list-table::
   :header-rows: 1

   * - job (2026-12-24, UTC)
     - from
     - took
   * - early views from the partition's routed database before its ECO (four threads)
     - 09:35
     - 1 min
   * - top, synthesis to detailed route on the early views, no antenna rounds (ten threads)
     - 09:42
     - 19.5 min (82 min in the fourth rebuild, 50 of them antenna rounds)
   * - top ECO, three passes, and final stage on the final views
     - 10:01
     - 52 min (30 min in the fourth rebuild). The last pass's antenna rounds found 29, 3 and 0 nets; after the
       first, one guides-tiles iteration of detailed routing took 16.7 min on one thread, the same kind of
       iteration that took 24 min in the fourth rebuild's flow route
   * - spare-cell ECO (pick, swap, final stage; eight threads), variant ``spare``
     - 10:53
     - 9 min
   * - top sign-off (twelve jobs)
     - 12:14
     - 23 min, stopped by its own errors (below)

Against the fourth rebuild's order the top took 81 min to the spare variant instead of 123.

Results
=======

- Rows: the floorplan removed 5 row segments narrower than 30 um (the 19.68 um pocket between ``u_part0``,
  ``u_part1`` and ``g_buffer[0]``); spare-cell groups at placement: 67 on the grid, 27 added.
- The ECO's last extraction (``eco_eco3_after.rpt``): setup +0.439 ns at slow, hold +0.120 ns at slow and
  +0.035 ns at fast, no negative slack.
- Spare pick: one SRAM input over 0.55 ns, ``u_img_buffer.g_buffer[0].u_sram.u_macro/A_DIN[56]`` at 0.5622 ns,
  driven by the hold delay cell ``hold11750``; ``spare_83_6`` (``sg13g2_buf_4``, 150 um from it) now drives the
  net; detailed routing left 0 markers.
- Top sign-off (variant ``spare``): 25 checks passed, among them slack (setup +0.439 ns, hold +0.035 ns, the
  run's figures), electrical, clocks, antenna, routing, parasitics, equiv, gatesim, crossings and macros.
  Power, ir, drc, lvs and levels ended in ERROR: ``there is no file build/signoff/dep_partition/report.json``.
  The partition's sign-off run had not been copied into the clone's ``build/`` before the run started, so
  these checks say nothing about the design. The run's figures are not in ``runs/signoff.csv``.
- The project's scripts failed at once for the same cause: the partition's final database and netlist were not
  in the clone's ``build/``. After copying them, two were run again on variant ``spare`` with the fourth
  rebuild's partition:

  - flat timing, func mode at the fast corner only (``FLAT_MODES=func FLAT_CORNERS=fast``): setup +4.179 ns,
    hold +0.012 ns (the fourth rebuild read -0.045 ns here on ``img_tready``); the port budgets of clk counted
    from ``u_part3/u_conv/stage_a_q[41]``. The other five mode and corner sessions were not run;
  - targets: every check passed but one. The top's 29,269 logic cells all stand within 100 um of one of 116
    spare-cell groups (farthest 90.2 um; the fourth rebuild had six at up to 375 um), one spare in use by the
    ECO (``spare_83_6``); the IR sum failed as not measured, since the top's ir check ended in ERROR.

  Scan shift, the four-state check, BIST and the DRC clips were not run on this top.

.. image:: img/chofu_dep_rebuild5_final.png
   :alt: the fifth rebuild's top, variant spare, final stage (make chofu_dep-image IMAGE_STAGE=6_final)

Not done
========

- DRC, LVS, IR, power and levels of this top, flat timing in five of its six sessions, scan shift, the
  four-state check, BIST and the DRC clips: not measured. ``signoff/pending`` keeps the flat timing and targets
  rows, with this record's figures beside the fourth rebuild's.
- A whole ``make signoff`` run from a clean checkout: not run. The pipeline's jobs ran here one at a time; the
  partition's jobs (``partition_route``, ``partition_final``, ``partition_signoff``) did not run at these commits.
