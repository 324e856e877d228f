# Chofu-DEP

Chofu-DEP is the time-of-flight deposition and backprojection engine of a PET preview chip. It takes coincidence
events on a 64-bit AXI4-Stream, deposits each into one of sixteen 64 x 64 view histo-images, filters every view
along its line axis at the end of a frame, backprojects the sixteen views bilinearly into one 64 x 64 image and
streams it out on a 32-bit AXI4-Stream while the next frame is acquired. It is built in IHP SG13G2 at 100 MHz with
OpenROAD-flow-scripts and our own Tcl hooks, as a top level (`chofu_dep`) and four identical hardened partitions
(`dep_partition`, instances `u_part0` to `u_part3`), with 20 SRAMs.

![top placed with its four partitions](runs/img/chofu_dep_placed_cells.png)

The design is **not signed off**. The partition is: rebuilt twice from a clean checkout, the second time at
commit 58431c7, its sign-off run ended SIGNOFF PASS both times with the same figures (setup +0.026 ns, hold
+0.012 ns, in `runs/signoff.csv`). The top's whole sign-off run (second rebuild, ECO of commit c86ab2d,
variant `base2`) ended SIGNOFF FAIL with 28 checks passed, timing among them (setup +0.460 ns, hold
+0.025 ns, every mode and corner), and two failed: electrical, one SRAM output at 65.51 fF against the kit's
64, and drc, on the density rules alone (Activ, Metal2, Metal3 and Metal5 global density, Metal2 coverage).
The ECO of commit dce0972 (variant `base4`, same routed database) clears the electrical miss and keeps
antennas clean, in a sign-off run of slack, electrical, antenna and clocks only (setup +0.465 ns, hold
+0.020 ns). `signoff/pending` lists every open item with its figure. The RTL is frozen (see below).

## Targets against measured results

Figures are from the runs named in `runs/index.rst`, on the RTL of commit 8c82730, the frozen RTL, with the
flow of the commits that each run record names (the second rebuild lists its own in
runs/make_signoff_2.rst); this table was last brought up to date after commit 08ac751. Slow corner is 1.08 V,
125 C, with 5% OCV and 0.3 ns setup uncertainty.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 100 MHz, no negative slack at sign-off | setup +0.026 ns, hold +0.012 ns, every mode and corner | both rebuilds |
| core clock, top | 100 MHz | setup +0.460 ns, hold +0.025 ns, every mode and corner (base4: +0.465 ns, +0.020 ns); flat timing across both levels: hold -0.033 ns on one top port path (open) | base2, base4 (second rebuild) |
| deposition rate | one event per cycle, no partition over half | `deposit_rate_pct` 99.99; grouped runs of 16: 100.01 | bench (twelve runs) |
| event stall while depositing | 0 | `event_stall_cycles` 0 | bench workload |
| frame pass | within 36,000 cycles | `frame_cycles` 24,644 | bench workload |
| partition size | 17,000 cells (plan) | 25,954 cells at 5 taps (ORFS synthesis, no buffers) | synth-taps |
| top size | 15,000 cells (plan) | 16,933 cells | synth-taps |
| partition utilization | 56% | 55.78% at the floorplan | part-place |
| partition aspect | at most 1.6:1 | 1.372:1 (1618.56 x 1179.36 um) | part-place |
| channel between partitions | at most 40 um | 39.84 um | top6 (own targets script) |
| static IR drop | 1.6% at backprojection power (0.6% partition + 1.0% top) | partition 0.074% at 35.8 mW; top 0.53% on VDD and 0.37% on VSS at 164 mW (read from the ir check's tool logs), 0.60% together | both rebuilds, base2 |
| clock-tree skew | port registers within 500 ps of the mean | partition and top pass sign-off's clocks check | both rebuilds, base2 |
| routing, antennas | clean | partition: routing and antenna pass; top: routing and antenna pass (base2; antenna also base4) | second rebuild |
| fill, DRC, LVS | clean | partition: metal fill, DRC (density not checked) and LVS pass; top: metal fill and LVS pass, DRC fails five density rules (open; no active fill) | second rebuild, base2 |
| scan | every chain shifts on the final netlists | all 20 chains pass (own script) | base2 with the second rebuild's partition |
| memory BIST | March C- of all 20 SRAMs at once | passes on the final netlists (7 checks) | base2 with the second rebuild's partition |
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
  top), clock trees, decap, spare cells and antenna repair, and an ECO stage after routing at each level
  (`make dep_partition-eco`, `make chofu_dep-eco`). The partition's sign-off run ended SIGNOFF PASS in both
  rebuilds, its figures recorded in `runs/signoff.csv`.
- The top's timing at sign-off (setup, hold, slew, fanout, clock slew and skew), antennas, LVS, power, IR,
  levels and goals in the second rebuild (base2, whole run): the crystal tables' hold, the spine's setup and the
  clock-tree faults of the first rebuild are closed by the ECO's constraint fix, the fitted wire capacitances
  and the ECO's clock repairs (runs/top_eco_hold.rst, runs/make_signoff_2.rst). The top's row of
  `runs/signoff.csv` comes from that run.
- The project's own scripts (scan shift, four-state reset check, BIST, flat timing, targets, DRC clips) run on
  the final netlists and databases; on base2 all but targets, which had been run on top6.

Open:
- The top's DRC density rules (`signoff/pending`): Activ (no active fill in the flow) and Metal2, Metal3 and
  Metal5 global density and Metal2 coverage, with the partitions read as black boxes; not yet looked into.
- The ECO of dce0972 (base4), which clears base2's one capacitance miss, has had a sign-off run of slack,
  electrical, antenna and clocks only, not a whole one.
- Flat timing across both levels misses hold at fast by 0.033 ns on one top port path (`img_tready` to
  `u_img_readout.img_tvalid`), where sign-off's own timing of the top passes.
- `make signoff` from a clean checkout has not run on the current commit in one go: the second rebuild ran its
  targets at commit 58431c7, and the later ECOs on its routed top (runs/make_signoff_2.rst).
- The targets script has not been run on the second rebuild's top.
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
only source of a SIGNOFF PASS; `make signoff-drc-clips` checks each marker of its top-level DRC again on a
flat clip of the merged GDS, since a partition's minimum-area patch read as a fault there in the first
rebuild), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator 5,
Icarus Verilog, KLayout, the IHP SG13G2 kit, GNU make and Python 3 with pytest (`.ci/run` installs pytest when it
is missing). `build/` holds every generated file and is never committed.
