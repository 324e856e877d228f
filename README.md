# Chofu-DEP

Chofu-DEP is the time-of-flight deposition and backprojection engine of a PET preview chip. It takes coincidence
events on a 64-bit AXI4-Stream, deposits each into one of sixteen 64 x 64 view histo-images, filters every view
along its line axis at the end of a frame, backprojects the sixteen views bilinearly into one 64 x 64 image and
streams it out on a 32-bit AXI4-Stream while the next frame is acquired. It is built in IHP SG13G2 at 100 MHz with
OpenROAD-flow-scripts and our own Tcl hooks, as a top level (`chofu_dep`) and four identical hardened partitions
(`dep_partition`, instances `u_part0` to `u_part3`), with 20 SRAMs.

![the top's supply grid and its twelve supply feeds (release 1.1 to 1.3 builds)](runs/img/chofu_dep_supply_entry_grid.png)

This is **release 1.3**, commit 657a27c, and the design is **signed off**. Release 1.3 has release 1.2's
layout, RTL, constraints and flow, with the hand-off fix of the top's Liberty views: they relate every
AXI4-Lite pin and `axil_aclk` to `clk`, are the same in every session, and the manifest checks both
(runs/handoff_axil_arcs.rst). Release 1.2 (commit a455769) brought the power of every mode, the static drop of
the mode that draws the most (memory BIST), the feed currents and the lockstep check into `make signoff`.
Release 1.1 (commit b804d8b) brought the top's supply entry: each rail's six TopMetal2 taps are feeds from the
die edge, which the chip can reach on TopMetal2, the kit's top metal (`doc/integration.rst`, Power). Release
1.0 is commit f4881f3.

`make signoff RECORD=1 RELEASE=1` of commit 657a27c, on a clean clone with an empty `build/`, built both
levels to filled GDS, ECOs included, and ended `SIGNOFF PASS` at both with the release bars (`--release`):
`dep_partition` 30 checks, with the outline goal among the passed goals, and `chofu_dep` 31 checks, each
matching its recorded figures in `runs/signoff.csv` (22 of 22 and 23 of 23). It was not one uninterrupted run:
the kernel's out-of-memory killer stopped the top's sign-off job at its first start, while other work shared
the machine, and the remaining jobs were started by hand on the same build with the same commands
(runs/release_1_3.rst, Stages). Every one of the project's own scripts passed on that build: scan shift (56
checks), the four-state reset check (34), BIST of all 20 SRAMs at once on the final netlists (7), the
gate-level runs and power of every mode (17 and 26), the drop at the worst mode's power (22), flat timing
across both levels (36), the lockstep check (38 passes at each level), the feed currents (15) and targets
(18). `make handoff` built all 13 hand-off views of each level. Both GDS files and every hand-off view equal
release 1.2's, except the dates in the GDS and SPEF headers, the top's three Liberty views and the manifests.
`signoff/pending` is empty.

The main branch has moved on since release 1.3 (see Open): the power of every mode now counts each SRAM's
access energy from the runs, the clock trees are built from smaller buffers, and the RTL has clock gates for
power. No layout of this state has been built.

## Targets against measured results

Figures are from the release 1.3 build of commit 657a27c (runs/release_1_3.rst) unless the row names another
run of `runs/index.rst`, on the RTL of commit 8c82730, the frozen RTL. Slow corner is 1.08 V, 125 C, with 5% OCV
and 0.3 ns setup uncertainty.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 100 MHz, no negative slack at sign-off | setup +0.038 ns, hold +0.012 ns, every mode and corner | release 1.3 |
| core clock, top | 100 MHz | setup +0.343 ns, hold +0.021 ns, every mode and corner; flat timing across both levels: setup +0.343 ns, hold +0.012 ns (fast), every mode | release 1.3 |
| deposition rate | one event per cycle, no partition over half | `deposit_rate_pct` 99.99; grouped runs of 16: 100.01 | release 1.3 (sign-off bench, twelve runs) |
| event stall while depositing | 0 | `event_stall_cycles` 0 | release 1.3 (bench workload) |
| frame pass | within 36,000 cycles | `frame_cycles` 24,643 (24,644 in release 1.1, before the bench's rounding fix of commit 090277d, which counted a whole number of cycles as one more) | release 1.3 (bench workload) |
| partition size | 17,000 cells (plan) | 25,954 cells at 5 taps (ORFS synthesis, no buffers) | synth-taps |
| top size | 15,000 cells (plan) | 16,933 cells | synth-taps |
| partition utilization | 56% | 55.78% at the floorplan | release 1.3 (own targets script) |
| partition outline and aspect | die at most 1,908,865 um2, at most 1.6:1 | 1618.56 x 1179.36 um (1,908,864.92 um2), 1.372:1; sign-off goals pass | release 1.3 |
| channel between partitions | at most 40 um | 39.84 um | release 1.3 (own targets script) |
| power, every mode | the grid carries 1.25 times the power of the mode that draws the most | BIST draws the most, 200.98 mW with each SRAM's access energy counted from the runs (backprojection 174.21 mW, +15.4%, then convolution 92.20 mW); partition at most 40.04 mW (own power script, slow corner). Release 1.3's own script, which weighs the SRAM enables by the product of their duties as OpenSTA does, read 173.17 mW | sram-access (copy of the release 1.2 build, the layout of release 1.3) |
| static IR drop | 2% at 1.25 times the worst mode's power, shared: chip's grid up to the feeds 0.75%, top 1.0%, partition 0.25% (0.6%, 0.8% and 0.2% at the measured power) | BIST with counted SRAM energy (own analysis): top 0.744% (VDD), partition 0.057% (VDD), 0.801% together, 1.002% at 1.25 times the power; backprojection (sign-off, whose power weighs the SRAM enables by their duties): top 0.612% (VDD), partition 0.078% (VSS), 0.690% together (own targets script); fill floats and carries no current | sram-access; release 1.3 |
| clock-tree skew | port registers within 500 ps of the mean | worst 0.100 ns (`clk`, slow); partition and top pass sign-off's clocks check | release 1.3 |
| routing, antennas | clean | partition and top: routing and antenna pass; every partition-edge pin has a diode of its own (616 of 616) | release 1.3 |
| fill, DRC, LVS | clean | Activ and metal fill at both levels; DRC (590 rules with `--release`, every density rule at the top; the kit's 862 with its extra rules in the supply-entry run, on the same layout) and LVS pass at both | release 1.3 |
| scan | every chain shifts on the final netlists | all 20 chains pass (own script, 56 checks) | release 1.3 |
| memory BIST | March C- of all 20 SRAMs at once | passes on the final netlists (7 checks) | release 1.3 |
| spare cells | a group within 100 um of every logic cell | partition 40,571 cells, farthest 95.8 um; top 29,269 cells, farthest 90.2 um (own targets script) | release 1.3 |
| supply entry | six TopMetal2 taps a rail, three north and three south | each a 30 um feed from the die edge; a chip feed reaches 12 of 12 pins in the abstract (own hand-off check) | release 1.3 |
| coverage | 90% of lines and branches | top bench: 99.2% of lines, 98.1% of branches, no exclusions; also run in CI | release 1.3 (coverage check) |

## What is closed and what is open

Closed:
- Specification (`doc/spec.rst`), ports and registers (`doc/interface.rst`), integration notes for the chip
  team (`doc/integration.rst`), and the review table of the plan's eleven findings, five later cases, three
  findings on the signed-off build and the supply entry's fault and three review findings
  (`doc/design_review.rst`).
- Bit-exact reference model (`model/`), 63 tests.
- RTL of both levels at full size, frozen at commit 8c82730 (section RTL freeze of the specification), the RTL
  of releases 1.0 to 1.3. A later RTL change needs a reason from a report, a review or a failing test; the clock
  gates for power on main since release 1.3 name the power breakdown as theirs (see Open).
- Top-level testbench, twelve runs in about 20 s, all passing; coverage 99.2% of lines and 98.1% of branches,
  checked in CI; mutants within the bars at both levels (top 29 of 30 in the general draw and 16 of 20 in
  control, partition 29 of 30 and 19 of 20, commit a92f211).
- Mutant survivors of release 1.0 (runs/mutant_survivors.rst): of the ten, top 100 and 105 are caught by the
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
- Partition-edge antenna diodes. The partition's abstract carries no antenna values, so the top places a diode
  beside each partition input and beside each gate that a partition output drives. A repair buffer of the
  top's ECO could take a net's diodes to its own output and leave its input, driven by the partition, without
  one: in the sixth rebuild 11 partition-edge pins had no diode of their own, among them the repair buffer
  `fanout12258` alone on `u_part3/psum_valid`. Since commit 726797a the ECO gives each such pin a diode after
  its last repair and stops if one is left without; `make chofu_dep-edge-diodes` lists such pins in any top
  database and reads none in the final top of the edge-diodes run and of the release build.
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
- Hand-off views of both levels (`make handoff`, below), from the release 1.3 build.
- Power of every mode with each SRAM's access energy counted from the runs (runs/power_sram_access.rst, on main
  since release 1.3): the power bench counts each SRAM's clock edges by the state of its enables, since OpenSTA
  weighs them by the product of independent duties and undercounted the accesses by up to 27.8 mW (BIST). BIST
  draws 200.98 mW, and the drop at 1.25 times that power is 1.002% for both levels, within the block's 1.25%.
  The specification, integration notes and design review give these figures. Sign-off's own power
  (163.59 mW at backprojection) keeps OpenSTA's weighting.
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
- Release 1.3 was built as `make signoff RECORD=1 RELEASE=1` from a clean clone, but not in one uninterrupted
  run: the kernel's out-of-memory killer stopped the top's sign-off job 7 minutes into its first start, and the
  remaining jobs were started by hand on the same build (runs/release_1_3.rst, Stages). A whole uninterrupted
  run of commit 657a27c is still to be made.
- Power recovery in deposition and idle, on main since release 1.3 and not yet built to a layout. The clock
  trees of both levels are built from drive-8 and drive-4 buffers instead of drive 16
  (runs/clock_tree_power.rst; at global route on copies of release 1.2's databases the trees ahead of the gates
  draw 1.60 mW a partition against 3.37 and 6.13 mW at the top against 11.83, with the top's setup margin at
  +0.002 ns). The clock gates for power (runs/power_recovery_gates.rst) change the RTL after release 1.3, and no
  layout of this RTL has been built beyond the partition's clock tree run and its global placement in
  `make ci`. Their saving is an estimate: 18.9% in deposition and 37.0% in idle against release 1.2's figures
  with OpenSTA's SRAM weighting, 15.4% and 37.0% against the counted figures, and 10.0% in deposition from the
  register clock pins alone, so the deposition aim rests on the partition tree's share. The partition keeps the outline frozen at RTL freeze, at 55.54% utilization, 0.46 points under 56%,
  which the targets script, reading it to the nearest whole percent, would pass; that script has not run on
  this RTL, which has no final database. On this RTL top mutant 105 and partition mutant 21 are new survivors: 105 leaves every top-level output trace unchanged
  in all twelve bench runs but is not proved, and 21 is unanswered.
- The partition is about 53% and the top about 13% over the plan's cell estimates (the requirements give these
  sizes as estimates; the partition's outline and utilization meet their targets).
- Top mutants 23, 97 and 108 survive sign-off's mutant check, which runs the bench alone and may not reach
  inside the design. The own lockstep check catches 23 on a scratch build of the mutant; 97 and 108 change no
  partition pin, and that they change no top-level output rests on the lockstep, which the own check watches in
  all twelve bench runs of the RTL and of both levels' final netlists but which is not proved
  (runs/mutant_survivors.rst). A k-induction proof of 108 on two whole partitions was tried and ended
  undecided; it is not part of the repository.
- Not run: the flow's own `make lvs`, which fails as installed (sign-off's lvs check passed at both levels), and
  the kit's extra DRC rules in the release build, which signoff leaves out of a release of over 10,000 cells
  (they passed at the top in the supply-entry run and at the partition in the edge-diodes run).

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
25 min on three beside a release build (commit 72ce1e5), 27 min on four beside one (commit fbcf51b) and
18 min on eight beside one, from a clean clone in CI's bare environment (commit 428b1b6).

`make signoff` rebuilds every level to GDS from an empty `build/`, ECOs included, runs the whole sign-off of
both levels into `build/signoff/` and the project's own scripts (`scripts/signoff/`), and ends with the hand-off
views, as the pipeline of `scripts/signoff/levels.sh`. `RECORD=1` records the sign-off figures in
`runs/signoff.csv`. `RELEASE=1` applies the release bars and compares the figures with that file instead,
since signoff records none in a release run. The top routes on the partition's timing views from before its
ECO while the partition's ECO runs, and takes the final views from its own ECO on; the spare-cell ECO picks its
own pairs; the simulations, the gate-level runs of every power mode among them, run beside the top's sign-off
run, and the power of every mode, the static drop of the worst one, the feed currents, flat timing, the lockstep
check and the targets follow it. Its logs go to `build/make_signoff/`. It took
3 h 21 min in the release 1.2 build, hand-off views included (runs/release_1_2.rst), and 4 h 16 min in the
release 1.3 build beside other work (runs/release_1_3.rst), and runs outside CI; `levels.sh JOB` runs one of its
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
