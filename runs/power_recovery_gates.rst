==============================
Clock gates for power recovery
==============================

The breakdown of release 1.2's deposition and idle power (:doc:`power_gated_clocks`) found 8.16 mW in deposition
and 14.78 mW in idle in the clock pins of free-running registers that load without new data, and about 5.3 mW a
partition of tree and register pins that run while a partition is idle. We put those registers behind clock
gates on enables from existing control state, and the partition's sequencer and queues behind a core gate that
closes while the partition is idle. The gates, their enables and why each opens in time are in the specification
(section Power by mode, Clock gates for power), and the changes of the clock structure in the design review
(CG-1 to CG-10). The aim was 15% less power in deposition and 25% less in idle at the slow corner, with no other
mode more than 1% higher.

The first version put every partition unit behind the core gate, with the units' own gates under it, and gated
the partition's output port registers. A reviewer's pass on the branch found no missed load, but a clock tree run
with port registers 1.2 ns late and hold repair doubled, a gate check that compared some enables with their own
terms, an estimate whose tree and gate cell shares had no support, and a BIST case that could not fail. This
record gives the version after those fixes. Everything but the last ``make ci`` ran with three threads, pinned to
three cores.

Clock tree
==========

The tree builder balances every register against the deepest gated branch. With two gates in series (core, then
a unit gate) that branch was 0.8 ns and several buffer levels deeper than the free one, so the free registers got
delay buffers, the port registers landed after the mean arrival that the port budgets count from, and hold repair
put a delay cell (0.7 ns at the slow corner) on every input port path:

.. code-block:: text

   [INFO CTS-0036]  inserted 158 delay buffers
   [INFO RSZ-0046] Found 468 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% |  -0.578 | -84.108 | g_bank[2].u_bank.u_sram/u_macro/A_DIN[25]

Moving the output port registers and the read-back register back to ``clk`` (step 1 below) helped little, since
the free branch was still balanced against the deep one. The fix that did is to keep every gate one level deep:
the units' gates take ``clk`` and the core enable together (step 2). The function is the same, because a pulse
passed the two gates in series exactly when both enables were high. The core gate now holds only the sequencer,
the bin FIFO pointers and the deposition queues (49 registers), and register accesses no longer open it.

.. code-block:: text

   [INFO CTS-0036]  inserted 70 delay buffers
   [INFO RSZ-0046] Found 219 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 168 hold buffers.

``make dep_partition-synth``, ``-floorplan``, ``-place`` and ``-cts`` with ``NUM_CORES=3`` in a build of our own,
nothing copied from the release 1.2 build. The figures come from ``scripts/cts_port_figures.tcl``, one OpenSTA
session a corner and database (``openroad``, flow SDC read after the tree as ``post_cts.tcl`` reads it), on the
new ``4_cts.odb`` and on release 1.2's. Clock and delay buffers are the tree builder's ``clkbuf_*`` and
``delaybuf_*`` cells, hold endpoints the flow log's ``RSZ-0046`` line, hold cells the database's delay cells.
Slow corner unless stated:

=====================================================  ===========  ===================  ==================
figure                                                 release 1.2  step 1, port         step 2, gates one
                                                                    registers on clk     level deep
=====================================================  ===========  ===================  ==================
mean clock arrival, 141 port registers                 2.22 ns      3.37 ns              2.26 ns
mean clock arrival, all registers                      2.20 ns      3.15 ns              2.19 ns
mean clock arrival, port registers, fast corner        1.05 ns      1.55 ns              1.06 ns
clock and delay buffers                                609          781                  728
delay buffers                                          26           101                  43
hold repair endpoints / hold cells                     274 / 210    468 / 469            219 / 168
input ports under 0.3 ns setup slack, of 74            7            52                   34
input ports through a hold cell, of 74                 7            74                   35
input ports, worst and mean setup slack                0.22, 0.80   0.07, 0.26           0.18, 0.57
``cfg_addr[2]`` setup slack                            0.88 ns      0.22 ns              0.92 ns
input ports, worst setup slack, fast corner            1.04 ns      0.95 ns              1.02 ns
scan_en into the gates' SCE after repair               0.021 ns     0.042 ns             0.175 ns
gates' CLK pins, clock arrival                         0.85-1.53    0.84-2.75            0.81-1.82
``A_DIN`` from the deposition increment                3.98 ns      3.04 ns              3.48 ns
``A_DIN`` from the convolution step counter            4.00 ns                           2.03 ns
=====================================================  ===========  ===================  ==================

The port budgets' reference pin at the slow corner was ``u_view_regs/kernel[102]`` in release 1.2,
``u_backproj/stage_fu_q[0]`` in step 1 and ``u_conv/stage_b_q[23]`` in step 2, each the register nearest the mean
arrival; the reviewer's run of the first version had ``u_view_regs/cfg_rdata_q[0]``, behind two gates. No port
register is behind a gate now.

The reviewer's own run of the first version read 2.33 to 3.54 ns at the port registers, 609 to 770 buffers and
274 to 504 hold endpoints. Our release 1.2 figures differ slightly from the reviewer's (2.22 against 2.33 ns,
``cfg_addr[2]`` 0.88 against 0.93 ns, 7 against 6 input ports under 0.3 ns), which we take to be a different
parasitics estimate; both sides of our table come from the same script.

Step 2 gives back most of release 1.2's tree. What is left:

- 35 input ports still pass a hold cell, against 7, and 34 are under 0.3 ns at the slow corner, against 7. The
  port registers sit 0.07 ns after the all-register mean (0.02 ns in release 1.2), and the reference pin is a
  convolution engine register with 0.22 ns between its early and late arrival, so a small hold miss on an input
  gets a whole 0.7 ns delay cell. Release 1.2 signed off with 38 ps on these paths after routing; the new
  layout's figure is unknown until it is routed. This is a listed weakness.
- 119 more clock and delay buffers, mostly the roots of the gated subtrees.
- Setup from the convolution's step counter, now behind its own gate, into ``A_DIN`` falls from 4.00 to 2.03 ns,
  still met.
- The flow's repair of ``scan_en`` into the gates' SCE pins starts at -0.807 ns at
  ``u_backproj/u_engine_gate`` (-2.061 ns in step 1) and ends met. The budget is kept (design review, CG-10).

Checks
======

.. code-block:: sh

   make bench-check lockstep-check gating-check NUM_CORES=3
   make mutants-check NUM_CORES=3
   tests/mutants/prove.sh build/mutants
   make bist-rtl-check scripts-test model-test cases-check

All on the RTL of the last RTL commit. All twelve bench runs pass at both levels, with the same figures as release
1.2 (``frame_cycles`` 24,643, ``deposit_rate_pct`` 99.99, grouped and random 100.01, ``event_stall_cycles`` 0,
``bp_start_ns`` 1,171,505 and ``bp_end_ns`` 1,335,605), and coverage passes. The lockstep check reads ``PASS: 38
passes checked``. The proofs of ``tests/mutants`` and their negative runs end as expected, and the scripts' tests
(77), the model tests (63) and the cases check pass.

The mutant draws move with the new RTL lines. Both levels meet their bars:

=========  ================  ================  ================================================================
level      general draw      control draw      survivors
=========  ================  ================  ================================================================
top        30 of 30 (85%)    16 of 20 (70%)    97, 103 and 109 (the first version's 97, 103 and 108), and 105
partition  28 of 30 (85%)    19 of 20 (70%)    5 (release 1.2's 6, ``dep_bank.sv``, the read flag), 91, and 21
=========  ================  ================  ================================================================

Two survivors are new:

- Top 105, ``dep_backproj.sv:273``, ``stage_valid_q[7]`` stuck at 1 as the load condition of ``accum_q``. The
  condition became one of its own when the partial-sum port registers left the engine clock. With it the sum
  also loads in the steps without a valid sample at the start and the end of the pass, and the next valid
  sample is each pixel's first view, which restarts the sum, so no partial sum changes. ``tests/mutants/port_trace.sh`` on this check's mutants folder
  gives identical top-level output traces with 97, 103, 105 and 109 in all 48 runs (``mutant 105,
  +test=workload: bench pass, outputs identical (3532 changes)``).
- Partition 21, ``dep_conv.sv:125``, bit 0 of the constant in the left zero-padding test inverted, which
  unmasks window sample 4 (column -1) in the first pair of each row. We did not work out whether that sample can
  be nonzero there, which would make it a weak test, or is always zero, which would make it an equivalent. The
  line is unchanged since release 1.2, and earlier draws did not reach it. It stays listed,
  unanswered.

Gate check
----------

The gate check (``tests/gating``) binds the checkers into the bench, 99 a run, and a small module into every
``clk_gate`` so that the summary knows each gate of the design. Each checker reads the enable pin of the gate
that clocks its registers. The first version's checkers took retyped enables, and its access sequence checker
compared ``req``, ``state_q != IDLE`` and the read flags with 0 while the gate was closed, which always holds:
with ``state_q != IDLE`` dropped from ``cfg_regs.sv``'s gate enable all twelve bench runs hung and the checker
reported nothing. That checker now loads a copy of the sequence's case statement on the free clock from the
registers' present values in every cycle and compares state, error flag, read data and table request with it.
The summary used to add each checker's counts over the four partitions and the twelve runs. It now reports
each gate, fails a gate that no run compared, and fails a gate of the design that has no checker unless it is
one of release 1.2's:

.. code-block:: text

   gate                                         checkers  runs       closed     compared  missed
   g_link[0].u_link.u_rdata_gate                       1  1/12      1637673       108661       0
   g_link[1].u_link.u_rdata_gate                       1  3/12      1637671       283958       0
   g_link[1].u_sender.u_port_gate                      1 11/12      1557888      1415611       0
   u_cfg_regs.u_access_gate                            4 12/12      6161840      5420425       0
   u_part0.u_core_gate                                 4 12/12      2154072      2154072       0
   PASS: 79 gates with 99 checkers in 12 runs, each gate compared in at least one run, no miss; 66 gates of release 1.2 have no checker

The 79 are the 75 new gates and release 1.2's backprojection engine gate in each partition, whose registers
changed. The summary was seen to fail on copies of the run logs with the links' read-data checker lines taken
out (``FAIL: g_link[0].u_link.u_rdata_gate has no checker and is not a gate of release 1.2``) and with link 0's
comparisons set to 0 (``FAIL: g_link[0].u_link.gate_check_rdata compared nothing in any run``). The links' read-data gates compare in 1, 3, 2 and 5 of the twelve runs and the sender gates of links 1
and 2 in 11, since only runs that read a partition, or that send it a bin, exercise them. The earlier claim that
every gate was checked in all twelve runs was wrong.

``make gating-check`` then builds three broken enables from copies of the RTL and requires a ``GATECHECK FAIL``:

.. code-block:: text

   pass: sequence: GATECHECK FAIL gate_check.tb.dut.u_cfg_regs.gate_check_sequence.sequence_copy: gated c00000000, free-running copy 000000000 at 1125000
   pass: pipeline: GATECHECK FAIL gate_check.tb.dut.u_part3.gate_check.g_bank[2].pipe: closed gate with next d732b0d73d73d73 and held d732b0d73d732b0 at 70865000
   pass: core: GATECHECK FAIL gate_check.tb.dut.u_part0.gate_check.core_ctrl: closed gate with next 6 and held 4 at 95975000
   PASS: every broken enable failed the gate check

The first is the reviewer's case, which now fails the checker in the first access. The pipeline case (bank
pipeline without ``forward_valid_q``) passes the bench. The core case masks ``frame_start_q`` out of the core
enable, so a frame start while idle is lost. The checkers start at the first reset, since a broken core enable
first showed as a miss at 5 ns, before the partition's reset had acted.

BIST
----

Bench run ``bist`` is a clean march and would read 0 with a broken compare path. ``make bist-rtl-check`` runs
``scripts/signoff/bist_netlist.py --chofu-dep rtl``, March C- through AXI4-Lite on the RTL, clean and with a
stuck-at-1 cell at word 341, bit 5 of ``u_part2``'s bank 1. It took 26 s on commit 39b3718 and now runs in
``make ci``:

.. code-block:: text

   BIST done after 112800 ns (11280 clk cycles), STATUS 00000010
   BIST_FAIL 00000000 STATUS_FAIL_ANY 0
   FAULT stuck-at-1 cell at word 341 bit 5 of bist_tb.dut.u_part2.g_bank[1].u_bank.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.stuck_setup
   BIST_FAIL 00000200 STATUS_FAIL_ANY 1
   7 passed, 0 failed

Synthesis
=========

``make dep_partition-synth`` (the flow's synthesis, 5 taps) against release 1.2's netlist and the first version's.
Areas include the SRAMs. The top was not synthesized again; its RTL is that of the first version.

=============  ========  ============  =========  =====  ========
partition      cells     area um2      registers  gates  ``mux2``
=============  ========  ============  =========  =====  ========
release 1.2    36,837    1,498,553     2,569      8      57
first version  36,725    1,492,180     2,565      20     68
this version   36,799    1,494,557     2,569      19     69
=============  ========  ============  =========  =====  ========

Registers behind each partition gate in the clock tree run: core 49, each bank's pipeline 60 and count 16, step
counters 15 and 16, backprojection engine 550.

Partition outline
=================

The floorplan step (``make dep_partition-floorplan``, no placement) first sized the outline of the first version
from its netlist after scan, as it did up to release 1.2:

.. code-block:: text

   Partition outline: cells 459421 um2, core 1608.96 x 1168.02 um, die 1618.56 x 1175.58 um, aspect 1.377

against release 1.2's ``cells 462732 um2, core 1608.96 x 1171.80 um, die 1618.56 x 1179.36 um``. The core lost
one row, which would have moved the partitions and the spine in the top, whose floorplan is built around the
frozen outline. The floorplan step now takes the frozen die from the partition's flow settings
(``PARTITION_DIE_WIDTH``, ``PARTITION_DIE_HEIGHT``) and stops if the cells would need more than 56% of its free
core area. With this version's netlist it gives the frozen outline, in the clock tree run above and in ``make ci``
on commit 39b3718:

.. code-block:: text

   Partition outline: cells 460792 um2, core 1608.96 x 1171.80 um (310 rows), die 1618.56 x 1179.36 um, utilization 55.54%

=====================  =====================  =====================  =====================  ==================
figure                 release 1.2            first version, sized   first version,         this version,
                                              from the cells         frozen outline         frozen outline
=====================  =====================  =====================  =====================  ==================
cells after scan       462,732 um2            459,421 um2            459,421 um2            460,792 um2
core rows              310                    309                    310                    310
die um                 1,618.56 x 1,179.36    1,618.56 x 1,175.58    1,618.56 x 1,179.36    1,618.56 x 1,179.36
utilization            55.78%                 55.79%                 55.38%                 55.54%
=====================  =====================  =====================  =====================  ==================

Sized from the cells at 56%, this version's netlist would also give a 309-row core (822,843 um2 of free core
needed, 823,513 um2 in 309 rows). The utilization is 0.46 points under the specification's 56%. The placed check
in CI (1 point below to 0.5 above) passes it, and the sign-off targets script, which reads it to the nearest whole
percent, would too. That script needs final databases and has not run on this RTL. Since nothing fails, no
row stands in ``signoff/pending`` for it, and the README gives the figure among the open items.

Continuous integration
======================

``make ci NUM_CORES=4`` ran whole on commit 39b3718, the merge of this version into main, from an empty
``build/``, pinned to four cores beside a release build, and passed in 26 min 58 s. The times are from the log's
line stamps:

=====================  ===========  ======================================================================
target                 time         result
=====================  ===========  ======================================================================
model-test             5 s          63 passed
scripts-test           4 s          77 passed
cases-check            50 s         committed cases equal the generator's
bench-check            51 s         partition lock, design, bench (15 items) pass; top also coverage
                                    (lines 99.2%, branches 97.2%), bench 16 items; ``frame_cycles``
                                    24,643, ``deposit_rate_pct`` 99.99, ``event_stall_cycles`` 0
lockstep-check         33 s         ``PASS: 38 passes checked``
gating-check           1 min 35 s   ``PASS: 79 gates with 99 checkers in 12 runs``, no miss; each of the
                                    three broken enables fails the check
bist-rtl-check         (26 s)       not yet in ``ci`` at this commit, run on its own after it: ``7 passed,
                                    0 failed``, clean march and stuck-at-1 cell
mutants-check          15 min 30 s  top 621 s, partition 307 s; both pass with the survivors below
mutant-proofs-check    3 min 17 s   every proof, negative run, induction check and cover as expected;
                                    ``PASS: the assumptions of the mutant proofs hold in every check``
                                    (145 ``clk_gate`` instances in all twelve runs)
partition-ci           2 min 56 s   synthesis to global placement (2 min 34 s), placed checks pass in the
                                    flow, func, shift and bist SDCs, ``check_floorplan: all targets met``
early-check            1 min 17 s   ``--early`` passes lock, constrained, exceptions and sdc at both levels
=====================  ===========  ======================================================================

The mutant draws of this run are those of section Checks:

=========  ===========================  ==========================  ===================================
level      general draw, bar 85%        control draw, bar 70%       survivors
=========  ===========================  ==========================  ===================================
top        30 of 30 (100%)              16 of 20 (80%)              control 97, 103, 105 and 109
partition  28 of 30 (93.3%)             19 of 20 (95%)              general 5 and 21, control 91
=========  ===========================  ==========================  ===================================

Top 105 and partition 21 are the new survivors. Top 105 has a reason (section Checks) and identical
top-level output traces in all twelve bench runs of this check's mutant (``tests/mutants/port_trace.sh``), but
no proof. Partition 21 is unanswered. The proofs of ``tests/mutants``, written for release 1.2's survivors,
pass on this RTL, and their assumptions hold in all twelve bench runs, with every new gate among the 145 clock
gate instances checked.

The floorplan check's lines for the outline:

.. code-block:: text

   ok    die 1618.56 x 1179.36 um at the origin, the frozen outline 1618.56 x 1179.36 um
   ok    utilization 55.54% at the floorplan (460792 um2 of cells over 829595 um2; target 56.0%, from 1 point below to 0.5 above)
   info  58.39% of the free core area holds cells after placement, spares and repair buffers included

Global placement ended at a weighted congestion of 1.1076 (release 1.2's build 1.1104), with 2,569 scan flops on
four chains of 642 to 643. The top's early run judged the top alone, since the partition has no Liberty view in
CI. Branch coverage reads 97.2%, against 98.1% for release 1.2, and passes.

``make ci NUM_CORES=4`` ran whole again on commit fbcf51b, where ``bist-rtl-check`` joins it, from an empty
``build/`` beside the release build, and passed in 26 min 30 s. ``bist-rtl-check`` took 37 s there
(``7 passed, 0 failed``), ``mutants-check`` 14 min 21 s (top 540 s, partition 319 s), ``gating-check`` 2 min 0 s,
``mutant-proofs-check`` 3 min 1 s and ``early-check`` 1 min 4 s, and every other target was within 8 s of the
times above. The draws, survivors, utilization and congestion were the same.

``make ci NUM_CORES=3`` also ran whole on the first version (commit 72ce1e5) and passed in 25 min 1 s, with the
first version's gate check (``PASS: 33 checkers in 12 runs``), its floorplan at 55.38% and a congestion of
1.1048.

Estimate
========

``tests/gating/duty.sh`` builds the gate duty bench (``tests/gating/gate_duty.sv``), which reads each new gate's
enable pin in every partition and link and counts its open cycles and enable changes over the power script's
windows, and runs it for the workload, BIST and the power script's idle case. In the deposition window (2,500
cycles) partition 0's core gate is open 77.4% of the cycles and its four pipeline gates 33.4, 25.4, 21.1 and
13.8%. In the idle window every new gate stays closed. ``scripts/gate_savings.py`` then
takes release 1.2's netlists and per-instance power from the breakdown's work folder (a copy of the one made
from the release 1.2 build):

.. code-block:: sh

   tests/gating/duty.sh build/signoff-ci/chofu_dep/bench build/gate_duty
   python3 scripts/gate_savings.py --work build/signoff_scripts/power_modes \
       --liberty $PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib --tree TREE_CELLS --hold 168 210 \
       deposition=build/gate_duty/workload.log convolution=build/gate_duty/workload.log \
       backprojection=build/gate_duty/workload.log bist=build/gate_duty/bist.log shift=- \
       idle=build/gate_duty/power_idle.log

``TREE_CELLS`` is the file that ``scripts/cts_port_figures.tcl`` writes for the new ``4_cts.odb`` when
``TREE_CELLS`` is set. Each figure names what made it:

- register clock pins: release 1.2's clock-pin power of each gated register in the cycles where its gate is
  closed, each partition and link at its own duty. The breakdown has clock-pin power for deposition and idle
  only, and the other modes take deposition's;
- partition tree: release 1.2's running tree (and its backprojection engine subtree) against the tree of the
  step 2 clock tree run, each new cell at the mean power of release 1.2's running tree cells of its master in
  that mode and partition, in the cycles where the gate above it is open. Subtrees of release 1.2's other gates
  are left out on both sides. Four new ``sg13g2_buf_1`` dummy loads, a master that release 1.2's tree lacks, are
  counted as ``sg13g2_buf_8``;
- gate cells: the 75 new ``sg13g2_slgcp_1`` from the Liberty (``CLK 0.0108 pJ a cycle, GCLK 0.0124 pJ an open
  cycle, GATE 0.0153 pJ a change, CLK pin 4.61 fF, leakage 2.01 nW, 1.08 V``, tables read at 0.1 ns slew and
  23 fF), with each gate's own duty;
- hold cells: 168 in the new run against 210, at the mean power of release 1.2's partition hold cells;
- the top's tree: not counted, since the top has no clock tree run on the new RTL.

===============  ========  ===========  ==========  ========  ======  ===========  =======
mode             release   register     partition   gate      hold    estimate mW  change
                 1.2 mW    clock pins   tree mW     cells mW  cells
===============  ========  ===========  ==========  ========  ======  ===========  =======
deposition        58.59    -7.23        -3.99       +0.14     0.00    47.51        -18.9%
convolution       68.94    -7.72        -4.56       +0.13     0.00    56.79        -17.6%
backprojection   161.25    -7.02        -5.05       +0.14     0.00    149.32       -7.4%
BIST             173.17    -8.48        -5.61       +0.12     -0.01   159.19       -8.1%
scan shift        80.37    0            +0.27       +0.05     -0.04   80.65        +0.3%
idle              40.50    -9.49        -5.61       +0.12     0.00    25.51        -37.0%
===============  ========  ===========  ==========  ========  ======  ===========  =======

The register clock pins alone give 12.3% in deposition and 23.4% in idle, so on them alone both aims are unmet
(the first version's 13.5% in deposition fell with the port registers' return to ``clk``). The aims are met only
with the partition tree share, which rests on a tree at the clock tree stage priced with release 1.2's cells.

The first version's estimate counted each release 1.2 tree cell whose every sink moved behind one gate. With
every unit behind the core gate, which is open 77% of deposition, about as many tree buffers ran as before, so
its tree shares of -2.33, -2.21 and -2.07 mW in deposition, convolution and backprojection had no support, and
its gate cell figures (-0.10 and -0.04 mW) came from no script. Both are replaced above.

What was not done
=================

- No routed layout and no power run of the new RTL. The tree share is an estimate at the clock tree stage, and
  the input port slacks are known only there.
- The top was not synthesized or placed again, and its tree share, its port registers (``img_tdata`` behind
  ``u_tdata_gate``) and the clock-gating checks of its new gates (CG-3, CG-4) are unchecked.
- The sign-off targets script did not run, since it needs final databases.
- The scan shift simulation and the gate-level runs on final netlists need a layout and were not run.
