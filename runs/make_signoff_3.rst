==========================================
Third rebuild, and the fill stage
==========================================

This record covers three things done on one day: a third build of both levels from a clean checkout by the
targets of ``make signoff``, a fill stage added to the flow while that build ran (commits 424649a, d1310d4,
2deabc6), and a whole sign-off run of the second rebuild's routed top with the fill.

Third rebuild
=============

A fresh clone of commit 6a06ee3 with an empty ``build/`` ran ``dep_partition-eco`` on ten threads from
17:49 UTC. Once the partition's ECO had ended (19:12), the clone was brought to commit d1310d4 (the fill
stage, and a note line in the flat timing script), and the remaining targets ran from there: the
partition's final stage with its fill, its views, its sign-off run (four jobs, beside the top's flow), and
``chofu_dep-eco``. The flow's inputs did not change between the two commits; only the final stage gained
the fill step. The top's final stage ran at commit 2deabc6, to which the clone was brought after its ECO,
once the fill step had hung under the klayout binary (see Fill).

.. list-table::
   :header-rows: 1

   * - stage
     - started (UTC, 2026-12-23)
     - took
   * - partition, synthesis to detailed route
     - 17:49
     - 42 min
   * - partition ECO (antenna rounds took out 716, then 5 decap and filler cells round failing pins)
     - 18:31
     - 41 min
   * - partition final stage with the fill (fill step 47 s on ten processes)
     - 19:12
     - 3 min
   * - partition views (one corner a session)
     - 19:15
     - 1 min
   * - partition sign-off (beside the top's flow, four jobs)
     - 19:16
     - 33 min
   * - top, synthesis to global route
     - 19:16
     - 11 min
   * - top, detailed route
     - 19:27
     - 100 min
   * - top ECO (three passes)
     - 21:07
     - 57 min
   * - top final stage with the fill (fill step 147 s on six processes)
     - 22:18
     - 6 min

The partition's sign-off run ended ``SIGNOFF PASS dep_partition: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``, with setup +0.038 ns, hold +0.012 ns, 35.83 mW and 529,930 um2 of cells; its
drc passed with the new fill (3 of 3 items) and so did its LVS. The partition differs from the second
rebuild's by the later ECO (its antenna rounds now clear room for diodes), which gained 12 ps of setup.

The top's detailed route took 100 minutes where the second rebuild's took 31: after the first antenna round
its reroute spent 37 minutes in one iteration (the third "guides tiles" one) on a single thread, with 95
violations left, and after the second round 12 minutes more; in the second rebuild the same iteration took
6 seconds. It ended with 0 violations. The cause was not looked into. With the top's ECO ending at
22:04, too little time was left for its whole sign-off run (about two hours), so the top that had a
sign-off run with the fill is the second rebuild's (below), and this rebuild's top had only the sign-off
checks listed under it.

The top's ECO extraction read setup +0.673 ns, hold +0.128 ns slow and +0.052 ns fast, and its own
report listed 84 output pins over their capacitance limit (worst ``max_length11601/X``, 0.48 pF against
0.27), which sign-off's electrical check below did not find; why the two differ was not looked into. A
sign-off run limited to antenna, routing, electrical, slack and clocks (``build/signoff/chofu_dep_limited``, four jobs):

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  routing      6 of 6 items passed
   PASS  electrical   28 of 28 items passed
   FAIL  slack        54 of 57 items passed
         fail hold/func/fast_1p32V_m40C: -0.006184 ns (at least 0), u_axil_slave.req_wdata[19]$_DFFE_PP_/Q
              to u_evt_arith.g_rot[4].word_q[19]$_DFF_PN0_/D; 1 of 7563 endpoints miss
         (the same endpoint in shift and bist)
   PASS  clocks       33 of 33 items passed

So ``make signoff`` at the current flow gives a top that misses hold by 6 ps on one endpoint at fast, a
register-interface path into the arithmetic unit's rotation words, where the ECO's extraction read +0.052 ns
worst; the 58 ps between the two was not looked into. It is listed in ``signoff/pending``. Its drc, LVS,
IR and the other checks were not run.

Fill
====

The second rebuild's top failed the kit's density rules (:doc:`make_signoff_2`). A map of base2's final GDS in
100 um tiles (drawn and fill shapes merged, by ``scripts/density_map.py``, which checks nothing) showed where: Metal2 lay at 10 to 19% of each tile over the partitions' logic, between their SRAM rows, where the
routed wires leave gaps narrower than the flow's fill shapes (OpenROAD's density fill: 2 x 5 um, 1 um from
other metal); Activ was short only at the die's margin, in the channels and round the SRAMs, since the kit's
filler cells carry Activ of their own. The partitions were not read as empty: their shapes are in the density
check's input.

Commit 424649a adds ``flow/common/fill_gds.py``, a step of each level's final stage (``6_fill.txt``, which
writes ``6_final.gds`` from the merged GDS): Activ squares of 3.4 um at a 5 um pitch and metal squares of
2 um at 3 um where they fit, then strips in every gap at least 1 um wide once the kit's fill spacings are
kept (0.42 um to metal, 1.1 um from Activ fill to poly and contacts, 1 um either side of an NWell edge),
never inside an SRAM nor, at the top, inside a partition, which carries its own. Its first version failed the
partition's DRC on the strips alone, in a sign-off run limited to drc on the second rebuild's partition:

.. code-block:: text

   fail rule/M2Fil.a1: 637 of 'Min. Metal2:filler width = 1.00'
   fail rule/M2Fil.b: 316 of 'Min. Metal2:filler space = 0.42'
   (and the same two rules on Metal3 to Metal5: 428 and 206, 390 and 102, 636 and 52)

Cutting a gap's thin necks had left steps under 1 um and pieces 0.25 um apart. Since commit d1310d4 a strip
that KLayout's own width or space check flags is left out (of two pieces too close, the first), which cost
2% of the Metal2 fill. On the second rebuild's databases (the top of base4, with the partition's fill placed
in its cell as the top's merge does, by a scratch script), the same map gave:

.. list-table::
   :header-rows: 1

   * - layer
     - global density before
     - after
     - 800 um windows after (lowest, highest)
     - rule
   * - Activ
     - 32.6%
     - 37.8%
     - 34.1%, 40.1%
     - 35 to 55%, windows 25 to 65%
   * - Metal1
     - 38.2%
     - 40.3%
     - 36.8%, 41.6%
     - 35 to 60%, windows 25 to 75%
   * - Metal2
     - 29.2%
     - 36.8%
     - 33.4%, 41.0%
     - as Metal1
   * - Metal3
     - 31.8%
     - 39.6%
     - 36.2%, 42.8%
     - as Metal1
   * - Metal4
     - 37.0%
     - 48.2%
     - 43.8%, 50.0%
     - as Metal1
   * - Metal5
     - 33.1%
     - 43.1%
     - 40.3%, 46.4%
     - as Metal1

The map of ``base5``'s own final GDS (below), made by the flow, gave the same figures to a tenth of a percent.
The before column is the density check's own log of base2; the windows are the map's 8 x 8 tiles, stepped
by one tile, which is coarser than the check's own windows. The sign-off run of ``base5`` below judged the
rules themselves. Metal2 in 100 um tiles, tenths,
north up, base2 before and base4 with the fill after (the partitions' logic bands are the rows of 1s):

.. code-block:: text

   22222222222222222222222222222222221 33333333333333333333333333333333331
   44443344444433443444434444444344442 54443344444433443444434444444344442
   44443344444433443434334444444344442 54443344444433443434334444444344442
   43333333333333333433333333333333342 53333333433333333433333334333333342
   41111111111111111311111111111111122 53333333333333333433333333333333342
   41111111111112111311111111111121122 53332223233332223432322233333222332
   41111111111111111211111111111111122 53333223233332233433322222333223342
   41111111111111111311111111111121122 53232223233332232433332232333322332
   41111111111111111311111111111111122 53332222233332233433222222333223342
   43333333333333333333333333333333332 53333333333333333433333333333333342
   44443344334433443444434443444344442 54443344334433443444434443444344442
   44443344334433443434334443444344442 54443344334433443434334443444344442
   33333332223333333333333332333333331 54444444334444444444444443444444442
   11243331111113443344421111344334431 33343333323333443344444433344334442
   11122221111113443343421111344334431 32333333333333443343433343344334442
   11112111111112333333311111333333331 32333332223333333333333233333333331
   11233331111111111111111111111122220 33333332333223333333333332333344442
   22233332212222222221222222222233331 44443444334443443433433443444444442
   44443344334433443434334443444344442 54443344334433443434434443444344442
   44443344334433443444434443444344442 54443344334433443444434443444344442
   43333333333333333433333333333333342 53333333333333333433333333333333342
   41111111211112111311111112111111132 54333333333333333443333333333333342
   41111111111111111311111111111121122 53232223233332232433232232333322332
   41111111111111111211111111111121122 53332223233332233433232232333223332
   41111111111112111311111111111121122 53332223233332233433232232333222332
   41111111111111111311111111111111122 53332223333332233433322233333222342
   43333333333333333333333333333333332 53333333433333333433333334333333342
   44443344444433443434434444444344442 54443344444433443444434444444344442
   44443344444433443434434444444344442 54443344444433443444434444444344442
   44443344444433444444434444444344442 54444444444444444444444444444444442

Run under the klayout binary on the top, one of the fill's eight worker processes died and the pool waited
for thirty minutes without an error; since commit 2deabc6 the step runs under Python with the klayout module
(``KLAYOUT_PYTHON``) and stops if a worker dies. The same step under Python had filled the top three times
without a fault.

Top with the fill (base5)
=========================

Variant ``base5`` is ``base4`` of :doc:`make_signoff_2` (the second rebuild's routed top, ECO of commit
dce0972), with its final stage's merge and fill run again at commit 2deabc6 against the second rebuild's
partition with the fill (partition variant ``fill1``: the second rebuild's partition files, with its
``6_final.gds`` written by the fill step from its merged GDS). The databases, netlists and parasitics are
``base4``'s; only the GDS of both levels is new. The checkout's files were dated back, so that make kept the
earlier stages.

The partition ``fill1``'s whole sign-off run (``build/signoff/dep_partition_fill1``, four jobs, with
``--record``) ended ``SIGNOFF PASS dep_partition: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record``, with the second rebuild's figures (setup +0.026 ns, hold +0.012 ns, 35.83 mW); its drc and
LVS passed with the fill.

The top's whole sign-off run (``build/signoff/chofu_dep_base5``, twelve jobs, with ``--record``, started
21:11 UTC) ended at 23:19 with ``SIGNOFF FAIL chofu_dep (not signed off): 29 passed; failed: drc; not
applicable: frozen, rebuilt, faults, record``. It passed lock, design, size, placement, antenna, grid, bench,
structure, equiv, crossings, parasitics, electrical, slack, corners, coverage, macros, exceptions,
constrained, clocks, sdc, gatesim, power, routing, ir, rtl, mutants, lvs, levels and goals. Slack read setup
+0.465 ns and hold +0.020 ns (``base4``'s database), electrical passed with no pending row, IR read 0.51% on
VDD and 0.37% on VSS, and LVS passed with the fill in both levels. It wrote the top's row of
``runs/signoff.csv`` (163.55 mW, 513,417 um2 of top cells, 2.14 m of wire).

Its drc check (7,704 s; the density deck alone, on one thread, about 70 minutes, its window rules about 13
minutes each with the fill's shapes) failed only on the five density rows of ``signoff/pending``, under which
nothing failed any more:

.. code-block:: text

   FAIL  drc          3 of 8 items passed, 7704 s
         fail pending/rule/AFil.g: nothing fails under the pending row chofu_dep:drc:rule/AFil.g: remove the row
         fail pending/rule/M2.j, pending/rule/M3.j, pending/rule/M5.j, pending/rule/M2Fil.h: the same

So with the fill every density rule of the top passes, and so does every other rule of the decks; the only
markers were the four M4.d markers of the partitions' minimum-area patches in ``extra5.lyrdb``, which the
check does not count, as in ``base2`` (:doc:`make_signoff_2`). The run read the pending rows when it started:
they had been taken out of its checkout at 22:35, while it ran, and are now out of the project's
``signoff/pending`` too. A drc run of ``base5`` with the rows taken out, which would end without a failed
check, was not made.

The project's own scripts on ``base5`` with ``fill1`` (``build/signoff_scripts_base5``; scan shift,
four-state check, BIST and flat timing ran beside the sign-off run, once its parasitics were written):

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
     - setup passes everywhere (+0.465 ns worst, slow); hold +0.008 ns at slow; hold -0.044 ns at fast in each
       mode, on ``img_tready`` to ``u_img_readout.img_tvalid``
   * - targets
     - 15 of 16 pass (the IR sum of both levels 0.581% against 1.6%, run after the sign-off run had ended);
       fails: ``wire12309`` (a buffer of the ECO) 297 um from the nearest of 110 spare-cell groups
   * - DRC clips
     - not run

The flat timing script now names the register its port budgets count from. In the flat session the mean
clock arrival of ``clk`` counts the partitions' registers, and the register nearest it is one of a
partition's (``u_part1/u_conv/coef_q[26]$_DFF_P_/CLK`` in the slow session,
``u_part1/u_backproj/pos_u_q[0][20]$_DFF_P_/CLK`` in the fast one), whose clock arrives at 1.736 ns at fast;
sign-off's run of the top alone, which sees the partitions as timing views, counts from one of the top's
registers (``u_evt_lookup.s0_b_q[8]$_DFFE_PP_/CLK`` in this run's effective SDC; in base2's,
``u_evt_arith.s4_sin_my_hi_q[20]$_DFFE_PP_/CLK``). The path is three cells from the port, and its capture
register's clock arrives at 2.066 ns at fast, so the later reference gives sign-off a hold slack of
+0.108 ns on it (this run's fast timing table) where flat timing reads -0.044 ns. This is the
cause of the difference noted in :doc:`make_signoff_2`. Which of the two registers the specification's port
budget should count from in a flat view is not settled here, so the miss stays listed under ``flat_sta``.

Pictures
========

The third rebuild's partition, routed (database view; the new fill is in the GDS only):

.. image:: img/dep_partition_rebuild3_routed.png
   :width: 700

A 60 x 40 um window of the filled partition's logic band at (700, 600) um, Metal2 in blue and Metal2 fill in
orange (``scripts/gds_snapshot.py`` on ``fill1``'s GDS):

.. image:: img/dep_partition_fill_metal2.png
   :width: 600

The top of ``base5`` is ``base4``'s database, drawn as ``base2`` in :doc:`make_signoff_2`.
