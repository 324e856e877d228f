=========================================
Release 1.1: the release build of b804d8b
=========================================

Release 1.1 is commit b804d8b of the main branch. We built it once from a clean clone with an empty ``build/``,
as the one ``make signoff`` run of the release, with the release bars (``--release``), which also compare every
recorded figure with ``runs/signoff.csv``. The run ended with the hand-off views. Nothing was run by hand
between its jobs. The figures below come from its logs (``build/make_signoff``), the two ``report.json`` files
in ``build/signoff/``, the project's script logs in ``build/signoff_scripts`` and the hand-off manifests.

What changed from release 1.0
=============================

Release 1.0 is commit f4881f3 (:doc:`release_1_0`).

- The top's supply entry (Chofu-DEP specification, section Supply entry; design review, SE-1 to SE-4). Each
  rail's six TopMetal2 taps are 30 um feeds that run from the north and south die edges to the rail's outermost
  strap over the partitions, and each feed is the block pin. The margin straps are taken out and the VSS strap
  under each VDD feed is cut. Sign-off's IR sources moved to the feeds' edge ends. The abstract leaves TopMetal2
  open over each pin and 4 um either side, and ``make handoff``'s manifest check runs
  ``scripts/lef_supply_access.py``, which shows that a chip feed reaches each pin.
- The ``bist`` case of the top bench times two BIST runs on the idle chip and starts BIST just before a lone
  frame marker, which catches release 1.0's mutant survivors 100 and 105 (:doc:`mutant_survivors`).
  ``tests/mutants`` holds the proofs that four others change no top-level output.
- ``make ci`` runs the own checks' tests (``make scripts-test``).
- ``make chofu_dep-image`` can show a part of the die (``IMAGE_AREA``) and the supply layers (``IMAGE_GRID``).

The partition, the RTL, the constraints, the clocking and every other flow step are those of release 1.0. The
top was first built alone on the new entry, on release 1.0's partition, and signed off with ``--record``
(:doc:`top_supply_entry`). That run wrote every recorded figure equal to release 1.0's, so ``runs/signoff.csv``
stayed as it was.

Commands
========

.. code-block:: sh

   git clone <checkout> rel11 && cd rel11          # commit b804d8b
   ln -s <empty folder> build
   make signoff RECORD=1 RELEASE=1

Stages
======

.. list-table::
   :header-rows: 1

   * - job (2026-12-25, UTC)
     - from
     - took
   * - ``partition_route``: partition, synthesis to detailed route (ten threads)
     - 14:41
     - 40 min
   * - ``early_views``: partition views before its ECO, one session a corner (four threads)
     - 15:21
     - 47 s
   * - ``top_route``: top, synthesis to detailed route on the early views (ten threads)
     - 15:22
     - 27 min
   * - ``partition_final``: partition ECO, final stage with the fill, final views (ten threads)
     - 15:22
     - 41 min
   * - ``partition_signoff``: partition sign-off run, ``--release`` (four jobs)
     - 16:03
     - 19 min
   * - ``top_final``: top ECO, three passes with the edge-diode step, final stage with the fill (ten threads)
     - 16:03
     - 35 min
   * - ``top_spare``: spare-cell pick (eight threads)
     - 16:39
     - 14 s
   * - scan shift, four-state check, BIST (beside the top's sign-off run)
     - 16:39
     - 7 min
   * - ``top_signoff``: top sign-off run, variant ``base``, ``--release`` (twelve jobs)
     - 16:39
     - 92 min (drc 5,499 s)
   * - flat timing (six sessions), targets
     - 18:11
     - 8 min
   * - ``make handoff``, both levels
     - 18:19
     - 2 min 20 s

The whole run took 3 h 40 min (14:41:27 to 18:21:52). Every status line in ``build/make_signoff/status`` is 0.

The build shared the machine with the end of the supply-entry run's sign-off (until 15:56) and with a CI run
(14:41 to 15:00), so its first jobs took longer than in release 1.0.

The flow repeated release 1.0 and the supply-entry run exactly at the pinned thread counts. The partition's
detailed route ended at 1,529,407 um and the top's at 2,140,297 um, as in both. The top's ECO read the same
slacks after its last pass (setup +0.3430 ns, hold +0.0210 ns at fast), listed the same 11 partition-edge pins
without a diode after its last repair and none after routing (616 guarded), and the spare-cell pick again found
no SRAM input over 0.55 ns, so variant ``base`` was signed off:

.. code-block:: text

   Partition-edge diodes after the last repair: 11 partition-edge pins without a diode of their own; 605 with one, farthest 59.4 um
   Partition-edge diodes added: 11
   Partition-edge diodes after routing: 0 partition-edge pins without a diode of their own; 616 with one, farthest 59.4 um
   SRAM inputs over 0.55 ns: 0; spares picked: 0

Partition
=========

The partition's sign-off run (``build/signoff/dep_partition``, ``--release``) ended:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 421 s
   PASS  lvs          10 of 10 items passed, 498 s
   PASS  drc          3 of 3 items passed, 638 s
   PASS  ir           2 of 2 items passed, 923 s
   PASS  mutants      2 of 2 items passed, 1167 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dep_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals include the outline: ``die_area_um2`` 1.9089e+06 (at most 1.9089e+06) and ``aspect_ratio`` 1.3724
(at most 1.6). Every figure of the run's report equals release 1.0's except the RTL simulation time, so the
partition's table in :doc:`release_1_0` holds for this build: setup +0.0380 ns (``bist_addr[5]`` to
``bist_addr_q[5]``), hold +0.0120 ns at fast (``u_conv/last_b[9]`` to ``g_bank[1]`` ``A_DIN[57]``), 35.83 mW,
529,930 um2 of cells, 1.537 m of wire, DRC with 590 rules and LVS clean. The mutant check caught 29 of 30 in
the general draw and 19 of 20 in the control draw; survivors 6 and 91 are proved to change no top-level output
(:doc:`mutant_survivors`).

Top
===

The top's sign-off run (``build/signoff/chofu_dep``, variant ``base``, ``--release``) ended:

.. code-block:: text

   PASS  power        4 of 4 items passed, 417 s
   PASS  routing      6 of 6 items passed, 589 s
   PASS  ir           2 of 2 items passed, 2406 s
   PASS  mutants      2 of 2 items passed, 2470 s
   PASS  lvs          12 of 12 items passed, 2539 s
   PASS  drc          3 of 3 items passed, 5499 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS chofu_dep: 31 passed; not applicable: frozen, rebuilt, faults

Every figure of the report equals the supply-entry run's except the control draw of the mutant check (80%
against 70%, from the stronger ``bist`` case) and the RTL simulation time. Every one of the 23 recorded
figures equals its row in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - top
     - release 1.0
     - release 1.1
   * - setup, slow (func and bist)
     - +0.3430 ns, ``u_evt_arith.s4_sin_my_hi_q[0]`` to ``u_evt_arith.s5_u_q[4]``
     - the same
   * - hold, fast (every mode)
     - +0.0210 ns, ``u_psum_adder.pixel_value[6]`` to ``u_img_buffer.g_buffer[1].u_sram.u_macro/A_DIN[38]``
     - the same
   * - power (workload, func, slow)
     - 163.59 mW
     - 163.59 mW
   * - IR drop, VDD and VSS
     - 0.573%, 0.386%
     - 0.612%, 0.466%
   * - cells, wire
     - 519,644 um2 of top cells, 2.170 m of wire
     - the same
   * - DRC
     - 0 violations, 590 KLayout rules and the density rules
     - the same, with the feeds and cut straps
   * - LVS
     - 0 opens, 0 shorts, 0 port faults
     - the same (12 of 12 items)
   * - antenna
     - 0 nets break an antenna rule
     - the same
   * - mutants, general and control draws
     - 28 of 30, 14 of 20
     - 28 of 30, 16 of 20

The mutant check's survivors in this build are top 0, 23, 97, 103, 108 and 111. Top 0 is caught on main by
the ``conflicts`` case's pass-to-pass timing check, which landed after this release's commit (commit a92f211).
103 and 111 are proved to change no top-level output, and 23, 97 and 108 change none in the twelve bench runs
(:doc:`mutant_survivors`).

IR drop
=======

Static drop per supply net at the backprojection power, after fill, from each level's ``ir`` check. The
partition is fed over its TopMetal1 pins, the top at the edge ends of its twelve feeds. Coordinates are in um,
each level in its own frame.

.. list-table::
   :header-rows: 1

   * - level
     - power
     - VDD
     - VSS
     - share
   * - partition
     - 35.83 mW
     - 0.067% (0.726 mV) at ``g_bank[1].u_bank.u_sram/delaybuf_10_clk``, (1,090.32, 831.09)
     - 0.078% (0.843 mV) at ``clkbuf_4_6__f_g_bank[1].u_bank.dout_clk``, (1,102.32, 828.21)
     - 0.6%
   * - top, release 1.0 (taps inside the outline)
     - 163.59 mW
     - 0.573% (6.18 mV) at ``delaybuf_32_clk``, (1,315.92, 1,715.61)
     - 0.386% (4.17 mV) at ``delaybuf_27_clk``, (1,315.92, 1,727.07)
     - 1.0%
   * - top, release 1.1 (feeds from the edges)
     - 163.59 mW
     - 0.612% (6.61 mV) at ``delaybuf_32_clk``, (1,315.92, 1,715.61)
     - 0.466% (5.03 mV) at ``delaybuf_27_clk``, (1,315.92, 1,727.07)
     - 1.0%

The sums of the two levels are 0.679% on VDD and 0.544% on VSS. The targets script adds each level's worst
net, 0.078% and 0.612%, to 0.690%, against 1.6% at the measured power. The drop in the chip's grid up to the
pins' edge ends is not part of these figures.

Hand-off check
==============

``scripts/lef_supply_access.py`` on the top's abstract, before and after:

.. list-table::
   :header-rows: 1

   * - abstract
     - result
   * - release 1.0 (``build/handoff/chofu_dep/chofu_dep.lef`` of the release 1.0 build)
     - 0 of 12 supply pins can be fed from outside; each "does not touch the outline" and meets the TopMetal2
       obstruction (0 to 3,448.8 by 6.28 to 2,966.28 um), the VDD feeds also meet a VSS pin; TopMetal2 left open
       at (280.4, 3.14) um
   * - this build
     - 12 of 12 supply pins can be fed from outside, each from its own edge, and no TopMetal2 is left open outside the channels; the manifest passed 13 of 13 views

``make handoff`` wrote 13 views a level into ``build/handoff/chofu_dep`` and ``build/handoff/dep_partition``,
and ``scripts/handoff_manifest.py`` passed each. The partition's views are the sizes of release 1.0's. The top's
differ from release 1.0's only where the supply entry shows: the GDS (126,360,898 bytes against 125,929,506),
the LEF (42,946 against 42,442 bytes, with the feed pins and 13 TopMetal2 obstruction rectangles) and the
typical Liberty view (107,092 against 107,085 bytes). The netlists, SPEF files, SDC files and the slow and fast
Liberty views have release 1.0's sizes. The views are not committed; they rebuild from this commit with
``make signoff RELEASE=1``.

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
   * - flat timing, func, shift and bist, slow and fast
     - 36 of 36 pass. Setup +0.343 ns (slow), hold +0.012 ns (fast) in each mode
   * - targets
     - 16 of 16 pass

.. code-block:: text

   PASS  hold func fast: WNS 0.012 ns, TNS 0.000 ns
   PASS  IR drop of both levels 0.690% (dep_partition 0.078%, chofu_dep 0.612%; at most 1.6% at the backprojection power)

Pictures
========

The pictures drawn from this build's final top (``IMAGE_GRID=1 make chofu_dep-image IMAGE_STAGE=6_final`` and
``make chofu_dep-image IMAGE_STAGE=6_final``) are byte for byte those of the supply-entry run, so the record
shows the committed ones. The top's supply layers over the cells, with the twelve feeds at the north and south
edges:

.. image:: img/chofu_dep_supply_entry_grid.png
   :width: 700

The top, final, with cells and signal layers (database view; the partitions are drawn as outlines, and the
fill step's Activ and metal fill is in the GDS only):

.. image:: img/chofu_dep_supply_entry_final.png
   :width: 700

A feed pair before and after is in :doc:`top_supply_entry`, and the partition, unchanged, in
:doc:`release_1_0`.

Not run
=======

- The flow's own ``make lvs``, which fails as installed. LVS is sign-off's lvs check, which passed at both
  levels.
- The kit's extra DRC rules, which signoff leaves out of a release of over 10,000 cells. They passed on the
  top with the new entry in the supply-entry run (862 rules) and on the partition in the edge-diodes run
  (:doc:`top_edge_diodes`).
- Capture-mode scan timing, ATPG and fault coverage; dynamic IR drop and electromigration; a density check
  inside the partition on its own (it runs at the top).
- The drop in the chip's grid up to the supply pins, and a route of the chip's own grid to them. The own
  check shows only that the abstract lets a feed reach each pin.
