=============================================================
Fourth rebuild: both levels from a clean checkout, top early
=============================================================

The machine had been replaced, and no build of earlier runs was left. This record covers a fourth build of
both levels from a clean clone, with the top started before the partition's ECO had ended, a metal-only
spare-cell ECO on the top's routed database, and a whole sign-off run of each level. The commands of the run,
in the order they ran, are in ``runs/scripts/rebuild4.sh``; they ran as separate background jobs.

Commits
=======

- The partition ran at commit 7d515ee (the flow of the third rebuild, :doc:`make_signoff_3`).
- The top's stages ran at commit d95f705, which changes the top's ECO only:

  - its one-corner passes repair hold between ``cfg_clk`` and ``clk``/``axil_aclk`` with 0.13 ns of hold
    uncertainty on those clock pairs instead of 0.05 ns (``flow/chofu_dep/eco_one_corner.tcl``). Only these
    passes time those crossings; the last pass, which loads both corners, leaves them alone and then routes
    every net again, and in the third rebuild that reroute took one such path from the fast pass's margin to
    -0.006 ns at sign-off;
  - its spare-cell coverage (``flow/chofu_dep/spare_coverage.tcl``) also brings every point of every row
    within 100 um of a group, since the last pass repairs again after the coverage has run (in the third
    rebuild ``wire12309`` stood 297 um from every group).

- The spare-cell ECO stage (``flow/common/eco_spare.tcl``, ``make chofu_dep-eco-spare``) is commit d533c80.

The top early
=============

``make signoff`` runs the top only once the partition's ECO, final stage and views are done. Here the top's
stages up to detailed routing read timing views and the abstract written from the partition's routed
database before its ECO (``5_route_pre_eco.odb``, extracted with the flow's OpenRCX rules, variant
``early``), and started while the partition's ECO ran. Before the top's ECO, the partition's final views were
copied into that folder with the early files' dates, so that make kept the top's earlier stages, and the
top's three ECO passes and final stage read the final views. The abstract (LEF) is the same file in both. The
partition's clock latency in the two views differs by 7 ps at fast and 16 ps at slow (0.808 against 0.815 ns,
0.955 against 0.972 ns, earliest sink), so the top's clock tree was balanced against views within 16 ps of the
final ones.

.. list-table::
   :header-rows: 1

   * - stage (2026-12-24, UTC)
     - from
     - took
   * - partition, synthesis to detailed route (ten threads)
     - 03:01
     - 33 min
   * - partition ECO (one two-corner pass; 58 and 2 hold buffers; 29 diodes after taking out 716 decap and
       filler cells round 31 failing pins)
     - 03:34
     - 36 min
   * - partition final stage with the fill, then its views (one corner a session)
     - 04:10
     - 5 min
   * - early views from the partition's routed database
     - 03:41
     - 1 min
   * - top, synthesis to global route (ten threads, early views)
     - 03:42
     - 9 min
   * - top, detailed route with the flow's antenna rounds
     - 03:51
     - 73 min
   * - partition sign-off (four jobs, beside the top)
     - 04:22
     - 27 min
   * - top ECO, three passes (final views)
     - 05:05
     - 26 min
   * - top final stage with the fill
     - 05:31
     - 4 min
   * - spare-cell ECO on the top (eight threads) and its final stage again (variant ``spare1``)
     - 05:42
     - 10 min
   * - top sign-off (twelve jobs)
     - 05:59
     - 141 min

The top's detailed route again spent long in the rounds after antenna repair: the first reroute's fourth
iteration took 24 minutes with 94 violations left, then 0; one net kept an antenna fault through three rounds
and cleared in the fifth.

Partition
=========

The partition's sign-off run (``build/signoff/dep_partition``, with ``--record``) ended ``SIGNOFF PASS
dep_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``: setup +0.038 ns, hold
+0.012 ns, 35.83 mW, 529,930 um2 of cells, 1.537 m of wire, the same figures as the third rebuild's
partition, so the flow repeated exactly at the same thread count. Its drc (1,321 s) and LVS passed with the
fill. The figures are the partition's rows of ``runs/signoff.csv``.

Top
===

ECO
---

The top's ECO passes read, in their own extraction:

.. list-table::
   :header-rows: 1

   * - pass
     - corners
     - hold buffers
     - after
   * - 1
     - slow
     - 120 (133 endpoints)
     - -
   * - 2
     - fast
     - 58 (111 endpoints)
     - -
   * - 3, routed and extracted
     - both
     - none needed
     - setup +0.680 ns, hold +0.093 ns slow and +0.047 ns fast

Spare-cell coverage added 10, 3 and 1 groups at uncovered cells in the three passes and one group on an
uncovered row, 121 groups in all. The last pass's repair at global route then added 245 buffers.

A whole sign-off run of this top (``base``) was started at 05:35 and stopped after 16 checks: its electrical
check failed on one pin,

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 157 s
         fail slew/func/slow_1p08V_125C: 1 pins over; worst u_img_buffer.g_buffer[0].u_sram.u_macro/A_DIN[48]
              0.6159 ns (at most 0.5952)
         (the same pin in shift and bist)

while slack, clocks, antenna, routing and the others run by then passed. The pin's net ``net9887`` ran 350 um
from ``place9888`` (``sg13g2_buf_2``) to the SRAM's ``A_DIN[48]`` and ``place9887``. The ECO's own SRAM-pin
repair works to 0.5 ns, but its last pass upsizes on global-route estimates only, and the estimate read this
pin under the limit.

Spare-cell ECO
--------------

``make chofu_dep-eco-spare FLOW_VARIANT=spare1`` copied ``base`` with its dates, put the spare
``spare_32_6`` (``sg13g2_buf_4``, 66 um from ``place9888``, on the way to the SRAM) in front of
``place9888`` (the driver now drives the spare alone, and the spare drives ``net9887``), destroyed the wires of
the two changed nets and of the spare's tie net, and routed them by incremental global routing and a detailed
route: 0 markers, no antenna fault, no cell moved. The final stage and the fill ran again. A sign-off run
limited to electrical, slack and clocks (``build/signoff/chofu_dep_spare1_quick``) then passed all three:
setup +0.680 ns, hold +0.047 ns, every SRAM pin within its slew limit.

Whole sign-off run
------------------

The whole sign-off run of ``spare1`` (``build/signoff/chofu_dep_spare1``, twelve jobs, with ``--record``,
05:59 to 08:20 UTC) ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6160 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS chofu_dep: 30 passed; not applicable: frozen, rebuilt, faults, record

Every check passed: lock, design, size, placement, antenna, bench, parasitics, grid, electrical, structure,
corners, slack, equiv, crossings, coverage, clocks, constrained, exceptions, sdc, macros, gatesim, power, ir,
routing, rtl, mutants, lvs, drc (every density rule with the fill), levels and goals. Setup +0.680 ns (slow,
``u_evt_arith.s3_sin_q[5]`` to ``s4_sin_mx_lo_q[22]``), hold +0.047 ns (fast, ``u_cfg_regs.part_wdata[0]`` to
``u_evt_arith.g_rot[4].word_q[6]``), 163.64 mW, 516,101 um2 of top cells, 2.167 m of wire. These are the top's
rows of ``runs/signoff.csv``. The partition's run above and this one are the first pair of whole runs on one
build in which both levels end SIGNOFF PASS.

The ECO's own report lists 73 output pins over its own 270 fF limit (worst 0.42 pF on the clock buffer
``clkbuf_6_27_0_clk_regs/X``). Neither Liberty nor the SDC sets a limit on those outputs, so sign-off's
electrical check, which judges those limits, reads none; its slew and clock-slew items pass. This explains the
third rebuild's "84 pins over" note; the pins were left as they are.

Own scripts
===========

On ``spare1`` with the partition ``base`` (``build/signoff_scripts_spare1``; scan shift, four-state check,
BIST and flat timing ran beside the sign-off run, once its parasitics were written):

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - scan shift, every chain of both levels
     - 56 of 56 checks pass
   * - four-state reset check
     - 34 of 34 pass
   * - March C- on all 20 SRAMs at once
     - 7 of 7 pass
   * - flat timing, func, shift and bist, slow and fast
     - setup passes everywhere (+0.680 ns worst, slow); hold +0.022 ns at slow; hold -0.045 ns at fast in each
       mode, on ``img_tready`` to ``u_img_readout.img_tvalid``: the flat session's port budget counts from a
       partition register (``u_part1/u_backproj/blend_diff_q[24]``, input at 1.716 ns, capture clock at
       2.118 ns), sign-off's from ``u_img_readout.count_q[1]``, under which the path passes
   * - targets
     - 15 of 16 pass; the IR sum of both levels 0.544% (partition 0.078%, top 0.466%) against 1.6%; fails: six
       repair buffers of the top (``wire12456``, ``wire12422``, ``wire12415``, ``wire12403`` and two more,
       ``sg13g2_buf_8``) up to 375 um from the nearest of 121 spare-cell groups
   * - DRC clips
     - passes: no marker in the 10 DRC reports of the top's sign-off run, so nothing to clip

The six far buffers stand in a pocket of two rows, 19.68 um wide (x 1714.56 to 1734.24 um, y 1738.8 to
1746.36 um), between ``u_part0``, ``u_part1`` and the image buffer's SRAM ``g_buffer[0]``, whose nearest other
rows lie on the SRAM's far side. The coverage's row pass did add a group for that pocket in the ECO's second
pass, but a group (ten cells and two ties) does not fit in it, and legalization moved it to the SRAM's south
side (``spare_120`` at 1721, 1372 um, 368 um away); the last pass's repair then put the four ``buf_8`` there.
A fix would keep cells out of such pockets or give them a smaller group; it was not made, since it needs
another build of the top.

Pictures
========

The top, ``spare1``, final (database view; the Activ and metal fill are in the GDS only):

.. image:: img/chofu_dep_rebuild4_final.png
   :width: 700

The partition, final:

.. image:: img/dep_partition_rebuild4_final.png
   :width: 700
