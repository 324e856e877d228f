# Chofu-DEP

Chofu-DEP is the time-of-flight deposition and backprojection engine of a PET preview chip. It takes coincidence
events on a 64-bit AXI4-Stream, deposits each into one of sixteen 64 x 64 view histo-images, filters every view
along its line axis at the end of a frame, backprojects the sixteen views bilinearly into one 64 x 64 image and
streams it out on a 32-bit AXI4-Stream while the next frame is acquired. It is built in IHP SG13G2 at 100 MHz with
OpenROAD-flow-scripts and our own Tcl hooks, as a top level (`chofu_dep`) and four identical hardened partitions
(`dep_partition`, instances `u_part0` to `u_part3`), with 20 SRAMs.

![the top in release 1.4: the four partitions as abstracts, the SRAMs and logic in the spine](runs/img/chofu_dep_release_1_4_final.png)

The last release is **release 1.4**, commit 8600514 (runs/release_1_4.rst), signed off at both levels, whose
figures this README gives unless a row names another run. A reading of its GDS of both levels, built again
from commit 1acb504, found two faults that sign-off does not show (design review RL-1 and RL-2; that GDS was not
measured again here): an SRAM input of the
partition reads an antenna ratio of 222 against 200 when a diode counts only from the metal that joins it, and
the top's fill breaks the kit's Metal1 to Metal5 filler rules along the partitions' west and east edges. The flow
on main mends both: a diode beside every pin of every hardened block at both levels
(`flow/common/block_diodes.tcl`), and no top fill on the layers that a partition fills itself within 1 um of its
outline (`flow/common/fill_trim.tcl`). **The ninth rebuild of that flow (runs/make_signoff_9.rst, flow of
commit f707ddb) is signed off at both levels**: `dep_partition` ends `SIGNOFF PASS` with 29 checks and
`chofu_dep` (variant `spare`) with 30, with the kit's 862 DRC rules at both and every density rule at the top, and
`signoff/pending` is empty. It is not a release run. It also mends the eighth rebuild's misses
(runs/make_signoff_8.rst): its ECOs now give every SRAM input whose driver stands 100 um or more away a driver of
strength 4 at least (the partition's worst SRAM input slew is 0.5349 ns against 0.5952 ns; design review RL-3),
move each gate's diode beside the pin it guards, and the spare-cell pick chains spares on a pin short of hold.
In that build the kit's full rule set in strips cut out along every partition edge marks no filler rule away
from the cuts, and the stricter antenna count marks no gate in the partition and one buffer input at the top, at
395.82 from Metal2, on a net that reaches a partition input (design review RL-4; see Open).

One uninterrupted `make signoff RECORD=1 RELEASE=1` built release 1.4 from a clean clone with an empty `build/`
in 3 h 12 min: `dep_partition` ended `SIGNOFF PASS` with 30 checks and `chofu_dep` with 31, both with the release
bars (`--release`), which also compare every recorded figure with `runs/signoff.csv`. Every one of the project's
own scripts passed: scan shift (56 checks), the four-state reset check (34), BIST of all 20 SRAMs at once on the
final netlists (7), the gate-level runs and power of every mode (17 and 38), the drop at the worst mode's power
(22), flat timing across both levels (36), the lockstep check (38 passes at each level), the feed currents (15)
and targets (18), and `make handoff` built all 13 hand-off views of each level. The release repeats the
seventh rebuild (runs/make_signoff_7.rst), whose jobs after its two scripted mends had run by hand: both GDS
files and every hand-off view are equal to that build's but for dates.

## Targets against measured results

Figures are from release 1.4 (runs/release_1_4.rst: partition `base`, top variant `spare`, commit 8600514)
unless the row names another run of `runs/index.rst`; the seventh rebuild gave the same figures on the same
layout. Slow
corner is 1.08 V, 125 C, with 5% OCV and 0.3 ns setup uncertainty.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 100 MHz, no negative slack at sign-off | setup +0.097 ns, hold +0.031 ns, every mode and corner; ninth rebuild: setup +0.088 ns, hold +0.002 ns, every mode and corner | release-1.4; rebuild-9 |
| core clock, top | 100 MHz | setup +0.565 ns, hold +0.015 ns, every mode and corner; flat timing across both levels: setup +0.565 ns, hold +0.004 ns (fast), every mode; ninth rebuild (variant `spare`): sign-off setup +0.662 ns, hold +0.0107 ns, every mode and corner, but flat timing misses hold by 0.010 ns at one endpoint (fast; see Open) | release-1.4; rebuild-9 |
| deposition rate | one event per cycle, no partition over half | `deposit_rate_pct` 99.99; grouped runs of 16: 100.01 | release-1.4 (sign-off bench, twelve runs) |
| event stall while depositing | 0 | `event_stall_cycles` 0 | release-1.4 (bench workload) |
| frame pass | within 36,000 cycles | `frame_cycles` 24,643 | release-1.4 (bench workload) |
| partition size | 17,000 cells (plan) | 25,954 cells at 5 taps (ORFS synthesis, no buffers, frozen RTL) | synth-taps |
| top size | 15,000 cells (plan) | 16,933 cells (frozen RTL) | synth-taps |
| partition utilization | 56% | 55.54% at the floorplan (460,792 um2 of cells after scan in the outline fixed at RTL freeze); the own targets script reads it to the nearest whole percent and passes it | release-1.4 (own targets script) |
| partition outline and aspect | die at most 1,908,865 um2, at most 1.6:1 | 1618.56 x 1179.36 um (1,908,864.92 um2), 1.372:1; sign-off goals pass | release-1.4 |
| channel between partitions | at most 40 um | 39.84 um | release-1.4 (own targets script) |
| power, every mode | the grid carries 1.25 times the power of the mode that draws the most | BIST draws the most, 173.85 mW with each SRAM's access energy counted from the runs (backprojection 143.15, convolution 62.64, deposition 49.34, shift 77.46, idle 15.03 mW); partition at most 36.03 mW (own power script). Against the layout of release 1.3: BIST -13.5%, deposition -31.5%, idle -62.9%. Ninth rebuild: BIST 174.57 mW | release-1.4; rebuild-9 |
| static IR drop | 2% at 1.25 times the worst mode's power, shared: chip's grid up to the feeds 0.75%, top 1.0%, partition 0.25% (0.6%, 0.8% and 0.2% at the measured power) | BIST (own analysis): top 0.548% (VDD), partition 0.049% (VDD), 0.597% together, 0.746% at 1.25 times the power; backprojection (sign-off, whose power weighs the SRAM enables by their duties): top 0.399% (VDD), partition 0.046%, 0.445% together (own targets script); fill floats and carries no current. Ninth rebuild, BIST: 0.561% (VDD) together, 0.701% at 1.25 times the power | release-1.4; rebuild-9 |
| clock-tree skew | port registers within 500 ps of the mean | top 0.220 ns (`clk`, slow); partition 0.374 ns (`clk`, slow); both pass sign-off's clocks check; ninth rebuild: top 0.402 ns, partition 0.372 ns | release-1.4; rebuild-9 |
| routing, antennas | clean | release 1.4: routing and antenna pass at both levels; every partition-edge pin has a diode of its own (614 of 614); the stricter antenna probe marks an SRAM input of the partition at 217.7 to 222 (limit 200). Ninth rebuild: sign-off's routing and antenna checks pass at both levels; every pin of every hardened block has a diode of its own (1,392 in the partition, 1,686 at the top); the stricter probe marks no gate in the partition and one buffer input at the top at 395.82 (design review RL-4, see Open; the eighth rebuild's two flop D pins at 279.1 and 315.5 are no longer marked) | release-1.4, strict probe rebuild-7; rebuild-9 |
| fill, DRC, LVS | clean | release 1.4: Activ and metal fill at both levels; sign-off's DRC (590 rules in the release, every density rule at the top; the kit's 862 rules in the seventh rebuild on the same GDS content) and LVS pass at both, but the kit's rules on areas cut out of the top mark fill shapes over 5 um wide, under 1 um wide and under 0.42 um apart along the partitions' west and east edges (design review RL-2). Ninth rebuild: the partition's DRC passes the kit's 862 rules and its LVS passes; at the top its DRC passes the kit's 862 rules and every density rule, and its LVS passes; the kit's main and extra rules in strips cut out along every partition edge mark no filler rule away from the cuts | release-1.4, rebuild-7; rebuild-9 |
| scan | every chain shifts on the final netlists | all 20 chains pass (own script, 56 checks) | release-1.4 |
| memory BIST | March C- of all 20 SRAMs at once | passes on the final netlists (7 checks) | release-1.4 |
| spare cells | a group within 100 um of every logic cell | partition 40,669 cells, farthest 96.8 um; top 27,668 cells, farthest 90.5 um, 9 spares in use by the ECO (own targets script) | release-1.4 |
| supply entry | six TopMetal2 taps a rail, three north and three south | each a 30 um feed from the die edge; a chip feed reaches 12 of 12 pins in the abstract (own hand-off check) | release-1.4 |
| coverage | 90% of lines and branches | top bench: 99.2% of lines, 97.2% of branches, no exclusions; also run in CI | release-1.4 (coverage check) |

## What is closed and what is open

Closed:
- Specification (`doc/spec.rst`), ports and registers (`doc/interface.rst`), integration notes for the chip
  team (`doc/integration.rst`), and the review table of the plan's eleven findings, five later cases, three
  findings on the signed-off build and the supply entry's fault and three review findings
  (`doc/design_review.rst`).
- Bit-exact reference model (`model/`), 63 tests.
- RTL of both levels at full size, frozen at commit 8c82730 (section RTL freeze of the specification), the RTL
  of releases 1.0 to 1.3. A later RTL change needs a reason from a report, a review or a failing test: the clock
  gates for power name the power breakdown (runs/power_recovery_gates.rst), and the event input's reset mend
  (commit d75a81a) the testbench's check that no word is taken at an `evt_clk` edge while `rst_n` is low, which
  its runs `rst_core` and `rst_both` (seed 3) failed before the mend. Both are in the seventh rebuild and
  release 1.4.
- Top-level testbench, the specification's copy, twelve runs in about 20 s, all passing on the RTL and on both
  final netlists; coverage 99.2% of lines and 97.2% of branches, checked in CI; mutants within the bars at both
  levels (top 30 of 30 in the general draw and 16 of 20 in control, partition 28 of 30 and 19 of 20, in the
  seventh rebuild and release 1.4).
- Release 1.4 (runs/release_1_4.rst): one uninterrupted `make signoff RECORD=1 RELEASE=1` of commit 8600514
  from a clean clone with an empty `build/`, both levels `SIGNOFF PASS` with `--release` (30 and 31 checks),
  every own script passing with the seventh rebuild's figures, both GDS files equal to that build's record by
  record but for header dates, and every hand-off view equal to that build's but for dates.
- Seventh rebuild (runs/make_signoff_7.rst): `make signoff RECORD=1` of commit d75a81a from a clean clone, the
  partition and the top `SIGNOFF PASS` (29 and 30 checks, DRC with the kit's 862 rules), every own script
  passing, the hand-off views built. Two sign-off faults of the top were mended by scripted stages and the jobs
  after them run by hand on the same build: the partition's final abstract now takes the obstructions that the
  top was routed against (`scripts/abstract_envelope.py`, eight unit tests), and the spare-cell ECO's pick also
  mends hold misses and outputs at their capacitance limit (nine metal-only swaps in this build).
  `runs/signoff.csv` holds its figures. The measured power of every mode, with the clock gates and the smaller
  clock-tree buffers, is 13.5% (BIST) to 62.9% (idle) under the layout of release 1.3, and the drop at 1.25
  times the BIST power is 0.746% (VDD) for both levels.
- Documents: the ports document and the specification state the outcome of thirteen cases that a reader had
  to guess (partial `wstrb`, KERNEL writes while busy, `axil_aclk` at `rst_n`, `ctl_conv_done`'s delay at every
  tap count, a BIST run and the banks, the pair symmetry's bounds, a bin at `ctl_frame_start`, the
  `tables_loaded` timing, `pass_busy` against the first pixel, where the frame-control pulses are judged, the
  markers already read at a BIST start, and `bist_start` with `drop_clear`).
- Mutant survivors (runs/mutant_survivors.rst). On the clock-gated RTL, top 105 (`accum_q` loading at every
  engine edge) is proved by k-induction to change no output (`backproj_accum`, with its negative run, covers
  and wiring check, in `make mutant-proofs-check`), partition 5 is release 1.0's partition 6 under a new
  number, and partition 21 (the constant of the last window slot's left-padding test, a one-bit signed 0
  that the mutant makes -1) is proved to leave that slot's masking unchanged in every state (`conv_pad`,
  with two negative runs and covers). Of release 1.0's ten survivors, top 100 and 105 are caught by the
  stronger `bist` case (in release 1.1), top 0 by the pass-to-pass timing check of the `conflicts` case
  (commit a92f211, after release 1.1, so that release's own mutant check still lists it), and top 103 and 111
  and partition 6 and 91 are proved by k-induction (`tests/mutants/prove.sh`) to change no top-level output.
  Every assumption that the proofs make at their harnesses' pins is checked (`make mutant-proofs-check`, in
  CI): the harnesses' wiring against the RTL for all four partitions, the clock gate and macro stand-ins proved
  against the kit's models the bench simulates, and the tied pins and the reset checked in all twelve bench
  runs, with a negative build whose every broken assumption fails. Each proof has a cover from reset. Partition
  6 is proved from each bank's first read; the cover of partition 91 (`bp_start` reaching the sequencer) comes
  from a simulated trace of the proof's model, since the solver stopped undecided (runs/mutant_survivors.rst,
  section Assumptions of the proofs).
- Both levels routed, filled (Activ and metal, `flow/common/fill_gds.py` in each level's final stage) and
  streamed to GDS, with scan stitched (four chains a partition, four at the top), clock trees, decap, spare
  cells and antenna repair, an ECO stage after routing at each level (`make dep_partition-eco`,
  `make chofu_dep-eco`) and a metal-only spare-cell ECO stage on the top's routed database
  (`make chofu_dep-eco-spare`), which picks its own pairs.
- Antenna diodes at every hardened block (since commit ad0c280; design review SB-1 and RL-1). Neither the
  partition's abstract nor the SRAM views carry antenna values, so both levels place a diode beside each input
  pin of every hardened block (the SRAMs, and at the top the partitions) and beside each gate that a block output
  drives, before global routing (`flow/common/block_diodes.tcl`). A repair buffer of an ECO can take a net's
  diodes to its own output and leave the block's side without one (in the sixth rebuild 11 partition-edge pins,
  among them `fanout12258` alone on `u_part3/psum_valid`), so each level's ECO gives every such pin a diode of its
  own after its last repair and stops if one is left without, and the spare-cell ECO stops if a swap leaves one.
  `make dep_partition-block-diodes` and `make chofu_dep-block-diodes` list such pins in any database; both
  final databases of the ninth rebuild read none (1,392 pins in the partition, 1,686 at the top). Since commit
  0194706 the ECO moves each gate's diode against the gate's edge nearer to the guarded pin (a median 5.7 um
  from it in the ninth rebuild's partition and 4.7 um at the top, against 17.3 and 15.4 um before).
- No top fill over a partition's own (since commit d3ada9e; design review RL-2). The top's density fill saw a
  partition only through its abstract, whose obstructions start 4.175 um inside its west and east edges, and
  filled those strips over and beside the partition's fill. The top now takes out each of its fill shapes on
  Metal1 to TopMetal1 within 1 um of a partition's outline (`flow/common/fill_trim.tcl`; 7,494 shapes in the
  eighth and ninth rebuilds); TopMetal2, which the partitions leave to the top, keeps its fill.
- Ninth rebuild (runs/make_signoff_9.rst), on the eighth rebuild's routed databases from the ECOs on: both
  levels `SIGNOFF PASS` (29 and 30 checks; DRC with the kit's 862 rules at both, every density rule at the top),
  `signoff/pending` empty, `runs/signoff.csv` holding its figures. It mends the eighth rebuild's misses: each
  level's ECO gives every SRAM input whose driver stands 100 um or more away a driver of strength 4 at least, since
  the global-route estimate leaves out the coupling that made six partition SRAM inputs slow (design review RL-3;
  the worst is now 0.5349 ns against 0.5952 ns), and the top's one hold miss is gone (+0.0107 ns). The spare-cell
  pick now chains up to three spares on a pin short of hold, one for each 0.03 ns it lacks; no pin needed it in
  this build. Every own script passed on it but flat timing (see Open), and `make handoff` wrote 13 views a level.
- Two probes beside sign-off, each with tests in `make scripts-test`: `scripts/strict_antenna.py` (the kit's
  antenna deck with a diode counted only from the layer that joins it; fails over 220) and
  `scripts/drc_windows.py` (the kit's main and extra rules in 30 um strips cut out along every partition edge of
  the top's GDS; a marker counts where its rule's reach lies inside the strips). Neither is part of
  `make signoff`, and sign-off's antenna and DRC checks stay the judges.
- Release 1.0: one whole `make signoff RECORD=1 RELEASE=1` run of commit f4881f3 from a clean clone with an
  empty `build/`, both levels `SIGNOFF PASS` with `--release`, every own script passing and the hand-off views
  built (runs/release_1_0.rst). It repeated the sixth rebuild's partition and the edge-diodes run's top to the
  last recorded digit.
- Supply entry (release 1.1). Each rail's six TopMetal2 taps are 30 um feeds from the north and south die
  edges to the rail's outermost strap over the partitions; the margin straps are gone and the VSS strap under
  each VDD feed is cut. The abstract leaves TopMetal2 open over each pin and 4 um either side, and
  `make handoff` checks that a chip feed reaches every supply pin (`scripts/lef_supply_access.py`, 0 of 12 on
  release 1.0's abstract, 12 of 12 now). The top was first rebuilt alone on it and signed off with the kit's
  extra DRC rules (runs/top_supply_entry.rst).
- Release 1.1: one whole `make signoff RECORD=1 RELEASE=1` run of commit b804d8b from a clean clone with an
  empty `build/`, both levels `SIGNOFF PASS` with `--release`, every own script passing and the hand-off views
  built (runs/release_1_1.rst).
- Release 1.2: the same of commit a455769, with the power of every mode, the drop at the worst mode's power,
  the feed currents and the lockstep check in the run; both levels `SIGNOFF PASS` with `--release`, every own
  script passing, the layout and every hand-off view but the top's slow Liberty view (see Open) equal to
  release 1.1's (runs/release_1_2.rst). `runs/signoff.csv` holds this build's figures.
- Release 1.3: `make signoff RECORD=1 RELEASE=1` of commit 657a27c, with the hand-off fix of the top's
  AXI4-Lite Liberty arcs; both levels `SIGNOFF PASS` with `--release`, every own script passing with release
  1.2's figures, both GDS files equal to release 1.2's record by record but for header dates
  (`scripts/release_compare.py`), and every hand-off view but the top's three Liberty views and the manifests
  equal to release 1.2's. The top's slow and fast views give the AXI4-Lite slacks within 0.05 ns of flat timing
  on the inputs and 0.31 ns (slow) and 0.15 ns (fast) pessimistic on the outputs, which lack the shared clock
  path's credit (`make handoff-axil`; runs/release_1_3.rst). The top's sign-off job was started a second time
  after the kernel killed it for memory (see Open).
- Hand-off views of both levels (`make handoff`, below), from release 1.4, equal to the seventh rebuild's but
  for dates.
- Power of every mode with each SRAM's access energy counted from the runs (runs/power_sram_access.rst): the
  power bench counts each SRAM's clock edges by the state of its enables, since OpenSTA weighs them by the
  product of independent duties and undercounted the accesses (by 27.8 mW in BIST on the layout of release
  1.3). The specification and integration notes give the seventh rebuild's figures. Sign-off's own power
  (132.47 mW at backprojection) keeps OpenSTA's weighting.
- Clock gates behind a closed gate are credited by the power script (runs/power_gated_clocks.rst): every pin
  behind the 70 gates has the run's activity, and the breakdown of deposition and idle names where the power
  goes (free-running register clock pins, the partitions' and the top's trees, SRAM access energy).
- Earlier runs: the sixth rebuild's whole `make signoff` run (runs/make_signoff_6.rst) and the edge-diodes run
  (runs/top_edge_diodes.rst), both signed off; the partition ended SIGNOFF PASS in every rebuild.
- Power of every mode (`make signoff-power`, `scripts/signoff/power_modes.py`): the block and each partition in
  deposition, convolution, backprojection, BIST, scan shift and idle, from gate-level runs of both final netlists
  at each mode's clocks with sign-off's parasitics at the slow corner (runs/power_modes.rst, and in the release
  1.2 build). Memory BIST draws the most, not backprojection as the requirements assumed (design review PM-1).
- Static drop at the worst mode's power (`make signoff-ir-mode`, `scripts/signoff/ir_mode.py`), both levels on
  their final databases with sign-off's feed points and resistances, and each feed's current
  (`scripts/signoff/feed_currents.py` for sign-off's own analysis). The specification shares the 2% limit
  between the chip's grid up to the feeds (0.75% at 1.25 times the power), the top (1.0%) and the partition
  (0.25%), and the integration notes give the chip each mode's power and each feed's current (design review
  PM-2).
- Lockstep of the four partitions (`tests/lockstep/lockstep.sh`, in CI on the RTL and in `make signoff` on both
  sign-off runs' gate-level builds): `ctl_idle` and `psum_valid` agree, and each partition gives its 4,096
  partial sums exactly where the ports document puts them. The bench's cycle counts no longer round a whole
  number up by one (commit 090277d); `frame_cycles` reads 24,643, recorded in `runs/signoff.csv`.

Open:
- The partition's port registers spread 0.374 ns from their mean clock arrival (slow), within the 500 ps of the
  specification. Delay buffers of the tree builder's latency balancing stand ahead of the shallow `core_clk`
  and step-clock branches, which sit 0.3 ns after the mean already at the tree stage (runs/partition_port_spread.rst).
  A greedy trim of those buffers, timed at the tree stage, took the figure only from 0.311 to 0.290 ns; the
  branches need rebalancing as a whole, which was not done.
- The partition is about 53% and the top about 13% over the plan's cell estimates (the requirements give these
  sizes as estimates; the partition's outline meets its target). The partition's utilization at the floorplan is
  55.54%, 0.46 points under its 56% target, which the own targets script passes to the nearest whole percent.
- Mutant survivors of sign-off's mutant check on the current RTL (runs/mutant_survivors.rst, section Survivors
  of the clock-gated RTL): top 97 and 109 change no top-level output only because the four partitions run in
  lockstep, which the own lockstep check watches in all twelve bench runs of the RTL and of both levels' final
  netlists but which is not proved; 109 changes partition 2's `psum_valid` in every pass after the first, and
  the own lockstep check catches it on a scratch build, but sign-off's check, which sees only the top's ports,
  cannot. Top 103 and partition 5, 21 and 91 are proved.
- The ninth rebuild (runs/make_signoff_9.rst) is signed off at both levels but is not a release: its route stages
  are the eighth rebuild's, and `make signoff RELEASE=1` from an empty build has not been run on the flow of
  commit f707ddb.
- **The project's flat timing of both levels misses hold in the ninth rebuild** (`make signoff-flat-sta`, FAIL):
  -0.010 ns at the fast corner in func, shift and bist at one endpoint, `g_link[0].u_link.psum_spine_q[19]` to
  `g_link[0].u_link.sum_data[19]/D`, the top's own registers, where sign-off, which times the top on the
  partitions' Liberty views, reads +0.0107 ns. Flat timing read it 0.021 ns worse; in release 1.4 flat timing's
  worst hold read 0.011 ns under sign-off's (+0.004 against +0.015). The spare-cell pick gives a spare only under 0.01 ns in the ECO's last
  extraction, which read +0.0107 ns here. Setup and every slow-corner hold item of flat timing pass (setup
  +0.657 ns). Not mended in this build.
- The stricter antenna probe (`scripts/strict_antenna.py`) marks no gate in the ninth rebuild's partition GDS
  (release 1.4: 217.74 in the seventh rebuild's probe, 222 in a later reading of the same layout), and at the top
  the input of the buffer `max_cap11807` at 395.82 from Metal2, over the 220 that may stand (design review RL-4).
  Its net reaches the partition input `u_part3/bist_addr[2]`, whose diode stands 14 um away and joins the net only
  on a higher metal; the diode step guards a block's inputs and the gates that a block output drives, but not the
  other gates on a net that reaches a block input, and 404 of the 431 such gates at the top stand more than 10 um
  from every diode on their net. Sign-off's antenna check passes the net. Top inputs that drive a gate directly
  still carry no diode (the seventh rebuild's probe: `evt_tdata[36]` at 200.05).
- Not run: the flow's own `make lvs`, which fails as installed (sign-off's lvs check passed at both levels).

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It runs the model's tests and the tests of the project's own checks (`make scripts-test`), checks that the
committed test cases equal their generator's output, runs
`signoff run --only lock,design,bench` for both levels (with `coverage` at the top), the lockstep check and the
gate check of the power clock gates (with three broken enables) on the top bench's build, the memory BIST march
on the RTL, clean and with a stuck cell, the mutant check of both, the mutant proofs with their covers and the
check of their assumptions, takes `dep_partition` through global placement with the placed checks (unconstrained
endpoints, constraints matching nothing, macro legality, supply connections) and the floorplan and scan targets
(`scripts/check_floorplan.py`), and runs `signoff run --early` on both levels. It took 22 min on three cores
(commit 60c3d1c), 14 min on eight (commit f4881f3), 19 min on six beside a running build (commit b804d8b),
25 min on three beside a release build (commit 72ce1e5), 27 min on four beside one (commit fbcf51b),
18 min on eight beside one (commit 428b1b6), 32 min on three beside the top's sign-off run (commit a0a7189),
19 min on eight alone (commit 958e5dc), 15 min on eight alone (commits fbb7929 and 8090ee2), 25 min on four
beside the eighth rebuild (commit b592f99), 19 min on eight alone (commit 7b2d2c5), 23 min on four beside the
ninth rebuild's top sign-off run (commit 8830ce6) and 19 min on eight alone (commit ea10172), each from a clean clone in CI's bare environment.

`make signoff` rebuilds every level to GDS from an empty `build/`, ECOs included, runs the whole sign-off of
both levels into `build/signoff/` and the project's own scripts (`scripts/signoff/`), and ends with the hand-off
views, as the pipeline of `scripts/signoff/levels.sh`. `RECORD=1` records the sign-off figures in
`runs/signoff.csv`. `RELEASE=1` applies the release bars and compares the figures with that file instead,
since signoff records none in a release run. The top routes on the partition's timing views from before its
ECO while the partition's ECO runs, and takes the final views from its own ECO on; the partition's final
abstract keeps the obstructions that the top was routed against, and the job stops where the final ones reach
outside them; the spare-cell ECO picks its own pairs; the simulations, the gate-level runs of every power mode among them, run beside the top's sign-off
run, and the power of every mode, the static drop of the worst one, the feed currents, flat timing, the lockstep
check and the targets follow it. Its logs go to `build/make_signoff/`. It took
3 h 21 min in the release 1.2 build, hand-off views included (runs/release_1_2.rst), 4 h 16 min in the
release 1.3 build beside other work (runs/release_1_3.rst), 4 h 8 min in the seventh rebuild, two stopped
sign-off starts of the top included (runs/make_signoff_7.rst), and 3 h 12 min in the release 1.4 build
(runs/release_1_4.rst), and runs outside CI; `levels.sh JOB` runs one of its
jobs alone.

## Hand-off views

`make handoff` writes the views that chip integration reads, from each level's final database, into
`build/handoff/chofu_dep/` and `build/handoff/dep_partition/`, and `make signoff` ends with it. They are
described in `doc/integration.rst`.

| view | files (LEVEL is `chofu_dep` or `dep_partition`) |
|---|---|
| GDS with Activ and metal fill (the top's holds the partitions and SRAMs) | `LEVEL.gds` |
| LEF abstract: pins, supply pins (the top's six TopMetal2 feeds per rail, open to the die edge), obstructions | `LEVEL.lef` |
| Liberty, one OpenROAD session a corner | `LEVEL_slow.lib`, `LEVEL_typ.lib`, `LEVEL_fast.lib` |
| netlists without and with supply pins | `LEVEL.v`, `LEVEL_pg.v` |
| SPEF of the final layout at sign-off's corners (sign-off's own extraction) | `LEVEL_slow.spef`, `LEVEL_typ.spef`, `LEVEL_fast.spef` |
| SDC of each mode, written out whole on the final layout | `LEVEL_func.sdc`, `LEVEL_shift.sdc`, `LEVEL_bist.sdc` |
| size and SHA-256 of each file (`scripts/handoff_manifest.py`, which fails on a missing or empty view, at the top on a supply pin that a chip feed cannot reach, and since commit 27445c8 on a Liberty arc related to its own pin or a signal pin without an arc) | `MANIFEST` |

The SPEF files are copied from the sign-off runs, so `make handoff` runs after them.

Tools the project needs, all installed on the build machine (the fill step runs under Python with KLayout's
`klayout` module, `KLAYOUT_PYTHON`, by default `$PYTHON_EXE`): the `signoff` command (the project's sign-off, and the
only source of a SIGNOFF PASS), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), SymbiYosys with Yices, Verilator 5,
Icarus Verilog, KLayout, the IHP SG13G2 kit, GNU make and Python 3 with pytest (`.ci/run` installs pytest when it
is missing). `build/` holds every generated file and is never committed.
