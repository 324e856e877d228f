===========================
Chofu-DEP integration notes
===========================

Chofu-DEP is handed to the chip as one hardened block, ``chofu_dep``. It
contains the four partitions ``u_part0`` to ``u_part3`` (one hardened
``dep_partition`` placed four times), the top's logic and six SRAMs, and
the partitions hold the other sixteen SRAMs. The ports and registers are
given in the Chofu-DEP ports and registers document, and the reasons behind
the rules below in the Chofu-DEP specification.

Positions, sides and layers in these notes were read from the final database
and the hand-off LEF of the release 1.0 build (commit f4881f3,
top and partition variant ``base``), and the figures are from that build
unless they name another run. The supply pins and the IR figures are those
of the supply-entry run (commit 9cbaa5e), which rebuilt the top with its
taps as feeds from the die edges, and of the release 1.1 build (commit
b804d8b), which read the same. The power of every mode, the drop at the
BIST activity and the feed currents come from the project's own scripts on
a copy of the release 1.2 build (commit a455769), whose layout and views
equal release 1.1's, with each SRAM's clock-pin energy counted from the
gate-level runs (run record SRAM access energy counted from the runs).

Outline
=======

The outline is a rectangle of 3,448.80 x 2,967.30 um (10.23 mm2), with its origin at (0, 0). It is 7,185 sites wide (0.48 um
each) and 785 rows high (3.78 um each), and the core keeps 10 sites at the
west and east edges and one row at the north and south edges. The views
describe the block in R0. The repository does not state whether the chip may
place it in another orientation, nor a keep-out between the block and its
neighbours.

Partitions 0 and 1 lie in the north half (R0), partitions 2 and 3 in the
south half (MX), each 1,618.56 x 1,179.36 um. The spine between the two rows
runs from y = 1,220.94 to 1,746.36 um, and all signal pins of the block lie
within its height.

Hand-off views
==============

``make handoff`` writes the views of both levels from their final databases
into ``build/handoff/LEVEL/`` (``chofu_dep`` and ``dep_partition``). It needs
the sign-off runs of the same databases, because the SPEF files are sign-off's
extraction. The top is the variant that ``make signoff`` signs off. The
chip needs the top's views. The partition's views are needed only to look
inside the block, for example for a gate-level simulation or a flat timing
run.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - view
     - contents
   * - ``chofu_dep.gds``
     - Final layout with Activ and metal fill. It holds the partition layout
       (one cell, placed four times), the kit's SRAM layouts and the top's
       fill cell.
   * - ``chofu_dep.lef``
     - Abstract: outline, signal pins, supply pins and obstructions. Each rail
       has six TopMetal2 pin rectangles, at the taps given under Power.
   * - ``chofu_dep_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing models in functional mode, each corner written in a session of
       its own, with libraries named ``chofu_dep_slow`` and so on. They are
       written without the clock ports' driving cells and with zero source
       latency, from the flow's final extraction.
   * - ``chofu_dep.v``, ``chofu_dep_pg.v``
     - Final netlist without and with supply pins. The partitions appear as
       instances of ``dep_partition``, whose netlist is among the partition's
       views.
   * - ``chofu_dep_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Sign-off's extraction of the final layout at its corners: slow
       1.08 V 125 C, typ 1.20 V 25 C, fast 1.32 V -40 C.
   * - ``chofu_dep_func.sdc``, ``_shift.sdc``, ``_bist.sdc``
     - Each mode's constraints, written out whole by OpenSTA on the final
       layout, so that each file stands alone. The port budgets name the
       clock pin of their reference register with ``-reference_pin``.
   * - ``MANIFEST``
     - Size and SHA-256 of each file. The target fails on a missing or
       empty view, on a Liberty arc related to its own pin and on a signal
       pin without an arc, other than ``scan_en``, ``test_mode``, the inputs
       that the netlist leaves unconnected and the outputs that it ties.

The Liberty corners are those of the SPEF files. The kit's fast SRAM views
are characterised at -55 C only, so the fast Liberty view combines standard
cells at -40 C with SRAMs at -55 C.

AXI4-Lite in the Liberty views
------------------------------

The Liberty views of release 1.3 (commit 657a27c) relate every AXI4-Lite
pin to ``clk``, because ``write_timing_model`` writes arcs only for clocks
whose source is a port. Release 1.2's views do not have these arcs (section
Estimates and what was not run).
``axil_aclk`` has a rising-edge arc (rise) and a falling-edge arc (fall) from
``clk``, which carry the insertion delay of the forwarded clock. The
``axil_*`` inputs have setup and hold arcs, and the outputs clock-to-output
arcs, on the rising edge of ``clk``, counted through ``u_cfg_gate`` to the
AXI4-Lite registers. The views hold no clock division, so the chip adds it,
together with the two-cycle relation between ``clk`` and the registers that
capture only on every second edge (block instance ``u_top``):

.. code-block:: tcl

   create_generated_clock -name axil_aclk -source [get_pins u_top/clk] \
     -edges {1 2 5} [get_pins u_top/axil_aclk]
   set axil_inputs [get_pins -filter "direction==input" u_top/axil_*]
   set_multicycle_path -setup 2 -end -from [get_clocks axil_aclk] -to $axil_inputs
   set_multicycle_path -hold 1 -end -from [get_clocks axil_aclk] -to $axil_inputs
   set_multicycle_path -setup 2 -start -from [get_clocks clk] \
     -through [get_pins u_top/axil_*] -to [get_clocks axil_aclk]
   set_multicycle_path -hold 1 -start -from [get_clocks clk] \
     -through [get_pins u_top/axil_*] -to [get_clocks axil_aclk]

Without the multicycle paths, setup is checked one ``clk`` period early. We
compared the slow and fast views of release 1.3, read by OpenSTA in a small
chip netlist with these lines and the sign-off derates, uncertainty, drivers
and loads, against flat timing of the release 1.3 databases with
``func.sdc`` and the flow's final SPEF (``make handoff-axil``, run record
Release 1.3, section Hand-off views), in ns:

=====================================  ======  ======  ======  ======
path                                   slow    slow    fast    fast
                                       flat    view    flat    view
=====================================  ======  ======  ======  ======
``clk`` to ``axil_aclk`` rise, late    3.612   3.582   1.673   1.672
``clk`` to ``axil_aclk`` rise, early   3.268   3.241   1.514   1.513
``axil_awvalid`` setup slack           6.413   6.462   8.336   8.350
``axil_awvalid`` hold slack            1.496   1.496   0.576   0.568
``axil_wdata[0]`` setup slack          8.250   8.215   9.120   9.097
``axil_wdata[0]`` hold slack           0.956   0.927   0.367   0.347
``axil_rvalid`` setup slack            8.410   8.098   9.148   9.001
``axil_rvalid`` hold slack             1.042   0.730   0.417   0.270
=====================================  ======  ======  ======  ======

The view has no credit for the common clock path (0.315 ns at slow), so the
output slacks are 0.31 ns (slow) and 0.15 ns (fast) smaller. Its setup and
hold values are written without OCV derates, so the chip's derates reach
only the arcs' delays. That leaves the ``axil_awvalid`` setup slack up to
0.05 ns above the flat figure; the other inputs read 0.02 to 0.04 ns below
it.

Signal pins
===========

There are 262 signal pins, 227 on the west edge and 35 on the east edge.
Each is a 0.8 x 0.2 um rectangle at the die edge (x from 0 to 0.8 um on the
west, from 3,448.0 to 3,448.8 um on the east). Pins alternate between Metal3
and Metal5 from south to north, starting with Metal3 on each edge, so the
west edge has 114 on Metal3 and 113 on Metal5 and the east edge 18 and 17.
The west pins stand 2.10 um apart and the east pins 13.86 um apart. Values of
y below are pin centres in um.

=====================  ====  =====  =====================  ==========================================
group                  side  pins   y, first to last       order from south to north
=====================  ====  =====  =====================  ==========================================
test                   west  42     1,246.56 to 1,332.66   ``test_mode``, ``scan_en``,
                                                           ``scan_in[0]`` to ``[19]``,
                                                           ``scan_out[0]`` to ``[19]``
clocks and resets      west  4      1,334.76 to 1,341.06   ``clk``, ``rst_n``, ``evt_clk``,
                                                           ``evt_rst_n``
event stream           west  66     1,343.16 to 1,479.66   ``evt_tvalid``, ``evt_tready``,
                                                           ``evt_tdata[0]`` to ``[63]``
AXI4-Lite              west  115    1,481.76 to 1,721.16   ``axil_aclk``, then the AW, W, B, AR and R
                                                           channels, each in name order
image stream           east  35     1,248.24 to 1,719.48   ``img_tvalid``, ``img_tready``,
                                                           ``img_tdata[0]`` to ``[31]``, ``img_tlast``
=====================  ====  =====  =====================  ==========================================

The pins that carry clocks, resets and test controls are:

=============  ====  ======  ========
pin            side  layer   y (um)
=============  ====  ======  ========
``test_mode``  west  Metal3  1,246.56
``scan_en``    west  Metal5  1,248.66
``clk``        west  Metal3  1,334.76
``rst_n``      west  Metal5  1,336.86
``evt_clk``    west  Metal3  1,338.96
``evt_rst_n``  west  Metal5  1,341.06
``axil_aclk``  west  Metal3  1,481.76
=============  ====  ======  ========

The layers and positions of the other pins are in the LEF abstract.

Layers over the block
=====================

The block uses every metal layer of the kit over its whole outline, so chip
routing must not cross it. The abstract obstructs each layer that carries
shapes over the block's area.

==========================  ===================================================================
layer                       use inside the outline
==========================  ===================================================================
Metal1                      cell wiring and the 0.44 um followpin rails
Metal2 to Metal5            signal routing, and the pins on Metal3 and Metal5. Over the
                            spine SRAMs, Metal5 also carries supply stripes (2 um every
                            30 um).
TopMetal1                   north-south supply straps, 10 um wide and 15 um apart on a 50 um
                            pitch, in the spine, the gap between partitions and the west and
                            east margins. Over the partitions, their straps of 5.5 um every
                            25 um per rail are the partitions' supply pins.
TopMetal2                   east-west supply straps over the whole die, 10 um wide and 15 um
                            apart, on a 50 um pitch per rail, and the supply taps
Activ and all metals        fill (see Antennas and fill)
==========================  ===================================================================

Power
=====

Each rail enters at six TopMetal2 pins, three on the south edge and three
on the north edge. Each pin is a 30 um wide feed that touches the die edge
and runs into the block to the rail's outermost TopMetal2 strap over the
partitions, which it joins. The chip feeds a pin on TopMetal2 from outside
the outline, over the pin's x span: a strap of the chip's grid that ends on
the pin at the die edge, or overlaps it further in, connects it. Values are
in um, in the block's frame.

======  =====  =======================  ==========================================
rail    edge   pin y                    pin x
======  =====  =======================  ==========================================
VDD     south  0 to 91.28               534.80 to 564.80, 1,684.40 to 1,714.40,
                                        2,834.00 to 2,864.00
VSS     south  0 to 66.28               584.80 to 614.80, 1,734.40 to 1,764.40,
                                        2,884.00 to 2,914.00
VDD     north  2,881.28 to 2,967.30     534.80 to 564.80, 1,684.40 to 1,714.40,
                                        2,834.00 to 2,864.00
VSS     north  2,906.28 to 2,967.30     584.80 to 614.80, 1,734.40 to 1,764.40,
                                        2,884.00 to 2,914.00
======  =====  =======================  ==========================================

Within 5 um either side of each pin the block has no TopMetal2 of another
net, and the abstract leaves TopMetal2 unobstructed over each pin and those
5 um, up to the pin's inner end. Everywhere else TopMetal2 is obstructed.
The chip's feed should keep its other-net TopMetal2 at least 5 um from a
pin's sides (the layout rules' TM2.bR spacing for wide lines). ``make
handoff`` checks on the written abstract that a straight feed from outside
the outline reaches each of the twelve pins, 2 um wider than the pin on each
side, without meeting an obstruction or a pin of another net
(``scripts/lef_supply_access.py``), and writes no MANIFEST if one cannot.

Sign-off's static IR analysis feeds each rail at its six pins, at the middle
of each pin's width 5 um inside the die edge, as ideal sources. It therefore
assumes that the chip holds every pin's edge at the supply voltage.

The specification's limit is a static drop of 2% per rail at 1.25 times the
power of the mode that draws the most, memory BIST, and it is shared with
the chip (Chofu-DEP specification, sections Power by mode and IR budget):

==========================  ==================  ======================
part                        at measured power   at 1.25 times it
==========================  ==================  ======================
chip grid up to the feeds   0.6% (6.5 mV)       0.75% (8.1 mV)
top, feeds included         0.8% (8.6 mV)       1.0% (10.8 mV)
partition                   0.2% (2.2 mV)       0.25% (2.7 mV)
==========================  ==================  ======================

The chip's grid must therefore hold each feed's edge end within 0.75% of
the supply (8.1 mV at 1.08 V) while it carries 1.25 times the currents of
the BIST column below. The block measured, at the slow corner (1.08 V,
125 C) on its final netlists (run record Seventh rebuild):

===============  ==========  ===============  =========
mode             block mW    partition mW     mA a rail
===============  ==========  ===============  =========
deposition            49.34             6.29       45.7
convolution           62.64            13.63       58.0
backprojection       143.15            33.30      132.5
BIST                 173.85            36.03      161.0
scan shift            77.46            15.60       71.7
idle                  15.03             1.73       13.9
===============  ==========  ===============  =========

A rail's current is the block's power over 1.08 V, and VDD and VSS carry
the same. The partition column is the largest of the four partitions.

In BIST the twelve feeds carry, from the project's own static analysis at
that activity with the feeds' edge ends held at the supply (x in um, in the
block's frame):

=====  =====  ==========  =========  ============================
rail   edge   feed x      mA         mA at 1.25 times the power
=====  =====  ==========  =========  ============================
VDD    south       549.8      24.14                         30.18
VDD    south     1,699.4      23.94                         29.93
VDD    south     2,849.0      24.76                         30.95
VDD    north       549.8      24.89                         31.11
VDD    north     1,699.4      29.66                         37.08
VDD    north     2,849.0      33.59                         41.99
VSS    south       599.8      31.01                         38.76
VSS    south     1,749.4      22.06                         27.58
VSS    south     2,899.0      26.56                         33.20
VSS    north       599.8      34.36                         42.95
VSS    north     1,749.4      21.41                         26.76
VSS    north     2,899.0      25.59                         31.99
=====  =====  ==========  =========  ============================

The feeds of a rail do not share the current evenly, since the block draws
it unevenly across the die: each feed takes between 13% and 21% of its
rail. With the feeds, the block's own drop at the BIST activity is 0.548%
(top, VDD, at a clock buffer of the image buffer's capture gate in the
spine) and 0.049% (partition, VDD), 0.597% together at the measured power
and 0.746% at 1.25 times it, against its 1.0% and 1.25%.

At the backprojection activity sign-off read 0.399% (top, VDD, at a clock
buffer of the register tree) and 0.046% (partition, VDD), with each
partition counted at the 30.69 mW of the partition's sign-off run. That drop
rests on sign-off's own power, 132.47 mW, which weighs the SRAM enables by
the product of their duties and is not corrected; the counted
backprojection power is 143.15 mW. The feeds' own resistance accounted for
about 1.1 mV (VDD) and 0.8 mV (VSS) of sign-off's top figures on release
1.1's layout (run record Release 1.1).

Clocks
======

==============  =============================  ==========  =====  ==========================================
clock           source                         func, bist  shift  notes
==============  =============================  ==========  =====  ==========================================
``clk``         port ``clk``                   10 ns       40 ns  core clock
``cfg_clk``     clock gate ``u_cfg_gate``      20 ns       40 ns  every second ``clk`` pulse, high for 5 ns,
                                                                  and every pulse in test mode
``axil_aclk``   output port                    20 ns       40 ns  ``cfg_clk`` forwarded by a drive-8 buffer
                                                                  beside the pin, clock of the AXI4-Lite
                                                                  master
``evt_clk``     port ``evt_clk``               12.5 ns     40 ns  asynchronous to ``clk``
==============  =============================  ==========  =====  ==========================================

All clocks have 0.3 ns of setup and 50 ps of hold uncertainty, with 5%
derates on cell and net delays. ``evt_clk`` meets the ``clk`` domains only in
the event FIFO and its synchronizers, so the chip needs no phase relation
between the two. The AXI4-Lite master must run on ``axil_aclk``, which stops
low while ``rst_n`` is asserted. Note that its duty cycle is 25% in
functional operation.

Sign-off's clock check of the release build read these mean clock arrivals
at the port registers, after the edge at the clock port:

=============  ===============  ========  ========  ========
clock          port registers   slow      typ       fast
=============  ===============  ========  ========  ========
``clk``        62               4.408 ns  2.811 ns  1.957 ns
``cfg_clk``    105              4.139 ns  2.630 ns  1.802 ns
``evt_clk``    507              1.112 ns  0.708 ns  0.480 ns
=============  ===============  ========  ========  ========

Each port register stood within 0.100 ns of its mean (``clk`` at slow), inside sign-off's
limit. The Liberty views carry the insertion delay in their arcs.

Drivers and loads
-----------------

Sign-off and the flow assume the following at the ports:

=========================  ==========================================================
ports                      assumed
=========================  ==========================================================
``clk``, ``evt_clk``       driven by an ``sg13g2_buf_8`` of the chip's clock tree
every other input          driven by an ``sg13g2_buf_4`` at the neighbouring block's edge
every output               10 fF, one ``sg13g2_buf_4`` input (3.5 fF) over a short wire
=========================  ==========================================================

Inside the block, the ECO puts an ``sg13g2_buf_2`` between each signal port
other than the clock ports and its logic, unless the port already meets a
single buffer or delay cell.

Port budgets
============

The budgets are the specification's limits, written as external delays. An
input budget is the time the chip may use from the clock to the port, and an
output budget the time it needs after the port. They count from the mean
clock arrival at the block's port registers, and for AXI4-Lite from the
``axil_aclk`` pin. The minimum delay is 0 ns for all ports in all modes.
The budgets hold only if the chip clocks the neighbouring logic in step with
the block's port registers (see Clocks), whose reference pin each hand-off
SDC names.

====================================================  =============  ==========  =========
ports                                                 clock          func, bist  shift
====================================================  =============  ==========  =========
``evt_tvalid``, ``evt_tdata`` (in)                    ``evt_clk``    5.6 ns      5.6 ns
``evt_tready`` (out)                                  ``evt_clk``    5.6 ns      5.6 ns
``img_tready`` (in)                                   ``clk``        4.0 ns      4.0 ns
``img_tvalid``, ``img_tdata``, ``img_tlast`` (out)    ``clk``        4.0 ns      4.0 ns
``axil_*`` inputs and outputs                         ``axil_aclk``  10 ns       10 ns
``scan_in[18:0]``, ``scan_out[18:0]``                 ``clk``        2.0 ns      10 ns
``scan_in[19]``, ``scan_out[19]``                     ``evt_clk``    2.0 ns      10 ns
``rst_n``, ``evt_rst_n``                              see Resets     10 ns max   held at 1
``scan_en``, ``test_mode``                            none           held at 0   held at 1
====================================================  =============  ==========  =========

In the shift mode the functional interfaces keep their functional budgets
while all clocks run at 40 ns. The scan ports carry nothing in func and
bist, and their 2 ns keeps the chain ends timed. The resets are bounded to
10 ns from the port with no hold check, because they assert asynchronously
and are released through synchronizers.

Resets
======

=============  ===============================================  ===========================
reset          clears                                           released through
=============  ===============================================  ===========================
``rst_n``      the ``clk`` and ``cfg_clk`` domains, AXI4-Lite,  two-flop synchronizer on
               the partitions and the event FIFO                ``clk``, and one on
                                                                ``evt_clk`` for
                                                                ``evt_tready``
``evt_rst_n``  the ``evt_clk`` domain and the event FIFO        two-flop synchronizer on
                                                                ``evt_clk``
=============  ===============================================  ===========================

Both resets are active low and assert asynchronously. Each must be held low
for at least 32 cycles of the slower of ``clk`` and ``evt_clk`` (400 ns),
with both clocks running. The specification gives the outcome of each reset
alone and of both together, so no order between them is required (the
Chofu-DEP specification, section Resets). A power-up sequence beyond these
rules is not stated.

- Either reset clears ``evt_tready`` at its assertion, so no word is taken
  while it is asserted. A reset of either domain drops the events held in the
  event FIFO, without counting them.
- An AXI4-Lite transaction in progress at ``rst_n`` is lost without a
  response, and ``axil_aclk`` stays low until the synchronized release.
- After ``rst_n`` each partition clears its banks, and ``ctl_idle`` rises
  1,025 cycles after the release. The crystal tables are invalid, and
  ``evt_tready`` stays 0 until software has written all 512 CRYSTAL entries
  and set ``CTRL.tables_loaded``.
- In test mode the reset synchronizers are bypassed, so the reset pins reach
  every flop directly.

Scan and BIST
=============

The block has 20 scan chains. The RTL drives ``scan_out`` to 0, and the
chains are stitched by the flow, so only the netlists shift. In the shift
mode ``scan_en`` and ``test_mode`` are 1, both resets are held at 1 and
all clocks run at 40 ns (25 MHz). The functional clock gates
(``sg13g2_slgcp_1``) take their test enable from ``scan_en``, and
``u_cfg_gate`` passes every ``clk`` pulse when ``test_mode`` is 1.

==========================  ===============================  ===========  ==============================
``scan_in``, ``scan_out``   chains                           clock        flops a chain (release build)
==========================  ===============================  ===========  ==============================
``[4p+3:4p]``               the four chains of partition p   ``clk``      642 or 643
``[18:16]``                 three chains of the top          ``clk``      929, 930, 930
``[19]``                    one chain of the top             ``evt_clk``  527
==========================  ===============================  ===========  ==============================

The scan shift simulation through all 20 chains passed on the final
netlists of the release build. The repository holds no capture-mode
constraints, no ATPG patterns and no fault coverage figure.

Memory BIST has no pins. Software starts it with
``CTRL.bist_start`` over AXI4-Lite and polls ``STATUS.bist_done``, and
BIST_FAIL gives one sticky flag for each of the 20 SRAMs (the Chofu-DEP ports
and registers document, section Register map). It runs one March C- on all
SRAMs at once in the bist mode, at the functional clocks with ``scan_en`` and
``test_mode`` at 0. A run drains the design first, holds ``evt_tready`` at 0
and takes 10,240 cycles of march plus the drain and a few guard cycles. It
leaves all SRAMs at zero, so the crystal tables must be loaded again. The
BIST simulation on the final netlists passed in the release build.

Antennas and fill
=================

Neither the partition's abstract nor the SRAM views carry the gate area
behind an input or the metal inside the block, so the router's check cannot
judge the nets at a hardened block's pins. An SRAM's own metal behind a pin
added up to 68 to a gate's ratio against the limit of 200 in the seventh
rebuild (run record Stricter antenna probe: the seven gates of rebuild 7,
section Cause). Before global routing each level therefore places an
``sg13g2_antennanp`` diode beside each input pin of its hardened blocks (the
four SRAMs in a partition; the four partitions and four SRAMs at the top),
and one beside each gate that a block output drives
(``flow/common/block_diodes.tcl``). Each level's ECO, which routes every
signal net again, moves each gate's diode against the gate's edge nearer to
the guarded pin: a median 5.7 um from the pin in the partition and 4.7 um at
the top in the ninth rebuild (run record Ninth rebuild), against 17.3 and
15.4 um at the gate's corner. A later repair can put a buffer on such a
net and leave the side that the block drives without a diode. Each level's
ECO therefore gives every block pin its own diode after its last repair, and
the ECO and the spare-cell ECO stop if a pin is left without one.
``make dep_partition-block-diodes`` and ``make chofu_dep-block-diodes`` list
such pins in any database of the level.

The hand-off LEF is written by the same command as the partition's abstract
and carries no antenna values either. The repository does not state the gate
area behind each port, so the chip's antenna check must judge its wires into
the block on the merged GDS.

The fill is drawn as follows:

- The fill step adds Activ and Metal1 to Metal5 fill to each level's GDS, in
  a separate cell, keeping to the kit's fill spacings. It puts none inside
  the SRAMs, nor at the top inside the partitions, which carry their fill.
  This fill is in the GDS alone.
- The flow's density fill stands in the final database and in the GDS,
  up to TopMetal2 at the top and up to TopMetal1 in the partitions. At the
  top it sees a partition only through its abstract, whose obstructions start
  4.175 um inside the partition's west and east edges, so each top fill shape
  on Metal1 to TopMetal1 within 1 um of a partition's outline is taken out
  before the final database is written (``flow/common/fill_trim.tcl``). The
  top's TopMetal2 fill over the partitions stays, since the partitions leave
  that layer to the top.
- No GatPoly fill is drawn. The top's sign-off DRC passed all density rules
  with the fill in the release build.
- The fill floats, so it changes no static IR drop. The
  repository does not state whether chip-level fill may be added over the
  outline.

Estimates and what was not run
==============================

- The figures here are from the release 1.0 build, a whole ``make signoff``
  run of commit f4881f3 from an empty build folder, with the release bars.
- Sign-off timed the top at the slow, typical and fast corners with 5% OCV,
  on the partitions' Liberty views. The release build read setup +0.343 ns
  and hold +0.021 ns there. The project's flat timing of both levels, at slow
  and fast only, read hold +0.012 ns at its worst.
- The parasitics come from one extraction with the kit's nominal OpenRCX
  rules. The slow and fast SPEF scale its wire capacitance by 1.12 and 0.88,
  and its resistance is the same at all corners. The Liberty views come from
  the flow's final extraction, not from sign-off's, and model only the
  functional mode.
- Release 1.2's top Liberty views give ``axil_aclk`` only two arcs related
  to ``axil_aclk`` itself, and none from ``clk``. OpenSTA's
  ``write_timing_model`` writes different values for them in different
  sessions on the same database (run record Release 1.2, section Hand-off
  views), so they must not be used, and the other ``axil_*`` pins have no
  arcs. With release 1.2, time ``axil_aclk`` and the AXI4-Lite ports from
  the hand-off netlist, SPEF and SDC; release 1.3's views carry the arcs
  (section AXI4-Lite in the Liberty views).
- Neither extraction sees the fill that is in the GDS alone.
- Sign-off's power is taken at the slow corner over the backprojection
  window of the testbench's workload run, and the project's own figures for
  every mode at the same corner. Both come from runs without cell delays, so
  glitch power is left out. Sign-off weighs the SRAM enables by the product
  of their duties, while the project's figures count each SRAM's accesses
  in the run. The SRAM enables in scan shift come from the bench's random
  fill, so a production pattern set will give another shift figure.
- IR drop is static only, with ideal sources at the twelve feeds' edge ends.
  No dynamic drop or electromigration analysis was run.
- Sign-off's DRC and LVS passed at both levels. Its report notes that at the
  top they treat the partitions and the SRAMs as black boxes, the partition
  being checked in its sign-off run and the SRAMs being the kit's. The flow's own
  ``make lvs`` was not used, because it fails as installed.
- No silicon exists.
