====
Runs
====

One row per run that decided something. Slack is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.3 ns
setup uncertainty unless the row says otherwise; hold is at the fast corner. A dash means the stage did not
produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-taps
     - dep_partition
     - synthesis, KERNEL_TAPS 5 to 11
     - +0.65 (no wires)
     - 0
     - -
     - -
     - -
     - 379,000 (5 taps, no buffers)
     - :doc:`synth_kernel_taps`
   * - bench-rate
     - chofu_dep
     - RTL bench
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`bench_deposit_rate`
   * - mutants-1 to 3
     - chofu_dep
     - RTL mutants (24, 26, 28 of 30)
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`mutants_first`
   * - part-place
     - dep_partition
     - global route after placement
     - 0.00 (+0.36 worst)
     - 0.00
     - +0.01 after CTS
     - 0
     - -
     - 484,042 placed cells; die 1618.56 x 1179.36 um
     - :doc:`partition_placement`
   * - top-place
     - chofu_dep
     - detailed placement, ideal clocks
     - 0.00 (+0.44 worst)
     - 0.00
     - -1.47 before CTS
     - -
     - -
     - 443,575 top cells; die 3448.80 x 3110.94 um
     - :doc:`top_placement`
   * - run1
     - dep_partition
     - detailed route (4 markers), antenna repair failed
     - 0.00 at global route
     - 0.00
     - 137 hold buffers at CTS
     - 0
     - 4
     - -
     - :doc:`first_route_attempts`
   * - run2
     - dep_partition
     - routed, filled GDS; whole sign-off run
     - -0.129 (sign-off)
     - -0.477
     - -0.025 (sign-off)
     - 0
     - 0
     - 528,513 cells; die 1618.56 x 1179.36 um
     - :doc:`partition_route_run2`
   * - cts1
     - chofu_dep
     - global route
     - -1.71 at CTS
     - -15.36
     - 654 hold buffers at CTS
     - 7
     - -
     - -
     - :doc:`first_route_attempts`
   * - cts2
     - chofu_dep
     - detailed route cut at five iterations (124 violations)
     - -0.29 at global route
     - -2.98
     - -0.28
     - 0
     - 124
     - 492,483 top cells; die 3448.80 x 2967.30 um
     - :doc:`first_route_attempts`
   * - top3
     - chofu_dep
     - routed, GDS; sign-off without bench, mutants, gatesim, drc
     - -0.969 (sign-off)
     - -
     - -0.773 slow, -0.396 fast (sign-off)
     - 0
     - 0 (router)
     - die 3448.80 x 2967.30 um
     - :doc:`top_routed`
   * - eco1 to eco4
     - dep_partition
     - ECO on run2's routed database
     - -0.278 (eco1, sign-off)
     - -
     - -0.00025 (eco1, sign-off)
     - 0
     - 31,863 M2.d (eco1, patches lost)
     - -
     - :doc:`partition_eco`
   * - base (clean rebuild)
     - dep_partition
     - synthesis to GDS with the ECO; whole sign-off run
     - slack check passes
     - -
     - slack check passes
     - 0
     - 0 (sign-off drc)
     - die 1618.56 x 1179.36 um
     - :doc:`make_signoff`
   * - top6
     - chofu_dep
     - ECO, routed, metal fill, GDS; whole sign-off run
     - -0.631 (sign-off)
     - -20.42
     - -0.664 slow, -0.366 fast (sign-off)
     - 0
     - see record
     - die 3448.80 x 2967.30 um
     - :doc:`top_routed`
   * - base (clean rebuild)
     - chofu_dep
     - ECO, routed, metal fill, merged GDS; whole sign-off run (not ended at the record)
     - -0.607 (sign-off)
     - -4.32
     - -0.754 slow, -0.412 fast (sign-off)
     - 0
     - 5 (main rules)
     - die 3448.80 x 2967.30 um
     - :doc:`make_signoff`

   * - top8
     - chofu_dep
     - ECO passes on the first rebuild's routed top (databases lost with the machine)
     - -0.949 (ECO extraction, third pass before the fitted wire values)
     - -
     - +0.12 slow, +0.055 fast (ECO extraction)
     - -
     - -
     - -
     - :doc:`top_eco_hold`
   * - top9
     - chofu_dep
     - global placement with a fence round the arithmetic unit: stopped (GPL-0304)
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`top_eco_hold`
   * - base (second rebuild)
     - dep_partition
     - synthesis to GDS with the ECO; whole sign-off run, SIGNOFF PASS
     - slack check passes (+0.026)
     - 0
     - slack check passes (+0.012)
     - 0
     - 0 (sign-off drc)
     - die 1618.56 x 1179.36 um
     - :doc:`make_signoff_2`
   * - base (second rebuild)
     - chofu_dep
     - ECO, routed, filled, merged GDS; sign-off stopped in its DRC
     - slack check passes (ECO extraction +0.504)
     - 0
     - slack check passes
     - 0
     - not reached
     - die 3448.80 x 2967.30 um
     - :doc:`make_signoff_2`
   * - base2
     - chofu_dep
     - ECO of c86ab2d on the second rebuild's routed top; whole sign-off run, SIGNOFF FAIL (drc, electrical)
     - +0.460 (sign-off)
     - 0
     - +0.025 (sign-off)
     - 0
     - density rules only (5)
     - die 3448.80 x 2967.30 um
     - :doc:`make_signoff_2`
   * - base3
     - chofu_dep
     - ECO of 08ac751 on the same routed top; sign-off of slack, electrical, antenna and clocks
     - +0.402 (sign-off)
     - 0
     - +0.028 (sign-off)
     - 0
     - not run
     - die 3448.80 x 2967.30 um
     - :doc:`make_signoff_2`
   * - base4
     - chofu_dep
     - ECO of dce0972 on the same routed top; sign-off of slack, electrical, antenna and clocks (all pass)
     - +0.465 (sign-off)
     - 0
     - +0.020 (sign-off)
     - 0
     - not run
     - die 3448.80 x 2967.30 um
     - :doc:`make_signoff_2`
   * - spine2
     - chofu_dep
     - global route with a spine 100 um taller
     - +0.06 at global route
     - 0
     - -
     - 0
     - -
     - die about 3449 x 3065 um
     - :doc:`make_signoff_2`
   * - base (third rebuild)
     - dep_partition
     - synthesis to GDS with the ECO and the new fill; whole sign-off run, SIGNOFF PASS
     - slack check passes (+0.038)
     - 0
     - slack check passes (+0.012)
     - 0
     - 0 (sign-off drc, with the fill)
     - die 1618.56 x 1179.36 um
     - :doc:`make_signoff_3`
   * - base (third rebuild)
     - chofu_dep
     - synthesis to GDS with the ECO and the new fill; sign-off of antenna, routing, electrical, slack and clocks
     - slack check: setup passes (ECO extraction +0.673)
     - 0
     - -0.006 (sign-off, one endpoint)
     - 0
     - not run
     - die 3448.80 x 2967.30 um
     - :doc:`make_signoff_3`
   * - fill1
     - dep_partition
     - the second rebuild's partition with the new fill; whole sign-off run, SIGNOFF PASS
     - slack check passes (+0.026)
     - 0
     - slack check passes (+0.012)
     - 0
     - 0 (sign-off drc, with the fill)
     - die 1618.56 x 1179.36 um
     - :doc:`make_signoff_3`
   * - base5
     - chofu_dep
     - base4 with the new fill in both levels' GDS; whole sign-off run, SIGNOFF FAIL only on stale density pending rows
     - +0.465 (sign-off)
     - 0
     - +0.020 (sign-off)
     - 0
     - 0 (every density rule passes)
     - die 3448.80 x 2967.30 um
     - :doc:`make_signoff_3`
   * - base (fourth rebuild)
     - dep_partition
     - synthesis to GDS with the ECO and the fill; whole sign-off run, SIGNOFF PASS
     - +0.038 (sign-off)
     - 0
     - +0.012 (sign-off)
     - 0
     - 0 (sign-off drc)
     - die 1618.56 x 1179.36 um
     - :doc:`make_signoff_4`
   * - spare1 (fourth rebuild)
     - chofu_dep
     - synthesis to GDS, top started on early views, ECO, spare-cell ECO, fill; whole sign-off run, SIGNOFF PASS
     - +0.680 (sign-off)
     - 0
     - +0.047 (sign-off)
     - 0
     - 0 (sign-off drc, every density rule)
     - die 3448.80 x 2967.30 um
     - :doc:`make_signoff_4`
   * - spare (fifth rebuild)
     - chofu_dep
     - top only, jobs of make signoff on the fourth rebuild's partition; sign-off stopped on a missing partition report
     - +0.439 (sign-off slack check)
     - 0
     - +0.035 (sign-off slack check)
     - 0
     - not run (drc in ERROR)
     - -
     - :doc:`make_signoff_5`
   * - base (sixth rebuild)
     - dep_partition
     - one whole make signoff run from a clean clone: synthesis to GDS with the ECO and the fill; sign-off, SIGNOFF PASS
     - +0.038 (sign-off)
     - 0
     - +0.012 (sign-off)
     - 0
     - 0 (sign-off drc)
     - die 1618.56 x 1179.36 um
     - :doc:`make_signoff_6`
   * - spare (sixth rebuild)
     - chofu_dep
     - the same make signoff run: synthesis to GDS, ECO, spare-cell ECO, fill; sign-off, SIGNOFF PASS; every own script passes
     - +0.439 (sign-off)
     - 0
     - +0.035 (sign-off)
     - 0
     - 0 (sign-off drc, every density rule)
     - die 3448.80 x 2967.30 um
     - :doc:`make_signoff_6`
   * - base (partition-edge diodes run)
     - dep_partition
     - the sixth rebuild's database; sign-off again under the outline goal, SIGNOFF PASS, and with --release
     - +0.038 (sign-off)
     - 0
     - +0.012 (sign-off)
     - 0
     - 0 (sign-off drc)
     - die 1618.56 x 1179.36 um
     - :doc:`top_edge_diodes`
   * - base (partition-edge diodes run)
     - chofu_dep
     - ECO with a diode for each partition-edge pin, on the sixth rebuild's routed top; final, fill; sign-off, SIGNOFF PASS; every own script passes
     - +0.343 (sign-off)
     - 0
     - +0.021 (sign-off)
     - 0
     - 0 (sign-off drc, every density rule)
     - die 3448.80 x 2967.30 um
     - :doc:`top_edge_diodes`
   * - base (release 1.0)
     - dep_partition
     - one whole make signoff RELEASE=1 run of commit f4881f3 from a clean clone; sign-off with --release, SIGNOFF PASS, record 22 of 22; hand-off views
     - +0.038 (sign-off)
     - 0
     - +0.012 (sign-off)
     - 0
     - 0 (sign-off drc)
     - die 1618.56 x 1179.36 um
     - :doc:`release_1_0`
   * - base (release 1.0)
     - chofu_dep
     - the same run: synthesis to GDS, ECO with the edge diodes, spare-cell pick, fill; sign-off with --release, SIGNOFF PASS, record 23 of 23; every own script passes; hand-off views
     - +0.343 (sign-off)
     - 0
     - +0.021 (sign-off)
     - 0
     - 0 (sign-off drc, every density rule)
     - die 3448.80 x 2967.30 um
     - :doc:`release_1_0`
   * - base (supply entry)
     - chofu_dep
     - the whole top again at commit 9cbaa5e with its taps as TopMetal2 feeds from the die edges, on the release 1.0 partition; sign-off with --record, SIGNOFF PASS, IR 0.612% (VDD) and 0.466% (VSS); every own script passes; hand-off access check 12 of 12 pins
     - +0.343 (sign-off)
     - 0
     - +0.021 (sign-off)
     - 0
     - 0 (sign-off drc, 862 rules with density)
     - die 3448.80 x 2967.30 um
     - :doc:`top_supply_entry`
   * - base (release 1.1)
     - dep_partition
     - one whole make signoff RELEASE=1 run of commit b804d8b from a clean clone; sign-off with --release, SIGNOFF PASS, record 22 of 22; hand-off views
     - +0.038 (sign-off)
     - 0
     - +0.012 (sign-off)
     - 0
     - 0 (sign-off drc)
     - die 1618.56 x 1179.36 um
     - :doc:`release_1_1`
   * - base (release 1.1)
     - chofu_dep
     - the same run: synthesis to GDS with the supply feeds, ECO with the edge diodes, spare-cell pick, fill; sign-off with --release, SIGNOFF PASS, record 23 of 23, IR 0.612% and 0.466%; every own script passes; hand-off views, access check 12 of 12 pins
     - +0.343 (sign-off)
     - 0
     - +0.021 (sign-off)
     - 0
     - 0 (sign-off drc, every density rule)
     - die 3448.80 x 2967.30 um
     - :doc:`release_1_1`
   * - mutants-4
     - chofu_dep, dep_partition
     - RTL mutants after the survivor cases of commit 19adec0 (top 28 of 30 and 16 of 20, partition 29 of 30 and 19 of 20); proofs of 6, 91, 103, 111
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`mutant_survivors`
   * - mutants-5
     - chofu_dep, dep_partition
     - RTL mutants after the pass-to-pass timing check of commit a92f211 (top 29 of 30 and 16 of 20, partition 29 of 30 and 19 of 20); top 0 caught by ``conflicts``
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`mutant_survivors`
   * - mutants-6
     - chofu_dep, dep_partition
     - RTL mutants, bench and gatesim on release 1.1's netlists after the cycle rounding fix of commit 090277d (verdicts unchanged, ``frame_cycles`` 24,643); own lockstep check of the partition pins, which catches top 23 on a scratch build
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`mutant_survivors`
   * - power-modes
     - chofu_dep, dep_partition
     - power of every mode on the release 1.1 final netlists (``make signoff-power``, commit 05f8323): BIST draws the most, 173.17 mW against 161.25 mW in backprojection; static drop at the BIST activity (``make signoff-ir-mode``) top 0.687%, partition 0.059%, 0.744% together; feed currents
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`power_modes`
   * - base (release 1.2)
     - dep_partition
     - one whole make signoff RELEASE=1 run of commit a455769 from a clean clone; layout equal to release 1.1's; sign-off with --release, SIGNOFF PASS, record 22 of 22; hand-off views
     - +0.038 (sign-off)
     - 0
     - +0.012 (sign-off)
     - 0
     - 0 (sign-off drc)
     - die 1618.56 x 1179.36 um
     - :doc:`release_1_2`
   * - base (release 1.2)
     - chofu_dep
     - the same run: layout equal to release 1.1's; sign-off with --release, SIGNOFF PASS, record 23 of 23, mutants 29 of 30 and 16 of 20; power of every mode (BIST 173.17 mW the most), drop at the BIST power 0.745% (VDD) and 0.614% (VSS) with the partition, lockstep 38 passes a level; every own script passes; hand-off views
     - +0.343 (sign-off)
     - 0
     - +0.021 (sign-off)
     - 0
     - 0 (sign-off drc, every density rule)
     - die 3448.80 x 2967.30 um
     - :doc:`release_1_2`
   * - base (release 1.3)
     - dep_partition
     - make signoff RELEASE=1 of commit 657a27c from a clean clone, its remaining jobs started by hand after the top's sign-off job was killed for memory; layout and GDS equal to release 1.2's; sign-off with --release, SIGNOFF PASS, record 22 of 22; hand-off views
     - +0.038 (sign-off)
     - 0
     - +0.012 (sign-off)
     - 0
     - 0 (sign-off drc)
     - die 1618.56 x 1179.36 um
     - :doc:`release_1_3`
   * - base (release 1.3)
     - chofu_dep
     - the same run: layout and GDS equal to release 1.2's; sign-off with --release, SIGNOFF PASS, record 23 of 23, mutants 29 of 30 and 16 of 20; every own script passes with release 1.2's figures; hand-off views equal to release 1.2's but the top's three Liberty views, which relate the AXI4-Lite pins to clk (slow view against flat timing within 0.05 ns on inputs, 0.31 ns pessimistic on outputs)
     - +0.343 (sign-off)
     - 0
     - +0.021 (sign-off)
     - 0
     - 0 (sign-off drc, every density rule)
     - die 3448.80 x 2967.30 um
     - :doc:`release_1_3`
   * - gated-clocks
     - chofu_dep, dep_partition
     - power of every mode on a copy of the release 1.2 build with the check that every pin behind the 70 clock gates has the run's activity (OpenSTA credits the gates; every figure unchanged, the gates save 66.23 mW in deposition); breakdown of deposition and idle; SRAM access energy undercounted, BIST estimated at 200.98 mW with exclusive accesses
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`power_gated_clocks`
   * - clock-tree-power (try0 to try6, top0 to top2)
     - dep_partition, chofu_dep
     - clock tree and global route on copies of release 1.2's placed databases: drive-8 trunk, root and delay buffers, drive-4 leaves, 200 um buffer distance in the partition, macro clusters within 200 um at the top; trees ahead of the gates 3.37 to 1.60 mW (partition) and 11.83 to 6.13 mW (top), block estimated -13.25 mW in deposition and -12.58 mW in idle
     - +0.058 (partition), +0.002 (top), global route
     - 0
     - +0.061, +0.030 (global route, worst corner)
     - 0
     - -
     - 1,564,330 and 8,794,907 design area with macros (global route)
     - :doc:`clock_tree_power`
   * - sram-access
     - chofu_dep, dep_partition
     - power of every mode on a copy of the release 1.2 build with each SRAM's clock-pin energy counted from runs made again with a counting bench: BIST 200.98 mW the most (173.17 with OpenSTA's weighting), backprojection 174.21 mW; drop at the BIST power 0.801% (VDD, both levels), 1.002% at 1.25 times it; BIST feeds 186.1 mA a rail
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`power_sram_access`
   * - power-gates-rtl
     - chofu_dep, dep_partition
     - RTL with clock gates for power, first version: bench, lockstep, gate check and mutants pass; flow synthesis and the partition's floorplan sizing only; its estimate (-17.5% in deposition, -36.2% in idle) had tree and gate cell shares without support and is replaced by power-gates-cts
     - -
     - -
     - -
     - -
     - -
     - partition 1,492,180, top 1,006,137 (synthesis, with SRAMs)
     - :doc:`power_recovery_gates`
   * - power-gates-cts
     - dep_partition
     - clock tree synthesis and repair, after a reviewer's pass: port registers on clk and every gate one level deep; port registers' mean clock arrival 2.26 ns (release 1.2 2.22), 728 clock and delay buffers (609), hold 219 endpoints and 168 cells (274 and 210), 34 of 74 input ports under 0.3 ns (7); gate check per gate with three broken enables; estimated -18.9% in deposition and -37.0% in idle with the partition tree share, -12.3% and -23.4% on register clock pins alone
     - +0.067 slow, +1.016 fast
     - 0
     - +0.059 (fast)
     - -
     - -
     - 1,494,557 (synthesis, with SRAMs)
     - :doc:`power_recovery_gates`
   * - power-gates-ci
     - dep_partition
     - ``make ci`` on the merge of the reviewed clock gates into main (commit 39b3718), global placement in the frozen outline (310 rows, 55.54% at the floorplan, 0.46 points under 56%); every target passes, 26 min 58 s on four cores beside a release build (26 min 30 s on commit fbcf51b, with the BIST march on the RTL in CI); gate check 79 gates with 99 checkers, mutants top 30 of 30 and 16 of 20, partition 28 of 30 and 19 of 20 (new survivors top 105 and partition 21); the first version's run (commit 72ce1e5, 55.38%) passed in 25 min on three
     - -
     - -
     - -
     - -
     - -
     - die 1618.56 x 1179.36 um, cells 460,792 after scan
     - :doc:`power_recovery_gates`
   * - rebuild-7
     - dep_partition
     - ``make signoff RECORD=1`` of d75a81a from a clean clone: the clock-gated RTL and the event-input mend; SIGNOFF PASS, 29 checks (DRC 862 rules); power 30.69 mW (sign-off's weighting), drop 0.046%, port registers 0.374 ns from the mean
     - +0.097
     - 0
     - +0.031 (fast)
     - 0
     - 0
     - 512,091
     - :doc:`make_signoff_7`
   * - rebuild-7
     - chofu_dep
     - variant ``spare`` after two mended sign-off starts (the abstract's obstructions, commit bb90c03; nine spares for hold and capacitance, commit 98beed5); SIGNOFF PASS, 30 checks (DRC 862 rules with density); every own script passes; power of every mode counted, BIST 173.85 mW (-13.5%), deposition 49.34 mW (-31.5%), idle 15.03 mW (-62.9%); drop 0.746% at 1.25 times BIST; flat timing setup +0.565 ns, hold +0.004 ns
     - +0.565
     - 0
     - +0.015 (fast)
     - 0
     - 0
     - 474,555
     - :doc:`make_signoff_7`
   * - base (release 1.4)
     - dep_partition
     - one uninterrupted make signoff RELEASE=1 of commit 8600514 from a clean clone (3 h 12 min for both levels); layout and GDS equal to rebuild 7's; sign-off with --release, SIGNOFF PASS, 30 checks, record 22 of 22; hand-off views equal to rebuild 7's but for dates
     - +0.097 (sign-off)
     - 0
     - +0.031 (sign-off)
     - 0
     - 0 (sign-off drc, 590 rules)
     - 512,091
     - :doc:`release_1_4`
   * - spare (release 1.4)
     - chofu_dep
     - the same run: layout and GDS equal to rebuild 7's variant spare; sign-off with --release, SIGNOFF PASS, 31 checks, record 23 of 23, mutants 30 of 30 and 16 of 20; every own script passes with rebuild 7's figures (BIST 173.85 mW, drop 0.746% at 1.25 times BIST, flat timing setup +0.565 ns, hold +0.004 ns)
     - +0.565 (sign-off)
     - 0
     - +0.015 (sign-off)
     - 0
     - 0 (sign-off drc, 590 rules, every density rule)
     - 474,555
     - :doc:`release_1_4`
   * - rebuild-8
     - dep_partition
     - ``make signoff RECORD=1`` of ad0c280 from an empty build, with three mends and the jobs after them run by hand: a diode at every SRAM pin; SIGNOFF FAIL, electrical (six SRAM inputs over the 0.5952 ns slew limit, worst 0.6886 ns; in ``signoff/pending``), 28 checks passed (DRC 862 rules); the stricter antenna probe marks no gate
     - +0.079
     - 0
     - +0.0035 (fast)
     - 0
     - 0 (sign-off drc, 862 rules)
     - 520,836
     - :doc:`make_signoff_8`
   * - rebuild-8
     - chofu_dep
     - variant ``spare`` on the partition of this build: block-pin diodes, the fill trim (7,494 shapes), spare-cell ECO with two antenna rounds; sign-off stopped before its density rules ended, all other checks ended: slack FAIL (hold -0.0137 ns, one endpoint, in ``signoff/pending``), the rest pass; the DRC strips along the partitions' edges mark no filler rule; the stricter antenna probe marks two flops' D pins (279.12, 315.51)
     - +0.614
     - 0
     - -0.0137 (fast)
     - 0
     - 0 (main and extra rules); density not ended
     - -
     - :doc:`make_signoff_8`
   * - rebuild-9
     - dep_partition
     - the eighth rebuild's build from the ECO on (commit f707ddb): far SRAM inputs' drivers at strength 4, gate diodes beside their pins; SIGNOFF PASS, 29 checks (DRC 862 rules), worst SRAM input slew 0.5349 ns; the stricter antenna probe marks no gate
     - +0.088
     - 0
     - +0.0020 (fast)
     - 0
     - 0 (sign-off drc, 862 rules)
     - 522,930
     - :doc:`make_signoff_9`
   * - rebuild-9
     - chofu_dep
     - variant ``spare`` on the partition of this build: three capacitance spares, two antenna rounds; SIGNOFF PASS, 30 checks (DRC 862 rules and density), mutants 30 of 30 and 16 of 20; the DRC strips along the partitions' edges mark no filler rule; the stricter antenna probe marks one buffer input (395.82, design review RL-4)
     - +0.662 (sign-off)
     - 0
     - +0.0107 (sign-off)
     - 0
     - 0 (sign-off drc, 862 rules, every density rule)
     - -
     - :doc:`make_signoff_9`

Records without a layout run: :doc:`own_checks_faults` (each own check on a bad input), :doc:`handoff_axil_arcs`
(the top's Liberty views at the AXI4-Lite port, written again from the release 1.2 database),
:doc:`strict_antenna_gates` (the seven gates of rebuild 7's stricter antenna probe, read from its report) and
:doc:`partition_port_spread` (the partition's port-register spread in rebuild 7, read from its databases).
