==================================
Own checks against bad inputs
==================================

Every check the project writes was run once on a deliberately broken input, in a scratch copy under build/ and
never in the repository, to show that it fails. The results were read from each check's exit code and message.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - placed checks (``make dep_partition-placed-check``), unconstrained endpoint
     - ``psum_*`` output delays deleted from the partition SDC
     - 27 unconstrained endpoints, target stops
   * - placed checks, constraint matching nothing
     - ``ctl_idle`` mistyped as ``ctl_idel``; a bus pattern ``psum_dta[*]``
     - STA-0366 turned into a failure; OpenSTA stops on the pattern, which also fails
   * - placed checks, illegal macro
     - bank 3 moved 60 um west with overlap allowed
     - overlap reported, target stops (``place_macro`` refuses it without the override, MPL-0041)
   * - placed checks, unconnected supply
     - the banks' ``VDDARRAY!`` connection removed
     - 4 supply pins unconnected, target stops
   * - ``scripts/check_floorplan.py``
     - bank 2 turned to R0 in a copy of the placed database
     - orientation miss printed, exit 1
   * - ``scripts/check_floorplan.py``, frozen outline
     - the first clock-gated partition's floorplan (310 rows) held to a configuration copy whose frozen height is
       1,175.58 um, the 309-row die
     - ``MISS  die 1618.56 x 1179.36 um at the origin, the frozen outline 1618.56 x 1175.58 um``, exit 1
   * - partition floorplan step (``flow/dep_partition/size.tcl``), frozen outline
     - the first clock-gated netlist with ``PARTITION_UTILIZATION=55``; with ``PARTITION_DIE_HEIGHT=1180.00``;
       with ``PARTITION_CHANNEL=60``
     - FLW-0905, ``cells of 459421 um2 fill 55.38% of the frozen outline's free core area, above 55%``;
       FLW-0904, ``the frozen die height 1180.00 um leaves no whole number of 3.78 um rows``; FLW-0903,
       ``banks and channel give a die 1638.72 um wide, the frozen outline 1618.56 um``; make stops each time
   * - ``scripts/signoff`` scan shift
     - first flop of chain 2 with SCE tied to 0; chain 1 given one flop short
     - 0 of 256 bits (all X); 121 of 256 bits; exit 1 each
   * - ``scripts/signoff`` four-state reset check
     - ``ctl_idle_q`` without its reset in a synthesized partition
     - ``ctl_idle`` X in 3,000 samples, exit 1
   * - ``scripts/signoff`` BIST on netlists
     - bank 1 fail flag tied to 0 in a synthesized partition
     - BIST_FAIL 0 where 0x200 is due, exit 1
   * - ``scripts/signoff`` flat timing
     - SDC copy with a 6 ns core period
     - setup WNS -2.786 ns, exit 1
   * - ``scripts/signoff`` targets
     - pin moved 100 um west, a spare group deleted, ``u_part1`` shifted 30 um, another run's floorplan,
       IR figures of 0.55% + 1.12%
     - each check fails (channel reads 69.84 um; utilization 59.16%; IR sum over 1.6%)
   * - ``scripts/signoff`` scan shift, nets with two drivers
     - top netlist written from run cts2, where the forwarded-clock net kept the name ``axil_aclk`` and the
       written ``assign`` joined it to the port
     - ``axil_aclk_port`` driven by the port buffer and by ``u_cfg_gate``; chain 16 gives 0 of 256 bits (all X);
       exit 1
   * - ``scripts/signoff`` scan shift, cell without a model
     - one ``sg13g2_xnor2_1`` of the run2 partition renamed to ``sg13g2_xnor9_1``
     - ``not: sg13g2_xnor9_1``; the simulation does not compile; exit 1
   * - ``scripts/signoff`` BIST on netlists, stalled master
     - final top of run top3, whose ``axil_aclk`` has the same loop
     - no ID read, ``BENCH FAIL`` from the watchdog after 1 ms of simulation, BIST_FAIL not read; exit 1
   * - ``scripts/signoff`` flat timing, port net with two drivers
     - the cts2 netlist above
     - ``axil_aclk (2)``, the session stops before the SPEF; without this check the session ran for more than
       50 minutes without a result
   * - ``scripts/signoff`` flat timing, SPEF against the netlist
     - the run2 partition's ``6_final.v`` (antenna diodes left out) with the SPEF extracted from its database
     - 2,200 SPEF nodes not found, 96 driver and load pins partly annotated; exit 1
   * - ``scripts/signoff`` flat timing, parasitics of every loaded net
     - top SPEF cut after 3,000 of its 28,290 nets; also the partition SPEF read before the top's (the order
       the script used to have)
     - 24,632 drivers without parasitics; 1,545 driver and load pins of boundary nets partly annotated; exit 1 each
   * - ``make signoff-flat-sta``, time-out
     - ``FLAT_TIMEOUT=20``
     - ``sta exited with 124``, make stops
   * - ``scripts/signoff`` targets, IR reports
     - the partition's sign-off report given as the top's; a top report whose database digest differs; a top
       figure of 1.55%
     - each fails (run of ``dep_partition``, not ``chofu_dep``; database changed since the run; sum 1.624%)
   * - ``scripts/signoff`` targets, spare-cell ties (since the fourth rebuild, which put a spare to use)
     - the fourth rebuild's top (``spare1``, where ``spare_32_6`` drives a net after the spare-cell ECO) with
       the input of the free spare ``spare_33_6`` disconnected
     - fails (``not: spare_33_6/A``); the same top unchanged passes with ``spare_32_6`` counted as in use
   * - ``make chofu_dep-edge-diodes`` (partition-edge pins without a diode of their own; since the eighth rebuild
       ``make chofu_dep-block-diodes``, below)
     - the sixth rebuild's final top (variant ``spare``), written before the ECO's diode step existed
     - 11 pins listed, among them ``fanout12258/A`` on ``g_link[3].u_link.psum_valid``; exit 1 (make exits 2).
       The same build's database before its ECO (``5_route_pre_eco.odb``) passes with 670 pins guarded
   * - ``make dep_partition-block-diodes`` and ``make chofu_dep-block-diodes`` (hardened-block pins without a
       diode of their own; the partition-edge check widened to every hardened block)
     - the eighth rebuild's partition clock tree database (``4_cts.odb``), written before the diode step
     - 1,392 pins listed (every SRAM input and every gate that an SRAM output drives); exit 1 (make exits 2). The
       same build's final database passes with 1,392 pins guarded
   * - ``scripts/strict_antenna.py`` (the stricter antenna probe)
     - a gate drawn with a 200 um Metal1 wire (32 um2 on 0.13 um2 of gate), and a GDS that does not exist
     - ``246.48 (over the limit from Ant.b_Metal1)``, exit 1; exit 2 for the missing GDS; the same gate with
       20 um of wire passes; kept as tests in ``scripts/tests/test_strict_antenna.py``
   * - ``scripts/drc_windows.py`` (the kit's main and extra rules in strips cut out of a GDS)
     - one strip of the kit's SRAM with a Metal1 fill shape 0.5 um wide drawn inside it, away from the cuts,
       and a cell name that the GDS does not hold
     - ``FINDING: M1Fil.a1: 1``, exit 1; the name fails; the clean strip passes; kept as tests in
       ``scripts/tests/test_drc_windows.py``
   * - ``scripts/handoff_manifest.py`` (hand-off views)
     - a hard-linked copy of the top's hand-off folder from the sixth rebuild with ``chofu_dep_typ.spef``
       removed, ``chofu_dep_bist.sdc`` emptied and the TopMetal2 rectangles of the LEF's ``VDD`` pin deleted
     - 3 of 13 views fail (missing, empty, no supply pin ``VDD``), no MANIFEST; exit 1
   * - ``scripts/handoff_manifest.py``, Liberty arcs (an arc related to its own pin, a signal pin without an
       arc)
     - release 1.2's top hand-off views, and the check's own tests (``make scripts-test``)
     - 3 of 13 views fail (the two ``axil_aclk`` arcs related to itself and 112 AXI4-Lite pins without an arc
       in each Liberty view), no MANIFEST; exit 1; every bad test input fails (:doc:`handoff_axil_arcs`)
   * - ``scripts/lef_supply_access.py`` (a chip feed reaches every TopMetal2 supply pin), also run by
       ``scripts/handoff_manifest.py`` at the top
     - release 1.0's hand-off abstract (taps inside the outline, TopMetal2 obstructed from y = 6.28 um); the
       new abstract with its TopMetal2 obstruction put back over the whole outline; and the check's own tests
       (``make scripts-test``): a pin inside the outline, an obstruction over a pin, an obstruction within
       2 um of a feed, another net's pin in a feed, no TopMetal2 obstruction, channels wider than 4 um and an
       unparsed line
     - 0 of 12 pins on release 1.0's abstract (each "does not touch the outline", obstructed, and the VDD
       feeds meet a VSS pin), and TopMetal2 left open at (280.4, 3.14) um; 0 of 12 on the closed abstract;
       every bad test input exits 1. The manifest then writes no MANIFEST
   * - access channels of the abstract (``flow/common/handoff.tcl``, step ``abstract``)
     - release 1.0's final top with the new supply entry and its TopMetal2 fill made again by the flow's
       density fill (7,120 shapes), written with a 5 um channel
     - FLW-0994, a fill shape at (2,868.90, 2,921.18) um in the channel of a VDD pin; exit 2. The same
       database with the 4 um channel passes
   * - model tests (``make model-test``)
     - 37 broken copies of the model, one fault each
     - every copy fails its target tests; every test fails at least once
   * - ``scripts/signoff`` power of every mode (``make signoff-power``)
     - the top's sign-off folder given as ``build/signoff/none``, so its slow SPEF is missing
     - ``FAIL  chofu_dep: SPEF build/signoff/none/parasitics/slow_1p08V_125C.spef not found``, ``0 passed, 1
       failed``, exit 1; kept as a test in ``scripts/tests/test_power_modes.py``, with windows that never open
       or never close, a missing figure and unreadable reports
   * - bench
     - 11 faults in copies of the RTL (DR-1 sign, forwarding off, saturation off, wstrb ignored, early
       ``img_tlast``, DR-2 range check off, backprojection not waiting for readout, no SLVERR during a pass,
       no convolution clamp, FIFO pointers not cleared on either side)
     - every fault fails a run
   * - ``tests/lockstep/lockstep.sh`` (partition pins, run record Mutant survivors of release 1.0)
     - six copies of the RTL in ``/tmp``, one fault each (top mutant 23 in ``u_part1``; ``psum_valid`` one cycle
       early in ``u_part2`` and in all four; the first partial sum dropped; extra partial sums after the pass;
       ``ctl_bp_start`` two cycles long), and the top flattened by the mutant check
     - every copy fails every run, each with the check it was made for; the flattened top shows 0
       partitions and the script exits 1
   * - ``scripts/signoff`` feed currents (``make signoff-feeds``)
     - segment files in which a north feed's wire ends short of the cut, with a header of the wrong kind, a
       power that the feeds do not add up to, and no sign-off report
     - ``FAIL  VDD feed at x 50.0 (north): 0 segments``, ``unexpected header``, ``the feeds carry 108.0 mA``,
       ``report.json not found``; exit 1 each; kept as tests in ``scripts/tests/test_feed_currents.py``
   * - ``scripts/signoff`` static drop of one mode (``make signoff-ir-mode``)
     - the BIST power table of release 1.1 with one made-up cell added at the top and one in ``u_part0``
     - ``FAIL  chofu_dep VDD: 31195 of 31196 instances of the table found in the database`` and the same for
       each level and rail, ``12 passed, 4 failed``, exit 1; bad tables and voltage files kept as tests in
       ``scripts/tests/test_ir_mode.py``
   * - ``scripts/signoff`` SRAM access counts (``make signoff-power``, run record SRAM access energy counted from
       the runs)
     - count lines with a negative count, a field missing, another bench's names, one SRAM twice or none at all;
       counts against a SAIF whose clock toggles, WEN duty or MEN duty disagree, one with a pin missing, and an
       unsettled edge; a second session that read the kit's Liberty, moved the clock group or lowered the total
       more than its SRAM rows; a bench macro whose enable moves 10 ps after the edge
     - each fails its mode with the reason, kept as tests in ``scripts/tests/test_sram_access.py`` and
       ``test_power_modes.py``; the bench flags all 30 edges of the racing enable. On the real runs a first
       tolerance of 0.01 mW on the total failed backprojection (``the total falls by 85.109 mW, the SRAMs' rows
       by 85.120 mW``, ``31 passed, 4 failed``, exit 1), since OpenSTA's total row differs from the sum of its
       groups

The SDC guard that looks for exactly one ``GCLK`` pin under ``u_cfg_gate`` and the floorplan's guard against a
spine macro in front of a partition's pin window were also seen to stop on a bad input (tables moved to
x = 600 um).
