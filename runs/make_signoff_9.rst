=========================================================================================================
Ninth rebuild: gate diodes beside their pins, strong drivers for far SRAM inputs, hold spares in chains
=========================================================================================================

This record covers the layout that follows the eighth rebuild (run record Eighth rebuild) with three mends of
its misses, made in the ECO stages of both levels:

- the stricter antenna probe marked two scan flops' D pins at the top (315.51 and 279.12 against the 220 that
  may stand), whose diodes stood at the flop's lower right corner, 15 um from the pin;
- six SRAM inputs of the partition were over their slew limit at sign-off (worst bank 2 ``A_BIST_DIN[60]`` and
  ``[61]`` at 0.6886 ns against 0.5952 ns);
- one register data pin of the top missed hold by 0.0137 ns after the one spare buffer that the spare-cell
  ECO had put in front of its driver.

The build ran on the eighth rebuild's build folder, which the machine had kept: the route stages of both levels
and the partition's early views were not run again, since nothing that they read changed (the diode step before
global routing is the same). The jobs from the partition's ECO on ran by ``scripts/signoff/levels.sh JOB`` in
the pipeline's order and with its commands, thread counts and ``RECORD=1``, driven by a shell loop outside the
repository; section Stages gives each start. This is not a release run, and the release bars were not applied.

**Result: both levels are signed off**: the partition ends SIGNOFF PASS with 29 checks and the top (variant
``spare``) with 30, neither with the release bars. ``runs/signoff.csv`` holds the figures of both sign-off runs of this build (``--record``). The
figures come from the jobs' logs (``build/make_signoff``), the two ``report.json`` files in ``build/signoff/``,
the flow's logs and reports and the two probes' outputs.

What changed
============

- ``flow/common/block_diodes.tcl`` and ``flow/common/eco.tcl`` (commit 0194706): after its last repair the ECO
  moves each gate's diode (a diode that guards a gate driven by a hardened block's output) that lies more than
  2 um from its spot to the spot against the gate's edge nearer to the guarded pin, in the gate's row
  (``block_diode_to_pins``), and places the diodes that it adds for such gates there too
  (``block_diode_repair pin``). The step before global routing still places them at the gate's lower right
  corner. Detailed placement then legalizes them, and the ECO routes every signal net again as before.
- ``flow/common/eco.tcl`` (commits 0194706, edef84c and f707ddb): every SRAM input whose driver stands 100 um or
  more away gets a driver of strength 4 at least in each repair of the ECO (``strengthen_far_drivers``); on the
  global-route estimate the SRAM inputs are repaired to 0.3 ns (0.5 ns on the extraction, as before); and a
  driver of several slow pins is upsized only while the pin at hand still needs it.
- ``flow/common/eco_spare_pick.tcl`` and ``flow/flow.mk`` (commit 0194706): a register data pin short of hold
  gets a chain of spare buffers, one for each ``ECO_SPARE_HOLD_STEP`` (0.03 ns) that it lacks, three at most.
- ``signoff/pending``: the partition's three slew rows were taken out after its first sign-off run of this
  build, and the top's three hold rows before the top's sign-off run.

Why the SRAM inputs were slow
-----------------------------

A global route of the eighth rebuild's final partition database made afresh, with ``estimate_parasitics
-global_routing``, read 0.377 ns on bank 2 ``A_BIST_DIN[60]`` and ``[61]``, 0.557 ns on ``[56]`` to ``[58]`` and
0.354 ns on ``A_DIN[10]``; the ECO's extraction after detailed routing read 0.69, 0.65 and 0.60 ns. In that
extraction the net of ``[60]`` and ``[61]`` (driven by ``wire9933``, ``sg13g2_buf_1``, 243 um away) carries
66.3 fF, of which 45.2 fF is coupling to neighbouring wires, 31 fF of it to two wires that run beside it;
the estimate leaves coupling out. Two starts of the partition's ECO were stopped in detailed routing once their
logs showed ``wire9933`` left as it was: with 0.35 ns on the estimate (commit 0194706), and with 0.3 ns
(commit edef84c). The third start (commit f707ddb) upsized it to ``sg13g2_buf_4`` in the ECO's first repair, as
one of 340 upsizing steps for far drivers.

Stages
======

.. list-table::
   :header-rows: 1

   * - job (2026-12-27, UTC)
     - commit of the flow it ran
     - from
     - took, result
   * - ``partition_final``, first start
     - 0194706
     - 19:40:28
     - stopped after a minute: the checkout had been laid anew, its files were newer than the kept build, and
       make began synthesis again. The checkout's files were then dated before the build and the files that
       this rebuild changed after it; the two files that the stopped start had rewritten
       (``1_1_yosys_canonicalize.rtlil``, ``clock_period.txt``) were dated back, and make then found the route
       stages of both levels up to date.
   * - ``partition_final``, second and third starts
     - 0194706, edef84c
     - 19:41:35, 19:51:34
     - both stopped in the ECO's detailed routing (section Why the SRAM inputs were slow)
   * - ``partition_final`` (ten threads)
     - f707ddb
     - 20:02:13
     - 24 min 37 s
   * - ``partition_signoff``, first
     - f707ddb
     - 20:26:50
     - 25 min 36 s, SIGNOFF FAIL: electrical, only on the three pending rows, under which nothing failed
   * - ``top_final`` (ten threads)
     - f707ddb
     - 20:26:50
     - 23 min 56 s
   * - ``partition_signoff``, second, with those rows taken out (the partition of this record)
     - 5d89578
     - 20:52:57
     - 25 min 25 s, SIGNOFF PASS
   * - ``top_spare`` (eight threads)
     - f707ddb
     - 20:50:46
     - 18 min 42 s, two antenna rounds
   * - ``top_signoff``, variant ``spare``, first start, with the scan shift, four-state and BIST simulations
       and the gate-level power runs beside it
     - 8830ce6
     - 21:09:28
     - stopped at 22:37 in its density rules: its power and ir checks had ended in ERROR (``macro.report:
       there is no file build/signoff/dep_partition/report.json``), since the partition's second sign-off
       run, started by hand at 20:52:57, had emptied its folder and wrote its report only at 21:18:22. Every
       other check that had ended passed (section Top). The simulations passed (scan shift, four-state, BIST)
       and the gate-level power runs ended at 22:14:57 with 17 passed.
   * - ``top_signoff``, variant ``spare``, second start (the top of this record)
     - 8830ce6
     - 22:37:55
     - 1 h 32 min 32 s (drc 5,548 s), SIGNOFF PASS
   * - the power of every mode, then the drop at the worst mode's power; beside them flat timing (six
       sessions), the lockstep check, the feed currents and targets
     - 8830ce6
     - 00:10:27
     - 4 min 19 s; 10 min 13 s. Every script passed but flat timing (section Flat timing)
   * - ``make handoff``, both levels
     - 8830ce6
     - 00:20:45
     - 2 min 4 s, 13 views a level

The two probes ran beside the sign-off runs, each with a higher out-of-memory score. After the build a comment
of ``flow/common/eco.tcl`` was corrected (the coupling on the net of ``A_BIST_DIN[60]``, 45 fF, not 50); no code
of the flow changed after commit f707ddb.

Partition
=========

The ECO's first repair, on the extraction of the flow's route, upsized the drivers of far SRAM inputs by 340
steps (``wire9933`` and ``load_slew9932`` of bank 2 to ``sg13g2_buf_4`` among them); its repair on the new global
routes found none left. After its last repair it moved all 256 gate diodes to their pins and gave the 59 SRAM
pins that the repairs had left without a diode one each:

.. code-block:: text

   Drivers of far SRAM inputs upsized: 340 steps
   Drivers of far SRAM inputs upsized: 0 steps
   Gate diodes moved to their pins: 256
   Block-pin diodes after the last repair: 59 block pins without a diode of their own; 1333 with one, farthest 98.2 um
   Block-pin diodes added: 59
   Block-pin diodes after routing: 0 block pins without a diode of their own; 1392 with one, farthest 100.2 um

On the final database a gate's diode now stands a median 5.7 um from the pin that it guards (90% within
12.4 um, at most 31.2 um), against 17.3 um (24.0 um, 47.3 um) in the eighth rebuild; the figures are the
distances between the diode's centre and the pin's, read by a script run by hand on both final databases.
The ECO's own extraction after routing read no slew miss, setup +0.0476 ns and hold +0.0078 ns.

Sign-off (second run):

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 457 s
   PASS  slack        63 of 63 items passed, 457 s
   PASS  antenna      1 of 1 items passed, 91 s
   PASS  routing      6 of 6 items passed, 371 s
   PASS  lvs          10 of 10 items passed, 613 s
   PASS  drc          3 of 3 items passed, 1258 s        (862 rules, 0 markers)
   PASS  mutants      2 of 2 items passed, 1520 s
   SIGNOFF PASS dep_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst SRAM input slew is now ``g_bank[3]`` ``A_BM[15]`` at 0.5349 ns against 0.5952 ns. The first run had
the same figures and failed only because the three pending slew rows had nothing under them.

.. list-table::
   :header-rows: 1

   * - figure
     - eighth rebuild
     - this build
   * - setup (slow), hold (fast)
     - +0.0791 ns, +0.0035 ns
     - +0.0877 ns (``cfg_wdata[21]`` to ``cfg_wdata_q[21]``), +0.0020 ns (``cfg_wdata[25]`` to ``cfg_wdata_q[25]``)
   * - worst SRAM input slew (slow)
     - 0.6886 ns (fail)
     - 0.5349 ns
   * - cell area
     - 520,836 um2
     - 522,930 um2
   * - wire
     - 1.5775 m
     - 1.579 m
   * - sign-off power (backprojection window, OpenSTA's SRAM weighting)
     - 30.69 mW
     - 30.705 mW
   * - static drop, ideal supplies at the pins
     - 0.042%
     - 0.045% (VSS), 0.043% (VDD)
   * - port registers from the mean clock arrival (slow)
     - 0.377 ns
     - 0.372 ns
   * - mutants, general and control draws
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (survivors 5 and 91)
   * - DRC
     - 862 rules, 0 markers
     - 862 rules, 0 markers

The stricter antenna probe marks no gate in the partition's final GDS (about 12 min on two threads):

.. code-block:: text

   strict_antenna: 0 gate polygons marked in build/flow/results/ihp-sg13g2/dep_partition/base/6_final.gds (dep_partition)
   strict_antenna: PASS: no gate over 220 (0 marked at or above the limit)

.. image:: img/dep_partition_rebuild9_final.png
   :width: 600

Top
===

The ECO's repairs upsized the drivers of far SRAM inputs of the top's four SRAMs by 72, 2 and 2 steps in its
three passes, and found none left on the new global routes. After its last repair it moved 389 of the 486 gate
diodes to their pins and gave the 125 block pins that the repairs had left without a diode one each:

.. code-block:: text

   Gate diodes moved to their pins: 389
   Block-pin diodes after the last repair: 125 block pins without a diode of their own; 1561 with one, farthest 74.7 um
   Block-pin diodes added: 125
   Block-pin diodes after routing: 0 block pins without a diode of their own; 1686 with one, farthest 85.0 um

On the final database (variant ``spare``) a gate's diode stands a median 4.7 um from its pin (90% within
11.0 um, at most 22.0 um), against 15.4 um (19.3 um, 110.9 um) in the eighth rebuild. The ECO's last extraction
read setup +0.6607 ns and hold +0.0107 ns, so the spare-cell pick found no register data pin under its 0.01 ns
of hold slack and chose three pairs, all for outputs at their capacitance limit (308.68, 300.62 and 297.03 fF
against 300 fF). After the swaps two nets broke the antenna rule in turn and were routed anew with a diode:

.. code-block:: text

   ECO: net11891 routed anew with its diode
   ECO: net12441 routed anew with its diode
   ECO: 2 antenna rounds
   ECO: detailed routing left 0 markers

The fill trim took out 7,494 of the top's fill shapes (Metal1 1,480, Metal2 1,528, Metal3 1,478, Metal4 1,528,
Metal5 1,480) and kept 281,725.

The hold chain of the pick was not exercised by this build, since no pin needed it. A pick run by hand on the
same ``base`` database with ``ECO_SPARE_HOLD=0.06`` (its picks file and log put back afterwards, and no swap
made) gave ``g_link[0].u_link.sum_data[19]/D``, at +0.0107 ns, a chain of two spares (``spare_60_6``, then
``spare_61_6`` driven by it) and five other pins one each.

Sign-off of variant ``spare`` (second start, ``build/make_signoff/top_signoff.log``):

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 33 s
   PASS  electrical   28 of 28 items passed, 171 s
   PASS  slack        57 of 57 items passed, 172 s
   PASS  clocks       33 of 33 items passed, 203 s
   PASS  power        4 of 4 items passed, 468 s
   PASS  gatesim      24 of 24 items passed, 488 s
   PASS  routing      6 of 6 items passed, 612 s
   PASS  ir           2 of 2 items passed, 1644 s
   PASS  mutants      2 of 2 items passed, 2545 s
   PASS  lvs          12 of 12 items passed, 2649 s
   PASS  drc          3 of 3 items passed, 5548 s        (862 rules and the density rules, 0 markers)
   SIGNOFF PASS chofu_dep: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - eighth rebuild
     - this build
   * - setup (slow)
     - +0.614 ns
     - +0.662 ns (``u_bist_ctrl.state_q[1]`` to a clock gate's ``GATE`` pin)
   * - hold (fast)
     - -0.0137 ns (fail)
     - +0.0107 ns (``g_link[0].u_link.psum_spine_q[19]`` to ``sum_data[19]``)
   * - worst SRAM input slew (slow)
     - pass
     - 0.4879 ns (``u_evt_lookup.u_table_b`` ``A_DIN[12]``)
   * - port registers from the mean clock arrival (slow, ``clk``)
     - -
     - 0.402 ns (``u_img_readout.img_tdata[14]``; release 1.4: 0.220 ns)
   * - static drop (sign-off, ideal feeds)
     - -
     - 0.343% (VDD), 0.332% (VSS)
   * - sign-off power (backprojection window)
     - -
     - 132.8 mW
   * - mutants, general and control draws
     - -
     - 30 of 30, 16 of 20
   * - DRC
     - main and extra rules 0 markers, density not judged (run stopped)
     - 862 rules and density, 0 markers
   * - cell area
     - -
     - 484,866 um2

In the first start every check that had ended when it was stopped passed, but power and ir (section Stages);
its figures were not compared with the second's.

The project's scripts
---------------------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - scan shift, four-state reset, BIST on the final netlists
     - 56, 34 and 7 checks passed
   * - gate-level runs and power of every mode
     - 17 and 38 passed; BIST draws the most, 174.57 mW (release 1.4: 173.85 mW), +21.7% against backprojection
   * - drop at the worst mode's power (BIST)
     - 22 passed; top 0.522% (VDD), partition 0.039% (VDD), 0.561% together, 0.701% at 1.25 times the power
   * - flat timing of both levels
     - **33 passed, 3 failed**: hold at fast in func, shift and bist (section Flat timing)
   * - lockstep, both levels' sign-off gate-level builds
     - 38 passes checked
   * - feed currents of sign-off's own analysis
     - 15 passed
   * - targets
     - 18 passed
   * - ``make handoff``
     - 13 views a level, MANIFEST written

Flat timing
-----------

``make signoff-flat-sta`` times both final netlists together, the top with the four partitions' netlists and
both levels' sign-off SPEF. Setup passes in every session (+0.657 ns at slow), and so does hold at slow
(+0.056 ns). Hold at fast fails in all three modes at one endpoint:

.. code-block:: text

   FAIL  hold func fast: WNS -0.010 ns, TNS -0.010 ns
   Startpoint: g_link[0].u_link.psum_spine_q[19]$_DFF_P_
   Endpoint: g_link[0].u_link.sum_data[19]$_DFF_P_
                            1.522    1.522   clock network delay (propagated)        (launch)
                            1.843    1.843   clock network delay (propagated)        (capture)
                                    -0.010   slack (VIOLATED)

Both registers are the top's own. Sign-off, which times the top on the partitions' Liberty views, reads this
endpoint as the worst hold at +0.0107 ns; flat timing reads it 0.021 ns worse (in release 1.4 flat timing's worst
hold read 0.011 ns under sign-off's). The ECO's last extraction read +0.0107 ns, just over the spare-cell pick's 0.01 ns,
so no spare went in front of its driver. The cause of the gap in the clock arrivals was not traced. This is a
miss of the project's own check, not of sign-off.

The kit's full rule set along the partitions' edges
---------------------------------------------------

``scripts/drc_windows.py`` cut the same 16 strips of 30 um (0.672 mm2) out of the top's final GDS (variant
``spare``) and ran the kit's main and extra rules on them, flat and without density, in about 40 min on three
processes beside the sign-off run:

.. code-block:: text

   Rule M1Fil.b: 0 error(s)        (and M2Fil.b to M5Fil.b, TM1Fil.b, TM2Fil.b: 0)
   drc_windows: cut marker, not counted: M1Fil.a1: 1950
   drc_windows: inside a kit SRAM, the macro's own, not counted: metal1_pin_Offgrid: 192
   drc_windows: PASS: no marker away from the cuts (108562 cut markers)

As in the eighth rebuild, no filler rule marks anything away from the cuts, and ``metal1_pin_Offgrid`` lies only
inside the kit's SRAM.

The stricter antenna probe on the top
-------------------------------------

``scripts/strict_antenna.py`` on the top's final GDS (variant ``spare``, the partitions' GDS included) took about
13 min on two threads:

.. code-block:: text

   strict_antenna: 2 gate polygons marked in build/flow/results/ihp-sg13g2/chofu_dep/spare/6_final.gds (chofu_dep)
   strict_antenna:   395.82 (over the limit from Ant.b_Metal2) cell chofu_dep at (2569.085, 1235.025) um
   strict_antenna:   395.82 (over the limit from Ant.b_Metal2) cell chofu_dep at (2569.085, 1233.300) um
   strict_antenna: FAIL: 2 gate polygons over 220, 0 other markers

Neither D pin of the eighth rebuild's probe is marked. The two polygons are the input gate of ``max_cap11807``
(``sg13g2_buf_1``, at (2568.48, 1232.28) um), read from the final database at that point. Its input net
``net10380`` runs from ``place10381`` (``sg13g2_buf_8``, about 200 um north) to the partition input
``u_part3/bist_addr[2]`` and to ``max_cap11807`` and ``max_cap11808``. The net's one diode,
``block_diode_1102``, is the partition input's and stands 14 um from ``max_cap11807``. The diode step
guards a block's inputs and the gates that a block output drives, not the other gates on a net that reaches a
block input, and the router's antenna check counts that diode for the whole net (design review RL-4). On the
top's final database 404 of the 431 gates on nets that reach a hardened block's input stand more than 10 um from
every diode on their net, and in the partition 61 of 93 (read by a script run by hand). Sign-off's antenna check
passes the net. No SRAM input and no gate inside the partitions is marked.

.. image:: img/chofu_dep_rebuild9_final.png
   :width: 600

What was not done
=================

- The gates on nets that reach a hardened block's input get no diode of their own (design review RL-4); the
  stricter probe marks one of them at the top at 395.82. Not mended in this build.
- No release run: the route stages of both levels and the partition's early views are the eighth rebuild's,
  and ``make signoff RELEASE=1`` from an empty build was not run on this flow.
- The spare-cell pick's hold chain was run only as the hand-made pick above; no swap of a chain was made.
- Why the partition's in-place spare-cell ECO of the eighth rebuild left its nets open was not looked into again.
- The flat timing miss (hold -0.010 ns at one endpoint, section Flat timing) is not mended; a spare-cell pass with
  a hold threshold that covers the gap between the partitions' views and flat timing was not run.
- The stricter antenna probe and the DRC strips are the project's probes, run by hand; sign-off's antenna and
  DRC checks are the project's judges of those rules.
