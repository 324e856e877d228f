===========================================================================================
Eighth rebuild: a diode at every hardened-block pin, and no top fill over a partition's own
===========================================================================================

This record covers the first layout with two flow mends for faults in the GDS of both levels as built from
commit 1acb504 (release 1.4's layout), which sign-off does not show (Chofu-DEP design review, section Findings
on release 1.4):

- an SRAM input of the partition, bank 0 ``A_ADDR[9]``, read a cumulative antenna ratio of 222 on Metal4
  against 200 when a diode counts only from the metal that joins it;
- the top's GDS broke the kit's Metal1 to Metal5 filler rules (width under 1 um and over 5 um, space under
  0.42 um) along the partitions' west and east edges.

The machine had been replaced, and no build was left. The build began from an empty ``build/`` as
``make signoff RECORD=1`` of commit ad0c280. Sign-off faults stopped it three times; each was mended by a commit,
and the jobs after the mend were run on the same build by ``scripts/signoff/levels.sh JOB`` with the pipeline's
commands and thread counts (section Stages). No job before the one that a mend changed was run again. This is
not a release run, and the release bars were not applied.

**Result: the partition is not signed off** (SIGNOFF FAIL, electrical: six SRAM inputs over their slew limit,
listed in ``signoff/pending``); the top's verdict is in section Top. ``runs/signoff.csv`` now holds the partition's figures of its third sign-off run (``--record``); the top's run
wrote none, so the top's rows are still release 1.4's. The figures come from the jobs' logs
(``build/make_signoff``), the two ``report.json`` files in ``build/signoff/``, the flow's logs and reports and the
two probes' outputs.

What changed
============

- ``flow/common/block_diodes.tcl`` (from the top's ``edge_diodes.tcl``): every hardened block (a master that is
  a block: the SRAMs at both levels, and the partitions at the top) gets a diode beside each input pin and one
  beside each gate that a block output drives, before global routing at both levels. Each level's ECO gives
  every such pin that its last repair left without a diode one of its own and stops if one is left after
  routing; the spare-cell ECO stops if a swap leaves one. ``make LEVEL-block-diodes`` lists such pins in any
  database (``make chofu_dep-edge-diodes`` is gone).
- ``flow/common/fill_trim.tcl``, the top's final report stage's first hook: each top density-fill shape on
  Metal1 to TopMetal1 within 1 um of a partition's outline is taken out before the final database is written.
  TopMetal2, which the partitions leave to the top, keeps its fill, and so does the fill over the SRAMs.
- ``flow/common/eco_spare.tcl``: where a swap's new route breaks the antenna rule, up to three rounds take out
  the decap and filler cells within 10 um of the failing gates, place a diode, take out the failing nets' wires
  and route again, and the fillers are placed again; the stage still stops on a violation left. The pick
  finds a driver whose name holds escaped brackets.
- Two probes beside sign-off, neither of them part of ``make signoff``: ``scripts/strict_antenna.py`` (the kit's
  antenna deck with a diode counted only from the layer that joins it; fails over 220) and
  ``scripts/drc_windows.py`` (the kit's main and extra rules, flat and without density, in 30 um strips along
  every edge of each partition instance, cut out of the top's GDS).

Stages
======

.. list-table::
   :header-rows: 1

   * - job (2026-12-27, UTC)
     - commit of the flow it ran
     - from
     - took, result
   * - ``partition_route`` (ten threads)
     - ad0c280
     - 13:51:54
     - 39 min 55 s
   * - ``early_views``
     - ad0c280
     - 14:31:49
     - 53 s
   * - ``top_route`` (ten threads)
     - ad0c280
     - 14:32:42
     - 22 min 39 s
   * - ``partition_final``, first (ten threads)
     - ad0c280
     - 14:32:42
     - 30 min 39 s
   * - ``partition_signoff``, first
     - ad0c280
     - 15:03:21
     - 28 min 25 s, SIGNOFF FAIL (electrical)
   * - ``top_final``, first (ten threads)
     - ad0c280
     - 15:03:21
     - 29 min 54 s; its fill trim took out 34,257 shapes within 1 um of the eight hardened blocks, also the
       TopMetal2 fill over the partitions and the Metal5 fill over the SRAMs (mended in d3ada9e)
   * - ``top_spare``, first (eight threads)
     - ad0c280
     - 15:33:15
     - stopped on an antenna fault after its swaps: ``net11836`` at 822 on Metal3
   * - ``partition_final``, second, with a spare-cell ECO in place on the partition (commit 0ff8407)
     - 61a11b9
     - 15:46:04
     - 9 min 40 s
   * - ``partition_signoff``, second
     - 61a11b9
     - 15:55:44
     - 30 min 12 s, SIGNOFF FAIL (routing, parasitics, lvs: the four swapped nets open)
   * - ``partition_final``, third: the ECO's own result again, final stage, views and abstract (the in-place
       ECO taken out in bd3a4b1)
     - bd3a4b1
     - 16:30:59
     - 3 min 14 s
   * - ``partition_signoff``, third (the partition of this record)
     - bd3a4b1
     - 16:35:10
     - 26 min 43 s, SIGNOFF FAIL (electrical)
   * - ``top_final``, third, on the third partition's views (the second was stopped when the partition changed)
     - bd3a4b1
     - 16:35:10
     - 27 min 34 s
   * - ``top_spare``, third (the second, with antenna rounds that kept the failing wires, was stopped in its
       third round)
     - b592f99
     - 17:13:41
     - 17 min 5 s, two antenna rounds
   * - ``top_signoff``, variant ``spare``, with the scan shift, four-state and BIST simulations and the
       gate-level power runs beside it
     - b592f99
     - 17:30:46
     - stopped at 18:50 with its density rules running; every other check had ended (section Top)

A CI run of commit b592f99 (``.ci/run`` in a clean clone, four cores, a lower priority) and the two probes on
the final GDS files ran beside the build, each of the probes with a higher out-of-memory score.

Partition
=========

The diode step before global routing placed 1,392 diodes: 1,144 at the inputs of the four SRAMs and 248 at the
gates that their outputs drive. Legalization moved cells by 0.3 um on average and by 53.0 um at most. Global
routing ended without overflow, and detailed routing without markers. The ECO's last repair left 59 SRAM pins
without a diode of their own, which it gave one each:

.. code-block:: text

   Block-pin diodes after the last repair: 59 block pins without a diode of their own; 1333 with one, farthest 98.2 um
   Block-pin diodes added: 59
   Block-pin diodes after routing: 0 block pins without a diode of their own; 1392 with one, farthest 99.7 um

Sign-off (third run):

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 291 s
           fail slew/func/slow_1p08V_125C: 6 pins over; worst g_bank[2].u_bank.u_sram/u_macro/A_BIST_DIN[61] 0.6886 ns (at most 0.5952), g_bank[2].u_bank.u_sram/u_macro/A_BIST_DIN[60] 0.6886 ns (at most 0.5952)
   PASS  antenna      1 of 1 items passed, 80 s
   PASS  routing      6 of 6 items passed, 422 s
   PASS  lvs          10 of 10 items passed, 599 s
   PASS  drc          3 of 3 items passed, 1338 s        (862 rules, 0 markers)
   PASS  mutants      2 of 2 items passed
   SIGNOFF FAIL dep_partition (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The same six pins fail in the func, shift and bist modes. Their nets were cut by repeaters in the ECO's last
repair: ``wire9933`` (``sg13g2_buf_1``) drives ``A_BIST_DIN[60]`` and ``[61]`` of bank 2 from 240 um away, and
the two diodes that the pins then got were legalized 20 and 55 um from them, since the rows at the SRAM's pin
edge were full. A global-route estimate made afterwards on the routed database (a fresh global route and
``estimate_parasitics -global_routing``) read under 0.45 ns on these pins, and the ECO's last extraction 0.69 ns,
which matches sign-off; the ECO's macro-pin repair acts on its global-route estimate only.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - this build
   * - setup (slow), hold (fast)
     - +0.0974 ns, +0.0315 ns
     - +0.0791 ns (``cfg_wdata[21]`` to ``cfg_wdata_q[21]``), +0.0035 ns
   * - cell area
     - 512,091 um2
     - 520,836 um2
   * - wire
     - 1.559 m
     - 1.5775 m
   * - sign-off power (backprojection window, OpenSTA's SRAM weighting)
     - 30.69 mW
     - 30.69 mW
   * - static drop, ideal supplies at the pins
     - 0.046%
     - 0.042%
   * - port registers from the mean clock arrival (slow)
     - 0.374 ns
     - 0.377 ns
   * - mutants, general and control draws
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20 (survivors 5 and 91)
   * - DRC
     - 590 rules (release bars)
     - 862 rules, the kit's extra rules included, 0 markers

The stricter antenna probe marks no gate in the partition's final GDS:

.. code-block:: text

   strict_antenna: 0 gate polygons marked in .../dep_partition/base/6_final.gds (dep_partition)
   strict_antenna: PASS: no gate over 220 (0 marked at or above the limit)

It ran on the GDS of the first and of the third ``partition_final`` (the same routed database; the first had the
first fill trim, which took out 570 Metal5 fill shapes over the SRAMs) in about 10 min each on two threads, with
the same result. Fill floats, so it carries no antenna charge.

The spare-cell ECO in place
---------------------------

The second run put the top's spare-cell ECO on the partition itself (``make dep_partition-eco-spare-here``,
commit 0ff8407): it picked spares for the drivers of four of the seven SRAM inputs over 0.55 ns in the ECO's last
extraction, and its detailed route ended with no marker and no antenna fault. Sign-off found all four swapped
nets open: the new routes joined the spare, the diodes and the other loads, and none reached the SRAM pin on
Metal2 at the macro's edge, for example

.. code-block:: text

   fail opens: 4 of 41102 signal nets open: g_bank[2].u_bank.u_sram/net9932 (g_bank[2].u_bank.u_sram/u_macro/A_BIST_DIN[56] on Metal2 at 706.325 340.110 um does not reach g_bank[2].u_bank.u_sram/place8696/A), ...

The cause was not found, and the stage was taken out of the flow again (commit bd3a4b1).

Top
===

The diode step before global routing placed 1,695 diodes at the partitions' and the top SRAMs' pins. The ECO's
last repair left 120 pins without a diode of their own, which it gave one each, and after routing every one of
1,686 guarded pins had its own (farthest 112.6 um). The fill trim took out 7,494 of the top's fill shapes
(Metal1 1,480, Metal2 1,528, Metal3 1,478, Metal4 1,528, Metal5 1,480, TopMetal1 none) and kept 281,385.

The spare-cell pick chose seven pairs, for five register data pins short of hold (worst
``g_link[0].u_sender.port_data_q[5]/D`` at -0.052 ns) and two outputs at their capacitance limit (303.35 and
300.37 fF against 300 fF). After the swaps two nets broke the antenna rule in turn, each routed anew with a diode:

.. code-block:: text

   ECO: net11836 routed anew with its diode
   ECO: net9763 routed anew with its diode
   ECO: 2 antenna rounds
   ECO: detailed routing left 0 markers

Sign-off of variant ``spare`` (``build/make_signoff/top_signoff.log``):

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 65 s
   PASS  electrical   28 of 28 items passed, 178 s
   FAIL  slack        54 of 57 items passed, 180 s
           fail hold/func/fast_1p32V_m40C: -0.013747 ns (at least 0), u_evt_dispatch.send_data[5]$_DFFE_PP_/Q to g_link[0].u_sender.port_data_q[5]$_DFF_P_/D; 1 of 7593 endpoints miss, by 0.01375 ns in all
   PASS  clocks       33 of 33 items passed, 209 s
   PASS  gatesim      24 of 24 items passed, 476 s
   PASS  power        4 of 4 items passed, 655 s
   PASS  routing      6 of 6 items passed, 667 s
   PASS  ir           2 of 2 items passed, 2113 s
   PASS  rtl          6 of 6 items passed, 2666 s
   PASS  mutants      2 of 2 items passed, 2712 s
   PASS  lvs          12 of 12 items passed, 2751 s

Its DRC had written the report databases of every table of the kit's main rules and of its extra rules, split
in six parts (``front``, ``back``, ``wells``, ``extra0`` to ``extra5``), each with 0 markers, on the whole top GDS
with the partitions; the extra rules' log reads ``Number of DRC errors for maximum rule set: 0``. The density
deck, which began at 18:14, had reached ``M2Fil.h`` at 18:49 and had not ended when the run was stopped at
18:50 to close the session, so the density rules of this layout are not judged and the run wrote no
verdict line and no ``report.json``.

The one hold miss is the endpoint for which the spare-cell pick put ``spare_58_6`` (``sg13g2_buf_4``) in front of
``u_evt_dispatch.send_data[5]`` at -0.052 ns in the ECO's last extraction: the buffer, on the way from the driver
to the pin, took it to -0.0137 ns at sign-off. The same miss stands in the shift and bist modes. Setup and every
other hold item pass: the worst setup slack is +0.614 ns (func, slow), against release 1.4's +0.565 ns. The top is
not signed off in this build.

The kit's full rule set along the partitions' edges
---------------------------------------------------

``scripts/drc_windows.py`` cut 16 strips of 30 um (0.672 mm2) along the four edges of each partition instance
out of the top's final GDS (variant ``spare``) and ran the kit's runner on them, main and extra rules, flat,
without density, in about 39 min on three processes beside the sign-off run:

.. code-block:: text

   Rule M1Fil.b: 0 error(s)        (and M2Fil.b to M5Fil.b, TM1Fil.b, TM2Fil.b: 0)
   drc_windows: cut marker, not counted: M1Fil.a1: 1950
   drc_windows: cut marker, not counted: M3Fil.a1: 2655
   drc_windows: inside a kit SRAM, the macro's own, not counted: metal1_pin_Offgrid: 192
   drc_windows: PASS: no marker away from the cuts (109073 cut markers)

No filler rule marks anything away from the cuts: no fill shape over 5 um wide (a2), none under 1 um wide (a1)
and none under 0.42 um from another (b). Every a1 marker lies within 5 um of a strip's edge, where the cut
leaves fill shapes narrower than they are. The one rule marked elsewhere, ``metal1_pin_Offgrid``, lies on pins of
``RM_IHPSG13_1P_BLDRV`` inside the NE partition's SRAM, and the kit's offgrid table marks the same rule on the
kit's SRAM GDS alone. The same strips of the first ``top_final``'s GDS (the first fill trim) read the same.
The rest of the die was not cut out: sign-off's DRC judges it with 590 rules (section Top).

The stricter antenna probe on the top
-------------------------------------

``scripts/strict_antenna.py`` on the top's final GDS (variant ``spare``, the partitions' GDS included) took about
23 min on two threads:

.. code-block:: text

   strict_antenna: 4 gate polygons marked in .../chofu_dep/spare/6_final.gds (chofu_dep)
   strict_antenna:   315.51 (over the limit from Ant.b_Metal2) cell chofu_dep at (897.135, 1282.380) um
   strict_antenna:   315.51 (over the limit from Ant.b_Metal2) cell chofu_dep at (896.875, 1283.980) um
   strict_antenna:   279.12 (over the limit from Ant.b_Metal2) cell chofu_dep at (892.335, 1720.860) um
   strict_antenna:   279.12 (over the limit from Ant.b_Metal2) cell chofu_dep at (892.075, 1722.460) um
   strict_antenna: FAIL: 4 gate polygons over 220, 0 other markers

The four polygons are the D-pin gates of two scan flops of the top, read from the final database at those
points: ``g_link[2].u_link.reg_rdata[29]`` on ``u_part2/cfg_rdata[29]`` and ``g_link[0].u_link.reg_rdata[27]`` on
``u_part0/cfg_rdata[27]``. Each net runs on Metal2 from the partition pin, about 60 um and 25 um away, to the D
pin, and each has its diode (``block_diode_1469`` and ``block_diode_1175``), which the diode step places at the
flop's lower right corner: 15 um from the D pin, and joined to the net only above Metal2. No SRAM input and no
gate inside the partitions is marked. Sign-off's antenna check (the kit's deck) passes both nets.

What was not done
=================

- The six slow SRAM inputs of the partition are not mended: the partition is not signed off in this build.
  The ECO adds the last diodes after its last repair, where no repair sees them, and times the SRAM pins on the
  global-route estimate, which read at least 0.24 ns under the extraction on ``A_BIST_DIN[60]``.
- Why the partition's in-place spare-cell ECO left its nets open was not found.
- The diode for a gate goes to the gate cell's lower right corner (``block_diode_repair``), which on a scan flop
  lies 15 um from its D pin; the two gates that the stricter probe marks at the top are such pins. Placing the
  diode at the pin was not tried.
- Not run in this build: the project's scripts that follow the top's sign-off run (the power of every mode and
  the drop at the worst mode's power, flat timing, the lockstep check, the feed currents and the targets script)
  and the hand-off views, since the top's sign-off run ended too late in the session; a release run. The scan
  shift, four-state and BIST simulations on the final netlists passed beside the sign-off run, and so did the
  gate-level runs of every power mode (``script_power-runs``, exit 0). The figures of release 1.4 for those
  scripts are not figures of this layout.
- The top's hold miss was not mended: a second spare-cell pass, or a pick that checks the swap's own delay, was
  not tried.
- The stricter antenna probe and the DRC strips are the project's probes, run by hand; sign-off's antenna and
  DRC checks are the project's judges of those rules.
