==============================
Clock gates for power recovery
==============================

The breakdown of release 1.2's deposition and idle power (:doc:`power_gated_clocks`) found 8.16 mW in deposition
and 14.78 mW in idle in the clock pins of free-running registers that load without new data, and about 5.3 mW a
partition of tree and register pins that run while a partition is idle. We put those registers behind clock
gates on enables from existing control state, and the partition's core behind one gate that closes while the
partition is idle. The gates, their enables and why each opens in time are in the specification (section Power by
mode, Clock gates for power), and the changes of the clock structure in the design review (CG-1 to CG-6). The aim
was 15% less power in deposition and 25% less in idle at the slow corner, with no other mode more than 1% higher.

No layout beyond the partition's global placement was made, so the saving below is an estimate. Everything in
this record ran on the RTL of the branch's last RTL commit, with three threads.

Checks
======

.. code-block:: sh

   make bench-check lockstep-check gating-check NUM_CORES=3
   make mutants-check NUM_CORES=3
   make model-test scripts-test cases-check

All twelve bench runs pass at both levels, with the same figures as release 1.2 (``frame_cycles`` 24,643,
``deposit_rate_pct`` 99.99, grouped and random 100.01, ``event_stall_cycles`` 0, ``bp_start_ns`` 1,171,505 and
``bp_end_ns`` 1,335,605), and coverage passes. The lockstep check reads ``PASS: 38 passes checked``, as for
release 1.2.

The gate check (``tests/gating``) binds 33 kinds of checker into the bench, 123 instances a run:

.. code-block:: text

   dut.u_part*.gate_check.core_nested                                      48      2032801      2032801       0
   dut.u_part*.gate_check.g_bank[*].pipe                                  192     24869230     24869230       0
   dut.u_part*.gate_check.g_bank[*].count                                 192     26068525       136399       0
   dut.g_link[*].u_link.gate_check_sum_spine                               48      5926688      4480200       0
   PASS: 33 checkers in 12 runs, 150084938 closed-gate edges, 111186739 comparisons, no miss

The columns are instances, edges with the gate closed, comparisons and misses, summed over the twelve runs. The
check was seen to fail twice on a scratch change of the RTL, undone afterwards:

- ``forward_valid_q`` taken out of a bank's pipeline enable: every run failed the ``pipe`` checker, for example
  ``closed gate with next d732b0d73d73d73 and held d732b0d73d732b0``, while all twelve bench runs passed.
- ``cfg_rvalid`` taken out of the partition's core enable: runs ``conflicts`` and ``bist`` failed the
  ``core_rvalid`` checker, and the bench failed the same two runs (``read of 0200: 3fb1f9ba, expected
  0000ffff``).

The mutant draws move with the new RTL lines. Both levels meet their bars, with the same survivors as release 1.2:

=========  ================  ================  ===========================================================
level      general draw      control draw      survivors
=========  ================  ================  ===========================================================
top        30 of 30 (85%)    16 of 20 (70%)    97, 103, 108, 111, the same lines as before
partition  29 of 30 (85%)    19 of 20 (70%)    5 (release 1.2's 6, ``dep_bank.sv``, the read flag) and 91
=========  ================  ================  ===========================================================

Top survivor 97 is now link 2's ``psum_valid_spine_q`` as the enable of ``u_sum_port_gate`` rather than of a
multiplexer, with the same effect. The analysis of :doc:`mutant_survivors` otherwise stands, except that under
survivor 108 the backprojection's valid flags now also stop with the engine clock. The model tests (63), the
scripts' tests (77) and the cases check pass.

On the partition's synthesized netlist, with the kit's gate cells, ``signoff run signoff/dep_partition.toml
--only gatesim`` passed all twelve runs from three random starts and from all ones (``synth/test=workload passes
from seed1, seed2, seed3, ones``), and failed only for the final netlist, which does not exist. The top's gate-level
runs need the partition's Liberty view and did not run. ``signoff run --early`` on both levels' synthesized
netlists passed ``sdc``, ``constrained`` and ``exceptions`` in every mode (partition 29, 26 and 3 items, top 30, 16
and 3), with no SDC change: the new functional gates, like the earlier ones, have no generated clock and are
checked by the Liberty's clock-gating arcs.

Synthesis
=========

``make dep_partition-synth`` and ``make chofu_dep-synth`` (the flow's synthesis, 5 taps), against release 1.2's
netlists. Areas include the SRAMs. The top's ``1_synth.odb`` step stops without the partition's abstract, after
the netlist is written.

==========  ===================  ===================  =========  =====  =================
level       cells                area um2             registers  gates  ``mux2``
==========  ===================  ===================  =========  =====  =================
partition   36,837 to 36,725     1,498,553 to         2,569 to   8 to   57 to 68
                                 1,492,180            2,565      20
top         21,568 to 20,048     1,023,974 to         3,316 to   38 to  679 to 165
                                 1,006,137            3,314      69
==========  ===================  ===================  =========  =====  =================

The partition loses bit 0 of the four ``pos_w_q`` registers, which synthesis now finds constant, and the top's
register block encodes its sequencer in 2 bits rather than 4. Registers behind each new gate, per partition or
link: core 53 (bin FIFO pointers and credit, sequencer, deposition queue counts and stage flags, ``cfg_rvalid``),
each bank's pipeline 60 and count 16, step counters 15 and 16, backprojection engine 573 (60 more), read-back
32, link bus 39, partial-sum spine and port 26 each, read data 32, sender stages 14 each, readout slots 64 each
and stream data 32, register block 123, adder 52. The partition keeps 90 registers on ``clk`` (570 before).

The floorplan step (``make dep_partition-floorplan``, no placement) first sized the outline from the netlist
after scan, as it did up to release 1.2:

.. code-block:: text

   Partition outline: cells 459421 um2, core 1608.96 x 1168.02 um, die 1618.56 x 1175.58 um, aspect 1.377

against release 1.2's ``cells 462732 um2, core 1608.96 x 1171.80 um, die 1618.56 x 1179.36 um``. The core lost
one row, which would have moved the partitions and the spine in the top, whose floorplan is built around the
frozen outline. The floorplan step now takes the frozen die from the partition's flow settings
(``PARTITION_DIE_WIDTH``, ``PARTITION_DIE_HEIGHT``) and stops if the cells would need more than 56% of its free
core area. With the new netlist it gives the frozen outline:

.. code-block:: text

   Partition outline: cells 459421 um2, core 1608.96 x 1171.80 um (310 rows), die 1618.56 x 1179.36 um, utilization 55.38%

=====================  =====================  =====================  ==================
figure                 release 1.2            sized from the cells   frozen outline
=====================  =====================  =====================  ==================
cells after scan       462,732 um2            459,421 um2            459,421 um2
core rows              310                    309                    310
die um                 1,618.56 x 1,179.36    1,618.56 x 1,175.58    1,618.56 x 1,179.36
utilization            55.78%                 55.79%                 55.38%
=====================  =====================  =====================  ==================

The utilization is 0.62 points under the specification's 56%. The placed check in CI (1 point below to 0.5
above) passes it, and the sign-off targets script, which asks for 56% to the nearest whole percent, will fail it.
It stands among the pending misses with its figure.

Continuous integration
======================

``make ci NUM_CORES=3`` ran whole on commit 72ce1e5 from an empty ``build/``, beside a release build, and passed
in 25 min 1 s. The times are from the log's line stamps:

=================  ===========  ======================================================================
target             time         result
=================  ===========  ======================================================================
model-test         4 s          63 passed
scripts-test       5 s          77 passed
cases-check        44 s         committed cases equal the generator's
bench-check        1 min 5 s    partition lock, design, bench (15 items) pass; top also coverage
                                (3 items), bench 16 items; ``frame_cycles`` 24,643, ``deposit_rate_pct``
                                99.99, ``event_stall_cycles`` 0
lockstep-check     38 s         ``PASS: 38 passes checked``
gating-check       37 s         ``PASS: 33 checkers in 12 runs``, no miss
mutants-check      17 min 7 s   top 684 s, partition 342 s; both pass with the survivors above
partition-ci       3 min 15 s   synthesis to global placement (1 min 50 s), placed checks pass in the
                                flow, func, shift and bist SDCs, ``check_floorplan: all targets met``
early-check        1 min 26 s   ``--early`` passes lock, constrained, exceptions and sdc at both levels
=================  ===========  ======================================================================

The floorplan check's lines for the outline:

.. code-block:: text

   ok    die 1618.56 x 1179.36 um, aspect 1.372 (limit 1.6)
   ok    die 1618.56 x 1179.36 um at the origin, the frozen outline 1618.56 x 1179.36 um
   ok    utilization 55.38% at the floorplan (459421 um2 of cells over 829595 um2; target 56.0%, from 1 point below to 0.5 above)
   info  58.23% of the free core area holds cells after placement, spares and repair buffers included

Global placement ended at a weighted congestion of 1.1048 (release 1.2's build 1.1104), with 2,565 scan flops on
four chains of 641 to 642, and 52 spare-cell groups on the grid with 9 added. The top's early run judged the top alone, since the
partition has no Liberty view in CI.

Estimate
========

``tests/gating/gate_duty.sv`` counts, over the power script's windows, how often each new gate is open in
partition 0 and link 0. In the deposition window (2,500 cycles) the core gate is open 77.4% of the cycles, the
four pipeline gates 33.4, 25.4, 21.1 and 13.8%, the count gates 2.9 to 7.5%, the sender gates 20.4%, each readout
slot 10.2% and the stream data 81.8%, and the others never. In the idle window every new gate stays closed.
``scripts/gate_savings.py`` then takes release 1.2's netlists and per-instance power from the breakdown's work
folder, and counts for each gated register its clock-pin power, and for each clock-tree cell whose every sink
moves behind one gate its power, in the cycles where the gate is closed.

.. code-block:: sh

   python3 scripts/gate_savings.py --work build/signoff_scripts/power_modes \
       deposition=workload.log idle=idle.log convolution=workload.log backprojection=workload.log bist=bist.log

mW saved, deposition and idle:

==============================================  =====  =========  ==========  ======
change                                          gates  registers  deposition  idle
==============================================  =====  =========  ==========  ======
deposition pipelines and forwarded counts       32     1,216      4.26        6.02
step counters, backprojection output stages     8      364        1.51        1.51
partition core and read-back                    8      340        1.07        3.24
partition links                                 24     604        2.03        2.17
image readout                                   5      288        0.83        1.09
register block and partial-sum adder            2      175        0.66        0.66
the 79 new gate cells                                             -0.10       -0.04
all                                                               10.25       14.66
==============================================  =====  =========  ==========  ======

Deposition falls from 58.59 to about 48.34 mW (-17.5%) and idle from 40.50 to about 25.84 mW (-36.2%).
Convolution (-15.4%), backprojection (-5.8%) and BIST (-7.9%) fall too. In scan shift every gate is open and only
the gate cells add power, about 0.03 mW at 25 MHz. The register clock pins alone give 7.92 mW in deposition
(13.5%) and 10.35 mW in idle (25.6%).

What was not done
=================

- No clock tree, routing or power run on the new RTL, and no placement of the top. The tree share of the estimate
  assumes that the tree cells now behind a gate keep their power, and the flow will build a new tree, which may
  also add delay buffers to balance the branches behind two gates against the free ones. Port skew (CG-6) and the
  clock-gating checks of the new gates (CG-3, CG-4) are unchecked.
- The duty comes from partition 0 and link 0 and is used for all four.
- The sign-off targets script did not run, since it needs final databases. Its utilization check is expected to
  fail at 55.38%, as above.
- The scan shift simulation and the gate-level runs on final netlists need a layout and were not run.
