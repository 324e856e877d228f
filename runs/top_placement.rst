=====================
Top-level placement
=====================

``chofu_dep`` (RTL of commit 2f8a547) through detailed placement, against abstract and timing views written from
the placed 7-tap partition of that time (1618.56 x 1251.18 um; the 5-tap partition is 72 um lower). The clock
tree was not built: views from a placed partition carry 12.3 ns of internal clock latency, since it has no tree
yet, and balancing the top against that inserted hundreds of delay buffers and stopped repair (RSZ-0060). The tree
waits for views from the partition's clock-tree stage.

.. image:: img/chofu_dep_placed_cells.png
   :width: 700

The partitions stand 2x2 around the east-west spine, ``u_part0`` north-west and ``u_part1`` north-east in R0,
``u_part2`` and ``u_part3`` in MX below, each with its port channel facing the spine. The crystal tables sit at
the west end of the spine and the image buffers in the middle, each about 16 um clear of the partitions' pin
windows. Event and AXI4-Lite ports are on the west edge and the image stream on the east.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 3448.80 x 3110.94 um
   * - spine height
     - 525.42 um
   * - channel between west and east partitions
     - 39.84 um, blocked for cells
   * - top cells
     - 28,175, 443,575 um2
   * - top scan chains 16 / 17 / 18 / 19
     - 929 / 930 / 930 / 527 flops (19 is the evt_clk domain)
   * - spare-cell groups
     - 123
   * - setup after placement (ideal clocks)
     - WNS 0, worst slack +0.44 ns
   * - hold before the clock tree
     - -1.47 ns at a partition output
   * - static IR estimate (199 mW, activity 0.1)
     - VDD 0.30%, VSS 0.25% (top share 1.0%)

The supply pins first sat on the edge straps of TopMetal2, which reach the grid only through the margins' and the
channel's TopMetal1; that gave 1.39% on VDD and 1.59% on VSS. They now sit on the outermost TopMetal2 straps that
cross the partitions, and the analysis counts the partitions' TopMetal1 pins as conductors.

Open: some cells spill into the west margin beside the spine; 11 repair buffers added after the spare-cell step
lie more than 100 um (up to 375 um) from a spare group; OpenSTA reports infinite power with a generated clock on
the clock gate's output, so the IR estimate used plain clocks.
