=========================================
Release 1.2: the release build of a455769
=========================================

Release 1.2 is commit a455769 of the main branch. We built it once from a clean clone with an empty ``build/``,
as the one ``make signoff RECORD=1 RELEASE=1`` run of the release, with the release bars (``--release``), which
also compare every recorded figure with ``runs/signoff.csv``. The run ended with the hand-off views. Nothing
was run by hand between its jobs. The figures below come from its logs (``build/make_signoff``), the two
``report.json`` files in ``build/signoff/``, the project's script logs in ``build/signoff_scripts`` and the
hand-off manifests.

What changed from release 1.1
=============================

Release 1.1 is commit b804d8b (:doc:`release_1_1`). No file of the RTL, the constraints, the flow or the
floorplan changed since, so both levels' layouts are release 1.1's. What changed is what ``make signoff``
runs and checks:

- The power of every mode (``scripts/signoff/power_modes.py``). The gate-level runs of the workload bench and
  the scan-shift bench on both final netlists start beside the top's sign-off run
  (``make signoff-power-runs``), and the power of each mode's window is taken after it with sign-off's slow
  parasitics of both levels (``make signoff-power``), as in :doc:`power_modes`.
- The static drop of both levels at the power of the mode that draws the most (``scripts/signoff/ir_mode.py``,
  ``make signoff-ir-mode``), held to the shares of the specification's section IR budget, and the current in
  each of the top's twelve supply feeds from sign-off's own analysis (``scripts/signoff/feed_currents.py``,
  ``make signoff-feeds``).
- The lockstep check of the four partitions' pins (``tests/lockstep/lockstep.sh``) on both sign-off runs'
  gate-level builds (``make signoff-lockstep``).
- The targets script holds each level's drop at the backprojection power to its share (top 0.8%, partition
  0.2%, 1.0% together at the measured power).
- The bench. The ``conflicts`` case times its back-to-back markers pass to pass (commit a92f211), which catches
  top mutant 0, and ``cycles_between`` rounds to the nearest cycle (commit 090277d). The bench's recorded
  figures were recorded again before this build with a bench-only run of each level (``frame_cycles`` 24,643,
  ``bp_start_ns`` and ``bp_end_ns`` 1 ns earlier), so this run compares against those rows.

Commands
========

.. code-block:: sh

   git clone <checkout> rel12 && cd rel12          # commit a455769
   ln -s <empty folder> build
   make signoff RECORD=1 RELEASE=1

Stages
======

.. list-table::
   :header-rows: 1

   * - job (2026-12-25 and 26, UTC)
     - from
     - took
   * - ``partition_route``: partition, synthesis to detailed route (ten threads)
     - 23:26
     - 31 min
   * - ``early_views``: partition views before its ECO, one session a corner (four threads)
     - 23:57
     - 50 s
   * - ``top_route``: top, synthesis to detailed route on the early views (ten threads)
     - 23:57
     - 25 min
   * - ``partition_final``: partition ECO, final stage with the fill, final views (ten threads)
     - 23:57
     - 37 min
   * - ``partition_signoff``: partition sign-off run, ``--release`` (four jobs)
     - 00:35
     - 17 min
   * - ``top_final``: top ECO, three passes with the edge-diode step, final stage with the fill (ten threads)
     - 00:35
     - 31 min
   * - ``top_spare``: spare-cell pick (eight threads)
     - 01:06
     - 9 s
   * - scan shift, four-state check, BIST (beside the top's sign-off run)
     - 01:07
     - 5 min
   * - gate-level runs of every power mode, both levels (beside the top's sign-off run, six jobs)
     - 01:07
     - 58 min
   * - ``top_signoff``: top sign-off run, variant ``base``, ``--release`` (twelve jobs)
     - 01:07
     - 87 min (drc 5,195 s)
   * - power of every mode, then the drop at the worst mode's power
     - 02:33
     - 2 min 32 s, 43 s
   * - flat timing (six sessions), lockstep check (both levels), feed currents, targets
     - 02:33
     - 11 min 28 s
   * - ``make handoff``, both levels
     - 02:45
     - 2 min 11 s

The whole run took 3 h 21 min (23:26:25 to 02:47:27). Every status line in ``build/make_signoff/status`` is 0.
The machine ran one other job beside it, a formal proof attempt on two threads, and no CI run, so its first
jobs were faster than release 1.1's.

The flow repeated release 1.1 exactly at the pinned thread counts. The partition's detailed route ended at
1,529,407 um and the top's at 2,140,297 um, as in release 1.1. The top's ECO again listed 11 partition-edge pins
without a diode after its last repair and none after routing (616 guarded), and the spare-cell pick found no
SRAM input over 0.55 ns, so variant ``base`` was signed off:

.. code-block:: text

   Partition-edge diodes after the last repair: 11 partition-edge pins without a diode of their own; 605 with one, farthest 59.4 um
   Partition-edge diodes added: 11
   Partition-edge diodes after routing: 0 partition-edge pins without a diode of their own; 616 with one, farthest 59.4 um
   SRAM inputs over 0.55 ns: 0; spares picked: 0

Both final GDS files were compared record by record with release 1.1's (a short Python reader of the GDS
stream, not committed). The top's 11,793,113 records and the partition's 5,521,340 are the same, except the
dates in the library and structure headers (288 and 211 records).

Partition
=========

The partition's sign-off run (``build/signoff/dep_partition``, ``--release``) ended:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 296 s
   PASS  lvs          10 of 10 items passed, 553 s
   PASS  drc          3 of 3 items passed, 745 s
   PASS  ir           2 of 2 items passed, 927 s
   PASS  mutants      2 of 2 items passed, 1002 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dep_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals include the outline: ``die_area_um2`` 1.9089e+06 (at most 1.9089e+06) and ``aspect_ratio`` 1.3724
(at most 1.6). Against release 1.1's report, the bench figures are the new recorded ones (``frame_cycles``
24,643, ``bp_start_ns`` 1,171,505, ``bp_end_ns`` 1,335,605), the power moves with the window from 35.8324 to
35.8322 mW, and the RTL simulation time differs. Every other figure is release 1.1's: setup +0.0380 ns, hold
+0.0120 ns at fast, 529,930 um2 of cells, 1.537 m of wire, DRC with 590 rules and LVS clean. The mutant check
caught 29 of 30 in the general draw and 19 of 20 in the control draw, with survivors 6 and 91 as before.

Top
===

The top's sign-off run (``build/signoff/chofu_dep``, variant ``base``, ``--release``) ended:

.. code-block:: text

   PASS  power        4 of 4 items passed, 486 s
   PASS  routing      6 of 6 items passed, 1156 s
   PASS  ir           2 of 2 items passed, 2175 s
   PASS  mutants      2 of 2 items passed, 2275 s
   PASS  lvs          12 of 12 items passed, 2329 s
   PASS  drc          3 of 3 items passed, 5195 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS chofu_dep: 31 passed; not applicable: frozen, rebuilt, faults

Setup +0.3430 ns, hold +0.0210 ns at fast, 519,644 um2 of top cells, 2.170 m of wire, DRC with 590 rules and
every density rule, LVS with 12 of 12 items and no antenna break are release 1.1's. The power reads 163.589 mW
(163.590 mW in release 1.1, with the window 1 ns later), and the drop 0.612% (VDD, at ``delaybuf_32_clk``,
(1,315.92, 1,715.61)) and 0.465% (VSS, at ``delaybuf_27_clk``, (1,315.92, 1,727.07)), as in release 1.1.

.. list-table::
   :header-rows: 1

   * - mutant check
     - release 1.1
     - release 1.2
   * - top, general draw
     - 28 of 30; survivors 0 and 23
     - 29 of 30; survivor 23
   * - top, control draw
     - 16 of 20; survivors 97, 103, 108, 111
     - the same
   * - partition, general and control draws
     - 29 of 30 and 19 of 20; survivors 6 and 91
     - the same

Top 0 is caught by the ``conflicts`` case's pass-to-pass timing check. 103, 111, 6 and 91 are proved to change
no top-level output (:doc:`mutant_survivors`). The project's lockstep check catches 23 on a scratch build of
that mutant, but sign-off's mutant check runs only its own bench, which may not reach inside the design, so 23
still survives there. 97 and 108 change no pin of any partition, and no check of the partition pins can see
them. That they change no top-level output rests on the lockstep, which the lockstep check watches in all
twelve bench runs of both levels' final netlists (below) but which is not proved.

Run table
=========

The release run compares and records nothing, so ``runs/signoff.csv`` was brought to this build afterwards
with one power-only run of each level on its databases (``signoff run ... --only power --record``, folders
``build/rec-power-part`` and ``build/rec-power-top``). Those wrote the two power figures that the 1 ns shift
of the window had moved, 35.8324 to 35.8322 mW for the partition and 163.59 to 163.589 mW for the top. Every
other row of the table equals this build's ``report.json`` figure to the six digits that the table keeps.

Power of every mode
===================

``make signoff-power`` on this build's final netlists, with sign-off's slow SPEF of both levels
(slow_1p08V_125C). The partition column gives the largest of the four instances.

.. list-table::
   :header-rows: 1

   * - mode
     - window (ns)
     - run
     - block (mW)
     - internal
     - switching
     - leakage
     - clock
     - macro
     - partition (mW)
   * - deposition
     - 946,498 to 971,498
     - workload
     - 58.59
     - 44.01
     - 14.33
     - 0.256
     - 26.95
     - 7.02
     - 6.51
   * - convolution
     - 971,785 to 1,053,825
     - workload
     - 68.94
     - 56.02
     - 12.67
     - 0.255
     - 35.88
     - 7.90
     - 12.50
   * - backprojection
     - 1,171,505 to 1,335,605
     - workload
     - 161.25
     - 143.07
     - 17.92
     - 0.254
     - 40.78
     - 86.19
     - 35.84
   * - BIST
     - 70,705 to 173,145
     - bist
     - 173.17
     - 161.81
     - 11.11
     - 0.254
     - 29.70
     - 124.64
     - 34.01
   * - scan shift
     - 37,220 to 69,220
     - shift
     - 80.37
     - 59.66
     - 20.45
     - 0.260
     - 16.95
     - 21.03
     - 16.03
   * - idle
     - 12,285 to 52,285
     - idle
     - 40.50
     - 32.00
     - 8.25
     - 0.252
     - 25.47
     - 0.10
     - 5.39

Every pin has its activity from the run (611,497 of 611,497 in each window). At backprojection the top
without its partitions reads 20.25 mW against sign-off's 20.26 mW, and ``u_part0`` 35.83 mW against the
partition's sign-off run. BIST draws the most, 7.4% over backprojection. The table is the one of
:doc:`power_modes`, which was taken on a copy of the release 1.1 build, to the last digit.

.. code-block:: text

   info  worst mode: bist, 173.17 mW, +7.4% against backprojection
   PASS  per-instance power of bist written to .../power_modes/instances_worst.tsv (196628 instances)
   26 passed, 0 failed

Drop in the worst mode
======================

``make signoff-ir-mode`` solves each level's grid on its final database at the BIST power of each instance, fed
as in sign-off's ir check (the top at the edge ends of its twelve feeds, the partition over its TopMetal1 pins).
Coordinates are in um, each level in its own frame.

.. list-table::
   :header-rows: 1

   * - level
     - power
     - VDD
     - VSS
     - share at the measured power
   * - top
     - 173.18 mW
     - 0.687% (7.42 mV) at ``delaybuf_32_clk``, (1,315.92, 1,715.61)
     - 0.555% (5.99 mV) at ``delaybuf_27_clk``, (1,315.92, 1,727.07)
     - 0.8%
   * - partition
     - 34.01 mW
     - 0.057% (0.620 mV) at ``g_bank[1].u_bank.u_sram/delaybuf_10_clk``, (1,090.32, 831.09)
     - 0.059% (0.642 mV) at ``clkbuf_4_6__f_g_bank[1].u_bank.dout_clk``, (1,102.32, 828.21)
     - 0.2%

.. code-block:: text

   PASS  bist: VDD drop of both levels 0.745% at the measured power, 0.931% at 1.25 times it (block's share 1.0% and 1.25%, limit 2.0% with the chip's grid)
   PASS  bist: VSS drop of both levels 0.614% at the measured power, 0.768% at 1.25 times it (block's share 1.0% and 1.25%, limit 2.0% with the chip's grid)
   22 passed, 0 failed

Feed currents
=============

Current in each supply feed, in mA. The BIST column is from ``make signoff-ir-mode``, the backprojection
column from sign-off's own analysis (``make signoff-feeds``, on its ``ir/NET.current.csv``).

.. list-table::
   :header-rows: 1

   * - rail
     - edge
     - x (um)
     - BIST
     - backprojection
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
     - 27.81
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

Each rail's feeds carry 160.3 mA at BIST (VDD 160.4 mA in the feeds against 160.3 mA from the power) and
151.5 mA at backprojection. The one figure that differs from :doc:`power_modes` is the north VDD feed at
1,699.4 um at backprojection, 27.81 mA against 27.82 mA there, since sign-off's own power moved by 0.001 mW.

Own scripts
===========

On the final netlists and sign-off's parasitics of this build (``build/signoff_scripts``):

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
     - 17 of 17 pass, then 26 of 26
   * - drop at the worst mode's power, with its feed currents
     - 22 of 22 pass
   * - flat timing, func, shift and bist, slow and fast
     - 36 of 36 pass. Setup +0.343 ns (slow), hold +0.012 ns (fast) in each mode
   * - lockstep of the four partitions, both levels' sign-off gate-level builds
     - 38 passes of 4,096 partial sums checked at each level, in the twelve bench runs
   * - feed currents of sign-off's analysis
     - 15 of 15 pass
   * - targets
     - 18 of 18 pass

.. code-block:: text

   pass: +test=workload: LOCKSTEP 4 partitions, 137572 cycles compared, 4 passes of 4096 partial sums, ctl_idle compared in 115321 cycles
   PASS  IR drop of both levels 0.690% (dep_partition 0.078%, chofu_dep 0.612%; at most 1.0%, the block's share at the backprojection power)

Hand-off views
==============

``make handoff`` wrote 13 views a level into ``build/handoff/chofu_dep`` and ``build/handoff/dep_partition``,
and ``scripts/handoff_manifest.py`` passed each. The top's abstract again lets a chip feed reach 12 of 12 supply
pins. Compared byte by byte with release 1.1's views, the LEF, the netlists, the SDC files and the fast and
typical Liberty views are the same at both levels, and the partition's slow Liberty view too. The SPEF files
differ only in their ``*DATE`` line, and the GDS files only in their header dates.

The top's slow Liberty view differs in one table. The output pin ``axil_aclk``, the forwarded ``cfg_clk``, has
a ``rising_edge`` and a ``falling_edge`` arc whose related pin is ``axil_aclk`` itself, where a chip would
expect an arc from ``clk``. They come from OpenSTA's ``write_timing_model`` on the generated clock that the
top's constraints put on that port. The ``cell_fall`` values of the ``rising_edge`` arc read -1.09540 to
0.05073 ns in release 1.1 and 0.00012 to 1.14624 ns here, from the same database, parasitics and constraints.
We ran the slow view's session twice more on this build's databases (folders ``build/libtest1`` and
``build/libtest2``). The first wrote release 1.1's file, and the second this build's, except that the
``cell_rise`` values of the ``falling_edge`` arc read ``INF`` in place of -4.99987 to -3.66848 ns. Every other
line of the three files is the same. The writer is therefore not repeatable for these two self-related arcs,
and their values are not usable. Reading the view further, none of the 114 other ``axil_*`` pins has an arc
at all, in any of the three views, since their constraints count from the clock on ``axil_aclk``. The
``img_*`` pins have their arcs from ``clk``. The other pins without an arc are ``scan_en`` and ``test_mode``,
as the views model the functional mode only, and the 33 ``evt_tdata`` bits that the netlist leaves
unconnected. The chip should time ``axil_aclk`` from the hand-off netlist and SPEF with
the top's SDC, not from the Liberty views. This stays open in the README, since a fix changes the hand-off
flow after this release.

Pictures
========

The pictures drawn from this build's final top (``IMAGE_GRID=1 make chofu_dep-image IMAGE_STAGE=6_final`` and
``make chofu_dep-image IMAGE_STAGE=6_final``) are byte for byte those of the supply-entry run and release 1.1,
so the record shows the committed ones. The top's supply layers over the cells:

.. image:: img/chofu_dep_supply_entry_grid.png
   :width: 700

The top, final, with cells and signal layers (database view; the partitions are drawn as outlines, and the
fill step's Activ and metal fill is in the GDS only):

.. image:: img/chofu_dep_supply_entry_final.png
   :width: 700

The partition, final, from this build (``make dep_partition-image IMAGE_STAGE=6_final``):

.. image:: img/dep_partition_release_1_2_final.png
   :width: 700

Not run
=======

- The flow's own ``make lvs``, which fails as installed. LVS is sign-off's lvs check, which passed at both
  levels.
- The kit's extra DRC rules, which signoff leaves out of a release of over 10,000 cells. They passed on the
  top with the feeds in the supply-entry run (862 rules) and on the partition in the edge-diodes run
  (:doc:`top_edge_diodes`).
- Capture-mode scan timing, ATPG and fault coverage; dynamic IR drop, glitch power and electromigration; a
  density check inside the partition on its own (it runs at the top).
- The drop in the chip's grid up to the supply pins, which the specification's section IR budget leaves to
  the chip with 0.75% at 1.25 times the BIST power.
- A proof of the four partitions' lockstep, on which the verdicts on top 97 and 108 rest.
