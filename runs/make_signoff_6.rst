=========================================================================
Sixth rebuild: one whole make signoff run from a clean clone, both levels
=========================================================================

The machine had been replaced again, and no build was left. This record covers one whole ``make signoff
RECORD=1`` run on a clean clone of commit d8fcbdd, whose ``build/`` was a link to an empty folder outside the
clone. Nothing was run by hand between its jobs: the run is the pipeline of ``scripts/signoff/levels.sh``,
with the thread counts that script pins. Both levels' sign-off runs ended SIGNOFF PASS on this one build, and
every project script passed on it. The run's log lines (``build/make_signoff/status`` and the job logs) were
read; the figures below are from them and from the two ``report.json`` files.

Commands
========

.. code-block:: sh

   git clone <checkout> ms6 && cd ms6
   ln -s <empty folder> build
   make signoff RECORD=1

The top's stages ran at the flow of commits 79d3f1e to 9c15b6c (the fifth rebuild's, :doc:`make_signoff_5`),
the partition's at the flow of the fourth rebuild (:doc:`make_signoff_4`); the RTL is the frozen RTL of
commit 8c82730.

Stages
======

.. list-table::
   :header-rows: 1

   * - job (2026-12-24, UTC)
     - from
     - took
   * - ``partition_route``: partition, synthesis to detailed route (ten threads)
     - 18:09
     - 33 min
   * - ``early_views``: views of the partition's routed database before its ECO (four threads)
     - 18:42
     - 1 min
   * - ``top_route``: top, synthesis to detailed route on the early views, no antenna rounds (ten threads)
     - 18:43
     - 23 min
   * - ``partition_final``: partition ECO, final stage with the fill, views one corner a session (ten threads)
     - 18:43
     - 37 min
   * - ``partition_signoff``: whole sign-off run of the partition (four jobs)
     - 19:20
     - 27 min
   * - ``top_final``: top ECO, three passes, and final stage with the fill, on the final views (ten threads)
     - 19:20
     - 52 min
   * - ``top_spare``: spare-cell pick, swap and final stage, variant ``spare`` (eight threads)
     - 20:12
     - 9 min
   * - ``top_signoff``: whole sign-off run of the top, variant ``spare`` (twelve jobs)
     - 20:21
     - 106 min (drc 6,357 s)
   * - scan shift, four-state check, BIST (beside the top's sign-off run)
     - 20:21
     - 8 min
   * - flat timing (six sessions), targets, DRC clips
     - 22:07
     - 10 min

The whole run took 4 h 8 min (18:09:29 to 22:17:28), against the README's estimate of about four and a half
hours. ``make signoff`` ended without an error, and every job's status line in ``build/make_signoff/status``
is 0.

Partition
=========

ECO (one two-corner pass) in its own extraction: setup +0.103 ns at slow and hold +0.031 ns at fast after its
repair, setup +0.007 ns at slow and hold +0.012 ns at fast after rerouting (``eco_eco1_after.rpt``); sign-off's own
extraction reads more setup room (below). The sign-off run (``build/signoff/dep_partition``, with ``--record``) ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1498 s
   PASS  gatesim      24 of 24 items passed, 1516 s
   PASS  mutants      2 of 2 items passed, 1632 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS dep_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.038 ns (slow, ``bist_addr[5]`` to ``bist_addr_q[5]``), hold +0.012 ns (fast, ``u_conv/last_b[9]`` to
``g_bank[1].u_bank.u_sram/u_macro/A_DIN[57]``), 35.83 mW, 529,930 um2 of cells, 1.537 m of wire, IR drop
0.078% (VDD) against 0.6%. These are the fourth rebuild's figures to the last digit: the partition's flow
repeated exactly at the same thread counts.

Top
===

The floorplan removed the row segments narrower than 30 um, and placement put 67 spare-cell groups on the grid
and 35 more at uncovered cells. The three ECO passes inserted 158 (slow), 167 (fast) and 23 (both corners)
hold buffers, and spare-cell coverage ended at 116 groups. The last pass's own extraction read setup
+0.439 ns, hold +0.120 ns at slow and +0.035 ns at fast. The antenna rounds of the last pass found 29, 3 and 0
nets.

The spare-cell pick found one SRAM input over 0.55 ns, ``u_img_buffer.g_buffer[0].u_sram.u_macro/A_DIN[56]``
(0.5622 ns), driven by ``hold11750``, and made ``spare_83_6`` (``sg13g2_buf_4``, 150 um away, 39.6 um of added
wire) its driver; detailed routing of the touched nets ended with 0 markers. The pick and the figures are the
fifth rebuild's, so the top's flow also repeated exactly.

The sign-off run of variant ``spare`` (``build/signoff/chofu_dep``, twelve jobs, with ``--record``) ended:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2599 s
   PASS  routing      6 of 6 items passed, 2620 s
   PASS  rtl          6 of 6 items passed, 2657 s
   PASS  mutants      2 of 2 items passed, 2704 s
   PASS  lvs          12 of 12 items passed, 2794 s
   PASS  drc          3 of 3 items passed, 6357 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS chofu_dep: 30 passed; not applicable: frozen, rebuilt, faults, record

Every check passed: lock, design, size, bench, placement, antenna, parasitics, grid, structure, corners,
slack, electrical, equiv, crossings, clocks, constrained, exceptions, sdc, coverage, macros, gatesim, power,
ir, routing, rtl, mutants, lvs, drc (every density rule with the fill), levels and goals. Setup +0.439 ns
(slow, ``u_evt_arith.s4_sin_my_hi_q[0]`` to ``s5_u_q[4]``), hold +0.035 ns (fast,
``u_psum_adder.pixel_value[6]`` to ``u_img_buffer.g_buffer[1].u_sram.u_macro/A_DIN[38]``), 163.60 mW,
519,535 um2 of top cells, 2.170 m of wire, IR drop 0.573% (VDD) and 0.386% (VSS) against 1.0%; the worst SRAM
data-input slew 0.4632 ns against 0.5952. These are the top's rows of ``runs/signoff.csv``, which replace the
fourth rebuild's ``spare1`` rows.

Own scripts
===========

On variant ``spare`` with the partition ``base`` (``build/signoff_scripts``):

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - scan shift, every chain of both levels
     - 56 of 56 checks pass (20 of 20 chains at the top)
   * - four-state reset check
     - 34 of 34 pass
   * - March C- on all 20 SRAMs at once
     - 7 of 7 pass
   * - flat timing, func, shift and bist, slow and fast (both levels' sign-off parasitics)
     - 36 of 36 pass; setup +0.439 ns (slow), hold +0.138 ns at slow and +0.012 ns at fast in each mode. The
       fourth rebuild's -0.045 ns on ``img_tready`` is gone under the 0.15 ns of input hold room of 79d3f1e
   * - targets
     - 16 of 16 pass: partition 1618.56 x 1179.36 um, 1.372:1, 55.78% utilization; channels 39.84 um; 227 top
       ports west and 35 east; every logic cell within 100 um of a spare-cell group (partition 40,571 of 40,571,
       farthest 95.8 um, 62 groups; top 29,269 of 29,269, farthest 90.2 um, 116 groups); decap placed at both
       levels; IR drop of both levels 0.651% (partition 0.078%, top 0.573%) against 1.6%
   * - DRC clips
     - passes: no marker in the 10 DRC reports of the top's sign-off run, so nothing to clip

``signoff/pending`` loses both its rows (flat timing and targets), since nothing under them fails now; it is
left empty.

Pictures
========

The top, variant ``spare``, final (``make chofu_dep-image IMAGE_STAGE=6_final FLOW_VARIANT=spare``; database
view, the fill is in the GDS only):

.. image:: img/chofu_dep_rebuild6_final.png
   :width: 700

The partition, final (``make dep_partition-image IMAGE_STAGE=6_final``):

.. image:: img/dep_partition_rebuild6_final.png
   :width: 700

Not done
========

- The flow's own ``make lvs`` was not run (it fails as installed); LVS is sign-off's lvs check, which passed at
  both levels.
- The cause of the stricter antenna probe's twelve gates (below) was not established, and nothing was changed
  for them.

Stricter antenna probe
======================

After the run, a stricter copy of the kit's antenna rule deck was run on the top's signed-off GDS
(``6_final.gds`` of variant ``spare``, top cell ``chofu_dep``). The copy is made at run time outside the
repository from the kit's ``antenna.drc`` (in the kit's KLayout rule decks), so that a diode counts for a gate
only where it joins the gate's net at the layer being judged, and not where only a higher metal joins it:

.. code-block:: sh

   D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
   sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
       -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > /tmp/strict.drc
   klayout -b -r /tmp/strict.drc -rd input=6_final.gds -rd topcell=chofu_dep -rd report=antenna.lyrdb

It took 1,670 s on one thread and marked 12 gates (24 gate polygons, each in up to six Ant.b rules,
cumulative metal to gate area without a diode, limit 200). Their worst cumulative ratios: 433, 284, 257, 246,
237, 232, 210, 208, 207, 206, 204 and 202; six are over 220. Two are top cells in the spine:
``fanout12258`` (``sg13g2_buf_1``, input ``g_link[3].u_link.psum_valid``, 433) and ``_32938_``
(``sg13g2_mux2_1``, inputs ``g_link[3].u_link.reg_rdata[7]`` and ``cfg_rdata[7]``, 284). Read from the
top's final database: the net of ``fanout12258`` has two pins, the partition output ``u_part3/psum_valid`` and
the buffer's input, and no diode, so this repair buffer stands where the partition-edge diodes, placed before
the ECO's repair, do not reach; the net ``cfg_rdata[7]`` of ``_32938_`` has its diode
(``partition_diode_562``), and the probe marks that gate from Metal2 up, where the diode is not yet joined. The other ten lie in
``u_part2`` only, on or beside the SRAM instances ``g_bank[3]`` and ``g_bank[1]`` of the partition (one on the
partition's buffer ``g_bank[3].u_bank.u_sram/wire9902``), although the four partitions are one GDS cell; the
same spots in ``u_part0``, ``u_part1`` and ``u_part3`` were not marked. Sign-off's antenna check (OpenROAD's,
on each level's database) and the kit deck inside sign-off's drc passed at both levels; this probe is not part
of sign-off or of the project's scripts, and its marks stood open in the README
until the run record Partition-edge diodes. That run fixed the cause of ``fanout12258`` in the top's ECO, and
since then the project does not run this copy of the deck again: antennas are judged by sign-off alone.
- No further run was made at this commit; the figures come from this one run.
