=============================
Chofu-DEP ports and registers
=============================

This document gives what is seen at every port and register of the two
levels, ``chofu_dep`` and ``dep_partition``, and the outcome wherever two
requests can meet on one address or resource. The arithmetic, the frame
sequence and the reasons for the reset rules are in the Chofu-DEP
specification. Clock cycles are ``clk`` cycles unless another clock is
named.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 12 56

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 10 ns
   * - ``rst_n``
     - in
     - 1
     -
     - reset of the ``clk`` and ``cfg_clk`` domains and AXI4-Lite, active low
   * - ``evt_clk``
     - in
     - 1
     -
     - event input clock, 12.5 ns, asynchronous to ``clk``
   * - ``evt_rst_n``
     - in
     - 1
     -
     - reset of the ``evt_clk`` domain, active low
   * - ``evt_tvalid``
     - in
     - 1
     - ``evt_clk``
     - event word valid
   * - ``evt_tready``
     - out
     - 1
     - ``evt_clk``
     - event word accepted when high with ``evt_tvalid``
   * - ``evt_tdata``
     - in
     - 64
     - ``evt_clk``
     - event word, see Event stream
   * - ``img_tvalid``
     - out
     - 1
     - ``clk``
     - pixel valid
   * - ``img_tready``
     - in
     - 1
     - ``clk``
     - pixel taken when high with ``img_tvalid``
   * - ``img_tdata``
     - out
     - 32
     - ``clk``
     - pixel value, zero-extended from 28 bits
   * - ``img_tlast``
     - out
     - 1
     - ``clk``
     - last pixel of an image, (63, 63)
   * - ``axil_aclk``
     - out
     - 1
     -
     - ``cfg_clk`` forwarded, 20 ns, the clock of the AXI4-Lite master
   * - ``axil_aw*``
     - 
     - 
     - ``axil_aclk``
     - ``awvalid`` (in), ``awready`` (out), ``awaddr[15:0]`` (in)
   * - ``axil_w*``
     - 
     - 
     - ``axil_aclk``
     - ``wvalid`` (in), ``wready`` (out), ``wdata[31:0]`` (in), ``wstrb[3:0]`` (in)
   * - ``axil_b*``
     - 
     - 
     - ``axil_aclk``
     - ``bvalid`` (out), ``bready`` (in), ``bresp[1:0]`` (out)
   * - ``axil_ar*``
     - 
     - 
     - ``axil_aclk``
     - ``arvalid`` (in), ``arready`` (out), ``araddr[15:0]`` (in)
   * - ``axil_r*``
     - 
     - 
     - ``axil_aclk``
     - ``rvalid`` (out), ``rready`` (in), ``rdata[31:0]`` (out), ``rresp[1:0]`` (out)
   * - ``test_mode``
     - in
     - 1
     -
     - 1 in scan shift, bypasses the reset synchronizers and opens the configuration clock gate
   * - ``scan_en``
     - in
     - 1
     -
     - 1 in scan shift, test enable of the functional clock gates
   * - ``scan_in``
     - in
     - 20
     - see Test ports
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - see Test ports
     - scan chain outputs, 0 in the RTL

There are no ``axil_*prot`` ports. The event stream and AXI4-Lite are on the
west edge, the image stream on the east edge.

Event stream
------------

An event word holds:

===============  ==========  ==============================================
field            bits        meaning
===============  ==========  ==============================================
``a``            8:0         crystal A
``b``            24:16       crystal B
``t``            43:32       arrival at A minus arrival at B, two's complement
marker           63          1 ends the frame, the word carries no event
===============  ==========  ==============================================

Every other bit is ignored. A marker word's other fields are ignored too.

``evt_tready`` is high only when both sides of the event FIFO are out of
reset and hold, ``CTRL.tables_loaded`` is 1, no BIST runs and the FIFO has
room. It is a flop on ``evt_clk`` and falls while the frame pass and the bank
clear run, once the FIFO has filled. Words taken at ``evt_tready`` are never
lost in normal operation. They are lost only at a reset (see Resets) and at a
BIST start.

Image stream
------------

An image is 4,096 pixels in raster order, row ``y`` outer and column ``x``
inner, the first at (0, 0). ``img_tlast`` is high with the last pixel
(63, 63) only. The stream follows AXI4-Stream, so ``img_tvalid`` stays high
until the pixel is taken, and ``img_tvalid`` falls without a handshake only at
``rst_n``. With ``img_tready`` held high the pixels leave one per cycle.
``img_tdata`` is meaningful only while ``img_tvalid`` is high.

The readout starts when the backprojection of a frame has finished. The
next frame's deposition and convolution go on during the readout, and only
its backprojection waits for the readout to end.

A frame marker is taken once the links to the partitions have been quiet for
8 cycles (no bin sent, every credit returned and every partition idle). When
a marker directly follows the previous marker and is accepted at
``evt_tready`` before the previous image's first pixel, and ``img_tready``
stays high through that image, the first pixel of its image comes exactly
25,642 ``clk`` cycles after the first pixel of the previous image. The
derivation is in the Chofu-DEP specification, section Frame sequence.

AXI4-Lite
---------

The interface runs on ``axil_aclk``, which the master must use as its clock.
The budgets of 10 ns in and out are counted from the ``axil_aclk`` pin.

- One write and one read may be outstanding at a time. ``awready`` and
  ``wready`` fall when their beat has been taken and rise again after the
  write response has been taken, and ``arready`` likewise for a read.
- The address and data beats of a write may come in either order or
  together. The response follows once both are taken.
- A write and a read that are both taken when the register block is free are
  served write first, so a read of the same register returns the new value.
  Otherwise requests are served in the order in which they became complete.
- The response latency is not fixed. It depends on the target (a crystal
  table or a partition takes longer than a top register) and on table traffic.
- Addresses are byte addresses. An address with bits 1:0 not zero, or one
  outside the map, gets SLVERR, and a read of it returns 0.
- A write with ``wstrb`` other than ``4'b1111`` gets SLVERR and changes
  nothing, whatever the address.
- A write to a read-only register gets OKAY and changes nothing.

Register map
============

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 58

   * - address
     - name
     - access
     - bits
   * - 0x0000
     - ID
     - RO
     - 0x43444550
   * - 0x0004
     - CTRL
     - RW
     - [0] ``tables_loaded``, [1] ``bist_start`` (write 1, reads 0), [2] ``drop_clear`` (write 1, reads 0)
   * - 0x0008
     - STATUS
     - RO
     - [0] ``accepting``, [1] ``pass_busy``, [2] ``readout_busy``, [3] ``bist_busy``, [4] ``bist_done``, [5] ``bist_fail_any``
   * - 0x000C
     - TOF_SCALE
     - RW
     - [15:0] time-of-flight scale, unsigned
   * - 0x0010
     - DROP_COUNT
     - RO
     - [31:0] bins dropped outside 64 x 64, saturating at 0xFFFFFFFF
   * - 0x0014
     - FRAME_COUNT
     - RO
     - [31:0] frame passes completed, wrapping
   * - 0x0018
     - BIST_FAIL
     - RO
     - [4p+b] bank b of partition p, [16] table A, [17] table B, [18] image buffer 0, [19] image buffer 1
   * - 0x0100 + 4v
     - VIEW_ROT v
     - RW
     - [15:0] cosine, [31:16] sine of view v (0 to 15), signed, 14 fraction bits
   * - 0x0200 + 4v
     - VIEW_WEIGHT v
     - RW
     - [15:0] weight of view v, unsigned, 8 fraction bits
   * - 0x0400 + 0x20v + 4k
     - KERNEL v, k
     - RW
     - [15:0] tap k of view v, signed, 14 fraction bits, k from 0 (centre) to (KERNEL_TAPS-1)/2
   * - 0x1000 + 4i
     - CRYSTAL i
     - RW
     - [15:0] x, [31:16] y of crystal i (0 to 511), signed, 1/64 pixel

Unused bits read 0 and ignore writes. Every RW register other than CRYSTAL
resets to 0, and the CRYSTAL entries are invalid after reset. A KERNEL address with k above (KERNEL_TAPS-1)/2 reads 0 and ignores a
write with OKAY.

A VIEW_ROT write goes to the top's copy, used by deposition, and to the copy
in partition v mod 4 as its local view v >> 2, used by backprojection. A read
returns the top's copy. VIEW_WEIGHT and KERNEL are held in the partition
only, and a read of them returns the partition's value. A CRYSTAL write fills
both table copies at entry i, and a read returns table A.

CTRL and STATUS
---------------

- ``tables_loaded`` is written by software once both tables hold valid data.
  It clears at ``rst_n`` and throughout a BIST run, and it must be set again
  after either. While it is 0, ``evt_tready`` stays 0 and no event is looked
  up. Events already in the FIFO wait there. After the write that sets it,
  ``evt_tready`` rises within four ``evt_clk`` cycles after its ``bvalid``,
  when the FIFO has room and nothing else holds the input.
- ``bist_start`` starts a BIST run. A write with both ``bist_start`` and
  ``tables_loaded`` set leaves ``tables_loaded`` at 0. A write with both
  ``bist_start`` and ``drop_clear`` set also clears DROP_COUNT.
- ``drop_clear`` clears DROP_COUNT.
- ``accepting`` is ``tables_loaded`` and not ``pass_busy`` and not
  ``bist_busy``.
- ``pass_busy`` is high from the cycle the frame marker is taken by dispatch
  until every partition is idle after its bank clear. It falls, and
  FRAME_COUNT increments, 1,019 cycles after the first pixel of the pass's
  image. When the backprojection waits
  for no readout, it rises 24,616 cycles before that pixel.
- ``readout_busy`` is high from the start of an image's readout until its
  last pixel has been taken.
- ``bist_busy`` is high from the ``bist_start`` write until the run has
  finished, the wait for a pass in progress and the drain included.
- ``bist_done`` is set at the end of a run and stays set until the next start.
- ``bist_fail_any`` is the OR of the 20 flags in BIST_FAIL, which are sticky
  until the next start.

Conflicts
=========

The table gives the outcome wherever two requests meet on one address or
resource. "Free" means either order can be seen and both are correct.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - CRYSTAL write during deposition
     - The write takes both table ports for one cycle and event lookup stalls
       for that cycle. Events looked up before it see the old entry and events
       looked up after it the new one.
   * - CRYSTAL read during deposition
     - The read takes table A's port for one cycle. An event held at the
       lookup stage across it is looked up again in the next cycle. Results
       are unchanged, and lookup stalls for one or two cycles.
   * - CRYSTAL write during a frame pass
     - OKAY. Events behind the marker that were already looked up keep the
       old entry, and the rest see the new one.
   * - CRYSTAL write during BIST
     - SLVERR, nothing is written.
   * - CRYSTAL read during BIST
     - OKAY with data 0. The tables are under BIST control.
   * - VIEW_ROT, VIEW_WEIGHT or KERNEL write while ``pass_busy`` or ``bist_busy``
     - SLVERR, nothing changes, every KERNEL address included. Reads are
       served with OKAY.
   * - VIEW_ROT, VIEW_WEIGHT or KERNEL write that completes before ``pass_busy`` rises
     - Applies to that pass.
   * - VIEW_ROT write during deposition
     - Events that reach the rotation stage after the write use the new value.
       The order relative to events in flight at the time of the write is
       free.
   * - TOF_SCALE write during deposition
     - Events that reach the offset stage after the write use the new value.
       The order relative to events in flight is free. A write during a pass
       or BIST is served with OKAY.
   * - CTRL write during BIST
     - OKAY and ignored as a whole. ``tables_loaded`` stays 0, and
       ``bist_start`` and ``drop_clear`` have no effect.
   * - ``tables_loaded`` cleared during deposition
     - ``evt_tready`` falls within four ``evt_clk`` cycles after the write's
       ``bvalid`` rises. Events
       taken meanwhile stay in the FIFO, events already looked up complete,
       and lookup resumes when the bit is set again.
   * - ``drop_clear`` in the cycle a bin is dropped
     - The clear wins and that drop is not counted.
   * - Read of DROP_COUNT, FRAME_COUNT, STATUS or BIST_FAIL as it changes
     - Free. The value is sampled once, in the cycle the read is served.
   * - AXI4-Lite write and read to one register
     - Write first if both are taken while the register block is free, and
       the read returns the new value. Otherwise in the order they became
       complete.
   * - Events during a frame pass
     - Held in the event pipeline, the FIFO and then at ``evt_tready``. None
       is lost, and they are deposited into the next frame.
   * - Frame marker during a pass
     - Held like an event. It starts the next pass once the current pass and
       its clear have finished, and that pass's backprojection waits for the
       current readout. Back-to-back markers give one pass each.
   * - ``bist_start`` during a pass
     - The run waits until the pass, its readout and its clear have finished,
       and then the passes of markers already read from the FIFO.
   * - ``bist_start`` with events queued
     - Events still in the FIFO are read and discarded. They are neither
       deposited nor counted as drops, and a marker among them starts no pass.
       Words already read from the FIFO complete, and each marker among them
       runs its pass, with its readout, before the BIST run. Events already
       dispatched are deposited and then cleared by the march.
   * - Image readout and the next frame
     - The next frame's deposition and convolution run alongside. Its
       backprojection waits for the readout to end, so no pixel is
       overwritten before it has been taken.

Resets
======

The rules and their reasons are in the Chofu-DEP specification, section
Resets. At the ports they give the following.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - port
     - ``rst_n`` alone
     - ``evt_rst_n`` alone
   * - ``evt_tready``
     - Falls at once. Rises only after the release once ``tables_loaded`` has
       been set again.
     - Falls at once. Rises after the release, within eight ``evt_clk`` cycles
       later, when both FIFO sides are out of hold.
   * - ``img_*``
     - ``img_tvalid`` and ``img_tlast`` fall at once. The image being read out
       is lost, and the next image starts at pixel (0, 0).
     - Not affected.
   * - ``axil_aclk``
     - A pulse in progress ends with the ``clk`` pulse. Then it stays low
       until the synchronized release, and runs.
     - Not affected.
   * - AXI4-Lite
     - Every ready and valid output is 0. A transaction in progress is lost
       without a response. The first beat presented after the release is
       taken on the first ``axil_aclk`` edge at which ``awready``, ``wready``
       or ``arready`` is high.
     - Not affected.
   * - registers
     - Every register returns to its reset value, ``tables_loaded`` included.
     - Not affected.

An event taken at ``evt_tready`` and still in the FIFO at a reset of either
domain is dropped without being counted. Events already read from the FIFO
complete when ``evt_rst_n`` alone is asserted. ``rst_n`` discards the frame
being deposited, a pass in progress and the banks' contents, and each
partition clears its banks after the release. While ``rst_n`` is asserted the
partitions are in reset as well.

Each reset must be held low for at least 32 cycles of the slower of ``clk``
and ``evt_clk`` (400 ns), with both clocks running. No port accepts a
transfer while the logic behind it is in reset, and a transfer presented in
the first cycle after a release completes normally once the port's ready
rises.

After ``rst_n`` the crystal tables are invalid, because the assertion can
disturb a table access. Software must write all 512 CRYSTAL entries and then
set ``CTRL.tables_loaded``. Until then ``evt_tready`` stays 0, so no event is
taken while the tables are invalid. The same holds after a BIST run.

Test ports
==========

====================  ==========================================
bits                  chains
====================  ==========================================
``[4p+3:4p]``         the four chains of partition ``p`` (0 to 3)
``[18:16]``           the top's ``clk`` chains
``[19]``              the top's ``evt_clk`` chain
====================  ==========================================

In the shift mode every clock runs at 40 ns with ``scan_en`` and
``test_mode`` at 1. ``scan_out`` is driven 0 in the RTL, and the chains are
stitched by the flow.

Partition ports
===============

Every ``dep_partition`` port is on ``clk``. Each functional input goes into a
flop right after its pin, and each functional output leaves a flop right
before its pin. Scan, ``test_mode`` and ``rst_n`` are direct nets. The
parameter ``KERNEL_TAPS`` (odd, 5 to 11) sets the number of kernel taps. It
defaults to 5, the value the top uses. The cycle figures below hold at every
``KERNEL_TAPS`` but ``ctl_conv_done``'s delay, which is given for each. The partition has no reset synchronizer of its own, and its
``rst_n`` is the top's synchronized core reset.

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 66

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronized core reset from the top, asynchronous assertion
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - test controls, direct
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan chains, direct, ``scan_out`` 0 in the RTL
   * - ``bin_valid``
     - in
     - 1
     - one bin this cycle
   * - ``bin_data``
     - in
     - 14
     - ``{local_view[1:0], row[5:0], col[5:0]}``
   * - ``bin_credit``
     - out
     - 1
     - one-cycle pulse for each input FIFO entry freed
   * - ``ctl_frame_start``
     - in
     - 1
     - pulse, start the convolution of the four views
   * - ``ctl_conv_done``
     - out
     - 1
     - level, convolution finished and waiting for ``ctl_bp_start``
   * - ``ctl_bp_start``
     - in
     - 1
     - pulse, start the backprojection
   * - ``ctl_idle``
     - out
     - 1
     - level, depositing with nothing held or in flight and no pass or clear running
   * - ``psum_valid``
     - out
     - 1
     - one-cycle pulse per pixel
   * - ``psum_data``
     - out
     - 26
     - partial sum of the pixel, valid with ``psum_valid``
   * - ``cfg_valid``
     - in
     - 1
     - register request this cycle
   * - ``cfg_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``cfg_addr``
     - in
     - 6
     - word address, see Partition registers
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_rvalid``
     - out
     - 1
     - one-cycle pulse with the read data
   * - ``cfg_rdata``
     - out
     - 32
     - read data, valid with ``cfg_rvalid``
   * - ``bist_en``
     - in
     - 1
     - BIST mode of the four banks
   * - ``bist_men``, ``bist_wen``, ``bist_ren``
     - in
     - 1 each
     - BIST memory enable, write, read
   * - ``bist_addr``
     - in
     - 10
     - BIST word address
   * - ``bist_data``
     - in
     - 1
     - write data replicated to 64 bits, and the expected value of a compared read
   * - ``bist_cmp``
     - in
     - 1
     - compare the data of the read issued in this cycle
   * - ``bist_clr``
     - in
     - 1
     - clear the fail flags
   * - ``bist_fail``
     - out
     - 4
     - sticky fail flag of each bank

Credit link
-----------

A bin presented with ``bin_valid`` is always taken into the input FIFO,
whatever the partition is doing, and waits there until deposition runs. The
FIFO holds 16 bins. The top never sends more bins than it holds credits, so
the FIFO cannot overflow, and a bin sent beyond 16 would be lost. Bins leave
the FIFO in order, and ``bin_credit`` pulses once in the cycle after each one
leaves. When the partition is idle at ``ctl_frame_start`` and no bin arrives
in that cycle or the next, later bins wait for the next frame. Otherwise bins
that arrive before ``ctl_conv_done`` rises may go to either frame, and the top
sends none then.

A bin high at the ``bin_valid`` pin in cycle c gives its credit at the
``bin_credit`` pin in cycle c+3 when the partition takes it at once. The top adds one port
register and one spine register in each direction and can spend a returning
credit in the cycle it arrives, so the round trip RTT is 7 cycles. The top's
counter starts at 16 after reset.

Two bins for the same bin in successive cycles increment it twice, through
the forwarding path. The order of bins to different banks inside the
partition is not visible at the ports.

Frame control
-------------

Cycle figures count from the cycle in which an input is high at its pin to
the first cycle in which the output shows the result at its pin.

- ``ctl_idle`` is 0 from reset until the first bank clear has finished, and
  rises 1,025 cycles after its ``rst_n`` is released. It is 1 while the partition
  is depositing with an empty FIFO, no bin in the input register, an empty
  deposition pipeline and no frame start pending.
- ``ctl_frame_start`` is taken only while the partition is depositing, and
  ``ctl_idle`` falls 2 cycles later. The convolution starts once the FIFO
  and the deposition pipeline are empty. A pulse at any other time is
  ignored.
- ``ctl_conv_done`` rises 8,204 cycles after ``ctl_frame_start`` when the
  partition is idle at the pulse and no bin arrives in that cycle or the next
  (8,206 cycles at 7, 9 and 11 taps, whose pipeline is longer). It stays high until 3 cycles after ``ctl_bp_start``.
- ``ctl_bp_start`` is taken only while ``ctl_conv_done`` is high and is
  ignored otherwise.
- Both pulses are judged one cycle after the pins, so a pulse up to 2 cycles
  before ``ctl_idle`` rises after a clear, or before ``ctl_conv_done`` rises,
  is taken.

Partial sums
------------

With ``ctl_bp_start`` high in cycle c, ``psum_valid`` is high in cycles
c+17, c+21 and so on every 4 cycles to c+16,397, 4,096 pulses in all, pixel
(0, 0) first in raster order. The latency from a pixel's last bank address to
its partial sum at the pin is exactly 8 cycles, the same in every partition,
so the four streams arrive at the top in lockstep when their
``ctl_bp_start`` pulses come on one cycle. The bank clear follows the last
pixel, and ``ctl_idle`` rises in cycle c+17,423.

Partition registers
-------------------

``cfg_addr`` is a word address:

==============================  ========================================================
address                         register
==============================  ========================================================
0x00 + lv                       ROT of local view lv, [15:0] cosine, [31:16] sine
0x04 + lv                       WEIGHT of local view lv, [15:0]
0x20 + 8 lv + k                 KERNEL tap k of local view lv, [15:0], k up to (KERNEL_TAPS-1)/2
==============================  ========================================================

Every other address reads 0 and ignores writes, and so do KERNEL addresses
with k above (KERNEL_TAPS-1)/2. Every register resets to 0. A request may be
presented in every cycle. A write takes effect 2 cycles after it is
presented at the pins, and the read data comes on ``cfg_rvalid`` and
``cfg_rdata`` exactly 2 cycles after the request. A write during a
convolution or backprojection takes effect at once and changes the running
pass. The top never sends one, because it answers such writes with SLVERR.

BIST
----

The BIST commands are registered at the pins and reach the banks one cycle
later. Each bank's wrapper holds its memory enables low in the cycle in which
``bist_en`` changes, so the controller keeps two idle cycles on either side of
each ``bist_en`` edge. For a read issued with ``bist_cmp`` at 1, the bank's
data is compared with ``bist_data`` replicated to 64 bits, and a mismatch sets
that bank's ``bist_fail`` flag 4 cycles after the read at the pins. The flag
stays set until ``bist_clr``, which clears it 2 cycles after the pins. The
partition's functional logic must be idle while ``bist_en`` is 1, which the
top ensures by draining first.
