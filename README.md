# Chofu-DEP

Chofu-DEP is the time-of-flight deposition and backprojection engine of a PET preview chip. It takes coincidence
events on a 64-bit AXI4-Stream, deposits each into one of sixteen 64 x 64 view histo-images, filters every view
along its line axis at the end of a frame, backprojects the sixteen views bilinearly into one 64 x 64 image and
streams it out on a 32-bit AXI4-Stream while the next frame is acquired. It is built in IHP SG13G2 at 100 MHz with
OpenROAD-flow-scripts and our own Tcl hooks, as a top level (`chofu_dep`) and four identical hardened partitions
(`dep_partition`, instances `u_part0` to `u_part3`), with 20 SRAMs.

![the top, final (partition-edge diodes run)](runs/img/chofu_dep_edge_diodes_final.png)

The design is **signed off**. The last whole `make signoff RECORD=1` run, on a clean clone of commit d8fcbdd with
an empty `build/` (the sixth rebuild, runs/make_signoff_6.rst), built both levels to filled GDS in 4 h 8 min and
ended SIGNOFF PASS at both, with every one of the project's own scripts passing. Commit 726797a then made the
top's ECO give every partition-edge pin a diode of its own after its last repair. The top was rebuilt from its
ECO stage at that commit, on the sixth rebuild's routed database, through its final stage, the spare-cell stage
and a whole sign-off run, which ended `SIGNOFF PASS chofu_dep` (30 checks; setup +0.343 ns, hold +0.021 ns,
antenna, every DRC rule with the fill, LVS, IR). The partition's sign-off run ended `SIGNOFF PASS
dep_partition` (29 checks; setup +0.038 ns, hold +0.012 ns) under the limits that now hold its outline. Both
levels passed again with `--release` on that build. Every own script passed on that build: scan shift (56
checks), the four-state reset check (34), BIST (7), flat timing across both levels (36; hold +0.012 ns worst) and targets (16), and `make handoff`
built every hand-off view of both levels (runs/top_edge_diodes.rst, the partition-edge diodes run). Its sign-off
figures are in `runs/signoff.csv`. `signoff/pending` is empty. The RTL is frozen (see below). Release 1.0, one
whole `make signoff` run of the current commit with `--release`, has not run yet.

## Targets against measured results

Figures are from the runs named in `runs/index.rst`, on the RTL of commit 8c82730, the frozen RTL, with the
flow of the commits that each run record names; the sixth rebuild is the `make signoff` run of commit d8fcbdd
(runs/make_signoff_6.rst), and the edge-diodes run rebuilt the top from its ECO at commit 726797a on that build
(runs/top_edge_diodes.rst). This table was last brought up to date after the edge-diodes run. Slow corner is 1.08 V, 125 C, with
5% OCV and 0.3 ns setup uncertainty.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 100 MHz, no negative slack at sign-off | setup +0.038 ns, hold +0.012 ns, every mode and corner | sixth rebuild; edge-diodes run, the same |
| core clock, top | 100 MHz | setup +0.343 ns, hold +0.021 ns, every mode and corner; flat timing across both levels: setup +0.343 ns, hold +0.012 ns (fast), every mode | edge-diodes run |
| deposition rate | one event per cycle, no partition over half | `deposit_rate_pct` 99.99; grouped runs of 16: 100.01 | bench (twelve runs) |
| event stall while depositing | 0 | `event_stall_cycles` 0 | bench workload |
| frame pass | within 36,000 cycles | `frame_cycles` 24,644 | bench workload |
| partition size | 17,000 cells (plan) | 25,954 cells at 5 taps (ORFS synthesis, no buffers) | synth-taps |
| top size | 15,000 cells (plan) | 16,933 cells | synth-taps |
| partition utilization | 56% | 55.78% at the floorplan | part-place |
| partition outline and aspect | die at most 1,908,865 um2, at most 1.6:1 | 1618.56 x 1179.36 um (1,908,864.92 um2), 1.372:1; sign-off goals pass | part-place; edge-diodes run |
| channel between partitions | at most 40 um | 39.84 um | edge-diodes run (own targets script) |
| static IR drop | 1.6% at backprojection power (0.6% partition + 1.0% top) | partition 0.078% (VSS), top 0.573% (VDD), 0.651% together (own targets script, from both sign-off runs); fill floats and carries no current | edge-diodes run |
| clock-tree skew | port registers within 500 ps of the mean | partition and top pass sign-off's clocks check | edge-diodes run |
| routing, antennas | clean | partition and top: routing and antenna pass; every partition-edge pin has a diode of its own (616 of 616, `make chofu_dep-edge-diodes`) | edge-diodes run |
| fill, DRC, LVS | clean | Activ and metal fill at both levels; DRC (every density rule at the top) and LVS pass at both | edge-diodes run |
| scan | every chain shifts on the final netlists | all 20 chains pass (own script, 56 checks) | edge-diodes run |
| memory BIST | March C- of all 20 SRAMs at once | passes on the final netlists (7 checks) | edge-diodes run |
| spare cells | a group within 100 um of every logic cell | partition 40,571 cells, farthest 95.8 um; top 29,269 cells, farthest 90.2 um (own targets script) | edge-diodes run |
| coverage | 90% of lines and branches | top bench: 99.2% of lines, 98.1% of branches, no exclusions; run in CI | coverage check, CI |

## What is closed and what is open

Closed:
- Specification (`doc/spec.rst`), ports and registers (`doc/interface.rst`), integration notes for the chip
  team (`doc/integration.rst`), and the review table of the plan's eleven findings, five later cases and three
  findings on the signed-off build (`doc/design_review.rst`).
- Bit-exact reference model (`model/`), 63 tests.
- RTL of both levels at full size, frozen at commit 8c82730 (section RTL freeze of the specification). A later
  RTL change needs a reason from a report, a review or a failing test.
- Top-level testbench, twelve runs in about 15 s, all passing; coverage 99.2% of lines and 98.1% of branches,
  checked in CI; mutants within the bars at both levels.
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
  database and reads none in the final top of the edge-diodes run.
- Sign-off of the design: the sixth rebuild's whole `make signoff` run (runs/make_signoff_6.rst), and the top
  rebuilt from its ECO with the diode step and signed off again, with the partition's sign-off run under the
  outline goal and every own script passing on that build (runs/top_edge_diodes.rst).
- Hand-off views of both levels (`make handoff`, below), built on the edge-diodes run's databases.
- Earlier runs: the partition ended SIGNOFF PASS in every rebuild; both levels ended SIGNOFF PASS on one build in
  the fourth rebuild (runs/make_signoff_4.rst), where two own-script misses stood that the sixth closed.

Open:
- Nothing of the sign-off is open: `signoff/pending` is empty.
- Release 1.0: one whole `make signoff RELEASE=1` run of the current commit from a clean clone, with the
  hand-off views, has not run. The current flow has not yet been run whole from an empty `build/`: the
  edge-diodes run took the top's stages before its ECO, and the partition, from the sixth rebuild's build,
  whose flow has not changed since.
- The supply taps stand on TopMetal2, the kit's top metal, inside the outline, and the abstract obstructs
  TopMetal2 over the whole block, so how the chip's grid reaches them is open (`doc/integration.rst`, Power).
- The partition is about 53% and the top about 13% over the plan's cell estimates (the requirements give these
  sizes as estimates; the partition's outline and utilization meet their targets).
- Not run: the flow's own `make lvs`, which fails as installed; sign-off's lvs check passed at both levels.

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It runs the model's tests, checks that the committed test cases equal their generator's output, runs
`signoff run --only lock,design,bench` for both levels (with `coverage` at the top) and the mutant check of
both, takes `dep_partition` through global placement with the placed checks (unconstrained endpoints,
constraints matching nothing, macro legality, supply connections) and the floorplan and scan targets
(`scripts/check_floorplan.py`), and runs `signoff run --early` on both levels. It took 22 min on three cores
(commit 60c3d1c).

`make signoff` rebuilds every level to GDS from an empty `build/`, ECOs included, runs the whole sign-off of
both levels into `build/signoff/` and the project's own scripts (`scripts/signoff/`), and ends with the hand-off
views, as the pipeline of `scripts/signoff/levels.sh`. `RECORD=1` records the sign-off figures in
`runs/signoff.csv`. `RELEASE=1` applies the release bars and compares the figures with that file instead,
since signoff records none in a release run. The top routes on the partition's timing views from before its
ECO while the partition's ECO runs, and takes the final views from its own ECO on; the spare-cell ECO picks its
own pairs; the simulations run beside the top's sign-off run. Its logs go to `build/make_signoff/`. It took
4 h 8 min in the sixth rebuild (runs/make_signoff_6.rst) and runs outside CI; `levels.sh JOB` runs one of its
jobs alone.

## Hand-off views

`make handoff` writes the views that chip integration reads, from each level's final database, into
`build/handoff/chofu_dep/` and `build/handoff/dep_partition/`, and `make signoff` ends with it. They are
described in `doc/integration.rst`.

| view | files (LEVEL is `chofu_dep` or `dep_partition`) |
|---|---|
| GDS with Activ and metal fill (the top's holds the partitions and SRAMs) | `LEVEL.gds` |
| LEF abstract: pins, supply pins (the top's six TopMetal2 taps per rail), obstructions | `LEVEL.lef` |
| Liberty, one OpenROAD session a corner | `LEVEL_slow.lib`, `LEVEL_typ.lib`, `LEVEL_fast.lib` |
| netlists without and with supply pins | `LEVEL.v`, `LEVEL_pg.v` |
| SPEF of the final layout at sign-off's corners (sign-off's own extraction) | `LEVEL_slow.spef`, `LEVEL_typ.spef`, `LEVEL_fast.spef` |
| SDC of each mode, written out whole on the final layout | `LEVEL_func.sdc`, `LEVEL_shift.sdc`, `LEVEL_bist.sdc` |
| size and SHA-256 of each file (`scripts/handoff_manifest.py`, which fails on a missing or empty view) | `MANIFEST` |

The SPEF files are copied from the sign-off runs, so `make handoff` runs after them.

Tools the project needs, all installed on the build machine (the fill step runs under Python with KLayout's
`klayout` module, `KLAYOUT_PYTHON`, by default `$PYTHON_EXE`): the `signoff` command (the project's sign-off, and the
only source of a SIGNOFF PASS), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator 5,
Icarus Verilog, KLayout, the IHP SG13G2 kit, GNU make and Python 3 with pytest (`.ci/run` installs pytest when it
is missing). `build/` holds every generated file and is never committed.
