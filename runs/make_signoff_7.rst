=======================================================================================
Seventh rebuild: the event-input mend and the power recovery, both levels to sign-off
=======================================================================================

This record covers the first layout of the RTL with the clock gates for power (:doc:`power_recovery_gates`),
the clock trees of drive-8 and drive-4 buffers (:doc:`clock_tree_power`) and the mend of the event input, whose
``evt_tready`` now falls at the ``rst_n`` assertion. The machine had been replaced, and no build was left. The
build ran from a clean clone with an empty ``build/``, as ``make signoff RECORD=1`` of commit d75a81a. Two
sign-off faults of the top stopped it, and each was mended by a scripted stage that the following commits add to
the pipeline; the jobs after them were run on the same build by ``scripts/signoff/levels.sh JOB``, with the same
commands and thread counts (section Stages). Both levels ended SIGNOFF PASS. This is not a release run: the
release bars (``--release``) were not applied.

The figures below come from the jobs' logs (``build/make_signoff``), the two ``report.json`` files in
``build/signoff/``, the project's script logs in ``build/signoff_scripts`` and the ECO reports.

What is in the build
====================

- RTL: the clock gates for power (79 gates) and the event-input mend of commit d75a81a. ``rst_n`` has a reset
  synchronizer on ``evt_clk`` (``u_clk_reset.u_rst_core_evt``) whose output clears ``evt_tready``'s flag with
  the event reset. The locked testbench checks at every ``evt_clk`` edge after an ``rst_n`` assertion that no
  word is taken; on the RTL before the mend its runs ``rst_core`` and ``rst_both`` (seed 3) failed:

  .. code-block:: text

     fail run/test=rst_core: BENCH FAIL rst_core: evt_tready high while the core is in reset or the tables are not loaded (at 81929.6 ns)
     fail run/test=rst_both,seed=3: BENCH FAIL rst_both: a word was taken at an evt_clk edge while rst_n was asserted (at 74135.9 ns)

  With the mend every bench item passes (16 at the top, 15 at the partition), on the RTL and, in ``gatesim``
  (24 items a level), on both final netlists.
- Flow: release 1.3's, with the clock tree sizing of :doc:`clock_tree_power` in ``CTS_ARGS``, the partition's
  outline fixed in its configuration, and the two stages below.

Commands
========

.. code-block:: sh

   git clone <checkout> b14 && cd b14          # commit d75a81a
   ln -s <empty folder> build
   make signoff RECORD=1
   # after the top's macros check failed (section Top, first start): commit bb90c03
   make -f flow/chofu_dep/partition_views.mk partition-views NUM_CORES=4 FLOW_VARIANT=early_lef \
       PARTITION_STAGE=5_route_pre_eco          # the early abstract again, from the early database
   python3 scripts/abstract_envelope.py build/flow/results/ihp-sg13g2/dep_partition/base/dep_partition.lef \
       build/flow/results/ihp-sg13g2/dep_partition/early_lef/dep_partition.lef
   RECORD=1 scripts/signoff/levels.sh top_signoff
   # after its hold and capacitance misses (section Top, second start): commit 98beed5
   RECORD=1 scripts/signoff/levels.sh top_spare
   # then the pipeline's tail on variant spare, as levels.sh runs it (beside one another where it does):
   VARIANT=spare RECORD=1 scripts/signoff/levels.sh top_signoff
   VARIANT=spare RECORD=1 scripts/signoff/levels.sh script power-runs      # beside it
   VARIANT=spare RECORD=1 scripts/signoff/levels.sh script scan-shift      # then xprop, bist
   VARIANT=spare RECORD=1 scripts/signoff/levels.sh script power           # then ir-mode, beside the next four
   VARIANT=spare RECORD=1 scripts/signoff/levels.sh script flat-sta        # then lockstep, feeds, targets
   VARIANT=spare RECORD=1 scripts/signoff/levels.sh handoff

The early abstract had to be written again because ``top_final`` copies the final views over the early ones.
The pipeline of commit bb90c03 and later runs ``scripts/abstract_envelope.py`` at the end of
``partition_final``, while the early abstract is still there; the abstract written here equals the one the
top's database holds (x from 4.175 um on every layer).

Stages
======

.. list-table::
   :header-rows: 1

   * - job (2026-12-26, UTC)
     - from
     - took
   * - ``partition_route``: partition, synthesis to detailed route (ten threads)
     - 15:54
     - 33 min 45 s
   * - ``early_views``: partition views before its ECO, one session a corner (four threads)
     - 16:28
     - 37 s
   * - ``top_route``: top, synthesis to detailed route on the early views (ten threads)
     - 16:28
     - 21 min 43 s
   * - ``partition_final``: partition ECO, final stage with the fill, final views (ten threads)
     - 16:28
     - 29 min 9 s
   * - ``partition_signoff``: partition sign-off run, ``--record`` (four jobs)
     - 16:58
     - 25 min 11 s
   * - ``top_final``: top ECO, three passes with the edge-diode step, final stage with the fill (ten threads)
     - 16:58
     - 33 min 32 s
   * - ``top_spare``, first: spare-cell pick of commit d75a81a, no pin to mend (eight threads)
     - 17:31
     - 10 s
   * - scan shift, four-state check and BIST on variant ``base`` (beside the top's sign-off run)
     - 17:31
     - 5 min 10 s, 25 s, 1 min 20 s
   * - ``top_signoff``, first start: the macros check failed at 261 s; the run was stopped
     - 17:31
     - 8 min
   * - the early abstract written again and ``scripts/abstract_envelope.py`` (commit bb90c03)
     - 17:39
     - 1 min
   * - ``top_signoff``, second start: electrical and slack failed at 136 s; the run was stopped after routing
     - 17:40
     - 25 min
   * - ``top_spare``, second: the pick of commit 98beed5 and the spare-cell ECO, variant ``spare`` (eight threads)
     - 18:05
     - 10 min 31 s
   * - ``top_signoff``: top sign-off run, variant ``spare``, ``--record`` (twelve jobs)
     - 18:16
     - 1 h 32 min (drc 5,520 s)
   * - scan shift, four-state check and BIST on variant ``spare`` (beside it)
     - 18:16
     - 5 min 4 s, 19 s, 1 min 17 s
   * - gate-level runs of every power mode, both levels, variant ``spare`` (beside it, six jobs)
     - 18:16
     - 1 h 26 min
   * - power of every mode, then the drop at the worst mode's power
     - 19:48
     - 3 min 57 s, 59 s
   * - flat timing (six sessions), lockstep check (both levels), feed currents, targets (beside the power)
     - 19:48
     - 11 min 25 s
   * - ``make handoff``, both levels: 13 views a level, both manifests pass, a chip feed reaches 12 of 12
       supply pins of the top's abstract
     - 20:00
     - 2 min 22 s

From the start to the end of the hand-off views the build took 4 h 8 min (15:54:31 to 20:02:41), of which
about 36 min went to the two stopped sign-off starts and the two mends. The gate-level power runs of variant
``base`` had been started beside the first sign-off start and were stopped
with the pipeline; they were run again on variant ``spare``. Nothing else ran on the machine but a CI run of
commit a0a7189 on three cores at a lower priority (18:50 to 19:22) and the stricter antenna probe (section
Stricter antenna probe), each started with a higher out-of-memory score than the build.


Partition
=========

The partition's ECO (one two-corner pass) read, in its own extraction, setup -0.401 ns at slow and hold
-0.052 ns at fast before its repairs, on the scan-enable pins of the new clock gates and scan flops, which the
flow's constraints time at the functional clock, and +0.165 ns and +0.061 ns after its last route. Detailed
routing ended at 1,559,074 um against release 1.3's 1,529,407 um.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1505 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dep_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - this build
   * - setup (slow), hold (fast)
     - +0.0380 ns, +0.0120 ns
     - +0.0974 ns (output ``psum_data[14]``), +0.0315 ns
   * - cell area
     - 529,930 um2
     - 512,091 um2 (41,377 placed cells)
   * - wire
     - 1.537 m
     - 1.559 m
   * - sign-off power (backprojection window, OpenSTA's SRAM weighting)
     - 35.83 mW
     - 30.69 mW (clock 3.22, SRAMs 21.86)
   * - static drop, ideal supplies at the pins
     - 0.078%
     - 0.046%
   * - port registers from the mean clock arrival (slow)
     - within 500 ps
     - 0.374 ns, ``u_deposit/bank_wen[1]`` at 2.394 ns against a mean of 2.02 ns
   * - mutants, general and control draws
     - 29 of 30, 19 of 20 (survivors 6, 91)
     - 28 of 30, 19 of 20 (survivors 5, 21, 91; :doc:`mutant_survivors`)
   * - coverage, lines and branches
     - -
     - 99.0%, 96.3%
   * - DRC
     - 590 rules (release bars)
     - 862 rules, the kit's extra rules included, 0 markers; density is judged at the top

The die of 1,908,864.92 um2 at 1.3724:1 is the fixed outline, within both goals. The port registers' spread
from the mean arrival is wider than in the clock tree run of :doc:`clock_tree_power` (0.131 ns at global route),
and 0.126 ns inside the specification's 500 ps. :doc:`partition_port_spread` traces it to delay buffers of
the tree builder's latency balancing ahead of the shallow ``core_clk`` and step-clock branches.


Top
===

The top routed on the early views in 21 min 43 s, and its ECO ended with every partition-edge pin holding a
diode of its own:

.. code-block:: text

   Partition-edge diodes after the last repair: 7 partition-edge pins without a diode of their own; 607 with one, farthest 87.1 um
   Partition-edge diodes added: 7
   Partition-edge diodes after routing: 0 partition-edge pins without a diode of their own; 614 with one, farthest 87.6 um

First start: the abstract
-------------------------

The first sign-off start failed its macros check:

.. code-block:: text

   FAIL  macros       14 of 15 items passed, 261 s
         fail lef/dep_partition: 6 differences from the LEF that the layout was made with: the obstructions on Metal1, the obstructions on Metal2, the obstructions on Metal3, the obstructions on Metal4, the obstructions on Metal5 and 1 more

The top's database holds the abstract of the early views, whose obstruction on each of the six layers runs
from x = 4.175 um; the final abstract's runs from 4.8 um, because the partition's ECO took away the wire that
reached furthest west. The pins and the size are the same. The top keeps out of the larger obstruction, so its
routing also keeps out of the smaller one, and ``scripts/abstract_envelope.py`` (commit bb90c03) gives the final
abstract the early obstructions where every final one lies inside them. It printed:

.. code-block:: text

   PASS: the final abstract's 6 obstructions lie inside the 6 that the top was routed against, which build/flow/results/ihp-sg13g2/dep_partition/base/dep_partition.lef now carries

Nothing of the partition was built again; its sign-off run does not read the abstract. The partition's
hand-off abstract, which ``make handoff`` writes from the final database, keeps the final obstructions.

Second start: hold and capacitance
----------------------------------

The second start passed the macros check and failed two others:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 133 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst max_cap11702/X 300.7 fF (at most 300)
   FAIL  slack        54 of 57 items passed, 136 s
         fail hold/func/fast_1p32V_m40C: -0.009074 ns (at least 0), u_cfg_regs.part_wdata[29]$_DFFE_PP_/Q to g_link[0].u_link.cfg_spine_q[29]$_DFF_P_/D; 2 of 7593 endpoints miss, by 0.0126 ns in all

The ECO's own report after its last pass read the same hold slack (``fast min: worst slack -0.0091 ns``): the
last pass routes every wire again after its repairs and does not repair after that route. The hold path runs
from the register block's access clock gate to a link's bus clock gate, 0.28 ns later, with 0.16 ns of data
path. The pick of commit 98beed5 gave a spare buffer to the driver of each register data pin under 0.01 ns of
hold slack whose loads all have 1.0 ns of setup slack, and to each output within 2% of its capacitance limit:

.. code-block:: text

   pick: g_link[0].u_link.cfg_spine_q[29]$_DFF_P_/D (hold slack -0.009083 ns) driven by u_cfg_regs.part_wdata\[29\]$_DFFE_PP_ (sg13g2_sdfrbpq_2): spare_86_6 (sg13g2_buf_4), 156.3 um of added wire, 164.2 um from the driver
   register data pins under 0.01 ns of hold slack: 5
   pick: max_cap11702/X (300.74 for at most 300.00) driven by max_cap11702 (sg13g2_buf_1): spare_17_6 (sg13g2_buf_4), 77.0 um of added wire, 38.5 um from the driver
   cell outputs within 2% of their capacitance limit or over it: 4 of the 500 nearest
   spares picked: 9
   ECO: detailed routing left 0 markers

The nine swaps are metal only: the spares stood placed and tied, and only the wires of the 18 nets they touch
changed. Detailed routing ended at 2,127,078 um against 2,125,815 um before the swaps (release 1.3:
2,140,297 um).

Sign-off of variant spare
-------------------------

.. code-block:: text

   PASS  slack        57 of 57 items passed, 142 s
   PASS  electrical   28 of 28 items passed, 141 s
   PASS  macros       15 of 15 items passed, 224 s
   PASS  mutants      2 of 2 items passed, 2578 s
   PASS  lvs          12 of 12 items passed, 2714 s
   PASS  drc          3 of 3 items passed, 5520 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS chofu_dep: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - this build
   * - setup (slow), hold (fast)
     - +0.3430 ns, +0.0210 ns
     - +0.5654 ns (``u_evt_arith.s3_sin_q[0]`` to ``s4_sin_mx_lo_q[21]``), +0.0151 ns
   * - top cell area, placed cells
     - 519,644 um2
     - 474,555 um2, 29,569
   * - wire
     - 2.170 m
     - 2.127 m
   * - sign-off power (backprojection window, OpenSTA's SRAM weighting, each partition at its own run's figure)
     - 163.59 mW
     - 132.47 mW
   * - static drop, sign-off's feeds
     - 0.612% (VDD)
     - 0.399% (VDD, at ``clkbuf_5_31_0_clk_regs``), 0.335% (VSS)
   * - worst electrical figures (slow)
     - -
     - 285.5 fF at ``wire11782/X`` (limit 300), SRAM input slew 0.471 ns (limit 0.595)
   * - port registers from the mean clock arrival (slow)
     - 0.100 ns (``clk``)
     - 0.220 ns (``clk``), 0.061 ns (``cfg_clk``), 0.027 ns (``evt_clk``)
   * - mutants, general and control draws
     - 29 of 30, 16 of 20
     - 30 of 30, 16 of 20 (survivors 97, 103, 105, 109; :doc:`mutant_survivors`)
   * - coverage, lines and branches
     - 99.2%, 98.1%
     - 99.2%, 97.2%
   * - DRC
     - 590 rules (release bars)
     - 862 rules with density, the kit's extra rules included, 0 markers

Timing is judged with the partition's Liberty views, as before; flat timing across both levels is in section
Own scripts.


Own scripts
===========

Every script passed on variant ``spare`` with the partition ``base`` (``build/signoff_scripts``):

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - scan shift, every chain of both levels
     - 56 of 56 pass
   * - four-state reset check (Icarus)
     - 34 of 34 pass
   * - March C- on all 20 SRAMs at once, final netlists, clean and with a stuck cell
     - 7 of 7 pass
   * - gate-level runs of every mode, then power of every mode
     - 17 of 17 pass, then 38 of 38; BIST the most, 173.85 mW
   * - drop at the worst mode's power, with its feed currents
     - 22 of 22 pass; 0.597% (VDD) and 0.509% (VSS) with the partition, 0.746% and 0.637% at 1.25 times
   * - flat timing, func, shift and bist, slow and fast
     - 36 of 36 pass; setup +0.565 ns (slow), hold +0.004 ns (fast) in each mode
   * - lockstep of the four partitions, both levels' sign-off gate-level builds
     - 38 passes of 4,096 partial sums checked at each level
   * - feed currents of sign-off's analysis
     - 15 of 15 pass
   * - targets
     - 18 of 18 pass

Power of every mode
-------------------

Each SRAM's access energy counted from the runs (the specification's method), slow corner, in mW, against the
counted figures on a copy of release 1.2's build (:doc:`power_sram_access`):

===============  ===========  ==========  =========  ===========  ==========
mode             release 1.2  this build  change     partition    mA a rail
                 layout                              (largest)
===============  ===========  ==========  =========  ===========  ==========
deposition            72.03       49.34    -31.5%        6.29         45.7
convolution           92.20       62.64    -32.1%       13.63         58.0
backprojection       174.21      143.15    -17.8%       33.30        132.5
BIST                 200.98      173.85    -13.5%       36.03        161.0
scan shift            84.77       77.46     -8.6%       15.60         71.7
idle                  40.50       15.03    -62.9%        1.73         13.9
===============  ===========  ==========  =========  ===========  ==========

The estimate that the clock gates were built on (specification, section Clock gates for power) gave
deposition -15.4% and idle -37.0% against the same figures; the layout gives about twice each. The clock
group of the block's own power in deposition is 11.72 mW, and the SRAM clock pins, counted, 19.68 mW. The
power script's cross-checks passed: the top without its partitions read 9.72 mW at backprojection with
OpenSTA's weighting against sign-off's 9.72 mW, and partition 0 30.68 mW against its sign-off run's 30.69 mW.

Drop and feeds
--------------

At the BIST power, with sign-off's feed points:

.. code-block:: text

   level         net         mW  drop mV  drop %  x 1.25  worst node
   chofu_dep     VDD     173.85    5.920   0.548   0.685  clkbuf_4_7_0_u_img_buffer.g_buffer\[0\].u_gate_capture.gclk at (1768.28, 1375.47)
   chofu_dep     VSS     173.85    5.097   0.472   0.590  clkbuf_5_30_0_clk_regs at (1169.72, 1402.08)
   dep_partition VDD      36.03    0.525   0.049   0.061  ANTENNA_25 at (816.72, 355.32)
   dep_partition VSS      36.03    0.405   0.037   0.047  FILLER_8_1659 at (801.36, 381.78)
   PASS  bist: VDD drop of both levels 0.597% at the measured power, 0.746% at 1.25 times it (block's share 1.0% and 1.25%, limit 2.0% with the chip's grid)
   PASS  bist: VSS drop of both levels 0.509% at the measured power, 0.637% at 1.25 times it (block's share 1.0% and 1.25%, limit 2.0% with the chip's grid)

Each feed carries 21.41 to 34.36 mA (161.0 mA a rail).


Pictures
========

The partition, final (``make dep_partition-image IMAGE_STAGE=6_final``):

.. image:: img/dep_partition_rebuild7_final.png
   :width: 700

The top, final, variant ``base`` (``make chofu_dep-image IMAGE_STAGE=6_final``); variant ``spare`` differs only
in the wires of nine nets:

.. image:: img/chofu_dep_rebuild7_final.png
   :width: 700

Stricter antenna probe
======================

The stricter copy of the kit's antenna deck (a diode counts for a gate only where it joins the gate's net at the
layer judged; made at run time outside the repository, as in :doc:`make_signoff_6`) ran on the top's GDS of
variant ``spare`` in 29 min 28 s on one thread. It marked 7 gates (14 gate polygons, 64 markers over the Ant.b
rules of Metal2 to TopMetal2), with worst cumulative ratios of 217.7, 207.8, 205.7, 202.6, 202.3, 202.0 and
200.0 against the limit of 200. None is over 220, where the sixth rebuild's probe found six over 220 (worst
433). The same probe on variant ``base`` gave the same seven gates, which :doc:`strict_antenna_gates`
identifies (six SRAM inputs, four of them inside the partition, and one top input); nothing was changed for
them.

Not done
========

- No release build: the release bars (``--release``), which compare every figure with ``runs/signoff.csv``,
  were not applied, and the build was not one uninterrupted ``make signoff`` run. :doc:`release_1_4` is that
  run, and it repeats this build's layout and figures.
- The hand-off views of this build were not compared with release 1.3's; they are of a new layout.

