===========================
Chofu-DEP integration notes
===========================

Chofu-DEP is delivered as one hardened block, ``chofu_dep``, with its four
partitions already placed inside it. These notes list what the chip around
it must provide and what software must do. Ports, registers and their timing
are in the Chofu-DEP ports and registers document, and the reasons behind
the rules below are in the Chofu-DEP specification.

Placement and pins
==================

- The event stream, AXI4-Lite, clocks, resets and test ports are on the west
  edge, the image stream on the east edge. The coincidence processor may sit
  across the die, which the 5.6 ns event budget allows for.
- The outline follows from the partition outline and the spine
  (specification, section Floorplan). The top placed so far measures
  3,448.80 x 3,110.94 um (run record Top-level placement), built around a
  taller partition of an earlier netlist. The die will shrink with the 5-tap
  partition outline, and the final figure comes with the hand-off LEF.
- Signals use Metal1 to Metal5 inside the block. TopMetal1 and TopMetal2 carry
  the block's grid, so chip routing over the block must stay off them.

Power
=====

- Each rail (VDD and VSS) enters at six TopMetal2 pins, three on its
  northernmost TopMetal2 strap over the partitions and three on its
  southernmost, at one sixth, one half and five sixths of the block's width.
  The pins are inside the outline, not at its edge, and all six must be
  connected.
- The block's static drop is budgeted at 1.6% at its measured
  backprojection power, 1.0% in the top level and 0.6% in the partitions,
  which is the 2% limit at 1.25 times that power. The first estimates on the
  placed levels are in the specification, section IR budget, and the final
  analysis has not run yet. The chip grid's own drop up to the pins is not
  part of that figure.

Clocks and resets
=================

- ``clk`` is the 100 MHz core clock and ``evt_clk`` the 80 MHz event clock.
  They are asynchronous and need no phase relation.
- The AXI4-Lite master must run on ``axil_aclk``, which the block drives at
  50 MHz from ``clk``. It stops low while ``rst_n`` is asserted and for two
  ``clk`` cycles after the release, then runs.
- ``rst_n`` and ``evt_rst_n`` may be asserted and released in any order, and
  each must stay low for at least 400 ns with both clocks running.
- ``rst_n`` loses any AXI4-Lite transaction in progress without a response.
  The master should be reset with ``rst_n``, or have nothing outstanding when
  it is asserted.
- A reset of either domain drops the events held in the event FIFO.

Software
========

After ``rst_n``, and again after a BIST run, the block takes no events until
software has loaded it:

1. Write VIEW_ROT, VIEW_WEIGHT and KERNEL for the 16 views and TOF_SCALE.
   These keep their values through BIST but not through ``rst_n``.
2. Write all 512 CRYSTAL entries. Each write fills both table copies.
3. Set ``CTRL.tables_loaded``. ``evt_tready`` rises and events are taken.

A frame ends with a marker word on the event stream. The image then follows
on the image stream, 4,096 pixels ending with ``img_tlast``, and FRAME_COUNT
increments when the pass is complete.

For a memory test, write ``CTRL.bist_start``, poll STATUS until ``bist_done``
is 1, and read BIST_FAIL. The run waits for a frame pass in progress, drops
the events still queued, and leaves every memory at zero, so the tables must
be loaded again.

Traffic
=======

- The block takes one event per ``clk`` cycle as long as no partition
  receives more than ``n / 2 + 8`` of any ``n`` consecutive events
  (specification, section Credit link). At 80 MHz the input then never
  waits during deposition.
- From the marker to the end of the bank clear, about 25,700 ``clk`` cycles
  (specification, section Cycle budgets), the block takes no events once its
  16-entry input FIFO is full. The coincidence processor must hold its
  events for that time or accept the back-pressure.
- The image sink may be slow. A slow sink delays the next frame's
  backprojection, never its deposition or convolution.

Test
====

- Scan shift runs at 25 MHz on every clock with ``scan_en`` and
  ``test_mode`` at 1. There are 20 chains, and chain 19 is clocked by
  ``evt_clk``.
- In test mode the reset synchronizers are bypassed, so the reset pins reach
  every flop directly, and ``axil_aclk`` follows every ``clk`` pulse.
- Memory BIST runs at the functional clocks with ``test_mode`` at 0, started
  over AXI4-Lite.
