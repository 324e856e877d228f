# Chofu-DEP

Chofu-DEP is the time-of-flight deposition and backprojection engine of a PET preview chip. It takes coincidence
events on a 64-bit AXI4-Stream, deposits each into one of sixteen 64 x 64 view histo-images, filters every view
along its line axis at the end of a frame, backprojects the sixteen views bilinearly into one 64 x 64 image and
streams it out on a 32-bit AXI4-Stream while the next frame is acquired. It is built in IHP SG13G2 at 100 MHz with
OpenROAD-flow-scripts and our own Tcl hooks, as a top level (`chofu_dep`) and four identical hardened partitions
(`dep_partition`, instances `u_part0` to `u_part3`), with 20 SRAMs.

![the top, final (sixth rebuild)](runs/img/chofu_dep_rebuild6_final.png)

The design is **signed off** at commit d8fcbdd. One whole `make signoff RECORD=1` run on a clean clone of that
commit, with an empty `build/` (the sixth rebuild, runs/make_signoff_6.rst), built both levels to filled GDS and
ended `SIGNOFF PASS dep_partition` (29 checks passed; setup +0.038 ns, hold +0.012 ns) and `SIGNOFF PASS
chofu_dep` (30 checks passed, top variant `spare`; setup +0.439 ns, hold +0.035 ns, every DRC rule with the
fill, LVS, IR), and every one of the project's own scripts passed on that build: scan shift (56 checks), the
four-state reset check (34), BIST (7), flat timing across both levels in every mode at slow and fast (36;
hold +0.012 ns worst), targets (16) and DRC clips. The run took 4 h 8 min. Its sign-off figures are in
`runs/signoff.csv`. `signoff/pending` is empty. The RTL is frozen (see below).

## Targets against measured results

Figures are from the runs named in `runs/index.rst`, on the RTL of commit 8c82730, the frozen RTL, with the
flow of the commits that each run record names; the sixth rebuild is the `make signoff` run of commit d8fcbdd
(runs/make_signoff_6.rst). This table was last brought up to date after that run. Slow corner is 1.08 V, 125 C, with
5% OCV and 0.3 ns setup uncertainty.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 100 MHz, no negative slack at sign-off | setup +0.038 ns, hold +0.012 ns, every mode and corner | sixth rebuild |
| core clock, top | 100 MHz | setup +0.439 ns, hold +0.035 ns, every mode and corner; flat timing across both levels: setup +0.439 ns, hold +0.012 ns (fast), every mode | spare (sixth rebuild) |
| deposition rate | one event per cycle, no partition over half | `deposit_rate_pct` 99.99; grouped runs of 16: 100.01 | bench (twelve runs) |
| event stall while depositing | 0 | `event_stall_cycles` 0 | bench workload |
| frame pass | within 36,000 cycles | `frame_cycles` 24,644 | bench workload |
| partition size | 17,000 cells (plan) | 25,954 cells at 5 taps (ORFS synthesis, no buffers) | synth-taps |
| top size | 15,000 cells (plan) | 16,933 cells | synth-taps |
| partition utilization | 56% | 55.78% at the floorplan | part-place |
| partition aspect | at most 1.6:1 | 1.372:1 (1618.56 x 1179.36 um) | part-place |
| channel between partitions | at most 40 um | 39.84 um | sixth rebuild (own targets script) |
| static IR drop | 1.6% at backprojection power (0.6% partition + 1.0% top) | partition 0.078%, top 0.573%, 0.651% together (own targets script, from both sign-off runs) | sixth rebuild |
| clock-tree skew | port registers within 500 ps of the mean | partition and top pass sign-off's clocks check | sixth rebuild |
| routing, antennas | clean | partition and top: routing and antenna pass | sixth rebuild |
| fill, DRC, LVS | clean | Activ and metal fill at both levels; DRC (every density rule at the top) and LVS pass at both | sixth rebuild |
| scan | every chain shifts on the final netlists | all 20 chains pass (own script, 56 checks) | sixth rebuild |
| memory BIST | March C- of all 20 SRAMs at once | passes on the final netlists (7 checks) | sixth rebuild |
| spare cells | a group within 100 um of every logic cell | partition 40,571 cells, farthest 95.8 um; top 29,269 cells, farthest 90.2 um (own targets script) | sixth rebuild |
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
  cells and antenna repair, an ECO stage after routing at each level (`make dep_partition-eco`,
  `make chofu_dep-eco`) and a metal-only spare-cell ECO stage on the top's routed database
  (`make chofu_dep-eco-spare`), which picks its own pairs.
- Sign-off of the design: one whole `make signoff` run (`scripts/signoff/levels.sh`) from a clean clone of
  commit d8fcbdd, with both levels' sign-off runs ending SIGNOFF PASS and every own script passing on that
  build (runs/make_signoff_6.rst, the sixth rebuild). The fourth rebuild's two misses of the own scripts are
  closed by commit 79d3f1e and read so in this run: flat timing, hold -0.045 ns on `img_tready` to
  `u_img_readout.img_tvalid` then, reads +0.012 ns worst at fast; the six repair buffers of the top that stood
  up to 375 um from a spare-cell group in a 19.68 um pocket of rows are gone with the rows narrower than
  30 um, and every top cell stands within 90.2 um of a group.
- Earlier runs: the partition ended SIGNOFF PASS in every rebuild; both levels ended SIGNOFF PASS on one build in
  the fourth rebuild (runs/make_signoff_4.rst), where the two own-script misses above stood.

Open:
- Nothing of the sign-off is open: `signoff/pending` is empty.
- The partition is about 53% and the top about 13% over the plan's cell estimates (the requirements give these
  sizes as estimates; the partition's outline and utilization meet their targets).
- A stricter copy of the kit's antenna deck (a diode counts only where it joins the gate's net at the layer
  judged), run once on the signed-off top GDS after the sign-off run, marks 12 gates with cumulative ratios
  from 202 to 433 against 200 (six over 220): two top cells in the spine (`fanout12258`, 433, and `_32938_`,
  284) and ten spots in `u_part2` only, at its SRAMs `g_bank[3]` and `g_bank[1]`. The net of `fanout12258`,
  a repair buffer of the top's ECO on the partition output `u_part3/psum_valid`, has no diode; the other causes
  are not established, and nothing was changed; sign-off's antenna check and its kit DRC pass at both levels
  (runs/make_signoff_6.rst, section Stricter antenna probe).
- Not run: the flow's own `make lvs`, which fails as installed; sign-off's lvs check passed at both levels.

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
own pairs; the simulations run beside the top's sign-off run. Its logs go to `build/make_signoff/`. It took
4 h 8 min in the sixth rebuild (runs/make_signoff_6.rst) and runs outside CI; `levels.sh JOB` runs one
of its jobs alone.

Tools the project needs, all installed on the build machine (the fill step runs under Python with KLayout's
`klayout` module, `KLAYOUT_PYTHON`, by default `$PYTHON_EXE`): the `signoff` command (the project's sign-off, and the
only source of a SIGNOFF PASS; `make signoff-drc-clips` checks each marker of its top-level DRC again on a
flat clip of the merged GDS, since a partition's minimum-area patch read as a fault there in the first
rebuild), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator 5,
Icarus Verilog, KLayout, the IHP SG13G2 kit, GNU make and Python 3 with pytest (`.ci/run` installs pytest when it
is missing). `build/` holds every generated file and is never committed.
