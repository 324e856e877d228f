=================================
Mutant survivors of release 1.0
=================================

Both mutant checks of release 1.0 passed within their bars, but ten mutants survived with no stronger test
(run record Release 1.0, section on mutant survivors). We worked out each one on the RTL of release 1.0, which is
unchanged here, and on the same draw. Two are now caught by new checks in the ``bist`` case, four are proved to
change no top-level output, and three change none in any reachable run by an argument that rests on the partitions
running in lockstep. The last, top 0, changes only the timing of a frame pass. It survived the first round of this
work, and is now caught by a pass-to-pass timing check in the ``conflicts`` case, after the specification was
made to state the quiet-link wait that it shortens.

The bench, cases and mutant figures come from these runs on commit 19adec0, and the proofs from the same
files run by the script of commit 8bc40bc:

.. code-block:: text

   signoff run signoff/chofu_dep.toml --only mutants -j 4 --out build/check/chofu_dep.mutants
   signoff run signoff/dep_partition.toml --only mutants -j 4 --out build/check/dep_partition.mutants
   tests/mutants/port_trace.sh build/check/chofu_dep.mutants/mutants build/port_trace "0 23 97 103 108 111"
   tests/mutants/prove.sh build/mutants

The "before" lines are from the same two mutant commands on commit 4933e51 (release 1.0). The work on top 0
(section Caught by a pass-timing check: top 0) comes from these runs, the mutant checks on commit a92f211 and
the others on commit 1c2c653, which changes only the specification and the ports document:

.. code-block:: text

   signoff run signoff/chofu_dep.toml --only mutants -j 3 --out build/check/chofu_dep.mutants
   signoff run signoff/dep_partition.toml --only mutants -j 3 --out build/check/dep_partition.mutants
   signoff run signoff/chofu_dep.toml --only lock,design,bench,coverage -j 3 --out build/check/chofu_dep
   signoff run signoff/dep_partition.toml --only lock,design,bench -j 3 --out build/check/dep_partition
   make cases-check

Caught by the bench
===================

**Top 100**, ``bist_ctrl.sv:72``, the ``if (drained)`` that clears ``wait_q`` on the way into the march, stuck
at 0. The counter ends every run at 14, so from the second run on the entry wait counts 14, 15, 0, 1 and the
march starts two cycles late. The specification fixes the sequence (``bist_en`` rises, two cycles pass, the
march runs), so two runs started on an idle chip must take equally long. The ``bist`` case now starts one run
right after reset and one at its end, both on the idle chip, and times each from the start write to the first
read of ``bist_done``. The first poll is placed in the first cycle that shows ``bist_done``, so a run two
cycles longer needs a second poll:

.. code-block:: text

   BENCH FAIL bist: BIST run took 10273 cycles to bist_done, the first run on an idle chip 10263

**Top 105**, ``evt_lookup.sv:251``, lookup stage 2 left out of the pipeline-empty term of the BIST drain. A
frame marker that has left the event FIFO must still run its pass before the march, but with this mutant the
drain sees an empty pipeline while the marker sits in stage 2, the march starts, and the marker then starts
a pass during the march. The ``bist`` case now writes ``bist_start`` and queues a lone marker 10 ns and 20 ns later,
after aligning the clocks to a common 100 ns edge. At 10 ns the drain begins with the marker in the
pipeline's first stages, and its image must match the model before the march. At 20 ns the marker is still
in the FIFO and is discarded. Because either outcome is correct for a marker near that boundary, the bench
takes the image as optional, and requires one of each so that the sweep is seen to straddle the boundary.
The mutant's pass runs on banks under BIST, and its image of zeros arrives after the run:

.. code-block:: text

   [1271226.0 ns] image 2 not produced: its marker was discarded at the BIST start
   BENCH FAIL bist: image 3 differs from the model in row 3 (row hash b00ccee70eccc040, expected 64996a5ad8b6cda8)

Image 2 is the marker queued 10 ns after the start, which the original runs before the march. The row hash
b00ccee70eccc040 is that of a row of zeros.

Both checks were first seen to fail on their mutant. The straddle requirement was seen to fail on start
delays that all fell on one side while the delays were being chosen, and the first-poll requirement on a
scratch copy of the case with the first poll one ``axil_aclk`` cycle early (``bench error: the first poll of
the first timed BIST run came before bist_done``).

Proved to change no top-level output
====================================

Each proof is a k-induction in SymbiYosys (``smtbmc yices``) on the RTL as committed, with formal stand-ins
for the clock gate cell and for the 1024 x 64 macro (``tests/mutants/formal_models.sv``). Each has a negative
run that is expected to fail and does.

.. list-table::
   :header-rows: 1
   :widths: 14 36 28 22

   * - mutant
     - change and why no output moves
     - proof
     - negative run
   * - partition 6, ``dep_bank.sv:58``
     - The bank's read register loads at every edge instead of after a read. The kit's model changes
       ``A_DOUT`` only at an edge with an enabled read (a write with ``A_REN`` also returns data), and the
       original loads at the next edge after every such read, so both registers hold the same word from the
       first read on.
     - ``bank_read``: ``dout_q`` equals a register loaded at every edge once the first read has been sampled;
       the macro's read data is free.
     - a macro whose output also moves on a plain write: a helper invariant fails at step 1
   * - partition 91, ``dep_ctrl.sv:44``
     - ``bp_go`` loses its ``CONV_DONE`` term. The top sends ``ctl_bp_start`` only when it has seen
       ``ctl_conv_done``, which the partition leaves only on ``bp_go``.
     - ``partition_link``: ``ctl_bp_start`` reaches ``dep_ctrl`` only in ``CONV_DONE``, with ``frame_ctrl``,
       ``bist_ctrl``, ``part_link`` and the whole ``dep_partition``; the other partitions' status and every
       other input are free. Induction succeeded at step 23 of 40.
     - the partition's ``ctl_bp_start`` from a free input: fails at step 5
   * - top 103, ``dep_bank.sv:52``
     - The bank's BIST read loses its ``bist_en`` term. ``bist_ctrl`` raises the memory enable only in the
       march, inside ``bist_en``, and both pass the same register stages to the bank.
     - ``partition_link``: the partition's registered ``bist_men`` implies its registered ``bist_en``
     - the link's ``bist_men`` from a free input: the link's helper invariant fails at step 3
   * - top 111, ``dep_conv.sv:186``
     - Bit 15 of staging register 2 of the odd columns loads at every engine edge. At 5 taps a word is
       written in the cycle after its third output was staged, so the written word is the same.
     - ``conv_stage``: at every write, staging register 2 equals a register loaded at every engine edge
     - the same proof at 7 taps, where a write waits one cycle: fails at step 29

The proofs of 91 and 103 cover one partition with the controllers that drive it, so they hold for each of the
four. Top mutant 103 sits in ``u_part2`` and is judged at the top's ports; the proof carries it to the
partition's port registers, and from there the BIST inputs go to the banks unchanged.

Masked by the lockstep partitions
=================================

Three top mutants change a partition's own pins but no top-level output, because the top combines the four
partitions' levels with an AND and the four run in lockstep through a pass.

- **Top 23**, ``dep_ctrl.sv:37``, bit 1 of ``state_q`` stuck at 0 in ``u_part1``'s ``mode_deposit`` decode,
  so ``CONV_DONE`` (3) reads as ``DEPOSIT`` (1). While partition 1 waits for ``ctl_bp_start`` its
  ``ctl_idle`` rises and its deposition logic is enabled. No bin arrives in that wait, since dispatch stops
  at the marker with every credit back, and partitions 0, 2 and 3 are in ``CONV_DONE`` in the same cycles, so
  the top's AND of the four idle levels stays low.
- **Top 97**, ``part_link.sv:107``, link 2's ``psum_valid_spine_q`` stuck at 1. The adder's AND of the four
  valid levels then follows the other three, and partition 2's port register reloads every cycle from a
  spine register that changes only with its own valid. Both are unchanged wherever the four valid levels
  are equal.
- **Top 108**, ``dep_backproj.sv:114``, ``run_now`` kept high for the 8 steps after the 16,384 run steps in
  ``u_part2``. The 8 extra samples reach the last stage after the engine clock has stopped with ``active_q``,
  so that stage's view stays at 1, ``psum_valid`` never pulses and only the accumulator changes, which the
  next pass's view 0 overwrites. No pin of the partition changes. This item first said that partition 2
  pulses ``psum_valid`` after its last pixel, which simulation does not show (section Lockstep check of the
  partition pins).

The lockstep follows from the RTL. The four partitions get ``ctl_frame_start`` and ``ctl_bp_start`` from one
``frame_ctrl`` through four equal links. The top takes a marker only with every credit back and all four idle,
so all four start their convolution on the same cycle. The convolution and the backprojection are step
counters of fixed length with no data dependence, and the proof of partition mutant 91 shows that each
partition takes ``ctl_bp_start`` in ``CONV_DONE``. We did not prove the lockstep itself at the top, which
would need the four partitions in one model.

In simulation, ``tests/mutants/port_trace.sh`` builds the mutant check's own bench on the mutated netlist with
a hash of every top-level output, sampled every 2.5 ns with its time, and runs all twelve bench runs with and
without the mutant. Mutants 23, 97 and 108, and the proved 103 and 111, give identical traces in all twelve
runs:

.. code-block:: text

   mutant 23, +test=bist: bench pass, outputs identical (30793 changes)
   mutant 97, +test=burst: bench pass, outputs identical (84800 changes)
   mutant 108, +test=workload: bench pass, outputs identical (3532 changes)
   mutant 0, +test=workload: bench pass, outputs differ from 350000.3 ns

60 of the 72 comparisons are identical, and the other 12 are those of mutant 0. The script was seen to fail on
a bad input: its first version reported identical traces for runs that had not been built, and it now stops
when the build fails or a run leaves no trace.

Caught by a pass-timing check: top 0
====================================

``frame_ctrl.sv:43``, ``quiet_q[1]`` stuck at 1. The quiet-link counter then steps 2, 3, 6, 7 instead of 0 to
7, so a marker waiting for a quiet link is taken in the fourth quiet cycle instead of the eighth. Every pass
that follows such a wait starts 4 cycles earlier. The traces differ in every run, by time alone: all images
match, and the ``workload`` run reports ``frame_cycles`` 24,639 against 24,644.

No functional test
------------------

We looked for a case in which the shorter wait breaks something at the ports, and found none. For a bin sent
by the top in cycle s:

- the credit count drops in s+1 and is full again in s+8 at the earliest (RTT 7 and the counter's update),
  later when the partition holds the bin in its FIFO;
- the bin clears the partition's ``drained`` term from its input register, so ``ctl_idle`` is low at the pin
  from s+4 and at the top from s+6, and rises again only when the FIFO and the deposition pipeline are empty,
  which is after the pop that returns the credit.

In every cycle from s+1 until the bin has been written, a credit is out or a partition reads busy at the top,
so one quiet cycle already shows an empty link, and the mutant's four do. Back-pressure, a late credit, a hot
partition or a marker right behind the last event only lengthen the stretch in which a credit is out or a
partition is busy. The ``evt_clk`` phase moves only the marker's arrival at dispatch. The BIST drain uses the
same quiet term and the same argument holds for it. This is reasoning on the RTL, not a proof.

The check
---------

The wait is still a fixed number of cycles that a user of the block sees, for example as the distance between
two frames' images, and the specification gave it only as "a few cycles of quiet link". It now states the
wait as the RTL has it (section Frame sequence): 8 cycles in a row with no bin sent, every credit home and all
four ``ctl_idle`` levels at 1 at the top, the marker taken in the eighth. From that rule, the 2 link cycles
each way between the frame control and a partition's pins, and the ports document's figures, it derives the
distance between two passes when the second marker waits at dispatch through the first pass:

.. list-table::
   :header-rows: 1

   * - step, at the partition's pins
     - cycle
   * - ``ctl_bp_start`` of the first pass
     - c
   * - ``ctl_idle`` after the bank clear (ports document)
     - c+17,423
   * - marker taken in the eighth quiet cycle at the top
     - c+17,432
   * - ``ctl_frame_start``
     - c+17,434
   * - ``ctl_conv_done`` (8,204, ports document)
     - c+25,638
   * - ``ctl_bp_start`` of the second pass
     - c+25,642

Both images leave the readout at the same distance from their ``ctl_bp_start``, so their first pixels are
25,642 cycles apart. The path is all ``clk``, so the figure has no window. The ports document states it at the
image stream.

The ``conflicts`` case already ended with two back-to-back markers and an always-ready sink. The bench now
times them (``OP_CHECK_QUEUED``): the second image's first pixel must come exactly 25,642 cycles after the
first image's. The bench adds the figure up from the same steps, and stops with a bench error if the two
markers were not consecutive words accepted before the first image's readout, or if the sink held the first
image back. The RTL line is from the bench check on commit 1c2c653, and the mutant's from the mutant check's
run of mutant 0 on commit a92f211:

.. code-block:: text

   RTL:       [1157835.0 ns] image 2: first pixel 25642 cycles after that of image 1
   mutant 0:  [1157715.0 ns] image 2: first pixel 25638 cycles after that of image 1
              BENCH FAIL conflicts: image 2 started 25638 cycles after image 1, not 25642: its marker was taken
              after a quiet link other than 8 cycles, or a pass stage changed length (at 1157715.0 ns)

Each part of the check was seen to fail. The timing check fails on the mutant, first on a copy of
``frame_ctrl.sv`` with the bit forced in a scratch build and then in the mutant check. The two bench errors
fail on scratch copies of the case, one that applies the check to image 1, whose marker follows 300 events,
and one that switches the sink to one pixel in three before image 1:

.. code-block:: text

   BENCH FAIL conflicts: bench error: marker 1 did not directly follow marker 0 during its pass (at 1157835.0 ns)
   BENCH FAIL conflicts: bench error: the sink held off image 1, whose readout may then delay the next pass (at 1270285.0 ns)

The first version of the check measured the gap with the bench's ``cycles_between``, which read 25,643 on the
RTL. That function adds 0.5 before a conversion that already rounds to the nearest integer, so a whole number
of cycles reads one more. The check now divides without the offset. ``cycles_between`` is unchanged, because
the figure ``frame_cycles`` and the checks of the backprojection window, the readout overlap and the BIST runs
use it, and for a marker taken on an ``evt_clk`` edge it gives the cycle count rounded up.

Verdicts
========

Before (commit 4933e51), after the first round (commit 19adec0) and now (commit a92f211, the timing check of
top 0), from the reports of the two mutant checks:

.. code-block:: text

   before  chofu_dep      all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
   before  chofu_dep      control  70 % (at least 70), 14 of 20 caught (1 others proved equivalent, 1 set aside)
   before  dep_partition  all      96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)
   before  dep_partition  control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)
   after   chofu_dep      all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
   after   chofu_dep      control  80 % (at least 70), 16 of 20 caught (1 others proved equivalent, 1 set aside)
   after   dep_partition  all      96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)
   after   dep_partition  control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)
   now     chofu_dep      all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
   now     chofu_dep      control  80 % (at least 70), 16 of 20 caught (1 others proved equivalent, 1 set aside)
   now     dep_partition  all      96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)
   now     dep_partition  control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)

   0,all,caught,test=conflicts,"rtl/top/frame_ctrl.sv:43: u_frame_ctrl.quiet_q[1] stuck at 1 (Yosys's $aldff, pin Q, bit 1 of 3)"
   100,control,caught,test=bist,"rtl/top/bist_ctrl.sv:72: u_bist_ctrl.drained stuck at 0 as the condition of 'if (drained) begin', ..."
   105,control,caught,test=bist,"rtl/top/evt_lookup.sv:251: u_evt_lookup.s2_valid_q stuck at 0 in 's0_valid_q | s1_valid_q | s2_valid_q', ..."

The draw is the same in all three runs, mutant for mutant.

.. list-table::
   :header-rows: 1

   * - draw
     - release 1.0 (4933e51)
     - first round (19adec0)
     - now (a92f211)
     - bar
   * - top, all modules
     - 28 of 30 (survivors 0, 23)
     - 28 of 30 (survivors 0, 23)
     - 29 of 30 (survivor 23)
     - 26 of 30
   * - top, control
     - 14 of 20 (survivors 97, 100, 103, 105, 108, 111)
     - 16 of 20 (survivors 97, 103, 108, 111)
     - 16 of 20 (survivors 97, 103, 108, 111)
     - 14 of 20
   * - partition, all modules
     - 29 of 30 (survivor 6)
     - 29 of 30 (survivor 6)
     - 29 of 30 (survivor 6)
     - 26 of 30
   * - partition, control
     - 19 of 20 (survivor 91)
     - 19 of 20 (survivor 91)
     - 19 of 20 (survivor 91)
     - 14 of 20

The check still lists 23, 97, 103, 108, 111, 6 and 91 as survivors. Its own proof, which cuts out the SRAM
macros and latches, did not settle them within its time. This record gives the proof or the argument for each.

Bench run time
==============

Only the ``bist`` run grows. It simulates 1.83 ms instead of 1.00 ms, for four more BIST runs, one more frame
pass and two table reloads, and the twelve runs together simulate 16.39 ms instead of 15.56 ms (5.3% more,
from the end times that the output-hash harness printed around each commit's bench). Run one after another
on a machine that other jobs also used, the twelve runs took 20.5 s of wall time against 19.0 s for the
release bench. Single runs varied by up to 30% between repeats, so the wall times are rough. The mutant checks took 557 s (top) and
207 s (partition) against 532 s and 168 s for release 1.0.

The timing check of top 0 adds no simulated time, since it reads times that the ``conflicts`` run records
anyway. On commit a92f211 with 3 jobs, on a machine that a release build also used, the mutant checks took
714 s (top) and 235 s (partition), and the bench check of the top 16 s to 39 s between repeats.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (4933e51)
     - this branch (19adec0)
   * - ``bist`` run, simulated
     - 1.00 ms
     - 1.83 ms
   * - twelve runs, simulated
     - 15.56 ms
     - 16.39 ms
   * - twelve runs, wall time, one after another
     - 19.0 s
     - 20.5 s
   * - coverage of the top bench, lines and branches (sign-off coverage check)
     - 99.245%, 98.125%
     - 99.245%, 98.125%

Not run, and weaknesses
=======================

- The two delays of the marker sweep and the first poll of the timed BIST runs were found by simulation of
  this RTL. A change of the event path or of the BIST sequence can move them. The bench then stops with a
  bench error if the sweep no longer straddles the FIFO boundary or if the first poll comes before
  ``bist_done``. It cannot see the first poll coming later than the first cycle of ``bist_done``, in which case
  the equal-length check would lose its edge without failing.
- The specification states that events still in the FIFO are discarded at a BIST start. It does not say in
  so many words that a marker already read from the FIFO runs its pass first. The bench takes that from the
  rule that the design drains like a frame marker.
- The lockstep of the four partitions is argued from the RTL and seen in simulation, not proved. The proofs
  rest on the kit's behavioural SRAM model for ``A_DOUT`` (partition 6) and on ``KERNEL_TAPS`` 5 (top 111).
- Mutants 23, 91 and 103 do change a partition's own pins for inputs that the top never gives or that the
  top masks, and 23 breaks the ports document's ``ctl_idle`` rule at partition pins. A bench of the partition
  alone would catch it. The project has none, and the partition's check runs the top bench. The own lockstep
  check now catches 23 (section Lockstep check of the partition pins). Top 108 changes no partition pin.
- No memory fault is injected in the sign-off bench, which may not reach inside ``dut``. The fail-flag lines of
  ``dep_bist_cmp`` stay uncovered (coverage report), and the netlist BIST script of the release keeps the one
  stuck-cell run.
- Top 0 is caught by timing alone. That no input makes the shorter quiet wait lose or misplace a bin rests on
  the argument in its section, not on a proof. By that argument the quiet wait is longer than the link needs,
  and the check holds the design to the specified 8 cycles, not to a functional need.
- The timing check covers only a marker that waits at dispatch through a pass. The latency from a marker
  accepted at ``evt_tready`` to its first pixel, which crosses from ``evt_clk`` and includes the event
  pipeline and the readout start, is still given only as the budget (``frame_cycles`` within 36,000), so a
  mutant that moves only that path by a few cycles would still survive.
- The check runs in one case only, the ``conflicts`` run, on its one pair of back-to-back markers.
- ``cycles_between`` in the bench counts a whole number of cycles as one more (top 0's section). It was left
  as it is here and is corrected in section Lockstep check of the partition pins.
- ``tests/mutants/port_trace.sh`` was not run again for top 0, because it runs four simulations at a time. The
  mutant check's own run of mutant 0 and the scratch build give the failing lines above.
- Not run on this branch: gate-level simulation (``gatesim``) with the new ``bist`` case and the timing check,
  the other sign-off checks, CI's flow targets and ``make signoff``.

Lockstep check of the partition pins
====================================

The three top mutants of section Masked by the lockstep partitions survive because the top combines the four
partitions' levels, which the argument above says are equal. We set out to check that equality in the top
bench, at the pins of ``u_part0`` to ``u_part3``. The sign-off command does not allow it. Its bench rules
say that the bench does not reach inside ``dut``, and its design check fails a probe bound into
``dep_partition`` (run ``build/so-try``, a scratch state of the bench that was not committed):

.. code-block:: text

   FAIL  design       13 of 14 items passed, 1 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/chofu_tb.sv:1316 bind dep_partition

A hierarchical name would not serve either. The top's mutant check runs the bench on the whole top flattened
by Yosys (``mutants/mutated.v`` holds no partition instance and no ``ctl_idle`` or ``psum_valid`` net), and
the top's gatesim renames the partition instances of the final netlist (``u_u_part0`` in
``gatesim/final/flat.sv``). Only the partition's gatesim and mutant check keep ``dut.u_part0``.

The checks are therefore an own script, ``tests/lockstep/lockstep.sh``, which ``make lockstep-check`` runs
after the bench check, in CI too. Like ``tests/mutants/port_trace.sh`` it rebuilds the bench from a sign-off
build command, here with ``partition_lockstep`` as the top. That module instantiates the bench unchanged, and
a probe bound to every ``dep_partition`` reports the pins under any instance name, so the same script runs on
the RTL, on the top's netlists (partitions as RTL) and on the partition's netlists (all four as the netlist).
It fails a run that shows fewer than four partitions, compares nothing, or ends without ``BENCH PASS``.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - check
     - rule, in every ``clk`` cycle once the partition reset has been seen
     - from
   * - ``ctl_idle`` equal
     - the four levels are equal from a reset or a ``ctl_frame_start`` until all four are 1 again
     - specification, Frame sequence; ports document, Frame control
   * - ``psum_valid`` equal
     - the four levels are equal
     - ports document, Partial sums
   * - partial-sum timing
     - with ``ctl_bp_start`` taken (high with ``ctl_conv_done``) in cycle c, ``psum_valid`` is high in
       exactly the cycles c+17+4k, k = 0 to 4,095, and low in every other cycle; a second ``ctl_bp_start``
       before c+16,397 fails
     - ports document, Partial sums and Frame control

The first version compared ``ctl_idle`` in every cycle after reset and failed in all twelve runs on the RTL,
for example ``ctl_idle is 1 at ...u_part0 and 0 at ...u_part3 (at 70825.0 ns)`` in ``workload``. The
ports document gives the reason: while a partition deposits, ``ctl_idle`` is 1 only with its own input FIFO
and pipeline empty, so it follows that partition's bins. The four run the same steps on the same cycles only
from a reset, and from the ``ctl_frame_start`` that the top sends with all four idle, until the bank clear
ends. The count of 4,096 partial sums per pass needs no check of its own, because each pulse is checked at
its cycle.

On the RTL (``tests/lockstep/lockstep.sh build/so-bench/bench build/lockstep-rtl``, commit 3e9bebc) every
run passes, 38 passes in all:

.. code-block:: text

   pass: +test=workload: LOCKSTEP 4 partitions, 137572 cycles compared, 4 passes of 4096 partial sums, ctl_idle compared in 115321 cycles
   pass: +test=rst_evt: LOCKSTEP 4 partitions, 243566 cycles compared, 8 passes of 4096 partial sums, ctl_idle compared in 206082 cycles
   PASS: 38 passes checked

What the check catches
----------------------

We built each mutant as a scratch copy of the RTL outside the repository, with a parameter that turns the
change on in the named instance only, and ran the script on it. The bench itself passes on all three, as in
the mutant check.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - mutant
     - at the partition pins
     - own lockstep check
   * - top 23
     - ``u_part1`` raises ``ctl_idle`` while it waits in ``CONV_DONE``
     - caught in all twelve runs by ``ctl_idle`` equal
   * - top 97
     - no change: the stuck register is link 2's spine register in the top
     - passes all twelve runs
   * - top 108
     - no change, see below
     - passes all twelve runs

.. code-block:: text

   mutant 23: LOCKSTEP FAIL workload: partitions out of lockstep: ctl_idle is 1 at partition_lockstep.tb.dut.u_part1 and 0 at partition_lockstep.tb.dut.u_part0 (at 178005.0 ns)

Top 108 keeps ``run_now`` high for 8 more steps, and ``u_part2`` counts 65,569 ``run_now`` cycles in the
``workload`` run against 65,536 in ``u_part0``. The extra samples reach the last stage after the engine clock
gate has closed with ``active_q``. The stage's view register runs on that clock and stays at 1, so
``psum_valid`` does not pulse, and every partition gives 16,384 partial sums over the four passes. Only
``accum_q`` changes, and the next pass's first view overwrites it. With the gate held open in a scratch copy,
the same change pulses ``psum_valid`` after the pass, as section Masked by the lockstep partitions first
assumed, and the check fails (below). Neither 97 nor 108 changes a pin of any partition, so no check of the
partition pins can catch them. The argument that they change no output stands, and rests on the lockstep,
which the own check now watches but which remains unproved.

The top's mutant check cannot run the own check, because its bench has no partition. Run on that check's
own build (``tests/lockstep/lockstep.sh build/so-mutants-top/mutants/bench0 build/lockstep-flat``), the
script fails every run:

.. code-block:: text

   FAIL: +test=workload: LOCKSTEP 0 partitions, 0 cycles compared, 0 passes of 4096 partial sums, ctl_idle compared in 0 cycles
   FAIL: no run checked a whole backprojection pass

Each check seen to fail
-----------------------

Every branch of the check failed once on a scratch copy of the RTL. The lines are from the ``workload`` run,
and the other eleven runs fail in the same way.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - scratch change
     - failing line
   * - top 23 in ``u_part1``
     - ``partitions out of lockstep: ctl_idle is 1 at ...u_part1 and 0 at ...u_part0 (at 178005.0 ns)``
   * - ``psum_valid`` one cycle early (last stage's view 2 instead of 3) in ``u_part2``
     - ``partitions out of lockstep: psum_valid is 1 at ...u_part2 and 0 at ...u_part0 (at 178205.0 ns)``
   * - the same in all four partitions
     - ``...u_part0: psum_valid high 16 cycles after ctl_bp_start, where no pixel is due (at 178205.0 ns)``
   * - the first partial sum of each pass dropped in all four
     - ``...u_part0: psum_valid low 17 cycles after ctl_bp_start, where pixel 0 is due (at 178215.0 ns)``
   * - top 108 with the engine clock gate held open, in all four
     - ``...u_part0: psum_valid high outside a backprojection pass, 16401 cycles after its last ctl_bp_start (at 342055.0 ns)``
   * - ``ctl_bp_start`` held for two cycles in every link
     - ``...u_part0 took ctl_bp_start 1 cycles into its backprojection pass (at 178055.0 ns)``
   * - the flattened top of the mutant check
     - ``LOCKSTEP 0 partitions, 0 cycles compared`` (script: ``FAIL``)

The check that the four probes were sampled equally often was not seen to fail. The first build went on
after a failure and printed the other partitions' failures of the same cycle as well. The check now stops at
its first failure, and the lines above are from that version, which the RTL also passes (38 passes). The
netlist runs below used commit 3e9bebc, which differs only after a failure.

A process on the falling edge of ``clk`` in the bound probe was never woken in Verilator 5.046, and the first
build compared nothing in any run (``0 cycles compared``), which the script reported as a failure. The probe
now samples 1 ns after the rising edge.

On the netlists
---------------

Both gatesim checks passed on the final netlists of release 1.1 (a copy of that build, whose RTL equals this
branch's), with the bench of commit 090277d, and the own check passed on the same four builds. In the
partition's builds all four partitions are the netlist, and each run prints the netlist's mark four times.

.. list-table::
   :header-rows: 1

   * - build
     - sign-off gatesim
     - own lockstep check
   * - top, synthesized and final netlist, partitions as RTL
     - 24 of 24 items passed, 104 s
     - 12 of 12 runs, 38 passes, on each netlist
   * - partition, synthesized and final netlist, in the top's RTL
     - 24 of 24 items passed, 188 s
     - 12 of 12 runs, 38 passes, on each netlist

The own check runs each bench run once, from the seed 1 start, where gatesim also runs seeds 2 and 3 and
the start of all ones.

Cycle counts rounded to the nearest cycle
-----------------------------------------

``cycles_between`` added 0.5 before a cast that already rounds to the nearest integer, so a whole number of
cycles read one more, and a count between two clocks read the next whole number up. It now divides and casts
(commit 090277d). The ``bp_start_ns`` and ``bp_end_ns`` figures had the same offset on a time in ns and lose it
too, and the pass-to-pass check of ``conflicts``, which divided without the offset already, now calls the
function. The figures from the top's bench check before (``build/so-bench-before``, commit e086b81) and after
(``build/so-bench``, commit 090277d):

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - figure or check (run)
     - before
     - after
     - bar
   * - ``frame_cycles`` (``workload``, largest of frames 0 to 2)
     - 24,644 (24,643, 24,644, 24,644)
     - 24,643 (24,643 in all three)
     - 36,000 at most
   * - readout overlap gap, images 1 and 3 (``slow``)
     - 16,411 and 16,417
     - 16,410 and 16,416
     - below 24,576 (backprojection plus convolution)
   * - backprojection span (``workload``, not printed)
     - 16,411
     - 16,410
     - 16,384 to 16,484
   * - ``bp_start_ns``, ``bp_end_ns`` (``workload``)
     - 1,171,506 and 1,335,606
     - 1,171,505 and 1,335,605
     - none, the power window
   * - BIST run length, both timed runs (``bist``)
     - 10,263
     - 10,262
     - at least 10,258, and equal to the first run
   * - pass-to-pass gap (``conflicts``)
     - 25,642
     - 25,642
     - exactly 25,642

Every run passes before and after, and no bar had absorbed the extra cycle. The two lower bars keep a margin
of 26 and 4 cycles, and the others are far away or exact. Frame 0's count did not move, because its marker
comes on an ``evt_clk`` edge and its true count lies between 24,642.5 and 24,643. The specification's
``frame_cycles`` figure (section Cycle budgets) now reads 24,643. Coverage of the top bench is unchanged at
99.245% of lines and 98.125% of branches.

Verdicts and runs
-----------------

The sign-off bench is unchanged apart from the rounding. The mutant checks on commit 090277d give the
verdicts and survivors of commit a92f211, and their lists equal those of release 1.1's run mutant for mutant,
apart from top 0, which the timing check of a92f211 catches:

.. code-block:: text

   chofu_dep      all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
   chofu_dep      control  80 % (at least 70), 16 of 20 caught (1 others proved equivalent, 1 set aside)
   dep_partition  all      96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)
   dep_partition  control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)

.. list-table::
   :header-rows: 1

   * - draw
     - before (a92f211)
     - now (090277d)
   * - top, all modules
     - 29 of 30 (survivor 23)
     - 29 of 30 (survivor 23)
   * - top, control
     - 16 of 20 (survivors 97, 103, 108, 111)
     - 16 of 20 (survivors 97, 103, 108, 111)
   * - partition, all modules
     - 29 of 30 (survivor 6)
     - 29 of 30 (survivor 6)
   * - partition, control
     - 19 of 20 (survivor 91)
     - 19 of 20 (survivor 91)

Runs, each with its own folder under ``build/``:

.. code-block:: text

   signoff run signoff/chofu_dep.toml --only bench -j 6 --out build/so-bench-before                    # e086b81
   signoff run signoff/chofu_dep.toml --only lock,design,bench,coverage -j 6 --out build/so-bench       # 090277d
   signoff run signoff/dep_partition.toml --only lock,design,bench -j 6 --out build/so-bench-part
   signoff run signoff/chofu_dep.toml --only mutants -j 4 --out build/so-mutants-top
   signoff run signoff/dep_partition.toml --only mutants -j 4 --out build/so-mutants-part
   signoff run signoff/chofu_dep.toml --only gatesim -j 4 --out build/so-gatesim-top
   signoff run signoff/dep_partition.toml --only gatesim -j 4 --out build/so-gatesim-part
   tests/lockstep/lockstep.sh build/so-bench/bench build/lockstep-rtl                                 # 3e9bebc
   tests/lockstep/lockstep.sh build/so-gatesim-top/gatesim/final build/lockstep-top-final             # and synth
   tests/lockstep/lockstep.sh build/so-gatesim-part/gatesim/final build/lockstep-part-final           # and synth
   tests/lockstep/lockstep.sh build/so-mutants-top/mutants/bench0 build/lockstep-flat                 # expected to fail

All passed except the last, as expected. The mutant checks took 498 s (top) and 152 s (partition).

Not run, and weaknesses
-----------------------

- Mutants 23, 97 and 108 still survive the sign-off mutant check, which runs only the sign-off bench, on a top
  flattened through the partitions. The own check catches 23 on a scratch build and cannot see 97 or 108,
  which change no partition pin. The argument that 97 and 108 change no output rests on the lockstep, which
  is still not proved.
- The own check runs in CI on the RTL only. On the netlists it was run here by hand on the gatesim builds,
  from one start each; ``make signoff`` does not run it.
- ``ctl_idle`` is compared only from a reset or a frame start until all four are idle. While the partitions
  deposit, or while the banks are under BIST, it is not compared, and the ports document gives no lockstep
  rule there.
- The check of equal sample counts of the four probes was not seen to fail.
- The scratch mutants were written by hand with a parameter in the named instance, not taken from the
  mutant check's netlist, which has no partition pins.
- The bench figures in the run table were recorded again after this change, with one bench-only run of each
  level on commit 4ad4d30 (``signoff run ... --only bench --record``, folders ``build/rec-bench-top`` and
  ``build/rec-bench-part``): ``bench_frame_cycles`` 24,643 and ``bench_bp_start_ns`` and ``bench_bp_end_ns``
  1,171,505 and 1,335,605 at both levels, 16 of 16 bench items passed at each. The README's and the design
  review's 24,644 come from release 1.1, built before this change.
- Not run on this branch: the other sign-off checks, the flow, CI's placement targets and ``make signoff``.

In release 1.2
--------------

``make signoff`` runs the lockstep check on both sign-off runs' gate-level builds, and in the release 1.2 build
it passed 38 passes at each level. That build's mutant check lists top 23 (general draw) and 97, 103, 108 and
111 (control draw) as survivors, and partition 6 and 91 (:doc:`release_1_2`).

We then tried to prove top 108 by k-induction on a miter of two whole partitions, the original and the mutant,
on the same pins, with one read value a bank shared by both copies, the top's BIST and drain behaviour assumed
at the pins, and helper invariants for the pipelines, the bin FIFO, the read registers and the pin history. A
negative run, the mutant's ``psum_valid`` port register loading its inverted next value, failed at step 3, so
the miter is not vacuous near reset. The proof did not close. Each induction up to the last helper found a
missing invariant. With the last one, the one-step check ran 42 min without a result at depth 10, and 42 and
45 min at depths 4 and 2, and was stopped undecided. The assumptions at the pins were not checked against the
top's controllers. The attempt is not part of the repository, since an undecided proof would stop
``tests/mutants/prove.sh``, and top 108 stays a survivor.
