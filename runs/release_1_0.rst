=========================================
Release 1.0: the release build of f4881f3
=========================================

Release 1.0 is commit f4881f3 of the main branch. We built it once from a clean clone with an empty ``build/``,
as the one ``make signoff`` run of the release. Both levels' sign-off runs used the release bars
(``--release``), which also compare every recorded figure with ``runs/signoff.csv``. The run ended with the
hand-off views. Nothing was run by hand between its jobs. The figures below come from its logs
(``build/make_signoff``), the two ``report.json`` files in ``build/signoff/``, the project's script logs in
``build/signoff_scripts`` and the hand-off manifests.

Commands
========

.. code-block:: sh

   git clone <checkout> rel && cd rel              # commit f4881f3
   ln -s <empty folder> build
   make signoff RECORD=1 RELEASE=1

With ``RELEASE=1``, ``scripts/signoff/levels.sh`` passes ``--release`` and drops ``--record``, because signoff
refuses both in one run. It printed ``RELEASE=1: the sign-off runs compare their figures with
runs/signoff.csv and record none``.

Stages
======

.. list-table::
   :header-rows: 1

   * - job (2026-12-25, UTC)
     - from
     - took
   * - ``partition_route``: partition, synthesis to detailed route (ten threads)
     - 04:47
     - 35 min
   * - ``early_views``: partition views before its ECO, one session a corner (four threads)
     - 05:22
     - 1 min
   * - ``top_route``: top, synthesis to detailed route on the early views (ten threads)
     - 05:23
     - 26 min
   * - ``partition_final``: partition ECO, final stage with the fill, final views (ten threads)
     - 05:23
     - 39 min
   * - ``partition_signoff``: partition sign-off run, ``--release`` (four jobs)
     - 06:02
     - 19 min
   * - ``top_final``: top ECO, three passes with the edge-diode step, final stage with the fill (ten threads)
     - 06:02
     - 36 min
   * - ``top_spare``: spare-cell pick (eight threads)
     - 06:38
     - 11 s
   * - scan shift, four-state check, BIST (beside the top's sign-off run)
     - 06:38
     - 7 min
   * - ``top_signoff``: top sign-off run, variant ``base``, ``--release`` (twelve jobs)
     - 06:38
     - 87 min (drc 5,230 s)
   * - flat timing (six sessions), targets
     - 08:05
     - 7 min
   * - ``make handoff``, both levels
     - 08:12
     - 1 min 46 s

The whole run took 3 h 27 min (04:47:20 to 08:14:09). Every status line in ``build/make_signoff/status`` is 0.

The flow repeated the earlier builds exactly at the pinned thread counts. The partition's detailed route ended
with the sixth rebuild's wire lengths, the top's ECO listed the same 11 partition-edge pins without a diode
after its last repair and none after routing (616 guarded), and the spare-cell pick again found no SRAM input
over 0.55 ns, so variant ``base`` was signed off:

.. code-block:: text

   Partition-edge diodes after the last repair: 11 partition-edge pins without a diode of their own; 605 with one, farthest 59.4 um
   Partition-edge diodes added: 11
   Partition-edge diodes after routing: 0 partition-edge pins without a diode of their own; 616 with one, farthest 59.4 um
   SRAM inputs over 0.55 ns: 0; spares picked: 0

Partition
=========

The partition's sign-off run (``build/signoff/dep_partition``, ``--release``) ended:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 413 s
   PASS  lvs          10 of 10 items passed, 675 s
   PASS  power        3 of 3 items passed, 855 s
   PASS  drc          3 of 3 items passed, 911 s
   PASS  ir           2 of 2 items passed, 1028 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dep_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals include the outline: ``die_area_um2`` 1.9089e+06 (at most 1.9089e+06) and ``aspect_ratio`` 1.3724
(at most 1.6). Each of the 22 recorded figures equals its row in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - partition
     - release build
   * - setup, slow (func, shift and bist)
     - +0.0380 ns, ``bist_addr[5]`` to ``bist_addr_q[5]``
   * - hold, fast
     - +0.0120 ns, ``u_conv/last_b[9]`` to ``g_bank[1].u_bank.u_sram/u_macro/A_DIN[57]``
   * - hold, slow
     - +0.1585 ns, ``u_backproj/pos_u_q[0][18]`` to ``g_bank[1]`` ``A_ADDR[0]``
   * - output setup and hold, slow and fast
     - +0.287 ns (``cfg_rdata[4]``), +0.285 ns (``bist_fail[1]``)
   * - power (workload, func, slow)
     - 35.83 mW (32.39 internal, 3.39 switching, 0.05 leakage; 7.21 in the clock network)
   * - cells, wire
     - 529,930 um2 of cells, 1.537 m of wire
   * - DRC
     - 0 violations, 590 KLayout rules; 0 database shapes missing from the GDS
   * - LVS
     - 0 opens, 0 shorts, 0 port faults; compared 79,197 instances, 41,531 nets and 155 ports
   * - antenna
     - 0 nets break an antenna rule

The partition's DRC notes say that the SRAMs are black boxes (the kit's), that the kit's extra rules were not
run because this is a release of over 10,000 cells, and that density was not checked at this level. The
density rules run at the top, on the merged GDS, whose density input holds the partitions' shapes (:doc:`make_signoff_3`,
section Fill).

Top
===

The top's sign-off run (``build/signoff/chofu_dep``, variant ``base``, ``--release``) ended:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 76 s
   PASS  slack        57 of 57 items passed, 142 s
   PASS  clocks       33 of 33 items passed, 176 s
   PASS  power        4 of 4 items passed, 1254 s
   PASS  ir           2 of 2 items passed, 2279 s
   PASS  lvs          12 of 12 items passed, 2431 s
   PASS  drc          3 of 3 items passed, 5230 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS chofu_dep: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - top
     - release build
   * - setup, slow (func and bist)
     - +0.3430 ns, ``u_evt_arith.s4_sin_my_hi_q[0]`` to ``u_evt_arith.s5_u_q[4]``
   * - setup, slow (shift)
     - +7.451 ns, ``u_evt_fifo.g_entry[0].entry_q[2]`` to ``u_evt_lookup.s0_a_q[2]``
   * - hold, fast (every mode)
     - +0.0210 ns, ``u_psum_adder.pixel_value[6]`` to ``u_img_buffer.g_buffer[1].u_sram.u_macro/A_DIN[38]``
   * - hold, slow
     - +0.1236 ns, ``u_part2/bist_fail[1]`` to ``g_link[2].u_link.fail_spine_q[1]``
   * - output hold, fast
     - +0.162 ns, ``img_tdata[3]``
   * - port-register skew, slow (``clk``, ``cfg_clk``, ``evt_clk``)
     - 0.100, 0.015 and 0.084 ns against 0.5, 0.6 and 0.5 ns
   * - worst slew and load, slow
     - SRAM input ``g_buffer[0]`` ``A_DIN[56]`` 0.5465 ns (at most 0.5952); ``wire12244/X`` 285.3 fF (at most 300)
   * - power (workload, func, slow)
     - 163.59 mW, of which 144.34 mW in the partitions (35.83 mW each) and SRAMs, 12.02 mW in the clock network
   * - cells, wire
     - 519,644 um2 of top cells, 2.170 m of wire
   * - DRC
     - 0 violations, 590 KLayout rules and the density rules; 0 database shapes missing from the GDS
   * - LVS
     - 0 opens, 0 shorts, 0 port faults, 0 faults at the edges of the partition and SRAM layouts; compared
       81,923 instances, 31,072 nets and 264 ports
   * - antenna
     - 0 nets break an antenna rule

Every one of the 23 recorded figures (21 figures and the two listing items) equals its row in
``runs/signoff.csv`` to the digits that the file holds, so the file stands as this build's record and is
unchanged. The timing is by the partition's Liberty views, as the slack check notes; flat timing is the
project's own script below. The drc and lvs checks take the partition as a black box that passed in its own
run, and the SRAMs as the kit's. The antenna check notes that it cannot judge the partition inputs, for want
of antenna values in the abstract; the edge-diode listing above covers them.

IR drop
=======

Static drop per supply net at the backprojection power, after fill, from each level's ``ir`` check. The fill
is joined to no net and floats, so it carries no current and changes no static drop. The partition is fed over
its TopMetal1 pins, the top at its six TopMetal2 taps per rail. Coordinates are in um, each level in its own
frame.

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
   * - top
     - 163.59 mW
     - 0.573% (6.18 mV) at ``delaybuf_32_clk``, (1,315.92, 1,715.61)
     - 0.386% (4.17 mV) at ``delaybuf_27_clk``, (1,315.92, 1,727.07)
     - 1.0%

The sums of the two levels are 0.640% on VDD and 0.464% on VSS. The targets script adds each level's worst
net, 0.078% and 0.573%, to 0.651%, against the specification's 2% per rail at 1.25 times the backprojection
power, which is 1.6% at the measured power.

Mutants
=======

Both mutants checks passed within their bars, and their survivors stand without a stronger test. The top's
general draw caught 28 of 30 (at least 85%) and its control draw 14 of 20 (at least 70%); the partition's caught
29 of 30 and 19 of 20. The survivors named in the two runs' notes:

.. code-block:: text

   survivor 0 (all): rtl/top/frame_ctrl.sv:43: u_frame_ctrl.quiet_q[1] stuck at 1
   survivor 23 (all): rtl/partition/dep_ctrl.sv:37: u_part1.u_ctrl.state_q[1] stuck at 0 in 'state_q == DEPOSIT'
   survivor 97 (control): rtl/top/part_link.sv:107: g_link[2].u_link.psum_valid_spine_q stuck at 1
   survivor 100 (control): rtl/top/bist_ctrl.sv:72: u_bist_ctrl.drained stuck at 0 as the condition of 'if (drained) begin'
   survivor 103 (control): rtl/partition/dep_bank.sv:52: u_part2.g_bank[0].u_bank.u_sram.bist_en stuck at 0 in 'bist_en & bist_men'
   survivor 105 (control): rtl/top/evt_lookup.sv:251: u_evt_lookup.s2_valid_q stuck at 0 in 's0_valid_q | s1_valid_q | s2_valid_q'
   survivor 108 (control): rtl/partition/dep_backproj.sv:114: 'step_q < 15'(INIT_STEPS + RUN_STEPS)' stuck at 1
   survivor 111 (control): rtl/partition/dep_conv.sv:186: bit 2 of 'stage_b_q[result_pair[1:0]] <= result_b_q' stuck at 1
   survivor 6 (all, partition): rtl/partition/dep_bank.sv:58: '(men & ren) | bist_read' stuck at 1
   survivor 91 (control, partition): rtl/partition/dep_ctrl.sv:44: 'state_q == CONV_DONE' stuck at 1

Six of them (0, 23, 97, 103, 105 and 111) are of the kinds that :doc:`mutants_first` describes: a settle
counter bit, a deposit mode hidden by the AND of the idle levels, a partial-sum valid hidden by the adder, a BIST
read that a fault-free memory cannot make fail, a lookup stage left out of the pipeline-empty term and a
convolution staging register. The other four (100, 108 and the partition's 6 and 91) were not worked out by
simulation. No case was added for them in this release.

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
     - 36 of 36 pass
   * - targets
     - 16 of 16 pass

Scan shift (the last lines of ``scan_shift.log``):

.. code-block:: text

   PASS  chofu_dep chain 16: 256 of 256 pseudo-random bits out after exactly 929 shifts (0 unknown)
   PASS  chofu_dep chain 17: 256 of 256 pseudo-random bits out after exactly 930 shifts (0 unknown)
   PASS  chofu_dep chain 18: 256 of 256 pseudo-random bits out after exactly 930 shifts (0 unknown)
   PASS  chofu_dep chain 19: 256 of 256 pseudo-random bits out after exactly 527 shifts (0 unknown)
   PASS  chofu_dep: the simulation ended and reported 20 of 20 chains
   not read: the flow's scan chain report; functional (capture) cycles are not simulated
   56 passed, 0 failed

Four-state reset check (``xprop.log``):

.. code-block:: text

   PASS  u_part3.psum_valid known in every sample after reset; high in 0 samples, 0 at the end
   PASS  u_part3.bist_fail known in every sample after reset; high in 0 samples, 0 at the end
         CHECKED 1500 cycles of clk after reset
   PASS  the simulation ended and reported 33 of 33 control outputs
   not read: data outputs (img_tdata, axil_rdata, psum_data and the like) and SRAM contents, which may stay unknown; no input traffic was applied
   34 passed, 0 failed

BIST on both final netlists, the clean run and one with a stuck-at-1 cell planted in one SRAM model
(``bist_netlist.log``):

.. code-block:: text

         BIST done after 112800 ns (11280 clk cycles), STATUS 00000010
         BIST_FAIL 00000000 STATUS_FAIL_ANY 0
   PASS  clean: BIST_FAIL reads 00000000, expected 00000000
         FAULT stuck-at-1 cell at word 341 bit 5 of bist_tb.dut.u_part2.g_bank[1].u_bank.u_sram/u_macro.i_SRAM_1P_behavioral_bm_bist.stuck_setup
         BIST done after 112800 ns (11280 clk cycles), STATUS 00000030
         BIST_FAIL 00000200 STATUS_FAIL_ANY 1
   PASS  stuck: BIST_FAIL reads 00000200, expected 00000200
   7 passed, 0 failed

Flat timing of the top netlist with the four partition netlists linked, each with its sign-off SPEF:

.. code-block:: text

   PASS  setup func slow: WNS 0.343 ns, TNS 0.000 ns
   PASS  hold func slow: WNS 0.149 ns, TNS 0.000 ns
   PASS  hold func fast: WNS 0.012 ns, TNS 0.000 ns
   PASS  hold shift fast: WNS 0.012 ns, TNS 0.000 ns
   PASS  hold bist fast: WNS 0.012 ns, TNS 0.000 ns

Targets (selected lines):

.. code-block:: text

   PASS  partition outline 1618.56 x 1179.36 um, 1.372:1 (at most 1.6:1)
   PASS  partition utilization 55.78% (462732 um2 of cells after scan over 829595 um2 of core less macros; target 56%)
   PASS  channel between u_part0 and u_part1: 39.84 um (at most 40 um)
   PASS  dep_partition: 40571 of 40571 logic cells within 100 um of one of 62 spare-cell groups (farthest 95.8 um)
   PASS  chofu_dep: 29269 of 29269 logic cells within 100 um of one of 116 spare-cell groups (farthest 90.2 um)
   PASS  IR drop of both levels 0.651% (dep_partition 0.078%, chofu_dep 0.573%; at most 1.6% at the backprojection power)
   16 passed, 0 failed

Hand-off views
==============

``make handoff`` wrote 13 views a level into ``build/handoff/chofu_dep`` and ``build/handoff/dep_partition``,
and ``scripts/handoff_manifest.py`` passed each (13 views passed at each level):

.. list-table::
   :header-rows: 1

   * - view
     - ``chofu_dep``
     - ``dep_partition``
   * - GDS with fill
     - 125,929,506 bytes
     - 57,633,474 bytes
   * - LEF
     - 42,442 bytes; six TopMetal2 rectangles for each of VDD and VSS
     - 39,918 bytes
   * - Liberty slow, typ, fast
     - 107,100, 107,085, 107,088 bytes
     - 121,164, 121,162, 121,164 bytes
   * - netlist, netlist with supplies
     - 5,429,909 and 7,584,067 bytes
     - 7,255,283 and 9,404,155 bytes
   * - SPEF slow, typ, fast
     - 29,578,998, 29,578,995, 29,578,998 bytes
     - 35,683,262, 35,683,259, 35,683,262 bytes
   * - SDC func, shift, bist
     - 243,046, 243,170, 243,046 bytes
     - 86,493, 86,645, 86,493 bytes

The func and bist SDC files are equal at both levels, since the BIST mode runs at the functional clocks with
``scan_en`` and ``test_mode`` at 0, and only the comments of the two mode files differ. The top LEF's supply
taps are at x = 564.8 to 584.8, 1,714.4 to 1,734.4 and 2,864.0 to 2,884.0 um, VDD at y = 81.28 to 91.28 and
2,881.28 to 2,891.28 um, VSS at 56.28 to 66.28 and 2,906.28 to 2,916.28 um, as in the integration notes. The
views are not committed; they rebuild from this commit with ``make signoff RELEASE=1``.

Pictures
========

The top, final (``make chofu_dep-image IMAGE_STAGE=6_final FLOW_VARIANT=base``, database view; the partitions
are drawn as outlines, and the fill step's Activ and metal fill is in the GDS only):

.. image:: img/chofu_dep_release_1_0_final.png
   :width: 700

The partition, final (``make dep_partition-image IMAGE_STAGE=6_final``):

.. image:: img/dep_partition_release_1_0_final.png
   :width: 700

Not run
=======

- The flow's own ``make lvs``, which fails as installed. LVS is sign-off's lvs check, which passed at both
  levels.
- The kit's extra DRC rules, which signoff leaves out of a release of over 10,000 cells (noted in both drc
  checks). They passed in the edge-diodes run's top and partition runs without ``--release``
  (:doc:`top_edge_diodes`, 862 rules).
- Capture-mode scan timing, ATPG and fault coverage; dynamic IR drop and electromigration; a density check
  inside the partition on its own (it runs at the top).
- Any check of the chip's connection to the block, such as the route from the chip's grid to the supply taps
  (see the README's open items).
