=========================================
Release 1.3: the release build of 657a27c
=========================================

Release 1.3 is commit 657a27c of the main branch: release 1.2's RTL, constraints, flow and floorplan with the
hand-off fix of the top's AXI4-Lite Liberty arcs. We built it from a clean clone with an empty ``build/`` by
``make signoff RECORD=1 RELEASE=1``, with the release bars (``--release``), which also compare every recorded
figure with ``runs/signoff.csv``. The run was not one whole invocation: the kernel's out-of-memory killer
stopped the top's sign-off job 7 min 14 s in, and the remaining jobs were run on the same build by
``scripts/signoff/levels.sh JOB``, in the pipeline's order (section Stages). The figures below come from the
jobs' logs (``build/make_signoff``), the two ``report.json`` files in ``build/signoff/``, the project's script
logs in ``build/signoff_scripts`` and the hand-off manifests.

What changed from release 1.2
=============================

Release 1.2 is commit a455769 (:doc:`release_1_2`). Since then no file of the RTL, the constraints used by the
flow and sign-off, the flow's stages or the floorplan has changed. What changed is the hand-off flow
(:doc:`handoff_axil_arcs`):

- ``constraints/chofu_dep/views.sdc``, which only the Liberty views read, deletes the generated clocks
  ``axil_aclk`` and ``cfg_clk``, so that ``write_timing_model`` relates the AXI4-Lite pins and ``axil_aclk`` to
  ``clk``.
- ``flow/common/handoff.tcl`` removes from the edge arcs the tables of transitions that no path gives, whose
  values changed from one session to the next.
- ``scripts/handoff_manifest.py`` fails on an arc related to its own pin and on a signal pin without an arc.

Commands
========

.. code-block:: sh

   git clone <checkout> rel13 && cd rel13          # commit 657a27c
   ln -s <empty folder> build
   make signoff RECORD=1 RELEASE=1
   # after the top's sign-off job was killed (below), with RECORD=1 RELEASE=1 in the environment:
   scripts/signoff/levels.sh top_signoff
   scripts/signoff/levels.sh script power; scripts/signoff/levels.sh script ir-mode     # beside the next four
   scripts/signoff/levels.sh script flat-sta    # then lockstep, feeds and targets
   scripts/signoff/levels.sh handoff

Stages
======

.. list-table::
   :header-rows: 1

   * - job (2026-12-26, UTC)
     - from
     - took
   * - ``partition_route``: partition, synthesis to detailed route (ten threads)
     - 04:36
     - 33 min
   * - ``early_views``: partition views before its ECO, one session a corner (four threads)
     - 05:09
     - 50 s
   * - ``top_route``: top, synthesis to detailed route on the early views (ten threads)
     - 05:10
     - 38 min
   * - ``partition_final``: partition ECO, final stage with the fill, final views (ten threads)
     - 05:10
     - 49 min
   * - ``partition_signoff``: partition sign-off run, ``--release`` (four jobs)
     - 06:00
     - 24 min
   * - ``top_final``: top ECO, three passes with the edge-diode step, final stage with the fill (ten threads)
     - 06:00
     - 42 min
   * - ``top_spare``: spare-cell pick (eight threads)
     - 06:42
     - 9 s
   * - scan shift, four-state check, BIST (beside the top's sign-off run)
     - 06:42
     - 8 min
   * - gate-level runs of every power mode, both levels (beside the top's sign-off run, six jobs)
     - 06:42
     - 1 h 24 min
   * - ``top_signoff``, first start: killed (exit 137) by the kernel's out-of-memory killer
     - 06:42
     - 7 min
   * - ``top_signoff``: top sign-off run, variant ``base``, ``--release`` (twelve jobs), started again
     - 06:55
     - 1 h 44 min (drc 6,234 s)
   * - power of every mode, then the drop at the worst mode's power
     - 08:39
     - 2 min 14 s, 43 s
   * - flat timing (six sessions), lockstep check (both levels), feed currents, targets
     - 08:39
     - 10 min 35 s
   * - ``make handoff``, both levels
     - 08:50
     - 2 min 14 s

From the start to the end of the hand-off views the build took 4 h 16 min (04:36:42 to 08:52:35). The
machine ran other work beside it from about 05:00 on: gate-level power runs, clock tree and placement runs,
mutant checks and CI runs of later work on three to four threads each, at a lower priority. The stages took
up to half as long again as in release 1.2, and the top's sign-off run was killed at 06:50 when the memory ran
out: the kernel chose the sign-off driver (5.3 GB) while the bench builds of the other work held most of the
rest. Nothing of the build was wrong. We stopped the pipeline there, left its gate-level power runs going, and
started the remaining jobs by hand with the same commands and thread counts. ``build/make_signoff/status``
holds a 0 for every job but the first ``top_signoff`` (137); the log of that start is kept as
``top_signoff.killed.log``. The other work then ran with a higher out-of-memory score than the build.

The flow repeated release 1.2 exactly at the pinned thread counts, although the machine was loaded. The
partition's detailed route ended at 1,529,407 um and the top's at 2,140,297 um, as in release 1.2, and the ECO
lines are the same:

.. code-block:: text

   Partition-edge diodes after the last repair: 11 partition-edge pins without a diode of their own; 605 with one, farthest 59.4 um
   Partition-edge diodes after routing: 0 partition-edge pins without a diode of their own; 616 with one, farthest 59.4 um
   SRAM inputs over 0.55 ns: 0; spares picked: 0

Partition
=========

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1449 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dep_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure of the report equals release 1.2's: setup +0.0380 ns, hold +0.0120 ns at fast, 529,930 um2 of
cells, 1.537 m of wire, 35.8322 mW, the die of 1,908,864.92 um2 at 1.3724:1 within the outline goal, and the
mutant check's 29 of 30 and 19 of 20 with survivors 6 and 91.

Top
===

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3089 s
   PASS  lvs          12 of 12 items passed, 3160 s
   PASS  drc          3 of 3 items passed, 6234 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS chofu_dep: 31 passed; not applicable: frozen, rebuilt, faults

Setup +0.3430 ns, hold +0.0210 ns at fast, 519,644 um2 of top cells, 2.170 m of wire, 163.589 mW, the drop of
0.612% (VDD) and DRC with 590 rules and every density rule are release 1.2's. The mutant check again caught
29 of 30 and 16 of 20, with survivors 23, 97, 103, 108 and 111 (:doc:`mutant_survivors`).

Both final GDS files equal release 1.2's record by record (``scripts/release_compare.py``), except the dates in
the library and structure headers: 11,793,113 records at the top (288 dated) and 5,521,340 at the partition
(211 dated). The pictures drawn from this build's final databases (``make chofu_dep-image`` and
``make dep_partition-image`` with ``IMAGE_STAGE=6_final``) are byte for byte the committed ones of release 1.2
and the supply-entry run:

.. image:: img/chofu_dep_supply_entry_final.png
   :width: 700

.. image:: img/dep_partition_release_1_2_final.png
   :width: 700

Own scripts
===========

Every script passed with release 1.2's figures:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - scan shift, every chain of both levels
     - 56 of 56 pass
   * - four-state reset check (Icarus)
     - 34 of 34 pass
   * - March C- on all 20 SRAMs at once, final netlists
     - 7 of 7 pass
   * - gate-level runs of every mode, then power of every mode
     - 17 of 17 pass, then 26 of 26; BIST the most, 173.17 mW
   * - drop at the worst mode's power, with its feed currents
     - 22 of 22 pass; 0.745% (VDD) and 0.614% (VSS) with the partition, 0.931% and 0.768% at 1.25 times
   * - flat timing, func, shift and bist, slow and fast
     - 36 of 36 pass; setup +0.343 ns (slow), hold +0.012 ns (fast) in each mode
   * - lockstep of the four partitions, both levels' sign-off gate-level builds
     - 38 passes of 4,096 partial sums checked at each level
   * - feed currents of sign-off's analysis
     - 15 of 15 pass
   * - targets
     - 18 of 18 pass

The power script of this commit weighs each SRAM's enables as OpenSTA does, by the product of independent
duties, so its figures are release 1.2's. Counted from the runs, each SRAM's access energy gives BIST
200.98 mW and a drop of 1.002% (VDD, both levels) at 1.25 times that power, on a copy of release 1.2's build,
whose layout this build repeats (:doc:`power_sram_access`). That method came after this commit.

Hand-off views
==============

``make handoff`` wrote 13 views a level and both manifests passed; the top's abstract again lets a chip feed
reach 12 of 12 supply pins. ``scripts/release_compare.py`` compared every view with release 1.2's, allowing
only the top's Liberty views and the manifests to differ:

.. code-block:: text

   diff  chofu_dep/chofu_dep_fast.lib: bytes differ (allowed)
   diff  chofu_dep/chofu_dep_slow.lib: bytes differ (allowed)
   diff  chofu_dep/chofu_dep_typ.lib: bytes differ (allowed)
   same  chofu_dep/chofu_dep.gds: 11793113 records, 288 header dates differ, 0 other records differ
   same  chofu_dep/chofu_dep_slow.spef: 0 lines differ besides *DATE
   same  dep_partition/dep_partition_slow.lib: same bytes
   28 files compared, 0 failed

The two manifests differ because they hold the SHA-256 of the dated GDS and SPEF files and, at the top, of the
new Liberty views. The top's three views are byte for byte the files that three sessions a corner wrote on
release 1.2's databases (:doc:`handoff_axil_arcs`): SHA-256 ``e1e82377…`` (slow), ``db25591f…`` (typ) and
``c664ce13…`` (fast). The clean-up step removed 4 tables from each top view and none from the partition's.

AXI4-Lite arcs before and after
-------------------------------

Arcs of the slow view at 1 fF load, in ns:

======================================  ============================  ===========================
arc                                     release 1.2                   release 1.3
======================================  ============================  ===========================
``axil_aclk`` rising edge, rise         3.32236 from ``axil_aclk``    3.32236 from ``clk``
``axil_aclk`` rising edge, fall         0.00012 from ``axil_aclk``    none
``axil_aclk`` falling edge, rise        -4.99987 from ``axil_aclk``   none
``axil_aclk`` falling edge, fall        3.38988 from ``axil_aclk``    3.38988 from ``clk``
``axil_awvalid`` setup, rise / fall     none                          -0.26553 / -0.36048
``axil_awvalid`` hold, rise / fall      none                          1.61131 / 1.62292
``axil_rvalid`` rising edge, rise/fall  none                          4.48161 / 4.46593
other 112 connected ``axil_*`` pins     no arc                        setup and hold, or rising edge
======================================  ============================  ===========================

The view against flat timing
----------------------------

``scripts/axil_views.tcl`` reads each view into a small chip netlist with the chip lines of the integration
notes (section AXI4-Lite in the Liberty views) and the block's drivers, loads, uncertainty and derates, and
``scripts/signoff/flat_sta.tcl`` times both final netlists with ``func.sdc`` and the flow's final extraction,
which the views are written from. Both print the same slacks (``scripts/axil_paths.tcl``; ``make handoff-axil``
runs the four sessions on a build of its own checkout). On this build, in ns:

=====================================  ========  ========  ========  ========
path                                   slow      slow      fast      fast
                                       flat      view      flat      view
=====================================  ========  ========  ========  ========
``clk`` to ``axil_aclk``, late         3.612     3.582     1.673     1.672
``clk`` to ``axil_aclk``, early        3.268     3.241     1.514     1.513
``axil_awvalid`` setup slack           6.413     6.462     8.336     8.350
``axil_awvalid`` hold slack            1.496     1.496     0.576     0.568
``axil_wdata[0]`` setup slack          8.250     8.215     9.120     9.097
``axil_wdata[0]`` hold slack           0.956     0.927     0.367     0.347
``axil_araddr[2]`` setup slack         8.271     8.237     9.130     9.109
``axil_araddr[2]`` hold slack          0.931     0.897     0.355     0.334
``axil_rvalid`` setup slack            8.410     8.098     9.148     9.001
``axil_rvalid`` hold slack             1.042     0.730     0.417     0.270
``axil_rdata[7]`` setup slack          8.484     8.172     9.180     9.033
``axil_rdata[7]`` hold slack           0.984     0.672     0.393     0.246
``axil_bvalid`` setup slack            8.426     8.114     9.155     9.008
``axil_bvalid`` hold slack             1.031     0.719     0.413     0.266
=====================================  ========  ========  ========  ========

The views' known weaknesses show as expected. The output slacks are 0.31 ns (slow) and 0.15 ns (fast) smaller
than flat, because the view has no credit for the clock path shared inside the block. The setup and hold
values are written without the derates, which leaves the ``axil_awvalid`` setup slack 0.05 ns (slow) and
0.01 ns (fast) above flat; the other inputs read 0.02 to 0.04 ns below flat. Release 1.2's slow view fails the
same script, since no path leaves ``axil_awvalid``. Flat timing here uses the flow's single extraction, so its
worst setup of the whole design (+0.931 ns slow) differs from sign-off's (+0.343 ns), which times sign-off's
own extraction of each corner.

Run table
=========

The release run records nothing. Every recorded figure of both reports equals ``runs/signoff.csv`` to the six
digits that the table keeps (record 22 of 22 and 23 of 23), so the table is unchanged.

What was not run
================

- The kit's extra DRC rules, which signoff leaves out of a release of over 10,000 cells. They passed at the
  top in the supply-entry run and at the partition in the edge-diodes run, on the same layout.
- The flow's own ``make lvs``, which fails as installed; sign-off's lvs check passed at both levels.
- The typical view was not compared with flat timing.
