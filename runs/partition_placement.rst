===========================
Partition placement
===========================

``dep_partition`` at 5 taps (RTL of commit 8c82730, flow of commit 5de2472), through global route after
placement, with four threads.

.. image:: img/dep_partition_placed.png
   :width: 600

Banks 0 and 1 lie along the north edge in R0 and banks 2 and 3 in the south corners in MX, with the logic band
between them. All 153 pins sit in the 40 um port channel between banks 2 and 3 on Metal2 and Metal4, grouped by
interface from west to east (``cfg_``, clock, reset, test and scan, ``bin_``, ``ctl_``, ``psum_``, ``bist_``).
Rows are cut and hard blockages placed over the bank halos, the channel and the gap between the north banks, which
the placer had filled with cells in an earlier run.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cells at the floorplan, after scan
     - 36,606; 462,732 um2
   * - cells after placement
     - 39,388 (+2,786 repair buffers), 484,042 um2, plus 620 spare cells in 62 groups
   * - die / core
     - 1618.56 x 1179.36 um / 1608.96 x 1171.80 um
   * - utilization at the floorplan
     - 55.78% (58.7% after placement, spares and buffers)
   * - aspect
     - 1.372:1
   * - setup at placement (slow, ideal clocks)
     - WNS 0.00 ns, TNS 0.00 ns, worst slack +0.36 ns (-0.68 ns before repair on an earlier netlist)
   * - global route on the placed design
     - 0 overflow
   * - after the clock tree and repair
     - WNS 0, hold +0.01 ns, 137 hold buffers, skew about 1.6 ns
   * - static IR estimate (79.5 mW, default activity)
     - VDD 0.22%, VSS 0.28% (partition share 0.6%)
   * - scan chains
     - 4 x 642 flops, stitched by location

Global route decided the layer adjustments. The closing notes' 0.65 on Metal2 gave 4,774 overflows, because the
port channel is short of tracks, so Metal2 and Metal4 keep their full capacity:

.. list-table::
   :header-rows: 1

   * - Metal2 adjustment
     - overflow
   * - 0.65
     - 4,774
   * - 0.3
     - 1,155
   * - 0.15
     - 381
   * - 0.0
     - 0

The first grid (11 um TopMetal1 straps every 50 um) gave an estimated 1.14% drop on VDD. Straps of 5.5 um every
25 um (21.7% of TopMetal1 for VDD and 22.1% for VSS, above the 20% the top's budget needs) gave the figures above.

The longest path before repair ran from the backprojection's rotation register through 12 levels and the bank
mode multiplexer to ``A_REN`` (10.3 ns). Repair fixed it. Open: the clock tree's skew of about 1.6 ns across the
gated branches, which sign-off's port-register check will not accept; the port channel holds 153 pins in 158 slots.
Not run in this record: detailed routing, fill and antenna repair.
