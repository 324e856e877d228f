# Chofu-DEP

Chofu-DEP is the time-of-flight deposition and backprojection engine of a PET preview chip. It takes coincidence
events on a 64-bit AXI4-Stream, deposits each into one of sixteen 64 x 64 view histo-images, filters every view
along its line axis at the end of a frame, backprojects the sixteen views bilinearly into one 64 x 64 image and
streams it out on a 32-bit AXI4-Stream while the next frame is acquired. It is built in IHP SG13G2 at 100 MHz with
OpenROAD-flow-scripts and our own Tcl hooks, as a top level (`chofu_dep`) and four identical hardened partitions
(`dep_partition`, instances `u_part0` to `u_part3`), with 20 SRAMs.

![top placed with its four partitions](runs/img/chofu_dep_placed_cells.png)

The design is **not signed off**. The partition is routed and filled (run2) and its sign-off run misses only
slack (setup -0.129 ns, hold -0.025 ns), electrical (9 SRAM data pins over the slew limit, 6 scan ports without a
buffer) and the record; the top is not routed clean yet. `signoff/pending` lists every open item with its figure.

## Targets against measured results

Figures are from the runs named in `runs/index.rst`, on the RTL of commit 8c82730 (bench figures on commit
c1f4068) unless the run record says otherwise. Slow corner is 1.08 V, 125 C, with 5% OCV and 0.3 ns setup uncertainty.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 100 MHz | placed WNS 0.00 ns (partition; top with ideal clocks); partition 0.00 ns at global route; top -0.29 ns at global route | part-place, run1, cts2 |
| deposition rate | one event per cycle, no partition over half | `deposit_rate_pct` 99.99; grouped runs of 16: 100.01 | bench (twelve runs) |
| event stall while depositing | 0 | `event_stall_cycles` 0 | bench workload |
| frame pass | within 36,000 cycles | `frame_cycles` 24,644 | bench workload |
| partition size | 17,000 cells (plan) | 25,954 cells at 5 taps (ORFS synthesis, no buffers) | synth-taps |
| top size | 15,000 cells (plan) | 16,933 cells | synth-taps |
| partition utilization | 56% | 55.78% at the floorplan | part-place |
| partition aspect | at most 1.6:1 | 1.372:1 (1618.56 x 1179.36 um) | part-place |
| channel between partitions | at most 40 um | 39.84 um | top-place, cts2 |
| static IR drop | 1.6% at backprojection power (0.6% partition + 1.0% top) | partition 0.074% at 35.8 mW (sign-off, workload power); top estimate 0.30% on the earlier die | run2, top-place |
| clock-tree skew | port registers within 500 ps of the mean | partition 0.114 ns (register skew 0.327 ns); top not yet judged by sign-off | run2, cts2 |
| routing, antennas | clean | partition: 0 markers, 0 antenna violations; top: 0 overflow, 124 violations after five detailed-route iterations | run2, cts2 (top open) |
| fill, DRC, LVS | clean | partition: metal fill in, DRC (main rules) and LVS clean; top: not run | run2 |
| partition timing at sign-off | no negative slack | setup -0.129 ns (6 endpoints), hold -0.025 ns (5 endpoints) | run2 (open) |
| memory BIST | March C- of all 20 SRAMs at once | passes on RTL and synthesized netlists | own script |

## What is closed and what is open

Closed:
- Specification (`doc/spec.rst`), ports and registers (`doc/interface.rst`), integration notes and the review
  table of the plan's eleven findings and five later cases (`doc/design_review.rst`).
- Bit-exact reference model (`model/`), 63 tests.
- RTL of both levels at full size, with scan ports, clock gates, and SRAMs, clock gates and synchronizers behind
  wrappers. `KERNEL_TAPS` is 5, the value nearest the planned size.
- Top-level testbench, twelve runs in about 15 s, all passing on the RTL, with cases generated from the model;
  mutants 28 of 30 in the general draw and 14 of 20 in control, both within the bars.
- Constraints by level and mode (`constraints/`), sign-off configurations (`signoff/`), ORFS flows and hooks for
  both levels (`flow/`), both levels placed on their designed floorplans with timing met at placement.

Open:
- The partition's sign-off misses (slack, electrical, record); the top's timing at global route (setup -0.29 ns, hold -0.28 ns in cts2), its detailed routing and
  GDS; every sign-off check that needs a routed database, and the project's own scripts on final netlists (see
  `signoff/pending`). The RTL is not frozen.
- The partition is about 53% and the top about 13% over the plan's cell estimates.

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It runs the model's tests, checks that the committed test cases equal their generator's output, runs
`signoff run --only lock,design,bench` for both levels, takes `dep_partition` through global placement with the
placed checks (unconstrained endpoints, constraints matching nothing, macro legality, supply connections) and the
floorplan and scan targets (`scripts/check_floorplan.py`), and runs `signoff run --early` on both levels.
`make signoff` rebuilds every level to GDS and runs the whole sign-off and the project's own scripts
(`scripts/signoff/`); it takes hours and runs outside CI.

Tools the project needs, all installed on the build machine: the `signoff` command (the project's sign-off, and the
only source of a SIGNOFF PASS), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator 5,
Icarus Verilog, KLayout, the IHP SG13G2 kit, GNU make and Python 3 with pytest (`.ci/run` installs pytest when it
is missing). `build/` holds every generated file and is never committed.
