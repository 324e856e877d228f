# Chofu-DEP

Chofu-DEP is the time-of-flight deposition and backprojection engine of a PET preview chip. It takes coincidence
events on a 64-bit AXI4-Stream, deposits each into one of sixteen 64 x 64 view histo-images, filters every view
along its line axis at the end of a frame, backprojects the sixteen views bilinearly into one 64 x 64 image and
streams it out on a 32-bit AXI4-Stream while the next frame is acquired. It is built in IHP SG13G2 at 100 MHz with
OpenROAD-flow-scripts and our own Tcl hooks, as a top level (`chofu_dep`) and four identical hardened partitions
(`dep_partition`, instances `u_part0` to `u_part3`), with 20 SRAMs.

![top placed with its four partitions](runs/img/chofu_dep_placed_cells.png)

The design is **not signed off**. The partition is: rebuilt from a clean checkout by `make signoff`, with its
ECO stage, its sign-off run ended SIGNOFF PASS (setup +0.026 ns, hold +0.012 ns, figures in `runs/signoff.csv`). The top is routed, metal-filled
and merged into a GDS with the partitions, and in the same rebuild its sign-off misses are setup (-0.607 ns), hold (-0.754 ns on the
crystal tables), electrical limits on long spine nets, one clock pin's slew, and five minimum-area DRC
markers at the partitions' pins.
`signoff/pending` lists every open item with its figure. The RTL is frozen (see below).

## Targets against measured results

Figures are from the runs named in `runs/index.rst`, on the RTL of commit 8c82730, the frozen RTL, with the
flow of the commits that each run record names (the rebuild by `make signoff` lists its own in
runs/make_signoff.rst); this table was last brought up to date at commit 476cf36. Slow corner is 1.08 V, 125 C, with 5% OCV and
0.3 ns setup uncertainty.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 100 MHz, no negative slack at sign-off | setup +0.026 ns, hold +0.012 ns, every mode and corner | clean rebuild |
| core clock, top | 100 MHz | setup -0.607 ns (24 endpoints), hold -0.754 ns slow, -0.412 ns fast | clean rebuild (open) |
| deposition rate | one event per cycle, no partition over half | `deposit_rate_pct` 99.99; grouped runs of 16: 100.01 | bench (twelve runs) |
| event stall while depositing | 0 | `event_stall_cycles` 0 | bench workload |
| frame pass | within 36,000 cycles | `frame_cycles` 24,644 | bench workload |
| partition size | 17,000 cells (plan) | 25,954 cells at 5 taps (ORFS synthesis, no buffers) | synth-taps |
| top size | 15,000 cells (plan) | 16,933 cells | synth-taps |
| partition utilization | 56% | 55.78% at the floorplan | part-place |
| partition aspect | at most 1.6:1 | 1.372:1 (1618.56 x 1179.36 um) | part-place |
| channel between partitions | at most 40 um | 39.84 um | top6 (own targets script) |
| static IR drop | 1.6% at backprojection power (0.6% partition + 1.0% top) | partition 0.074% at 35.8 mW, top 0.622% at 163.4 mW (workload power), 0.70% together | clean rebuild, top6 |
| clock-tree skew | port registers within 500 ps of the mean | partition and top pass sign-off's clocks check | clean rebuild, top6 |
| routing, antennas | clean | partition: routing and antenna pass; top: routing passes | clean rebuild, top6 |
| fill, DRC, LVS | clean | partition: metal fill, DRC (density not checked) and LVS pass; top: metal fill, LVS passes, DRC 5 minimum-area markers (density deck not finished) | clean rebuild |
| scan | every chain shifts on the final netlists | all 20 chains pass (own script) | top6 with the clean rebuild's partition |
| memory BIST | March C- of all 20 SRAMs at once | passes on the final netlists, and finds an injected stuck cell | top6 with the clean rebuild's partition |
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
- Both levels routed, metal-filled and streamed to GDS, with scan stitched (four chains a partition, four at the
  top), clock trees, decap, spare cells and antenna repair. The partition has an ECO stage after routing
  (`make dep_partition-eco`), and its sign-off run in the clean rebuild ended SIGNOFF PASS, its figures recorded in
  `runs/signoff.csv`.
- The project's own scripts (scan shift, four-state reset check, BIST, flat timing, targets) run on the final
  netlists and databases.

Open:
- The top's sign-off misses (setup, hold, electrical, one clock pin's slew, five DRC markers) and its levels and
  record checks (`signoff/pending`).
- The rebuild of every level by `make signoff` from a clean checkout ran on the commits listed in
  runs/make_signoff.rst, restarted during the partition's ECO after fixes; the partition passed, the top did not.
- Active and poly fill are not part of the flow; metal fill is.
- The partition is about 53% and the top about 13% over the plan's cell estimates.

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It runs the model's tests, checks that the committed test cases equal their generator's output, runs
`signoff run --only lock,design,bench` for both levels, takes `dep_partition` through global placement with the
placed checks (unconstrained endpoints, constraints matching nothing, macro legality, supply connections) and the
floorplan and scan targets (`scripts/check_floorplan.py`), and runs `signoff run --early` on both levels.
`make signoff` rebuilds every level to GDS (with each level's ECO stage and the partition's views for the top),
runs the whole sign-off of both levels into `build/signoff/` (`RECORD=1` records their figures) and the
project's own scripts (`scripts/signoff/`); it takes hours and runs outside CI.

Tools the project needs, all installed on the build machine: the `signoff` command (the project's sign-off, and the
only source of a SIGNOFF PASS), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator 5,
Icarus Verilog, KLayout, the IHP SG13G2 kit, GNU make and Python 3 with pytest (`.ci/run` installs pytest when it
is missing). `build/` holds every generated file and is never committed.
