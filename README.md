# Chofu-DEP

Chofu-DEP is the time-of-flight deposition and backprojection engine of a PET preview chip. It takes coincidence
events on a 64-bit AXI4-Stream, deposits each into one of sixteen 64 x 64 view histo-images, filters every view
along its line axis at the end of a frame, backprojects the sixteen views bilinearly into one 64 x 64 image and
streams it out on a 32-bit AXI4-Stream while the next frame is acquired. It is built in IHP SG13G2 at 100 MHz with
OpenROAD-flow-scripts and our own Tcl hooks, as a top level (`chofu_dep`) and four identical hardened partitions
(`dep_partition`, instances `u_part0` to `u_part3`), with 20 SRAMs.

![the top, final (fourth rebuild)](runs/img/chofu_dep_rebuild4_final.png)

The design is **not signed off**, though both levels' whole sign-off runs ended SIGNOFF PASS on one build. In
the fourth rebuild from a clean checkout (runs/make_signoff_4.rst; flow of commits 7d515ee and d95f705, spare-cell
ECO of d533c80), the partition ended SIGNOFF PASS (setup +0.038 ns, hold +0.012 ns) and the top, variant
`spare1`, ended SIGNOFF PASS with 30 checks passed (setup +0.680 ns, hold +0.047 ns, every DRC rule with the fill,
LVS, IR); the figures are in `runs/signoff.csv`. Two of the project's own scripts missed there: flat timing read
hold -0.045 ns on one top port path, and six repair buffers stood up to 375 um from a spare-cell group. Commits
79d3f1e to a1c8ba9 change the top for both and make `make signoff` one pipeline; a fifth build of the top alone
through that pipeline's jobs (runs/make_signoff_5.rst) then read hold +0.012 ns on that path (flat, func, fast:
the only session run) and every top cell within 100 um of a group, but its sign-off run stopped on five checks
for a partition report missing from its build folder, so those changes are not signed off. No whole `make
signoff` run has been made. `signoff/pending` lists every open item with its figure. The RTL is frozen (see
below).

## Targets against measured results

Figures are from the runs named in `runs/index.rst`, on the RTL of commit 8c82730, the frozen RTL, with the
flow of the commits that each run record names (runs/make_signoff_4.rst lists the fourth rebuild's); this table
was last brought up to date after commit e66a6b7. Slow corner is 1.08 V, 125 C, with
5% OCV and 0.3 ns setup uncertainty.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 100 MHz, no negative slack at sign-off | setup +0.038 ns, hold +0.012 ns, every mode and corner | fourth rebuild |
| core clock, top | 100 MHz | setup +0.680 ns, hold +0.047 ns, every mode and corner; flat timing across both levels: hold -0.045 ns on one top port path (open) | spare1 (fourth rebuild) |
| deposition rate | one event per cycle, no partition over half | `deposit_rate_pct` 99.99; grouped runs of 16: 100.01 | bench (twelve runs) |
| event stall while depositing | 0 | `event_stall_cycles` 0 | bench workload |
| frame pass | within 36,000 cycles | `frame_cycles` 24,644 | bench workload |
| partition size | 17,000 cells (plan) | 25,954 cells at 5 taps (ORFS synthesis, no buffers) | synth-taps |
| top size | 15,000 cells (plan) | 16,933 cells | synth-taps |
| partition utilization | 56% | 55.78% at the floorplan | part-place |
| partition aspect | at most 1.6:1 | 1.372:1 (1618.56 x 1179.36 um) | part-place |
| channel between partitions | at most 40 um | 39.84 um | spare1 (own targets script) |
| static IR drop | 1.6% at backprojection power (0.6% partition + 1.0% top) | partition 0.078%, top 0.466%, 0.544% together (own targets script, from both sign-off runs) | fourth rebuild |
| clock-tree skew | port registers within 500 ps of the mean | partition and top pass sign-off's clocks check | fourth rebuild |
| routing, antennas | clean | partition and top: routing and antenna pass | fourth rebuild |
| fill, DRC, LVS | clean | Activ and metal fill at both levels; DRC (every density rule at the top) and LVS pass at both | fourth rebuild |
| scan | every chain shifts on the final netlists | all 20 chains pass (own script, 56 checks) | spare1 with base |
| memory BIST | March C- of all 20 SRAMs at once | passes on the final netlists (7 checks) | spare1 with base |
| coverage | 90% of lines and branches | top bench: 99.2% of lines, 98.1% of branches, no exclusions | coverage check, cov-top |

## What is closed and what is open

Closed:
- Specification (`doc/spec.rst`), ports and registers (`doc/interface.rst`), integration notes and the review
  table of the plan's eleven findings and five later cases (`doc/design_review.rst`).
- Bit-exact reference model (`model/`), 63 tests.
- RTL of both levels at full size, frozen at commit 8c82730 (section RTL freeze of the specification). A later
  RTL change needs a reason from a report, a review or a failing test.
- Top-level testbench, twelve runs in about 15 s, all passing; coverage 99.2% of lines and 98.1% of branches;
  mutants within the bars at both levels.
- Both levels routed, filled (Activ and metal, `flow/common/fill_gds.py` in each level's final stage) and
  streamed to GDS, with scan stitched (four chains a partition, four at the top), clock trees, decap, spare
  cells and antenna repair, and an ECO stage after routing at each level (`make dep_partition-eco`,
  `make chofu_dep-eco`). The partition's sign-off run ended SIGNOFF PASS in all three rebuilds and on the
  second rebuild's partition with the fill (`fill1`), whose figures are in `runs/signoff.csv`.
- The top's timing at sign-off (setup, hold, slew, capacitance, fanout, clock slew and skew), electrical
  limits, antennas, routing, LVS, power, IR, levels, goals and every DRC rule, density included, in `base5`'s
  whole sign-off run, whose drc check failed only on the density rows of `signoff/pending` (now removed);
  the top's row of `runs/signoff.csv` comes from that run.
- The project's own scripts (scan shift, four-state reset check, BIST, flat timing, targets, DRC clips) run on
  `base5` and `fill1`; scan shift, the reset check and BIST pass.

Also closed since the third rebuild: both levels' whole sign-off runs end SIGNOFF PASS on one build  (fourth
rebuild), where scan shift, the reset check, BIST and DRC clips pass too; the top's ECO repairs the cfg_clk crossings with room for its last reroute (the third rebuild's 6 ps
hold miss); a metal-only spare-cell ECO stage on the routed database (`make chofu_dep-eco-spare`), which now picks
its own pairs; `make signoff` as one pipeline (`scripts/signoff/levels.sh`).

Open:
- Flat timing across both levels: hold -0.045 ns at fast on `img_tready` to `u_img_readout.img_tvalid` in the
  fourth rebuild, whose port budgets counted from a partition's register while sign-off's count from a top
  register. The top's one-corner ECO passes now give the inputs 0.15 ns of hold room (79d3f1e); the fifth
  rebuild's top read +0.012 ns in func at fast, and its other five sessions were not run.
- Targets: in the fourth rebuild six repair buffers of the top stood up to 375 um from a spare-cell group, in a
  19.68 um pocket of rows. The top now removes row segments narrower than 30 um (79d3f1e); the fifth rebuild's
  top had every cell within 100 um of a group (farthest 90.2 um), with its IR sum unmeasured.
- The design is signed off only when one `make signoff` run passes at both levels and the own scripts pass. No
  such run has been made at the current commit; the pipeline (`scripts/signoff/levels.sh`) is estimated at about
  four and a half hours from the fourth and fifth rebuilds' stage times.
- The partition is about 53% and the top about 13% over the plan's cell estimates.

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It runs the model's tests, checks that the committed test cases equal their generator's output, runs
`signoff run --only lock,design,bench` for both levels, takes `dep_partition` through global placement with the
placed checks (unconstrained endpoints, constraints matching nothing, macro legality, supply connections) and the
floorplan and scan targets (`scripts/check_floorplan.py`), and runs `signoff run --early` on both levels.
`make signoff` rebuilds every level to GDS from an empty `build/`, ECOs included, runs the whole sign-off of both
levels into `build/signoff/` (`RECORD=1` records their figures) and the project's own scripts (`scripts/signoff/`),
as the pipeline of `scripts/signoff/levels.sh`: the top routes on the partition's timing views from before its
ECO while the partition's ECO runs, and takes the final views from its own ECO on; the spare-cell ECO picks its
own pairs; the simulations run beside the top's sign-off run. Its logs go to `build/make_signoff/`. It takes
about four and a half hours (estimated from the fourth and fifth rebuilds' stage times; not yet run whole) and runs outside CI; `levels.sh JOB` runs one
of its jobs alone.

Tools the project needs, all installed on the build machine (the fill step runs under Python with KLayout's
`klayout` module, `KLAYOUT_PYTHON`, by default `$PYTHON_EXE`): the `signoff` command (the project's sign-off, and the
only source of a SIGNOFF PASS; `make signoff-drc-clips` checks each marker of its top-level DRC again on a
flat clip of the merged GDS, since a partition's minimum-area patch read as a fault there in the first
rebuild), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator 5,
Icarus Verilog, KLayout, the IHP SG13G2 kit, GNU make and Python 3 with pytest (`.ci/run` installs pytest when it
is missing). `build/` holds every generated file and is never committed.
