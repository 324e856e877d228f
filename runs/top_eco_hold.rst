=====================================================================
Top ECO: the crystal tables' hold, the estimate's wires, DRC markers
=====================================================================

Run ``top8`` repeated the top's ECO on the routed database of the clean rebuild (``5_route_pre_eco.odb``, the
flow's routed top before its ECO, :doc:`make_signoff`), with the partition of the same rebuild, to find why the
hold misses on the crystal tables survived every ECO and why setup read worse after each reroute. Its ECO
script is the one of commit 0cec311. The machine that ran top8 was replaced before its third pass had been
read and before anything of it was committed; its databases are lost, and the figures below are those read
from its reports while it ran. None of them is a sign-off figure.

Hold between ``cfg_clk`` and the crystal tables
===============================================

Sign-off read hold -0.754 ns at slow and -0.412 ns at fast from ``u_axil_slave.req_wdata`` (on ``cfg_clk``)
to the crystal tables' ``A_DIN`` (on ``clk``), where the ECO's fast pass had read -0.038 ns. The cause was the
constraints that the passes loaded: each pass read the tree stage's ``5_route.sdc``, which carries the
``set_false_path -hold`` between ``cfg_clk`` and ``clk``/``axil_aclk`` that the flow writes for its
two-corner sessions (``repair_exceptions.tcl``), and a one-corner pass therefore neither timed nor repaired
those paths: the -0.038 ns it read was the worst of the paths it did time.

Since commit 0cec311 a one-corner pass loads the database with the flow's constraints alone (a generated
``eco<N>.sdc`` that sources ``FLOW_SDC``), and only the two-corner pass reads the tree stage's file. In top8:

.. list-table::
   :header-rows: 1

   * - pass
     - corners
     - hold before
     - hold after
     - hold cells
   * - 1
     - slow
     - -0.647 ns
     - +0.061 ns
     - 130
   * - 2
     - fast
     - (not kept)
     - +0.061 ns
     - (not kept)
   * - 3, first try, routed and extracted
     - both
     - -
     - +0.12 ns slow, +0.055 ns fast
     - -

So the crystal-table paths are repaired once the passes see them. Setup after that third pass read -0.949 ns
at slow in the ECO's own extraction, worse than the rebuild's -0.607 ns: see the next part.

The same commit gives the ECO three other repairs, each for a miss of the rebuild's sign-off:

- a clock buffer with more than eight loads (``clkbuf_0_u_evt_lookup.capture_clk``, 16) gets a twin on its
  input net that takes the loads east of the median;
- a register whose clock pin lies 500 um or more from its driving buffer (``ECO_CLOCK_REACH``, top only) gets
  an ``sg13g2_buf_8`` halfway: ``u_clk_reset.cfg_phase_q`` at 819 um (sign-off clock slew 150.78 ps against
  150) and ``s4_cos_my_hi_q[7]`` at 566 um;
- the top's nets are repaired against 270 fF (``ECO_MAX_CAPACITANCE``), 10% below sign-off's 300 fF, which
  the cells' Liberty does not set;

and the top's spare-cell coverage script runs after the repairs. The partition's single two-corner pass sets
none of the top's variables; its path through the script is the same as before but for the clock-buffer
twin, which finds no clock buffer over eight loads there (the partition's sign-off fanout check passed). The
partition's ECO was not run again with this script in top8; the second rebuild (:doc:`make_signoff_2`) ran
it, and the partition came out as before to the last digit.

Setup and the wire estimate
===========================

The setup misses are ``u_evt_arith``'s stage-3 to stage-4 products. In the rebuild's routed top that unit
spreads from x 600 to 2400 um along the spine, across the middle image buffer: stage-3 registers near
x 1050 um, stage-4 registers split between 1100 to 1300 um and 1800 to 2300 um, stage 5 near 2150 um, with the
pipeline's stall and enable trees of ``buf_1`` cells between them. The repair at global route sees these nets
as faster than they are after extraction.

To measure how much, the capacitance per micron of each routing layer was fitted over 2,909 nets of top8's
third-pass routed database against its extracted SPEF (nominal corner, least squares on each net's wire
length by layer, R squared 0.97):

.. list-table::
   :header-rows: 1

   * - layer
     - extracted (fF/um)
     - platform estimate (fF/um)
   * - Metal2
     - 0.157
     - 0.169
   * - Metal3
     - 0.1905
     - 0.183
   * - Metal4
     - 0.1624
     - 0.166
   * - Metal5
     - 0.2036
     - 0.0857

The platform's Metal5 value is 2.4 times below the extraction, and the estimate has no corner scaling, where
sign-off's slow extraction is 1.12 times the nominal. Long spine nets, which run on Metal5, read about 1.7
times too light at slow. Since commit 2736c52 the top's estimates take the fitted values per corner
(``flow/chofu_dep/layer_rc.tcl``: slow 1.12, fast 0.88 of the fit; resistance stays the platform's), in every
stage from placement on. A third pass of top8 with that file loaded was started and was lost with the machine
before it ended; the second rebuild (:doc:`make_signoff_2`) is the first whole run with it, and its top
met setup by +0.50 ns in the ECO's extraction.

Incremental ECO on a routed database: what failed
=================================================

A lighter ECO, which would keep the routed wires and route only the touched nets, was tried in top8 and is
not in the flow:

- ``global_route -start_incremental``/``-end_incremental`` in a new session (the database read from disk)
  routed every net again (251,000 guides, over 20 minutes in maze routing), and the detailed router then
  started from 250,000 violations;
- the detailed router misread the kept wires of 1,568 of 28,651 top nets, which have point extensions
  (DRT-1010, non-orthogonal), as faults;
- locking the unchanged cells for detailed placement stopped it (DPL-0036).

The ECO therefore keeps its three passes with a full reroute in the last.

DRC markers at the partitions' pins
===================================

The rebuild's top DRC found five minimum-area markers (one M3.d, four M4.d), one at each partition's pin edge.
Sign-off's top DRC reads a GDS in which each partition keeps only the shapes near the top's own. At such a
point the partition's DEF has a minimum-area patch (for one, ``Metal4 ( 789600 3360 ) RECT ( -100 -570 100
0 )``) that overlaps the partition's Via3 and Via4 pads, and in the cut-down GDS the patch stands without
those pads. In the merged GDS the Metal4 shape there has 0.1459 um2, over the 0.144 um2 that M4.d asks.

This is a fault of the tool's cut-down view, not of the layout: it stands in ``signoff/pending`` as a
``tool:`` row, and the project's ``drc_clips.py`` (``make signoff-drc-clips``) stands in for it. For each
marker of sign-off's top DRC it cuts a flat clip of the real merged GDS around the marker and runs the kit's
main deck (``sg13g2_maximal.drc``) on it; a marker passes when the deck finds no marker of its rule there. In
top8's session it read, on sign-off's cut-down GDS (the bad input), 0 passed and 5 failed, and on the merged
``6_final.gds``, 5 passed and 0 failed, in about 24 s. Its limits: it judges only the markers sign-off found,
ignores markers on a clip's border, and knows a GDS only by its top cell's name.

Fence for the arithmetic unit
=============================

A placement run of the top (``top9``) with an inclusive region around ``u_evt_arith``'s 1,275 registers
(x 700 to 1320 um, y 1230 to 1740 um, the gap west of the middle image buffer) stopped in global placement
with GPL-0304 (the placer diverged). The fence was not tried again; a region that takes the unit's logic as
well as its registers, or a floorplan that leaves the unit one gap of the spine, is the next step for setup.

Not run
=======

Top8's final stage, sign-off and own scripts, and its third pass with the fitted wire values: the machine
was replaced first.
