=====================================================================
Partition-edge diodes: the top from its ECO to sign-off
=====================================================================

The partition-edge diodes go in before the top's global route, and the ECO's repair passes come later. A repair
buffer put on a net that enters or leaves a partition can take that net's diodes to its own output. Its input,
driven by the partition, is then left without one. Sign-off's antenna check cannot see this, because the
partition's abstract has no antenna values ("not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of
dep_partition"). In the sixth rebuild (:doc:`make_signoff_6`) the repair buffer ``fanout12258`` stood alone on
the partition output ``u_part3/psum_valid``.

Commit 726797a adds ``flow/chofu_dep/edge_diodes.tcl``. It pairs each partition-edge net's diodes with the pins
they guard (each partition input, and each gate that a partition output drives), nearest first, and lists every
pin left without a diode of its own. The top's ECO runs it after its last repair and places a diode for each
listed pin before the last detailed route. The ECO and the spare-cell ECO then stop if a pin is still left
without one. ``make chofu_dep-edge-diodes`` runs the same listing on any top database. No RTL, constraint or
partition change goes with it.

This record covers the top rebuilt from its ECO stage at commit 726797a, through its final stage, the
spare-cell stage and a whole sign-off run. It also covers the partition's sign-off run against the limits that
now hold its outline, and the project's scripts and hand-off views on that build.

Commands
========

The sixth rebuild's build folder (commit d8fcbdd) was copied, and the top's ECO was run again on its routed
database. The top's stages before the ECO and the whole partition are those of the sixth rebuild. Their flow
is unchanged at 726797a, so a clean ``make signoff`` at 726797a repeats them at the pinned thread counts.

.. code-block:: sh

   cp -a <sixth rebuild's build> <copy>
   git clone <checkout> i13 && cd i13              # commit 726797a
   ln -s <copy> build
   find build/ -exec touch -h -d @<one time> {} +   # the copied stages are up to date for make
   rm build/flow/results/ihp-sg13g2/chofu_dep/base/5_route_eco.done
   RECORD=1 scripts/signoff/levels.sh top_final
   RECORD=1 scripts/signoff/levels.sh top_spare
   RECORD=1 scripts/signoff/levels.sh partition_signoff
   signoff run signoff/dep_partition.toml -j 4 --release --out build/signoff-release/dep_partition
   signoff run signoff/chofu_dep.toml -D variant=base -j 12 --record --out build/signoff/chofu_dep
   signoff run signoff/chofu_dep.toml -D variant=base -j 12 --release --out build/signoff-release/chofu_dep
   VARIANT=base scripts/signoff/levels.sh script scan-shift     # then xprop, bist, flat-sta, targets
   make handoff NUM_CORES=4                          # from commit 60c3d1c, on the same build

Stages
======

.. list-table::
   :header-rows: 1

   * - job (2026-12-24 and 25, UTC)
     - from
     - took
   * - ``top_final``: top ECO, three passes, with the edge-diode step, and final stage with the fill (ten threads)
     - 23:49
     - 34 min
   * - ``top_spare``: spare-cell pick (eight threads)
     - 00:23
     - 10 s
   * - ``partition_signoff``: whole sign-off run of the partition, with ``--record`` (four jobs)
     - 23:49
     - 26 min
   * - the partition's sign-off run again, with ``--release`` (four jobs)
     - 00:16
     - 18 min
   * - ``top_signoff``: whole sign-off run of the top, variant ``base``, with ``--record`` (twelve jobs)
     - 00:39
     - 102 min (drc 6,108 s)
   * - scan shift, four-state check, BIST (beside the top's sign-off run)
     - 00:24
     - 8 min
   * - flat timing (six sessions), targets
     - 01:29
     - 10 min
   * - ``make handoff``, both levels (four threads)
     - 02:28
     - 2 min 18 s
   * - the top's sign-off run again, with ``--release`` (twelve jobs)
     - 02:31
     - 101 min (drc 6,049 s)

A first start of the top's sign-off run with both ``--record`` and ``--release`` stopped at once with
``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``. Since commit
60c3d1c, ``make signoff RELEASE=1`` passes ``--release`` without ``--record``.

Diodes
======

``make chofu_dep-edge-diodes`` on the sixth rebuild's databases, and the ECO's own listing in this run:

.. list-table::
   :header-rows: 1

   * - database
     - pins without a diode of their own
     - guarded pins
   * - sixth rebuild, before the ECO (``5_route_pre_eco.odb``)
     - 0
     - 670
   * - sixth rebuild, final (variant ``spare``)
     - 11
     - 616
   * - this run, after the last repair (ECO log ``5_4_eco3.log``)
     - 11, the same pins
     - 616
   * - this run, after routing, and the final database
     - 0
     - 616

The eleven were the repair buffers ``fanout12258`` (on ``g_link[3].u_link.psum_valid``), ``fanout12260``,
``fanout12261``, ``fanout12268``, ``fanout12273``, ``fanout12274`` and ``fanout12275`` on the four
``cfg_rvalid`` nets, and the partition inputs ``u_part0/bin_data[9]`` (behind the port buffer of
``scan_out[17]``), ``u_part2/bist_addr[7]`` and ``u_part3/bist_ren`` and ``bist_cmp``. The ECO placed
``edge_diode_1`` to ``edge_diode_11`` for them:

.. code-block:: text

   Partition-edge diodes after the last repair: 11 partition-edge pins without a diode of their own; 605 with one, farthest 59.4 um
   Partition-edge diodes added: 11
   Partition-edge diodes after routing: 0 partition-edge pins without a diode of their own; 616 with one, farthest 59.4 um

The final top holds 871 diodes against the sixth rebuild's 851 (11 edge diodes, the rest from the antenna
rounds), and the same 30,429 logic cells. The last pass's antenna rounds found 34, 3 and then 0 nets (29, 3 and
0 in the sixth rebuild), and ``eco_antennas.log`` is empty.

Results
=======

The ECO's own extraction after its last pass, against the sixth rebuild's (``eco_eco3_after.rpt``):

.. list-table::
   :header-rows: 1

   * - figure
     - sixth rebuild
     - this run
   * - setup, slow
     - +0.4388 ns
     - +0.3430 ns
   * - hold, slow
     - +0.1201 ns
     - +0.1236 ns
   * - hold, fast
     - +0.0351 ns
     - +0.0210 ns

The spare-cell pick found no SRAM input over 0.55 ns, so it made no variant, and variant ``base`` was signed
off. The worst SRAM input slew is now 0.5465 ns at sign-off (``u_img_buffer.g_buffer[0]`` ``A_DIN[56]``,
against 0.5952 ns), where the sixth rebuild read 0.5622 ns in the ECO's extraction before its spare swap.

The top's sign-off run (``build/signoff/chofu_dep``) ended:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 49 s
   PASS  slack        57 of 57 items passed, 167 s
   PASS  ir           2 of 2 items passed, 2114 s
   PASS  lvs          12 of 12 items passed, 2795 s
   PASS  drc          3 of 3 items passed, 6108 s
   SIGNOFF PASS chofu_dep: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - top, sign-off
     - sixth rebuild (``spare``)
     - this run (``base``)
   * - setup, slow
     - +0.439 ns
     - +0.343 ns, ``u_evt_arith.s4_sin_my_hi_q[0]`` to ``s5_u_q[4]``, the same path
   * - hold, fast
     - +0.035 ns
     - +0.021 ns, ``u_psum_adder.pixel_value[6]`` to ``g_buffer[1]`` ``A_DIN[38]``, the same path
   * - power
     - 163.60 mW
     - 163.59 mW
   * - IR drop, VDD and VSS
     - 0.573%, 0.386%
     - 0.573%, 0.386% (6.18 mV at ``delaybuf_32_clk``, 4.17 mV at ``delaybuf_27_clk``)
   * - cell area, wire
     - 519,535 um2, 2.170 m
     - 519,644 um2, 2.170 m
   * - antenna, DRC (every density rule), LVS
     - pass
     - pass

The partition's sign-off run ended ``SIGNOFF PASS dep_partition: 29 passed``, with the goals ``die_area_um2``
1.9089e+06 (at most 1,908,865) and ``aspect_ratio`` 1.3724 (at most 1.6), and every figure equal to the sixth
rebuild's (setup +0.038 ns, hold +0.012 ns, 35.83 mW, IR 0.078%). Its run with ``--release`` ended
``SIGNOFF PASS dep_partition: 30 passed``: it compared its 22 recorded figures with ``runs/signoff.csv``
(``record``, 22 of 22), and its DRC ran 590 rules, since a release of over 10,000 cells leaves out the kit's
extra rules. ``runs/signoff.csv`` takes the top's new rows. The partition's rows are unchanged. The top's run
with ``--release``, after those rows were written, ended ``SIGNOFF PASS chofu_dep: 31 passed`` with
``record`` 23 of 23 and a DRC of 590 rules with density, for the same reason.

Own scripts
===========

On variant ``base`` of the top with the partition ``base`` (``build/signoff_scripts``):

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
     - 36 of 36 pass. Setup +0.343 ns (slow), hold +0.149 ns at slow and +0.012 ns at fast in each mode
   * - targets
     - 16 of 16 pass. Every logic cell within 100 um of a spare-cell group (partition farthest 95.8 um, top
       29,269 cells, farthest 90.2 um), channels 39.84 um, IR drop of both levels 0.651% against 1.6%
   * - ``make handoff``
     - 13 of 13 views at each level pass ``scripts/handoff_manifest.py``. The top's LEF has six TopMetal2
       rectangles for each rail

Picture
=======

The top, final (``make chofu_dep-image IMAGE_STAGE=6_final FLOW_VARIANT=base``, database view, in which the
fill step's Activ and metal fill do not appear):

.. image:: img/chofu_dep_edge_diodes_final.png
   :width: 700

Not done
========

- This is not a whole ``make signoff`` run. The top's stages before the ECO and the partition were taken from
  the sixth rebuild's build, whose flow has not changed since. The release build runs it whole.
- The stricter copy of the kit's antenna deck that the sixth rebuild's record describes was not run again.
  Antennas are judged by sign-off's own check, and the partition edges by the diode listing above.
- The flow's own ``make lvs`` was not run, because it fails as installed.
