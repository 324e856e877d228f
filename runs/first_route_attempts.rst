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
diodes failed because the channel's rows are cut and the band next to it is full. A second run (``run2``) with a
larger hold margin and the routing hooks of commit f478a1b was in detailed routing when this record was written;
it has no result yet.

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

The skew figure shows that the top's tree and the partitions' latency are not balanced yet. Not run: detailed
routing of the top, fill, GDS, and any sign-off check past ``--early``.
