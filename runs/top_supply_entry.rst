=================================================
Supply entry: the top rebuilt on its new taps
=================================================

Release 1.0 put each rail's six TopMetal2 taps on the outermost straps over the partitions, 51 to 91 um inside
the outline and behind TopMetal2 straps of the other rail, and its abstract obstructed TopMetal2 over the whole
outline. TopMetal2 is the kit's top metal, so no chip feed could reach a tap (design review, SE-1). Commit
0e866ff replaces the taps with feeds from the die edges (Chofu-DEP specification, section Supply entry):

- the four TopMetal2 margin straps between the partition rows and the north and south edges are removed, with
  their TopVia2 cuts;
- each tap is a 30 um wide TopMetal2 feed from the die edge to its rail's outermost strap over the partitions,
  and the whole feed is the block pin;
- the VSS strap that a VDD feed crosses is cut 5 um either side of it, with the TopVia2 cuts under the gap;
- the abstract opens TopMetal2 over each pin and 4 um either side (commit 9cbaa5e, after the review's SE-2),
  and ``make handoff`` checks it with ``scripts/lef_supply_access.py``;
- sign-off's IR sources move to the feeds' edge ends.

The partition, the RTL, the constraints and the clocking are those of release 1.0. This record covers the
whole top built again at commit 9cbaa5e, from synthesis through its ECO, final and spare-cell stages, its whole
sign-off run with ``--record``, the project's scripts and ``make handoff``.

Commands
========

The release 1.0 build folder was copied, and every stage and result of the top was removed from the copy. The
partition's stages, views and sign-off run are the release build's.

.. code-block:: sh

   cp -a <release 1.0 build> <copy>
   git clone <checkout> r11 && cd r11             # commit 9cbaa5e
   ln -s <copy> build
   runs/scripts/supply_entry.sh

Stages
======

.. list-table::
   :header-rows: 1

   * - job (2026-12-25, UTC)
     - from
     - took
   * - ``early_views``: the partition's views before its ECO, again, since the release build's ``top_final``
       had copied the final views over them (four threads)
     - 13:12
     - 50 s
   * - ``top_route``: top, synthesis to detailed route on the early views (ten threads)
     - 13:13
     - 21 min
   * - ``top_final``: top ECO, three passes with the edge-diode step, final stage with the fill (ten threads)
     - 13:34
     - 34 min
   * - ``top_spare``: spare-cell pick (eight threads)
     - 14:08
     - 10 s
   * - scan shift, four-state check, BIST (beside the top's sign-off run)
     - 14:08
     - 7 min
   * - ``top_signoff``: top sign-off run, variant ``base``, ``--record`` (twelve jobs)
     - 14:08
     - 108 min (drc 6,464 s)
   * - flat timing (six sessions), targets, ``make handoff``
     - 15:56
     - 12 min

The sign-off run shared the machine with the release 1.1 build from 14:41 on, and its DRC took longer than in
the release 1.0 build.

Supply entry
============

The pdn stage's log (``2_4_floorplan_pdn.log``):

.. code-block:: text

   Supply entry: 4 TopMetal2 margin straps removed
   Supply entry: VSS strap at y 56.28 cut from x 529.80 to 569.80 for the VDD feed
   Supply pin VDD south on TopMetal2, x 534.80 to 564.80, y 0.00 to 91.28 um
   Supply entry: VSS strap at y 2906.28 cut from x 529.80 to 569.80 for the VDD feed
   Supply pin VDD north on TopMetal2, x 534.80 to 564.80, y 2881.28 to 2967.30 um
   ...
   Supply pin VSS south on TopMetal2, x 584.80 to 614.80, y 0.00 to 66.28 um
   Supply pin VSS north on TopMetal2, x 584.80 to 614.80, y 2906.28 to 2967.30 um

.. list-table::
   :header-rows: 1

   * - 
     - release 1.0
     - this run
   * - VDD taps
     - 20 x 10 um at y = 81.28 to 91.28 and 2,881.28 to 2,891.28 um, centred at x = 574.80, 1,724.40 and
       2,874.00 um, 81 um from the edge
     - 30 um feeds from y = 0 to 91.28 and from 2,881.28 to 2,967.30 um, at x = 534.80 to 564.80,
       1,684.40 to 1,714.40 and 2,834.00 to 2,864.00 um, touching the edge
   * - VSS taps
     - 20 x 10 um at y = 56.28 to 66.28 and 2,906.28 to 2,916.28 um, same x, 51 um from the edge
     - 30 um feeds from y = 0 to 66.28 and from 2,906.28 to 2,967.30 um, at x = 584.80 to 614.80,
       1,734.40 to 1,764.40 and 2,884.00 to 2,914.00 um, touching the edge
   * - TopMetal2 between a tap and its edge
     - one or three straps, at least one of the other rail
     - none
   * - abstract, TopMetal2 obstruction
     - one rectangle, 0 to 3,448.8 by 6.28 to 2,966.28 um
     - 13 rectangles, open over each pin and 4 um either side
   * - ``scripts/lef_supply_access.py`` on the hand-off abstract
     - 0 of 12 pins, and TopMetal2 left open at (280.4, 3.14) um
     - 12 of 12 pins, reached from their own edge; the manifest passed 13 of 13 views

The layout's signal side repeated release 1.0 exactly. Detailed routing ended at 2,140,297 um of wire and
195,578 vias in both builds, and the ECO's own extraction after its last pass read the same slacks (setup
+0.3430 ns at slow, hold +0.1236 ns at slow and +0.0210 ns at fast). The ECO again placed 11 partition-edge
diodes and left none of 616 pins without one. The spare-cell pick found no SRAM input over 0.55 ns, so variant
``base`` was signed off.

Results
=======

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2325 s
   PASS  routing      6 of 6 items passed, 2691 s
   PASS  lvs          12 of 12 items passed, 2884 s
   PASS  drc          3 of 3 items passed, 6464 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chofu_dep: 30 passed; not applicable: frozen, rebuilt, faults, record

Every figure that the run wrote to ``runs/signoff.csv`` equals release 1.0's row to the digits that the file
holds, so the file is unchanged. Its IR items read:

.. code-block:: text

   0.46537 % (at most 1), 5.03 mV at delaybuf_27_clk (1315.92, 1727.07)
   0.61222 % (at most 1), 6.61 mV at delaybuf_32_clk (1315.92, 1715.61)

The ``at most 1`` is sign-off's bar from the top's limits, the top's share of the specification's IR budget.

.. list-table::
   :header-rows: 1

   * - top, sign-off
     - release 1.0
     - this run
   * - setup, slow
     - +0.343 ns
     - +0.343 ns, ``u_evt_arith.s4_sin_my_hi_q[0]`` to ``s5_u_q[4]``, the same path
   * - hold, fast
     - +0.021 ns
     - +0.021 ns, the same path
   * - power
     - 163.59 mW
     - 163.59 mW
   * - IR drop, VDD
     - 0.573% (6.18 mV at ``delaybuf_32_clk``, (1,315.92, 1,715.61) um)
     - 0.612% (6.61 mV, the same cell)
   * - IR drop, VSS
     - 0.386% (4.17 mV at ``delaybuf_27_clk``, (1,315.92, 1,727.07) um)
     - 0.466% (5.03 mV, the same cell)
   * - routing, antenna
     - pass
     - pass (0 of 30,076 signal nets open, 0 shorts, 0 router violations; antenna 0 nets)
   * - DRC
     - pass, 590 rules with density (``--release``)
     - pass, 862 rules with density (the kit's extra rules included, since this run is not a release)
   * - LVS
     - pass
     - pass (12 of 12 items)

Both rails lost some margin, as the specification's estimate expects: the source now sits at the feed's edge
end, and the current runs along 66 to 91 um of feed before it meets the first strap over the partitions. The
feeds' resistance alone gives 1.1 mV (VDD) and 0.8 mV (VSS) at an even share. VDD rose by 0.43 mV. VSS rose
by 0.86 mV, more than its feeds alone, since the VSS strap nearest each edge is cut under the three VDD feeds.
With the partition's 0.078% the two levels' worst figures sum to 0.690% against 1.6%, and the top alone
stays within its 1.0% share.

Own scripts
===========

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - scan shift, every chain of both levels
     - 56 of 56 pass
   * - four-state reset check
     - 34 of 34 pass
   * - March C- on all 20 SRAMs at once
     - 7 of 7 pass
   * - flat timing, func, shift and bist, slow and fast
     - 36 of 36 pass. Setup +0.343 ns (slow), hold +0.012 ns (fast)
   * - targets
     - 16 of 16 pass. IR drop of both levels 0.690% (partition 0.078%, top 0.612%) against 1.6%
   * - ``make handoff``
     - 13 of 13 views at each level. The top's LEF passes ``scripts/lef_supply_access.py`` (12 of 12 pins)

The scripts ran on the bench of commit 9cbaa5e, before the stronger ``bist`` case of the mutant survivors'
work, which the release 1.1 build carries.

Pictures
========

The top's supply layers (TopMetal1 and TopMetal2) over the cells, with the twelve feeds at the north and south
edges (``IMAGE_GRID=1 make chofu_dep-image IMAGE_STAGE=6_final``):

.. image:: img/chofu_dep_supply_entry_grid.png
   :width: 700

The middle pair of feeds at the south edge, x = 1,600 to 1,850 um and y = 0 to 150 um, in release 1.0 (left:
the two taps on the third and fourth straps, the margin straps below) and in this run (right: the VDD feed
through the cut VSS strap, the VSS feed beside it, the TopMetal2 fill between the straps). The TopMetal1 straps
of the channel between the partitions run north-south through both.

.. image:: img/chofu_dep_release_1_0_taps.png
   :width: 340

.. image:: img/chofu_dep_supply_entry_feeds.png
   :width: 340

The top, final, with cells and signal layers (database view, in which the fill step's Activ and metal fill do
not appear):

.. image:: img/chofu_dep_supply_entry_final.png
   :width: 700

Not done
========

- This is not a whole ``make signoff`` run. The partition was taken from the release 1.0 build, whose flow has
  not changed since; the release 1.1 build runs it whole.
- The drop in the chip's grid up to the pins is not part of these figures.
- The flow's own ``make lvs`` was not run, because it fails as installed.
