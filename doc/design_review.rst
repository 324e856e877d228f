=======================
Chofu-DEP design review
=======================

The plan was reviewed before design work by engineers who had no part in
it. They were given the requirements and the plan only, worked concrete
cases through it by reading and arithmetic, and reported only faults they
could show with a failing case. A second review of the plan, done the same
way, added five cases. Every finding that held was fixed in the
specification before the RTL was written. This table keeps the result.

Bench runs are named by their ``+test=`` name in the top-level testbench.
There are twelve: ``workload``, ``rate``, ``hot``, ``burst``, ``rst_core``,
``rst_evt``, ``rst_both`` (twice, with ``+seed=1`` and ``+seed=3``),
``conflicts``, ``bist``, ``dr`` and ``slow``. Each run compares every image
bit for bit with the reference model and fails on any difference. Model
tests are the pytest cases beside the model. Where the last column says a
check has not run, no coverage of that kind exists yet.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 27 27

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - DR-1
     - serious
     - The time-of-flight offset had one sign for all events. Pairs (50, 120)
       and (300, 400) both fall in view 5, but the direction from A to B
       along the view's axis is opposite, so half of all events were
       mirrored about the midpoint (10 bins off for a 5-bin offset).
     - The offset is negated when ``b > a`` differs from ``a + b < 512``,
       and the sign of ``t`` is defined (Chofu-DEP specification, section
       Arithmetic).
     - Bench run ``dr``, first part: 400 pairs, many with sums across 512,
       then the same pairs swapped with ``t`` negated. Both images must
       equal the model's. Model tests ``test_swapped_crystals_give_same_bin``
       and ``test_sum_straddling_512_lands_where_geometry_says``.
   * - DR-2
     - serious
     - Backprojection neighbours outside 0 to 63 wrapped. View 4 at 50.6
       degrees maps pixel (0, 63) to column 75.8, which a 6-bit column turns
       into 11, and a row of 64 could carry into the view bits. About 13% of
       samples were affected.
     - Bins outside the range read as zero, and bank addresses are formed
       only from indices inside it.
     - Bench run ``dr``, second part: counts only in edge rows and columns,
       16 angles and gains that push samples past every edge. Model test
       ``test_edges_read_as_zero_beyond_range``.
   * - DR-3
     - serious
     - A credit depth of RTT/2 lost the cycle in which a bin meets its
       bank's write slot, since a read at t and its write at t+2 share a
       phase. With RTT 8 and depth 4 the deposit rate was 90.9% against the
       required 99.9%.
     - Replaced by the fix of SR-5 (depth 16).
     - Bench run ``rate``: alternation between two partitions with one bank
       each and with random banks (``deposit_rate_pct``, 99.99 on the RTL).
   * - DR-4
     - minor
     - The plan tied A_BIST_DLY, which neither SRAM macro has. A wrapper
       written that way does not elaborate.
     - A_DLY is tied to 1, A_BIST_DLY is not used.
     - Every bench run elaborates the wrappers against the kit's macro
       models. The sign-off ``macros`` check, which compares LEF, Liberty and
       model pins, has not run yet, since it needs the partition's final
       views.
   * - DR-5
     - serious
     - The event FIFO's two sides had different resets. ``rst_n`` alone with
       read pointer 20 and write pointer 23 let the write side run on during
       the reset, and after the release the reader saw 24 entries in a
       16-entry FIFO and replayed old events, possibly an old marker.
       ``evt_rst_n`` alone replayed 12.
     - Both sides are cleared at either reset and ``evt_tready`` is 0 until
       both are out of reset. The way both sides are cleared was later
       replaced by the hold protocol of SR-1.
     - Bench runs ``rst_core``, ``rst_evt`` and ``rst_both`` (``+seed=1``
       and ``+seed=3``): each reset alone in mid-traffic and both from random
       points, 400 ns long, with an access in the first cycle after the
       release. Images are compared with the model, so no event can be
       deposited twice.
   * - DR-6
     - serious
     - Nothing cleared the banks after a reset. A mid-frame reset left old
       counts for the next frame, and at power-up the banks held random
       data.
     - After every reset each partition clears its banks before it reports
       idle, and the top dispatches nothing until all four are idle.
     - Bench run ``rst_core``: reset in mid-pass, then a full frame compared
       with the model. Gate-level runs from random and all-ones starts (the
       sign-off ``gatesim`` check) have not run yet, since there are no
       final netlists.
   * - DR-7
     - serious
     - BIST start and end had no drain. Events arriving during the
       10,240-cycle march were lost, SRAMs were accessed within a cycle of
       A_BIST_EN changing, and the march left the crystal tables at zero.
     - A BIST start drains like a frame marker, ``evt_tready`` is 0 for the
       run, table and coefficient writes get SLVERR, each wrapper holds its
       enables low in the cycle where A_BIST_EN changes, and the tables must
       be reloaded.
     - Bench run ``bist``: a start during a pass, a start with events
       streaming, table and coefficient writes during the run, and a frame
       after reloading the tables.
   * - DR-8
     - medium
     - Registering every partition port would register ``scan_en`` and
       ``test_mode``, which then shift with the chain data and stop every
       partition chain when a 0 passes.
     - Scan, test and reset nets cross the partition boundary unregistered.
     - The scan shift simulation through every chain (``make
       signoff-scan-shift``), on both levels' final netlists in every
       ``make signoff`` run; 56 checks passed in the seventh rebuild (run
       record Seventh rebuild).
   * - DR-9
     - serious
     - The partition outline had no margin against 1.6:1. The banks fix the
       width near 1,620 um, so 56% holds within 1.6:1 only above about
       315,000 um2 of cells, and a 60 um channel pushed a plausible netlist
       to 1.625:1.
     - The port channel is 40 um. ``KERNEL_TAPS`` is chosen for the cell
       count nearest 17,000, preferring a value that keeps 56% within 1.6:1,
       and otherwise 1.6:1 sets the outline and the utilization is reported
       as a miss.
     - ``make dep_partition-placed-check`` runs ``check_floorplan.py`` on
       the placed partition: aspect, the frozen die, utilization within 1%
       of 56%, the 40 um channel, halos and pins. The floorplan step stops
       on cells that need more than 56% of the frozen outline. Run records Trial synthesis and the kernel
       length (5 taps, nearest 17,000) and Partition placement (55.78% at
       the floorplan, 1.372:1).
   * - DR-10
     - medium
     - North-south supply current crosses the partitions on their TopMetal1
       straps, which the partition's check feeds as ideal sources, so nobody
       judged their width. With stock straps the top's whole 1.0% went on
       them.
     - Partition TopMetal1 at least 20% per rail. If the top's analysis
       counts partition pins only as sinks, the top's own north-south
       TopMetal1 is sized to carry the current alone.
     - ``check_floorplan.py`` (in ``make dep_partition-placed-check``)
       fails when either rail's TopMetal1 takes less than 20% of the width
       (21.7% and 22.1% in run record Partition placement). Early IR
       estimates with estimated power: 0.22% and 0.28% in run record
       Partition placement, 0.30% and 0.25% in run record Top-level
       placement. IR at the final layout with the measured backprojection
       power has not run yet.
   * - DR-11
     - medium
     - ``frame_cycles`` ran from the marker to the first pixel while the next
       pass waited for the previous readout, so a sink taking one pixel in
       three gave about 38,300 cycles against 36,000.
     - Convolution may overlap the readout, only backprojection waits for
       it, and ``frame_cycles`` is measured with the sink always ready.
     - Bench run ``workload`` (``frame_cycles`` 24,643 with the rounding
       fix of commit 090277d, 24,644 before) and bench run ``slow``, which
       takes one pixel in three, checks that the next convolution overlaps
       the readout and that no pixel is lost.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 27 27

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - SR-1
     - serious
     - With either reset clearing both FIFO sides asynchronously,
       ``evt_rst_n`` falling just before a ``clk`` edge cleared the read
       side while the lookup and the credit counter were running. One flop
       could take the event and another not, so a credit was spent with no
       bin sent and the next marker waited for ever. ``rst_n`` likewise
       dropped ``evt_tready`` outside its input budget.
     - A reset reaches the other domain only as a synchronized hold. Reads
       or ``evt_tready`` stop on the local clock first, and only then are the
       pointers cleared. The minimum reset length covers that sequence
       (specification, section Resets). The one asynchronous action across
       the domains is that ``rst_n`` clears the ``evt_tready`` flop at its
       assertion, through a reset synchronizer on ``evt_clk``, because no
       port may accept a transfer while the logic behind it is in reset. A
       fall at an assertion is accepted outside the output budget, as at
       ``evt_rst_n``: an asynchronous assertion has no timing relation to
       ``evt_clk`` that a budget could state, and the release, which is on
       ``evt_clk``, is within it.
     - Bench runs ``rst_core``, ``rst_evt`` and ``rst_both`` (``+seed=1``
       and ``+seed=3``) at 400 ns, the last with both resets at random points
       and random gaps, in which no word is taken at an ``evt_clk`` edge
       while ``rst_n`` is low. The sign-off ``crossings`` check finds any
       unsynchronized crossing; it passed on both levels' final netlists
       in the seventh rebuild (run record Seventh rebuild).
   * - SR-2
     - serious
     - Deposition truncated a position to its bin while backprojection split
       the rotated pixel centre into index and fraction without the half-bin
       shift. A source at the centre of pixel 32 at angle 0 was shared
       equally by pixels 31 and 32, and the error turned with each view, so
       the image was blurred as well as shifted.
     - One convention for both units. Bin ``n`` covers ``[n, n+1)`` with its
       centre at ``n + 0.5``, and backprojection subtracts one half before
       the split (the constant 31.5 x 2^15).
     - Model test ``test_pixel_centre_source_returns_to_its_pixel``. Every
       bench run compares the RTL with the model bit for bit.
   * - SR-3
     - serious
     - An asynchronous ``rst_n`` near a ``clk`` edge moves a table's enable
       and address pins inside their setup and hold window and can disturb
       a stored word, and nothing reloaded the tables after a reset. The
       crystal then had a wrong position in every later image, with no flag.
     - ``rst_n`` clears ``CTRL.tables_loaded``, and software reloads both
       tables before events are taken.
     - Bench run ``rst_core``: ``CTRL`` reads 0 after the reset, the tables
       are reloaded, and the event held at the input is taken only after
       the bit is set.
   * - SR-4
     - serious
     - After BIST the queued events were looked up in zeroed tables and
       deposited near the centre as valid bins. Loading 512 entries takes at
       least 10.24 us, in which the input delivers about 819 more events.
       The same gap existed between power-up and the first table load.
     - ``evt_tready`` and lookup are held off until ``tables_loaded`` is set
       after a reset or BIST, and events queued at a BIST start are read and
       discarded without being counted.
     - Bench run ``bist``: a start with events streaming, ``evt_tready``
       checked low until the tables are reloaded, and the next image
       compared with the model. Bench run ``rst_core`` for the reset case.
   * - SR-5
     - serious
     - With RTT 8 and depth 5, six events for one partition and then six
       for the other gave 12 events in 18 cycles, 0.67 per cycle, below even
       the 0.8 per cycle of the 80 MHz input. Random 50/50 traffic often has
       six of eight events for one partition, and a rate run with strict
       alternation passed anyway.
     - Depth 16, at least RTT + 8, which absorbs a run of 16 same-partition
       events at one per cycle while the partition drains at half rate
       (specification, section Credit link).
     - Bench run ``rate``: runs of 16 on one bank per partition
       (``deposit_rate_grouped_pct``, held to 99.9% like
       ``deposit_rate_pct``, 100.01 on the RTL) and random 50/50 with random
       banks (``deposit_rate_random_pct``, 100.01, recorded only, since a
       random stream can exceed the bound for a while). Bench run ``hot``
       sends more than half of the events to one partition and checks that
       the input is back-pressured and nothing is lost.

Findings on the signed-off build
================================

A reading of the sixth rebuild, the first build signed off at both levels,
found three more faults, in the flow and in the project's checks rather
than in the plan. Each was fixed at its cause.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 27 27

   * - id
     - severity
     - finding
     - fix
     - test or run
   * - SB-1
     - serious
     - A gate on a spine net had no antenna diode. The partition-edge
       diodes are placed before global routing, and the top's ECO then
       repairs slew, setup and hold. A repair buffer put on a net that
       enters or leaves a partition can take the net's diodes to its own
       output, which leaves its input, driven by the partition, without
       one. In the sixth rebuild the ECO's repair buffer ``fanout12258``
       stood alone on the partition output ``u_part3/psum_valid``, and 11
       partition-edge pins had no diode of their own. Sign-off's antenna
       check cannot see this, because the partition's abstract has no
       antenna values.
     - The top's ECO gives every partition-edge pin that its last repair
       left without a diode one of its own, before the last detailed
       route, and the ECO and the spare-cell ECO stop if a pin is left
       without (then ``flow/chofu_dep/edge_diodes.tcl``, since RL-1
       ``flow/common/block_diodes.tcl`` for every hardened block).
       ``make chofu_dep-block-diodes`` lists such pins in any top database.
     - Run record Partition-edge diodes: the listing reads 11 pins on the
       sixth rebuild's final top and none before its ECO. Rebuilt from its
       ECO at commit 726797a, the top's ECO placed 11 diodes, the listing
       reads none of 616 pins in the final database, and the top's sign-off
       run ended SIGNOFF PASS (antenna, DRC and LVS included).
   * - SB-2
     - minor
     - The project re-checked what sign-off checks. A stricter copy of the
       kit's antenna deck had been run once on the signed-off top, and
       ``make signoff-drc-clips`` checked each marker of sign-off's DRC
       again on a clip, although sign-off's DRC has passed with no marker
       since the fourth rebuild. Sign-off is the project's only judge of
       its own checks.
     - The deck copy is not run again, and the README states the design
       fact of SB-1 and its fix in place of its marks. The DRC clips
       script and its target are taken out of ``make signoff``.
     - Commit 116754a. In the run record Partition-edge diodes, sign-off's
       antenna and DRC checks passed at both levels and stand alone.
   * - SB-3
     - medium
     - The requirements run coverage in CI from RTL freeze on, but
       ``make ci`` ran only the lock, design and bench checks, with the
       mutants.
     - The top's CI sign-off run includes ``coverage``, in its own
       ``--out`` folder.
     - ``.ci/run`` on a clean clone of commit 60c3d1c, with an empty
       ``HOME``: coverage passed 3 of 3 items (99.2% of lines, 98.1% of
       branches), and the whole run took 22 min 23 s on three cores beside
       a sign-off run.

Supply entry
============

Release 1.0 was signed off with supply taps that the chip could not reach.
The new supply entry (Chofu-DEP specification, section Supply entry) changed
the plan's grid, so it was reviewed before the top was built again, in the
same way as the plan, by a reviewer with no part in it who had the
requirements and the changed plan and worked cases on the floorplan
database, on release 1.0's final database with the new entry applied and on
the abstract written from it. SE-1 is the fault that the change fixes, and
SE-2 to SE-4 are the review's findings.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 27 27

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - SE-1
     - serious
     - Every tap lay 51 to 91 um inside its edge on TopMetal2, the kit's
       top metal, behind at least one TopMetal2 strap of the other rail,
       and the abstract obstructed TopMetal2 over the outline. A chip feed
       running north on TopMetal2 from the south edge to the VDD tap at
       x = 564.8 to 584.8 um, y = 81.28 to 91.28 um crossed the VSS margin
       strap at y = 6.28 to 16.28 um and the VSS strap under the VSS tap at
       y = 56.28 to 66.28 um, a short. A router reading the abstract did not
       enter the outline at all. The north edge was the same with the rails
       swapped.
     - Each tap is a 30 um TopMetal2 feed from the die edge to its rail's
       outermost strap over the partitions, and the whole feed is the pin.
       The margin straps are taken out, and the VSS strap that a VDD feed
       crosses is cut 5 um either side of it. The abstract leaves TopMetal2
       open over each pin and 4 um either side. Sign-off's IR sources are
       the feeds' edge ends.
     - ``scripts/lef_supply_access.py``, run by ``make handoff``'s manifest
       check: 0 of 12 pins on release 1.0's abstract, 12 of 12 on the new
       one. Run record Supply entry.
   * - SE-2
     - medium
     - The top's TopMetal2 fill keeps 4.9 um from drawn metal, and the first
       abstract opened 5 um either side of each pin. The flow's density fill,
       run for TopMetal2 on release 1.0's final database with the new entry,
       put 60 of its 7,120 shapes inside 10 of the 12 open channels, 4.90 um
       from a feed (for example at x = 569.7 to 579.7 um, y = 43.78 to
       48.78 um beside the VDD feed at x = 534.8 to 564.8 um). A chip feed
       using the open 5 um would meet floating fill.
     - The abstract opens 4 um either side of a pin
       (``SUPPLY_ACCESS_MARGIN``), inside both the 5 um strap cut and the
       4.9 um fill spacing. Writing the abstract stops if a fill shape, a
       supply wire of another net or a cell's TopMetal2 obstruction lies in
       a channel.
     - The abstract step on that refilled database stops at 5 um (FLW-0994,
       a fill shape in the channel of a VDD pin) and passes at 4 um. Run
       record Supply entry.
   * - SE-3
     - minor
     - The first access check passed an abstract with no TopMetal2
       obstruction at all, and one obstructed only between y = 1,500 and
       2,800 um, which would let a chip router onto the grid's straps.
     - The check also fails where TopMetal2 inside the outline is neither
       obstructed, a pin, nor the 4 um channel beside a supply pin.
     - The check's own tests (``make scripts-test``, in CI) include an
       abstract without the obstruction and one with channels wider than
       4 um, and both fail. Release 1.0's abstract also fails this part,
       at the open strip below y = 6.28 um.
   * - SE-4
     - medium
     - The integration notes still gave release 1.0's taps, the margin
       straps and an open connection, while the new abstract has feed pins
       from the die edges.
     - The Power section of the integration notes gives the feed pins, the
       open channels, how the chip feeds them and the feeds' part of the
       drop.
     - Integration notes, section Power, with the figures of run record
       Supply entry.

Power by mode
=============

The requirements take the backprojection pass to draw the most, and the
plan sized the grid and shared the drop limit at 1.25 times its power.
Sign-off measures that window only, so the premise stood unchecked until
the power of every mode was measured on release 1.1's final netlists (run
record Power of every mode). The figures below are those measured later
with each SRAM's clock-pin energy counted from the runs (run record SRAM
access energy counted from the runs). PM-1 is the premise, and PM-2 the
share of the limit that the plan left to the chip.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 27 27

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - PM-1
     - medium
     - Memory BIST runs March C- on all 20 SRAMs in every cycle. On a
       copy of the release 1.2 build's final netlists at the slow corner
       the block draws 200.98 mW in the first march against 174.21 mW in
       the backprojection pass (+15.4%), with the SRAMs at 152.45 mW
       against 99.15 mW. The first measurement, with OpenSTA's product of
       the SRAM enables' duties, undercounted the SRAMs' access energy and
       read 173.17 mW against 161.25 mW (+7.4%). The current also sits
       elsewhere: the top's six SRAMs draw in the spine, so with that
       weighting the top's worst drop rose from 0.609% at the
       backprojection activity to 0.687% (VDD) at BIST. With the counted
       energy it reads 0.744% at BIST. The drop at the counted
       backprojection power has not been analysed.
     - The specification names BIST as the mode that draws the most and
       takes the drop limit at 1.25 times its power. Both levels' drops at
       the BIST activity come from the project's own analysis with
       sign-off's feed points and resistances. The grid is unchanged, since
       the drops stay within each level's share (top 0.744% of 0.8%,
       0.056 points under it, and partition 0.059% of 0.2%), 0.801% together
       against 1.0% and 1.002% at 1.25 times the power against the
       block's 1.25% and the limit's 2%.
     - ``make signoff-power`` and ``make signoff-ir-mode`` in
       ``make signoff``. Run records Power of every mode, Release 1.2
       and SRAM access energy counted from the runs.
   * - PM-2
     - medium
     - The top's 1.0% and the partition's 0.6% used the whole 1.6% that
       the limit allows at the measured power, so the chip's grid from its
       supply to the feeds' edge ends had no share. Any drop there broke
       the limit.
     - The specification shares the limit at 1.25 times the worst mode's
       power as 0.75% for the chip's grid, 1.0% for the top and 0.25% for
       the partition (0.6%, 0.8% and 0.2% at the measured power). The
       integration notes give the chip each feed's current. Sign-off's
       locked limits stay at 1.0% and 0.6%.
     - The targets script and ``make signoff-ir-mode`` hold each level to
       its share and the two together to 1.0%. The targets script takes
       sign-off's drops, 0.690% for both levels at backprojection, which
       rest on sign-off's own power (163.59 mW). That power weighs the
       SRAM enables as the first measurement did and is not corrected, so
       only ``make signoff-ir-mode`` holds the shares at the counted
       power.

Clock gates for power
=====================

The clock gates added for power after release 1.2 (Chofu-DEP specification,
section Clock gates for power) change the clock structure: the partition
gets a gate for its sequencer and queues and every unit gate takes the same
enable, the register block's gate takes an enable from ``cfg_clk``, two of
the top's gates take enables from partition pins, every new gate must pass
scan shift and leave BIST alone, and the partition's clock tree is built
again around the gates. Each change is listed below with the case that
would break it and the check that covers it.

Rows CG-1 to CG-6 were written with the change. A reviewer's pass on the
branch then worked the partition through clock tree synthesis and the gate
check through a broken enable. It found no missed load, but its cases
changed CG-1, CG-3 to CG-6 and added CG-7 to CG-10. Those rows say so. The
tree figures are from the clock tree run on the new RTL against release
1.2's (run record Clock gates for power recovery, section Clock tree), at
the slow corner unless stated.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 27 27

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - CG-1
     - serious
     - A gate at the root of the partition's core stops units that still
       have a load pending. A frame start that arrives while the partition
       is idle must open it in the same cycle, or the sequencer never leaves
       deposition and the top waits for ``ctl_conv_done`` (bench run
       ``workload`` ends at its watchdog).
     - The core gate opens while the sequencer is not idle now or did not
       report idle in the last cycle. Idle twice in a row leaves no bin,
       deposition stage, credit or engine step pending, and a frame start
       clears idle at once. Since the reviewer's pass, the units' own gates
       take ``clk`` and this enable rather than the core's clock, so no
       register is behind two gates, and register accesses, which reach
       only the view and port registers on ``clk``, no longer open it.
     - Gate check (reviewer's pass: reads the gate's own enable pin):
       with that pin low the registers behind the core gate hold their
       next value, in all twelve runs. Seen to fail with ``frame_start_q``
       masked out of the enable (``make gating-check``, its third broken
       enable).
   * - CG-2
     - minor
     - A deposition bank's entry registers follow the queue head one, two
       and three cycles later. An enable without the forward stage closes a
       cycle early and leaves ``forward_entry_q`` at the last written entry,
       where the free-running register takes the next queue head. No output
       changes, because the forwarding compare reads the register only in
       the cycle after a write, so the bench cannot see it, but the
       register no longer holds the value it had before the change.
     - The bank's gate stays open while a bin is queued or pushed and while
       any of the read, update and forward stages is valid, which covers all
       three cycles, and during the bank clear. The forwarded count loads
       with its bank's write, the only cycle whose value is read.
     - Gate check: each bank's next queue and entry values equal the held
       ones whenever its gate's enable pin is low, and the forwarded count
       matches a free-running copy wherever it is read, in all twelve runs.
       Seen to fail with ``forward_valid_q`` taken out of the enable, while
       the bench passed (``make gating-check``).
   * - CG-3
     - medium
     - The register block's gate opens on ``req`` from the AXI4-Lite slave,
       which runs on ``cfg_clk``. Were the enable asynchronous to ``clk``,
       the gate's latch could capture it mid-change and the access sequence
       could miss its first edge. Reviewer's pass: the gate check's
       sequence checker compared the enable's own terms with 0 while the
       gate was closed, which always holds, so with ``state_q != IDLE``
       dropped from the enable all twelve bench runs hung and the checker
       reported nothing.
     - ``cfg_clk`` is generated from ``clk`` by ``u_cfg_gate`` and declared
       as a generated clock, so ``req`` is launched on a ``clk`` edge and
       reaches the gate's latch as an ordinary one-cycle path, as it already
       reached the state register. No constraint is added. The sequence
       checker now keeps a copy of the access sequence's case statement on
       the free clock, loaded from the registers' present values in every
       cycle, and compares the real state, error, read data and table
       request registers with it.
     - Gate check: the sequence copy and free-running copies of the timing
       scale, partition bus and read-data registers, against the gate's
       enable pin, in all twelve runs. Seen to fail with ``state_q !=
       IDLE`` dropped from the enable (``gated c00000000, free-running
       copy 000000000``, ``make gating-check``, its first broken enable).
       Sign-off timing of the top's clock-gating check, not yet run on the
       new RTL.
   * - CG-4
     - medium
     - The link's partial-sum and read-data gates take ``psum_valid`` and
       ``cfg_rvalid`` from the partition's port registers. A gate sits ahead
       of its registers in the tree, so its enable has less of the period
       than the spine register it replaces had.
     - The partition drives these pins from registers within its 2 ns, and
       the spine stage is at the pin window, so the enable path is one
       short net. The functional gates of the top have no generated clock
       and rely on the Liberty clock-gating checks, and so do these.
     - Gate check: the partial-sum gates compare in all twelve runs, but
       the read-data gates compare only in runs with a read of that
       partition, links 0 to 3 in 1, 3, 2 and 5 of the twelve (reviewer's
       pass: the summary now reports each gate). Sign-off timing at the
       top, not yet run on the new RTL.
   * - CG-5
     - serious
     - Memory BIST runs while the partitions report idle, when the core
       gate is closed. Banks, read registers or compare registers behind it
       would miss the whole march. In scan shift a closed gate would stop
       its chain segment. Reviewer's pass: bench run ``bist`` is a clean
       march, whose fail flags read 0 whether or not the compare path
       works.
     - The banks, their read gates, read registers and BIST compare
       registers stay on ``clk``. Every new gate takes ``scan_en`` as its
       test enable, so in shift every gate passes every pulse, as
       ``test_enable`` of ``clk_gate`` does for the earlier gates.
     - ``make bist-rtl-check``: March C- through AXI4-Lite on the RTL,
       clean (``BIST_FAIL`` 0) and with a stuck-at-1 cell in bank 1 of
       ``u_part2`` (``BIST_FAIL`` 0x200, ``bist_fail_any`` 1), in CI. The scan
       shift simulation through every chain runs on the final netlists in
       ``make signoff`` and has not been run on the new RTL.
   * - CG-6
     - medium
     - Port registers sat behind gates: the partition's ``ctl_idle``,
       ``ctl_conv_done``, ``bin_credit`` and ``cfg_rvalid`` registers behind
       the core gate, its ``psum_*`` and ``cfg_rdata`` registers behind a
       second gate under it, and the top's ``img_tdata`` register behind
       ``u_tdata_gate``. Sign-off holds registers on port paths to 3% of the
       period or 500 ps of their mean clock arrival. Reviewer's pass: in a
       clock tree run the mean clock arrival at the partition's 141 port
       registers rose from 2.33 to 3.54 ns, and the port budgets' reference
       pin was ``u_view_regs/cfg_rdata_q[0]``, behind two gates.
     - The partition's 63 output port registers and the read-back register
       are on ``clk`` again, as in release 1.2, and the read-back gate is
       gone. The input port registers were never gated. The top's
       ``img_tdata`` register stays behind ``u_tdata_gate``, as the top's
       event FIFO words already take ``evt_tdata`` behind a gate in release
       1.2, which met the check.
     - Clock tree run of the partition: mean arrival at the 141 port
       registers 2.26 ns against 2.22 ns for release 1.2, and 2.19 ns over
       all registers. Sign-off ``clocks`` and ``slack`` on a new layout of
       both levels, not yet run.
   * - CG-7
     - serious
     - Reviewer's pass: the tree builder balances every register against
       the deepest branch, two gates down under the core gate. Clock and
       delay buffers rose from 609 to 770, hold repair from 274 to 504
       endpoints and from 210 to 511 cells, a 0.77 ns delay cell on
       ``cfg_addr[2]`` took its setup slack from 0.93 to 0.09 ns, and 65 of
       74 input port paths were under 0.3 ns against 6 (release 1.2 signed
       off with 38 ps on these paths).
     - Port registers on ``clk`` (CG-6) did not do it alone: the port
       registers then sat at 3.37 ns, 0.22 ns after the mean, hold repair
       put a delay cell on all 74 input paths, and 52 were under 0.3 ns.
       With every gate one
       level deep (CG-1) the gated branches are equally deep and the free
       branch needs fewer delay buffers.
     - Clock tree run: clock and delay buffers 728 (release 1.2 609),
       delay buffers 43 (26), hold repair 219 endpoints and 168 cells (274
       and 210), ``cfg_addr[2]`` 0.92 ns (0.88), input ports worst 0.18 ns
       (0.22) with 34 of 74 under 0.3 ns and 35 through a hold cell (7 and
       7). The input ports stay a listed weakness until a routed layout is
       timed.
   * - CG-8
     - minor
     - Reviewer's pass: the gated registers' clock arrives later than the
       banks' clock pins, so setup into the SRAM inputs falls. The
       deposition increment into ``A_DIN`` fell from 3.35 to 2.33 ns with
       the core gate in the tree.
     - None needed: the paths meet with margin. With the gates one level
       deep the deposition increment is back to 3.48 ns (3.98 in release
       1.2's run). The convolution's step counter, now behind its own gate,
       reaches ``A_DIN`` with 2.03 ns (4.00).
     - Clock tree run, slow corner, worst ``A_DIN`` path from each unit.
       Sign-off ``slack`` on a routed layout, not yet run.
   * - CG-9
     - medium
     - Reviewer's pass: the partition's insertion delay is part of every
       path between the top's spine registers and the port registers, and
       the top's tree must absorb any rise in it.
     - None needed after CG-6 and CG-7: the mean arrival at the port
       registers is 2.26 ns against 2.22 ns at the slow corner (+37 ps) and
       1.06 against 1.05 ns at the fast corner (+5 ps), and over all
       registers 2.19 against 2.20 ns.
     - Clock tree run, both corners, one OpenSTA session each. The top's
       timing with the new partition view, not yet run.
   * - CG-10
     - medium
     - Reviewer's pass: the flow SDC leaves ``scan_en`` free and gives it
       5 ns of the 10 ns period from the mean clock arrival, but a gate's
       test enable is checked against the gate's own clock pin, which sits
       early in the tree (0.81 to 1.82 ns). Setup repair started at
       -1.285 ns at ``u_backproj/u_engine_gate`` SCE with two gate levels,
       and at -0.807 ns with one.
     - Kept, with this reason: ``scan_en`` changes only in test, where
       every clock runs at 40 ns, and sign-off's modes hold it constant, so
       the flow's 10 ns budget is stricter than any use and only the flow
       times it. Repair meets it by resizing, as it met release 1.2's
       (0.021 ns after repair).
     - Clock tree run: every SCE path met after repair, worst 0.175 ns at
       ``u_conv/u_engine_gate``. Scan shift simulation on the final
       netlists, not yet run on the new RTL.

Findings on release 1.4
=======================

A reading of the GDS of both levels as built from commit 1acb504 (release
1.4's layout), with the kit's full rule set in areas cut out of the top and
with a stricter antenna count, found two faults that sign-off does not show: its DRC leaves the kit's extra rules out on a design of this
size, and its antenna check reads the kit's deck, which gives a gate the
diode limit wherever a diode lies on its net. Both were fixed in the flow
(RL-1, RL-2). The eighth and ninth rebuilds of that flow found two more
(RL-3, fixed; RL-4, open).

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 27 27

   * - id
     - severity
     - finding
     - fix
     - test or run
   * - RL-1
     - serious
     - An SRAM input of the partition, bank 0 ``A_ADDR[9]``, read a
       cumulative ratio of 222 on Metal4 against 200 when a diode counts
       only from the metal that joins it (217.74 in the seventh rebuild's
       stricter probe of the same layout). The only diffusion on the net was
       its driver's drain, which a Metal5 hop joined above a long Metal2
       approach, and the macro's own metal behind the pin added to the
       ratio. The router's check sees neither the gate area nor the metal
       inside a hardened block, and the flow's diodes guarded only the
       partitions' pins at the top.
     - Both levels place a diode beside each input pin of every hardened
       block (the SRAMs, and at the top the partitions) and beside each gate
       that a block output drives, before global routing; each level's ECO
       gives every such pin that its last repair left without one a diode of
       its own and stops if one is left after routing
       (``flow/common/block_diodes.tcl``).
     - Run record Eighth rebuild: the stricter probe
       (``scripts/strict_antenna.py``) marks no gate in the partition's final
       GDS, and at the top two scan flops' D pins on partition outputs
       (279.12 and 315.51), whose diodes stood 15 um from the pin. Since
       commit 0194706 each level's ECO moves a gate's diode against the
       gate's edge nearer to the pin; run record Ninth rebuild: the probe
       marks no gate in the partition and neither D pin at the top, but
       one buffer input beside a partition input pin (RL-4, open).
   * - RL-2
     - serious
     - The top's GDS broke the kit's Metal1 to Metal5 filler rules (width
       under 1 um and over 5 um, space under 0.42 um) along the partitions'
       west and east edges. The top's density fill sees a partition only
       through its abstract, whose obstructions start 4.175 um inside those
       edges, and it filled those strips over and beside the partition's own
       fill.
     - The top takes out each of its fill shapes on Metal1 to TopMetal1
       within 1 um of a partition's outline before the final database is
       written (``flow/common/fill_trim.tcl``). TopMetal2, which the
       partitions leave to the top, keeps its fill.
     - Run record Eighth rebuild: the kit's main and extra rules in 30 um
       strips along every partition edge of the top's final GDS
       (``scripts/drc_windows.py``) mark no filler rule away from the
       cuts; the trim took out 7,494 fill shapes. Run record Ninth
       rebuild: the same strips of its top GDS mark no filler
       rule away from the cuts either, and its sign-off DRC passes every
       density rule.
   * - RL-3
     - serious
     - The eighth rebuild's partition ended SIGNOFF FAIL on six SRAM inputs
       over their 0.5952 ns slew limit (worst bank 2 ``A_BIST_DIN[60]`` and
       ``[61]`` at 0.6886 ns). The ECO repairs the SRAM inputs on its
       global-route estimate after routing every net again, and the estimate
       leaves out the coupling to neighbouring wires: that net's
       ``sg13g2_buf_1``, 243 um away, read 0.377 ns on a fresh global route
       and 0.69 ns in the extraction, where 45 of the net's 66.3 fF
       were coupling.
     - Each repair of the ECO gives every SRAM input whose driver stands
       100 um or more away a driver of strength 4 at least, and on the
       global-route estimate repairs the SRAM inputs to 0.3 ns
       (``flow/common/eco.tcl``, commits edef84c and f707ddb).
     - Run record Ninth rebuild: the partition ends SIGNOFF PASS; its worst
       SRAM input slew is 0.5349 ns.
   * - RL-4
     - serious
     - A gate on a net that also reaches a hardened block's input has no
       diode of its own: the block input's diode stands by the block pin,
       and the router's antenna check counts it for the whole net. In the
       ninth rebuild's top the stricter probe reads 395.82 from Metal2 on
       the input of ``max_cap11807`` (``sg13g2_buf_1``), 14 um from the diode
       of ``u_part3/bist_addr[2]`` on the same net. 404 of the 431 gates on
       such nets at the top, and 61 of 93 in the partition, stand more than
       10 um from every diode on their net.
     - Not fixed. The fix that follows is a diode beside each gate of such a
       net too, as for the gates that a block output drives.
     - Run record Ninth rebuild, section The stricter antenna probe on the
       top. Sign-off's antenna check passes the net.

Status
======

All twelve bench runs pass on the RTL at 5 taps in the sign-off bench check
that CI runs, and the figures quoted in the tables are from those runs. The
run record Deposit rate: dispatch gated by idle gives the rates before and
after the fix that brought them to one event per cycle. The rows that also
name a gate-level run, a sign-off check on final netlists or IR at the final
layout are covered by the sixth rebuild and by the release 1.0 build, in each
of which both levels ended SIGNOFF PASS with the gate-level runs, and the
project's scan shift, four-state and BIST simulations passed on the final
netlists. PM-1 and PM-2 rest on the project's own power and drop scripts,
run first on the release 1.1 build (run record Power of every mode) and then
as part of the release 1.2 build's ``make signoff`` run, which read the same
figures (run record Release 1.2). Their figures now come from the same
scripts with each SRAM's accesses counted, run by their own targets on a
copy of the release 1.2 build (run record SRAM access energy counted from
the runs).

The mutant check of both builds caught 28 of 30 mutants in the general draw
of the top and 29 of 30 in the partition, against 85% needed, and 14 of 20
and 19 of 20 in the control draw, against 70%. With the stronger cases of
run record Mutant survivors the top's figures are 29 of 30 and 16 of 20. A known weakness of that
check is Verilator's handling of a wide variable-base part-select as Yosys
writes it (a select wider than its source, with a negative base). Verilator
takes the base modulo the source width, so a variable-base part-select write
in future RTL can break the mutant bench while the RTL bench and the
gate-level runs stay green. The deposition logic writes its lane through the
SRAM bit mask and has no such select.
