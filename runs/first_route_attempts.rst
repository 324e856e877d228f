===========================================
First clock-tree and routing attempts
===========================================

Both levels were taken past placement for the first time: the partition's run ``run1`` with the flow of commit
5de2472, and the top's run ``cts1`` with the top's flow as it stood just before commit f478a1b, whose floorplan
moves one image buffer east of the east pin window because of this run's congestion below the side-by-side
buffers. Neither reached a routed, clean database in this
round. The figures below were read from the ORFS logs and reports of these runs.

Partition, ``run1`` (5 taps, eight threads)
===========================================

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - clock tree
     - 137 hold buffers (208 hold endpoints); the tree step's own report shows WNS -1.65 ns, taken before the
       post-tree script re-reads the SDC and repairs
   * - global route
     - 0 overflow (26.3% of the resources used), 2,073,823 um of wire, setup WNS 0.00 ns, TNS 0.00 ns
   * - detailed route
     - 4 violations left after 1 h 21 min, all Metal2 spacing between ``cfg_rdata[31]`` and ``clk`` at the
       south edge, in the port channel
   * - antenna repair
     - 8 antenna violations found after routing; the diodes could not be legalized (DPL-0036), and the stage
       stopped

The 4 markers sit where the two pins leave the die edge in the crowded channel (153 pins in 158 slots), and the
diodes failed because the channel's rows are cut and the band next to it is full. The second run (``run2``), with a
larger hold margin and the routing hooks of commit f478a1b, fixed both; it has a record of its own.

Top, ``cts1``
=============

.. image:: img/chofu_dep_cts1_placed.png
   :width: 700

The top was placed against abstract and timing views written from the partition's clock-tree database, one corner
a session, and its tree built against the partitions' clock latency from those views.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - clock tree
     - 654 hold buffers (584 hold endpoints); the tree step's report shows WNS -1.71 ns, TNS -15.36 ns
   * - global route
     - 7 overflows (2 horizontal at most on one edge), 4,154,464 um of wire
   * - worst setup skew pair at global route
     - 8.33 ns, from a spine register of ``g_link[3]`` (source latency 9.78 ns) to ``u_part3/clk`` (1.72 ns)
   * - reset bounds at global route
     - ``set_max_delay`` on the reset paths missed by 0.14 ns at the drop and frame counters

In ``cts1`` nets detoured by millimetres around the spine (one net carried 0.94 pF), and with each corner timed
in its own session setup read -11.83 ns (TNS -849.7 ns) and hold -4.62 ns at global route. Lighter layer
adjustments and removing the non-default rules from 126 clock nets (their wide wires used 200 tracks at the
south-east pin window) did not clear the 7 overflows. The cause was the floorplan: the two image buffers side by
side filled the spine between the two pin windows and left about 16 um at each window.

Top, ``cts2``
=============

.. image:: img/chofu_dep_cts2_placed.png
   :width: 700

The floorplan of commit f478a1b puts image buffer 0 in the die's middle and image buffer 1 40 um east of the east
pin window, beside the readout. This departs from the plan's first floorplan, which put both buffers in the
middle, for the congestion reason above. Cells outside the spine went from 2,709 to 0 (the die's halves beside the
spine are blocked and their rows removed), every cell is within 92.8 um of a spare group after repair, 688 diodes
stand beside the partition pins, and the tree builder balanced ``clk`` against the partitions' internal latency
from their views (1.88 to 2.39 ns slow) with about 175 delay buffers.

.. list-table::
   :header-rows: 1

   * - item
     - cts1, global route
     - cts2, global route
   * - die
     - 3448.80 x 2967.30 um
     - 3448.80 x 2967.30 um
   * - top cells / area
     - 30,742 / 511,425 um2
     - 29,276 / 492,483 um2
   * - overflow
     - 7
     - 0
   * - wire
     - 4.15 m
     - 2.64 m
   * - setup WNS / TNS, slow
     - -11.83 / -849.7 ns
     - -0.29 / -2.98 ns
   * - hold WNS / TNS, fast
     - -4.62 / -250.4 ns
     - -0.28 / -8.56 ns

``cts2``'s global route was run by a script of its own with congestion allowed and without the flow's repair at
that stage, since the flow's incremental routing had stalled on the old floorplan (GRT-0116). Its detailed route
was cut at five iterations, with 124 violations left (95 shorts, 29 spacing), and antenna repair after routing was
skipped (the router's check finds 128 net violations). Not run on the top: the flow's own global route with repair
on the new floorplan, a full detailed route, fill, GDS, IR on the new die, and any sign-off check past ``--early``.
With both corners loaded in one session, ``cfg_clk`` and ``axil_aclk`` took latency from the other corner (about
1.3 ns off), so the flow repairs no hold between ``cfg_clk`` and the other clocks; those paths are left to the
per-corner checks. The partition views from its clock-tree stage may differ from a routed partition's by tens of
picoseconds.
