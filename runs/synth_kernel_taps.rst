=====================================
Trial synthesis and the kernel length
=====================================

The plan sets ``KERNEL_TAPS`` (odd, 5 to 11) after the first synthesis to the value whose cell count comes
nearest 17,000 cells per partition. We synthesized ``dep_partition`` with the ORFS Yosys script (slang front
end, slow Liberty, SRAMs as macros, 10 ns, ABC's buffers removed from the count) at every allowed length.
The 5 and 7 tap rows are from the RTL of commit 8c82730; the 9 and 11 tap rows from the version just before it,
which differed only in the decode of the backprojection's row-end flag (-405 and -22 cells at 5 and 7 taps).

.. list-table::
   :header-rows: 1

   * - KERNEL_TAPS
     - cells without buffers
     - flops
     - cell area without buffers (um2)
   * - 5
     - 25,954
     - 2,520
     - about 379,000
   * - 7
     - 30,731
     - 2,780
     - about 438,000
   * - 9
     - 35,683
     - 2,980
     - about 500,000
   * - 11
     - 39,940
     - 3,178
     - about 552,000

Each 16 x 17 multiplier of the pre-added convolution costs about 1,600 cells, and each extra pair of taps adds
two of them per output. No length comes near 17,000, so we took 5 taps, the nearest. The partition is about
9,000 cells (53%) over the plan's estimate at that length. We neither padded nor cut the function to meet it.

With the flow's own synthesis (``SYNTH_ARGS = -noabc``, hierarchical) and scan replacement the 5-tap partition
has 36,606 cells and 462,732 um2 at the floorplan, of which 2,569 are scan flops, 8 clock gates and 2,183 tie
cells (every IHP flop has a reset pin, and a flop without a reset gets its own tie). The outline follows from
56% of that area with the width set by the banks:

- width 2 x 784.48 um banks + 40 um port channel + halos = 1618.56 um (die)
- height 1179.36 um (die), core 1608.96 x 1171.80 um
- utilization 55.78% at the floorplan, aspect 1.372:1, within 1.6:1

The top was synthesized alone, with the partitions and SRAMs as black boxes: 16,933 logic cells with array
multipliers (15,535 with Booth encoding), 3,315 flops and 38 clock gates, against the plan's 15,000. Most of it is
the event arithmetic's ten multipliers.

Not run: a synthesis with ABC's full script on ``dep_conv`` (Yosys's generic ``abc -fast`` had not finished after
16 minutes on it, which is why the flow uses ``-noabc``), so the cell counts of the two scripts were not compared.
