=======================
Chofu-DEP specification
=======================

Chofu-DEP is the preview engine of a PET reconstruction chip. It takes
time-of-flight coincidence events, deposits each one into one of sixteen
64 x 64 view histo-images, filters every view along its line axis at the end
of a frame and backprojects the sixteen views into one 64 x 64 image, which it
streams out while the next frame is acquired. It is built in IHP SG13G2 at
100 MHz as one top level (``chofu_dep``) and four identical hardened
partitions (``dep_partition``). The top holds them as the instances
``u_part0`` to ``u_part3``, and partition ``p`` (0 to 3) is the one numbered
``p``.

The ports and registers, and the outcome of every request that can meet
another on one address or resource, are given in the Chofu-DEP ports and
registers document. This document gives the function, the arithmetic, the
sequencing, the clocks and resets, and the floorplan with its derived sizes.

Function
========

Events arrive on a 64-bit AXI4-Stream in the ``evt_clk`` domain. Each carries
two 9-bit crystal indices ``a`` and ``b``, a signed 12-bit timing difference
``t`` and a frame marker. The top processes one event per ``clk`` cycle:

- The event crosses into the ``clk`` domain through an asynchronous FIFO.
- Both crystal positions are looked up in the same cycle, in two copies of
  the crystal table.
- The midpoint of the two positions is formed, and the view (direction
  class) is taken from ``a + b``.
- The midpoint is rotated into the view's frame and moved along the line axis
  by the timing difference times a programmable scale.
- The result is a bin (view, row, column). A bin outside 64 x 64 is dropped
  and counted, and every other bin is sent over a credit link to the
  partition that owns the view.

View ``v`` (0 to 15) belongs to partition ``v mod 4`` as its local view
``v >> 2``, so neighbouring directions fall in different partitions. Each
partition keeps its four views in four 1024 x 64 SRAM banks and increments a
bin by read-modify-write with forwarding, one bin per cycle when successive
bins go to different banks.

A word with the frame marker set ends the frame and carries no event. The top
then drains the credit links and starts the frame pass in all four partitions
on one cycle. Each partition convolves its four views with their symmetric
kernels, then steps through the 64 x 64 image in raster order, samples every
local view bilinearly at the rotated pixel position, weights it and sums its
four views into a partial sum. The top adds the four partial sums, which
arrive in lockstep, writes the pixels into its image buffer and streams the
image out on a 32-bit AXI4-Stream (``img_*``). The banks are cleared after
the pass, and deposition of the next frame resumes.

Crystal tables, view angles, kernels, weights, the timing scale, frame
counters and the memory BIST are reached over AXI4-Lite on ``axil_aclk``.

Arithmetic
==========

Every operation below is exact. The reference model and the RTL must agree
bit for bit, and the testbench compares them. ``>>>`` is an
arithmetic shift (floor division by a power of two on signed values), ``>>``
a logical shift on unsigned values.

Event
-----

The fields of the event word are listed in the Chofu-DEP ports and registers
document, section Event stream. The timing difference ``t`` is the arrival
time at crystal A minus the arrival time at crystal B, so a positive ``t``
places the event from the midpoint towards crystal B.

Position, view and offset
-------------------------

A crystal table word holds ``x = word[15:0]`` and ``y = word[31:16]``, signed,
in units of 1/64 pixel relative to the image centre. With ``(xa, ya)`` and
``(xb, yb)`` the entries of ``a`` and ``b``::

    mx = (xa + xb) >>> 1            my = (ya + yb) >>> 1      (17-bit sums)
    v  = ((a + b) mod 512) >> 5     p = v mod 4,  lv = v >> 2
    u  = (c*mx + s*my) >>> 14       w = (c*my - s*mx) >>> 14
    d  = +1 if (b > a) == (a + b < 512), else -1
    te = d * t                      (13-bit signed)
    off = (te * tof_scale) >>> 8    (tof_scale unsigned 16-bit)
    u2 = u + off

``c`` and ``s`` are the cosine and sine of view ``v`` (signed 16-bit, 14
fraction bits, register VIEW_ROT). The view alone does not give the direction
from crystal A to crystal B along the view's axis, because on a ring of 512
crystals it flips with the carry of ``a + b`` and with the order of the pair.
The sign ``d`` corrects for both, so ``(a, b, t)`` and ``(b, a, -t)`` give the
same bin whenever ``a`` and ``b`` differ and ``t`` is above -2048.

Bin
---

::

    col = (u2 >>> 6) + 32           row = (w >>> 6) + 32

Both are kept at full width. A bin with ``col`` or ``row`` outside 0 to 63 is
dropped and counted in DROP_COUNT, never wrapped. In bin coordinates
(position / 64 + 32) bin ``n`` covers ``[n, n+1)`` and its centre lies at
``n + 0.5``. Backprojection uses the same convention.

Deposition
----------

A deposited bin becomes ``count = min(count + 1, 65535)``.

Convolution
-----------

Each row of view ``v`` is filtered along its columns with the view's
symmetric kernel of ``KERNEL_TAPS`` taps. The RTL accepts odd values from 5
to 11, and the design is built with 5 (see Floorplan). With
``H = (KERNEL_TAPS - 1) / 2`` and coefficients ``h[0..H]`` (signed 16-bit, 14
fraction bits, register KERNEL)::

    acc  = h[0]*x[c] + sum over k = 1..H of h[k]*(x[c-k] + x[c+k])
    y[c] = clamp(acc >>> 14, 0, 65535)

``x`` is the row before filtering and reads as zero outside columns 0 to 63.
The result is written back in place.

Backprojection
--------------

Pixel ``(x, y)`` (``x`` the column, ``y`` the row) is visited in raster order,
``y`` outer. For each local view with ``c``, ``s`` and weight ``weight_v``
(unsigned 16-bit, register VIEW_WEIGHT)::

    U = c*(2x - 63) + s*(2y - 63) + 1032192
    W = c*(2y - 63) - s*(2x - 63) + 1032192
    col0 = U >>> 15     fu = U[14:7]
    row0 = W >>> 15     fw = W[14:7]

The constant 1032192 is 31.5 x 2^15. The pixel centre lies at ``x - 31.5``
from the image centre, so ``U / 2^15`` is the rotated centre in bin
coordinates less one half. The half moves the sample point from bin centres
to bin edges, so ``col0`` is the bin whose centre lies at or before the
sample and ``fu`` the fraction towards the next one. A pixel centre that
rotates exactly onto a bin centre takes that bin alone (``fu = 0``).

The four bins ``b00 = (row0, col0)``, ``b01 = (row0, col0+1)``,
``b10 = (row0+1, col0)`` and ``b11 = (row0+1, col0+1)`` are read, and a bin
whose row or column lies outside 0 to 63 reads as zero. Addresses are formed
only from indices inside that range, so a sample never wraps to the far edge
or into the next view::

    interp   = ((256-fu)(256-fw) b00 + fu(256-fw) b01
                + (256-fu) fw b10 + fu fw b11) >> 16       (16 bits)
    weighted = (interp * weight_v) >> 8                      (24 bits)
    psum     = sum of weighted over local views 0..3         (26 bits)

The partition computes ``U`` and ``W`` by incremental rotation. The result
must equal the closed form above exactly at every pixel, which holds because
every step adds an exact integer.

Image
-----

The top forms ``pixel = psum0 + psum1 + psum2 + psum3`` (28 bits) and sends it
zero-extended to 32 bits.

Widths
------

The ranges below follow from the formulas and the register widths. They are
the least widths at which no intermediate overflows.

======================  ==========================  ===========
value                   range                       bits
======================  ==========================  ===========
``mx``, ``my``          -32768 to 32767             16 signed
``u``, ``w``            within 2^17 in magnitude    19 signed
``te``                  -2047 to 2048               13 signed
``off``                 -524025 to 524280           20 signed
``u2``                  -655097 to 655352           21 signed
``acc`` (11 taps)       below 2^35 in magnitude     36 signed
``U``, ``W``            -3096576 to 5160960         24 signed
``col0``, ``row0``      -95 to 157                  9 signed
``pixel``               below 2^28                  28
======================  ==========================  ===========

Memories and bank mapping
=========================

======================  ==================================  =====  =====================================
group                   macro                               count  use
======================  ==================================  =====  =====================================
partition banks         RM_IHPSG13_1P_1024x64_c2_bm_bist    4 x 4  view histo-images, 4 bins a word
crystal tables          RM_IHPSG13_1P_512x32_c2_bm_bist     2      one copy for each crystal of a pair
image buffers           RM_IHPSG13_1P_1024x64_c2_bm_bist    2      one 64 x 64 image, 32 bits a pixel
======================  ==================================  =====  =====================================

Every macro sits behind a wrapper (``rtl/common``) that ties A_DLY to 1 and
drives A_BIST_CLK from the A_CLK net, because the Liberty times A_DOUT only
from A_CLK. The macro has no A_BIST_DLY pin. Clock to A_DOUT is 7.3 ns
(1024 x 64) and 6.4 ns (512 x 32) at the slow corner, so A_DOUT goes straight
into a flop with no logic in between. The wrapper holds A_MEN and A_BIST_MEN
low in the cycle where A_BIST_EN changes.

Partition banks
---------------

Bin (local view ``v``, row ``r``, column ``c``) lies in

- bank ``2*r[0] + c[0]``,
- word ``{v[1:0], r[5:1], c[5:3]}``,
- lane ``c[2:1]``, bits ``16L+15:16L`` of the word.

The four bins of any 2 x 2 neighbourhood differ in row and column parity, so
they lie in four different banks and one read of each bank returns all four.
A row of one view is 32 even columns in one bank and 32 odd columns in its
neighbour, eight words each.

Deposition reads the word at cycle t, registers A_DOUT at t+1, increments
the lane with saturation in the cycle after that and writes at t+2. The
forwarding compare lies in the same cycle as the increment. A read issued
while an earlier write to the same word has not landed takes the written
word from the forwarding register instead of A_DOUT. Because a read at t and
its write at t+2 share the port's phase, one bank serves one bin every
second cycle, and bins to other banks proceed in parallel.

Image buffers
-------------

Pixel ``(x, y)`` goes to image buffer ``y[5]``, word ``{y[4:0], x[5:1]}``,
bits 31:0 for ``x[0] = 0`` and bits 63:32 for ``x[0] = 1``, written with the
bit mask.

Frame sequence
==============

Normal operation runs as follows.

1. Deposition. Events are read from the event FIFO, one per cycle, and their
   bins are dispatched. Each partition holds up to 16 bins in its input FIFO
   and returns one credit for every entry it frees.
2. Drain. When the frame marker reaches dispatch, dispatch stops, and the
   events behind it wait in the event pipeline and the FIFO. Events ahead of
   the marker complete. The top then waits for a quiet link, 8 cycles in a
   row in which no bin is sent, every credit is back in its counter and all
   four ``ctl_idle`` levels read 1 at the top. It takes the marker in the
   eighth of these cycles.
3. Convolution. The top pulses ``ctl_frame_start`` to all four partitions on
   one cycle. Each convolves its four views and raises ``ctl_conv_done``.
4. Backprojection. When all four report ``ctl_conv_done`` and the readout of
   the previous image has finished, the top pulses ``ctl_bp_start`` to all
   four on one cycle. The four partial-sum streams arrive in lockstep, one
   pixel every four cycles, and the top adds them without buffering and
   writes the pixels into the image buffer.
5. Clear. Each partition writes all four banks to zero in 1,024 cycles and
   then raises ``ctl_idle``.
6. Readout. Once the last pixel of the pass is in the image buffer the image
   is streamed on ``img_*`` in raster order, ``img_tlast`` on pixel
   (63, 63).
7. Resume. When all four partitions are idle again the pass is complete.
   FRAME_COUNT increments and dispatch resumes, even while the image is still
   being read out.

The event input is back-pressured from the marker until the clear has
finished. Events arriving meanwhile wait in the event FIFO and, once it is
full, at ``evt_tready``. They belong to the next frame. A frame with no
events gives an image of zeros, and back-to-back markers give one pass each.

The image buffer holds one image, so only the backprojection of the next
frame waits for the readout. Its convolution may overlap the readout. A slow
image sink therefore delays the next backprojection but never the next
deposition or convolution.

After every reset each partition clears its banks before it reports idle,
and a BIST run leaves them at zero. The top dispatches nothing until all four
are idle.

Marker timing
-------------

A level at a partition's pins reaches the frame control 2 cycles later,
through the spine register and the top's port register. A pulse that the
frame control decides in cycle t passes its port register and the spine
register and is at the partition's pins in cycle t+2.

A marker that reaches dispatch while a pass runs waits there for the end of
the pass, and is then taken at a fixed point. This is the case for the
second of two back-to-back markers. Counted from the ``ctl_bp_start`` of the
running pass at the partition's pins in cycle c, the next pass starts as
follows.

=========================================  ===========  ============================================
step                                       cycle        from
=========================================  ===========  ============================================
``ctl_idle`` rises after the bank clear    c+17,423     ports document, section Partial sums
the top sees all four partitions idle      c+17,425     2 link cycles, first quiet cycle
marker taken                               c+17,432     eighth quiet cycle
``ctl_frame_start``                        c+17,434     2 link cycles
``ctl_conv_done``                          c+25,638     8,204, ports document, section Frame control
the top sees it and decides                c+25,640     2 link cycles
``ctl_bp_start`` of the next pass          c+25,642     2 link cycles
=========================================  ===========  ============================================

Each image leaves the readout at the same distance from its own
``ctl_bp_start``, so the first pixel of the second image comes exactly 25,642
cycles after the first pixel of the first. This needs three conditions:

- the second marker directly follows the first, with no event between them;
- it is accepted at ``evt_tready`` before the first image's readout starts,
  so it waits at dispatch well before the bank clear ends;
- the sink takes every pixel of the first image at once, so the readout
  (4,096 cycles) ends long before the next convolution does.

Every register on this path is clocked by ``clk``, so the figure is exact and
has no window for the ``evt_clk`` crossing. The bench case ``conflicts``
checks it on its back-to-back markers.

Cycle budgets
=============

Convolution and backprojection must finish within 36,000 ``clk`` cycles of
the frame marker. The bench figure ``frame_cycles`` measures it, from the
marker's handshake at ``evt_tready`` to the first image pixel, with the image
sink always ready.

- Convolution produces two outputs a cycle. Four views of 64 x 64 bins are
  16,384 outputs, so 8,192 cycles. Rows follow one another without a gap,
  since zero padding at the row ends is applied by masking the window, so
  the only overhead is the pipeline (8 cycles at 5 taps in ``dep_conv``),
  8,200 cycles in all. At the partition's pins, with the port registers, it
  is 8,204 cycles from ``ctl_frame_start`` to ``ctl_conv_done``.
- Backprojection visits 4,096 pixels on four cycles each, 16,384 cycles, plus
  4 cycles to set up the rotation and the pipeline latency of 8 cycles,
  16,396 cycles in all. The last partial sum leaves the partition 16,397
  cycles after ``ctl_bp_start``.
- The clear takes 1,024 cycles. It is not on the path from a marker to its
  first pixel, but a marker that arrives while the previous clear runs waits
  for it.
- The drain costs the event pipeline depth, at most 16 bins per partition
  at half rate, the credit round trip and 8 cycles of quiet link, under
  100 cycles.

The sum is about 8,200 + 16,396 + 1,024 + 100, so 25,700 cycles, which leaves
about 10,300 cycles (29%) against the 36,000. The bench run ``workload``
measures ``frame_cycles`` at 24,643 in the sign-off bench check of commit
090277d, which excludes the clear.

Backprojection latency, from a pixel's last bank address to its partial sum
at the partition's ``psum_data`` port, is at most 10 cycles and exactly the
same in all four partitions. The figure of the RTL is given in the
Chofu-DEP ports and registers document, section Partial sums. The top adds the four
streams without a buffer, so equal latency is a functional requirement, not a
timing one.

Credit link
===========

The bin link from the top to a partition has one register stage on the
spine in each direction, between the top's port register and the
partition's input register, and the same on the way back for ``bin_credit``.
The round trip RTT counts the cycles from the top spending a credit to the
credit returning to its counter when the partition pops the bin at once. The
RTT of the RTL is given in the Chofu-DEP ports and registers document,
section Credit link. The partition's input FIFO holds ``D = 16`` entries and
the top's counter starts at 16.

Depth
-----

We size ``D`` for runs of same-partition events, not for strict alternation.
A partition whose bins all fall in one bank drains one bin every two cycles.
While the top sends it one event per cycle, its outstanding credits grow by
one every cycle until the first credit returns after RTT cycles, and by one
every two cycles after that. A run of N events into an idle partition
therefore peaks at ``(RTT + N) / 2`` outstanding credits. If the partition is
still draining a backlog when the run starts, the credits in flight on the
return path add up to ``RTT / 2``. Both cases stay within

::

    D >= RTT + N / 2

and with ``D = 16`` and ``RTT <= 8`` this gives ``N = 16``. The RTL's RTT is
7, one cycle inside the bound. We guarantee one
event per cycle for any stream in which no partition receives more than
``n / 2 + 8`` of any ``n`` consecutive events. A run of 16 events for one
partition, followed by at least as many for the others, is the largest burst
this allows. Longer runs, or more than half of the events to one partition,
back-pressure the input and lose nothing. The margin between the exact peak
(12 credits at RTT 7) and 16 also covers the cycle a bin loses when it meets
its bank's write slot.

Strict alternation never leaves more than ``RTT / 2 + 1`` bins in a
partition, so it passes at a depth that fails on real traffic. With RTT 8
and D 5, six events for one partition and then six for the other give 12
events in 18 cycles (0.67 per cycle), less even than the 0.8 per cycle that
an 80 MHz input delivers, and random 50/50 traffic often holds six of eight
events for one partition. The throughput is therefore measured on three
streams: strict alternation (``deposit_rate_pct``), runs of 16
(``deposit_rate_grouped_pct``) and random 50/50 (``deposit_rate_random_pct``).
The first two are held to the specification's 99.9%. A random stream can
exceed ``n / 2 + 8`` for a while, so its rate is recorded only.

Note that a random 50/50 stream whose bins all fall in one bank loads each
partition at exactly its drain rate, so no finite depth keeps it at one event
per cycle. The random run must use bins spread over the banks, as real data
is, and the grouped run covers the one-bank case.

Clocks
======

==============  ======================================  =======  ========================================
clock           source                                  period   notes
==============  ======================================  =======  ========================================
``clk``         port ``clk``                            10 ns    core
``cfg_clk``     clock gate ``u_cfg_gate`` on ``clk``    20 ns    configuration, synchronous to ``clk``
``axil_aclk``   output port, ``cfg_clk`` forwarded      20 ns    clock of the AXI4-Lite master
``evt_clk``     port ``evt_clk``                        12.5 ns  event input, asynchronous to ``clk``
==============  ======================================  =======  ========================================

The enable of ``u_cfg_gate`` toggles every ``clk`` cycle, so ``cfg_clk``
passes every second ``clk`` pulse. It is declared as a generated clock on the
gate's output with edges 1, 2 and 5 of ``clk``, so it rises with every
second rising edge of ``clk`` and is high for 5 ns of its 20 ns. Its test
enable is ``test_mode``, so in test mode every ``clk`` pulse passes.
``axil_aclk`` is declared as a generated clock on its port, and the AXI4-Lite
budgets of 10 ns in and out are counted from that pin.

``evt_clk`` meets ``clk`` only in the event FIFO (Gray-coded pointers through
two-flop synchronizers) and in the single-bit hold, reset and
``tables_loaded`` synchronizers described under Resets. Every other
functional clock gate is an ``sg13g2_slgcp_1`` with its test enable on
``scan_en``.

Setup uncertainty is 0.3 ns and hold uncertainty 50 ps on every clock in
every mode, with 5% OCV.

Port timing
-----------

The budgets are the specification's limits. They are counted from the mean
clock arrival at the port registers, and for AXI4-Lite from the
``axil_aclk`` pin.

======================  ==============  ==========  ==========
ports                   clock           input       output
======================  ==============  ==========  ==========
``evt_*``               ``evt_clk``     5.6 ns      5.6 ns
``img_*``               ``clk``         4.0 ns      4.0 ns
``axil_*``              ``axil_aclk``   10 ns       10 ns
======================  ==============  ==========  ==========

Every top input is driven by an ``sg13g2_buf_4``, as at the edge of the
neighbouring block, and the clock inputs by an ``sg13g2_buf_8``. Every top
output drives 10 fF, one such buffer's input over a short wire. The
partition's ports see an ``sg13g2_buf_4`` and 20 fF, and keep 2 ns between a
pin and its port register, because the spine stage outside takes the rest of
the period. Reset, scan and ``test_mode`` cross the partition boundary
without a port register, and the period is split evenly between the two
levels for them.

Resets
======

``rst_n`` resets the ``clk`` and ``cfg_clk`` domains, the AXI4-Lite interface
included. ``evt_rst_n`` resets the ``evt_clk`` domain. Each asserts
asynchronously in its own domain and is released through a two-flop reset
synchronizer in that domain. ``rst_n`` also has a reset synchronizer on
``evt_clk``, which clears the ``evt_tready`` flop alone. The partitions receive the top's synchronized
core reset on their ``rst_n`` port as a direct net. In test mode the
synchronizers are bypassed, so the reset pins control every flop directly.

Event FIFO
----------

Neither reset clears the other domain's side of the event FIFO
asynchronously. A reset reaches the other side only as a synchronized hold,
and the pointers change only on their own clock, so no flop on the far side
samples a pointer, flag or data bit that changes asynchronously while it is
in use. There are two exceptions. The core reset clears the read pointer at
once, and the write side can see that change only in the few cycles before
its own hold arrives, when every event in the FIFO is dropped anyway. The
core reset also clears the ``evt_tready`` flop at once, so that no word is
taken while the core is in reset. That clear is released on ``evt_clk``,
and the flop's input stays 0 after it, because ``tables_loaded``, which
``rst_n`` clears, holds the accept level low until software sets it again.

- On the ``clk`` side, ``rd_hold`` is set while the core reset is active or
  while ``evt_rst_n`` is seen low through a two-flop synchronizer on ``clk``.
  Reads stop while ``rd_hold`` is set. The registered ``rd_hold_q`` is sent
  to the ``evt_clk`` side.
- On the ``evt_clk`` side, ``wr_hold`` is set while ``evt_rst_n`` or
  ``rst_n``, each through a two-flop synchronizer on ``evt_clk``, is low.
  ``evt_tready`` is a flop that clears on the first ``evt_clk`` edge of
  ``wr_hold``, and either reset also clears it at once, each through a reset
  synchronizer on ``evt_clk``. The registered ``wr_hold_q`` is sent to the
  ``clk`` side.
- The write pointer clears when ``wr_hold`` is set and the synchronized
  ``rd_hold_q`` is seen. The read pointer clears when ``rd_hold`` is set and
  the synchronized ``wr_hold_q`` is seen, or by the core reset.
- A write needs neither ``wr_hold`` nor the synchronized ``rd_hold_q``. A
  read needs neither ``rd_hold`` nor the synchronized ``wr_hold_q``.
- ``evt_tready`` rises only when both sides are out of hold and
  ``tables_loaded`` is set.

Events held in the FIFO at a reset are dropped, and are not counted as
drops. Events already read into the ``clk``-side pipeline complete normally
when ``evt_rst_n`` alone is asserted.

Each reset alone
----------------

When ``rst_n`` alone is asserted in mid-traffic:

- Every ``clk`` and ``cfg_clk`` flop with a reset clears at once, in the top
  and in the partitions, and every register returns to its reset value.
- ``tables_loaded`` clears. ``evt_tready`` stays low after the release until
  software has reloaded both crystal tables and set the bit again.
- ``evt_tready`` falls at once, so no event is taken while ``rst_n`` is low.
- Bins in the partitions' FIFOs, the frame being deposited, a pass in
  progress and the image being read out are lost. ``img_tvalid`` falls at
  once, and the next image starts again at pixel (0, 0).
- An AXI4-Lite transaction in progress is lost without a response.
- After the release each partition clears its banks (1,024 cycles) before it
  reports idle.

When ``evt_rst_n`` alone is asserted in mid-traffic:

- ``evt_tready`` falls at once.
- The ``clk`` side stops reading the FIFO at the next ``clk`` edge after the
  synchronized assertion. Events already read complete and are deposited.
- Events still in the FIFO are dropped, a frame marker among them included,
  so the current frame goes on collecting events after the release.
- Tables, registers, counts, a pass in progress and the readout are not
  affected.

Both together reset both domains, and every event in flight or held is
dropped.

Minimum length
--------------

Each reset must be held low for at least 32 cycles of the slower of ``clk``
and ``evt_clk`` (400 ns), with both clocks running. The FIFO protocol needs
at most 8 of them: three to synchronize the assertion into the other domain,
one to register the hold, three to synchronize it back and one to clear the
pointer. The other flops are cleared asynchronously. We specify four times
that figure so that a pulse timed in either clock, or stretched by a slow
supervisor, is always long enough. A shorter pulse is outside this
specification.

An access in the first cycle after a release works. The AXI4-Lite ports are
ready only when their logic is out of reset, and ``evt_tready`` is high only
when both FIFO sides are out of hold and the tables are loaded. No port
accepts a transfer while the logic behind it is in reset.

Crystal tables after reset
--------------------------

An asynchronous ``rst_n`` near a ``clk`` edge can move the flops that drive a
table's A_MEN, A_WEN and address inside the macro's setup and hold window and
disturb a stored word. ``rst_n`` therefore invalidates both crystal tables.
``CTRL.tables_loaded`` clears, and software must write all 512 entries and
set the bit again before events are processed. The same holds after BIST,
which leaves the tables at zero. While ``tables_loaded`` is 0, ``evt_tready``
is 0 and no lookup is made. Loading 512 entries at one AXI4-Lite write per
20 ns cycle takes at least 10.24 us.

Modes and BIST
==============

========  ===================================  =========  ===========  =============
mode      clocks                               scan_en    test_mode    use
========  ===================================  =========  ===========  =============
func      functional                           0          0            operation
shift     every clock 40 ns                    1          1            scan shift
bist      functional                           0          0            memory BIST
========  ===================================  =========  ===========  =============

Full scan covers the design, with four chains in each partition and four in
the top (one of them in the ``evt_clk`` domain), twenty in all. Scan,
``test_mode`` and the partition reset cross the partition boundary as direct
nets, since a registered ``scan_en`` would shift with the chain data. No
chain ends on the first stage of a synchronizer.

The BIST controller in the top runs one March C- on all 20 SRAMs at once
through their BIST ports over 1,024 addresses::

    up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

The 512 x 32 tables are enabled for addresses 0 to 511 only. A run takes
10 x 1,024 = 10,240 cycles of march, plus the drain before it, two guard
cycles on each side of the march, and 14 cycles after ``bist_en`` falls for
the last fail flags to return from the partitions.

1. A BIST start waits for a running pass, its readout and its clear to
   finish. Words already read from the FIFO complete, and each marker among
   them runs its pass, with its readout, before the BIST run.
2. Reads of events for deposition stop, and the design drains like a frame
   marker (credits back, partitions idle, readout done).
3. Events still in the event FIFO are read and discarded. They are neither
   deposited nor counted as drops, and a frame marker among them starts no
   pass. ``evt_tready`` stays 0 for the whole run.
4. ``bist_en`` rises, two cycles pass, the march runs, two cycles pass,
   ``bist_en`` falls, and at least two cycles pass before any functional
   access.
5. ``bist_done`` is set, ``tables_loaded`` stays 0, and every SRAM holds
   zero.

Read data is compared beside each SRAM, inside the partitions for their
banks. The 20 sticky fail flags and the done flag are read over AXI4-Lite.

Floorplan
=========

Partition
---------

The partition is drawn in its own frame with every pin on the south edge.
Banks 0 and 1 lie along the north edge in R0, pins facing south. Banks 2 and
3 sit in the south-west and south-east corners in MX, pins facing north.
Between banks 2 and 3 a port channel 40 um wide runs from the south edge to
the logic band between the two bank rows. Each bank's address and data
registers lie along its pin edge, and the shared datapaths in the middle of
the band.

The banks fix the width. The core holds two banks of 784.48 um and the
40 um channel, a whole number of 0.48 um sites, and the die adds 10 sites at
the west and east edges and one 3.78 um row at the north and south edges::

    core width  = 2 x 784.48 + 40            = 1,608.96 um
    die width W = 1,608.96 + 2 x 4.80        = 1,618.56 um

Utilization is the standard-cell area after scan insertion (fill and decap
excluded) over the core area less the four bank outlines, 4 x 784.48 x
336.46 = 1,055,785 um2. At 56% the core height follows from the cell area
``A_cells``, rounded up to whole rows::

    core height = (A_cells / 0.56 + 1,055,785) / 1,608.96
    die height H = core height + 2 x 3.78

The aspect ratio ``W / H`` may not exceed 1.6, so ``H >= 1,011.60 um``. The
core height must then be at least 266 rows (1,005.48 um, H = 1,013.04 um,
1.598:1), and the outline stays within 1.6:1 at 56% only while

::

    A_cells >= 0.56 x (1,608.96 x 1,005.48 - 1,055,785) = 314,700 um2

which is 18.5 um2 a cell at 17,000 cells. Every further 1% of cell area adds
about 3.5 um of height. The band between the bank rows is the core height
less 2 x 336.46 um, 332.6 um at the least height. Each bank has a 5 um halo
without rows, and the channel below the band has no rows, since it carries
only the port wiring.

``KERNEL_TAPS`` is chosen after the first synthesis as the value whose cell
count after scan comes nearest 17,000. Where two values come about equally
near, the one that keeps 56% within 1.6:1 is taken. If none does, 1.6:1 sets
the outline and the utilization below 56% is reported as a miss with its
figure. The formulas above set the outline once, at RTL freeze (section RTL
freeze). From then on the floorplan step takes the frozen die as fixed
numbers from the partition's flow settings and does not size it again. It
stops if the banks and the port channel no longer give the frozen width, or
if the cells after scan replacement would need more than 56% of the frozen
core less the banks, and it prints the utilization that they reach.

The trial synthesis of every allowed length (run record Trial synthesis and
the kernel length) gave 25,954, 30,731, 35,683 and 39,940 cells for 5, 7, 9
and 11 taps, counted before scan and without ABC's buffers. No length comes
near 17,000, and the count rises with the length, so 5 taps is the nearest
and scan cannot change the order. The partition stays about 53% over the
estimate of 17,000 cells. The figures of the outline are from the flow's own
synthesis and scan replacement at 5 taps, recorded in the same run record
and in the run record Partition placement:

==============================  =================================  ==========================
figure                          derivation                         value
==============================  =================================  ==========================
cells after scan                flow synthesis, 5 taps             36,606
cell area after scan            flow synthesis, 5 taps             462,732 um2
``KERNEL_TAPS``                 cell count nearest 17,000          5
core height                     formula above, 310 rows            1,171.80 um
die ``W`` x ``H``               formulas above                     1,618.56 x 1,179.36 um
core                            die less the edge sites and rows   1,608.96 x 1,171.80 um
aspect ratio                    ``W / H``, at most 1.6             1.372:1
utilization                     area over core less the banks      55.78%
==============================  =================================  ==========================

The formula gives a core height of 1,169.76 um, which rounds up to 310 rows,
so the utilization falls just below 56%. The band between the bank rows is
498.88 um high.

The partition has 153 pins, all in the port channel:

==============================  =====
group                           pins
==============================  =====
credit link                     16
frame control                   4
partial sums                    27
register bus                    73
BIST                            21
clock, reset, test and scan     12
==============================  =====

They sit on Metal2 and Metal4, which run north-south, on a 0.48 um track
pitch with 1 um kept clear next to each bank. That leaves 79 tracks, each
carrying one Metal2 and one Metal4 pin, so 158 places for 153 pins. Each pin
leaves straight north to the band. This is the tightest figure of the
floorplan, and a port added to the partition needs a wider channel. The
groups run from west to east in the order register bus, clock and test,
credit link, frame control, partial sums and BIST.

Spare-cell groups with tied inputs lie on a grid fine enough that every logic
cell is within 100 um of one. Decap fills the row gaps before detailed
routing.

Top
---

Partition 0 lies north-west (R0), partition 1 north-east (R0), partition 2
south-west (MX) and partition 3 south-east (MX), so every partition's pin
channel faces the east-west spine between the two rows. The gap between the
west and east partitions is 40 um rounded down to whole 0.48 um sites,
39.84 um, and holds no logic. The event stream and
AXI4-Lite enter at the west end of the spine and the image stream leaves at
its east end.

From west to east the spine holds the west ports, the event FIFO, the
registers and the crystal tables, then the event arithmetic and the dispatch
to partitions 0 and 2 at their pin channels, then the partial-sum adder and
the image buffers, then the dispatch to partitions 1 and 3
and the readout at the east edge. No spine macro sits in front of a
partition's pin channel. The long spine nets get their register stage and
antenna diodes at the partition inputs.

The spine's height ``S`` is set by its macros. The pin channel of partition 0
starts 789.28 um from its west edge, and two crystal tables side by side
(2 x 416.64 um) would cross it, so the tables are stacked with their pins
facing a 100 um logic band between them. With 20 um of clearance to the
partitions on either side::

    S = 2 x 191.34 + 100 + 2 x 20 = 522.68 um, 139 rows, 525.42 um

The two image buffers (784.48 x 336.46 um) fit side by side in the
1,618.56 um between the two pin channels, with 49.6 um to spare, but placed
so they left about 16 um at each channel and global routing overflowed there
(run ``cts1``, run record on the first clock-tree and routing attempts). We
therefore put image buffer 0 in the middle of the die and image buffer 1
40 um east of the east pin channel, beside the readout (run ``cts2``, no
overflow). The north and south margins are 40 um rounded up to whole rows,
41.58 um. The west and east margins hold the ports and the top's own
north-south TopMetal1 straps. Each starts at 40 um and grows by whole sites
until one strap pair (two 10 um straps 15 um apart, on the 50 um pitch
counted from the pair centred in the gap) fits 2 um clear of the core edge
and of the partition. In the placed top the two margins come to 171.84 um
together, so with a partition of height ``H``::

    width  = 2 x 1,618.56 + 39.84 + 171.84 = 3,448.80 um
    height = 2 x H + 525.42 + 2 x 41.58

The first placed top (run record Top-level placement) was built around the
partition of an earlier 7-tap netlist, 1,251.18 um high, and had a die of
3,448.80 x 3,110.94 um. With the 5-tap outline, ``H`` = 1,179.36 um, the
same construction gives 3,448.80 x 2,967.30 um (10.23 mm2), with a spine of
525.42 um and a gap of 39.84 um. Every routed top was built at that size,
from the run record First clock-tree and routing attempts to the run record
Sixth rebuild. The top's own logic synthesizes to 16,933 cells
against an estimate of 15,000 (run record Trial synthesis and the kernel
length).

Layers and power grid
---------------------

Partitions route signals on Metal1 to Metal5, with their grid on Metal5
(east-west, crossing the banks' Metal4 supply pins) and TopMetal1
(north-south). The partition's TopMetal1 straps are its supply pins, and it
routes no signal on TopMetal1. The top routes signals on Metal1 to Metal5,
with TopMetal2 straps east-west over the whole die, joined to the partitions'
TopMetal1 pins, and TopMetal1 straps north-south where the top owns that
layer (the spine, the gap and the west and east margins). The straps are
10 um wide at a 50 um pitch, alternating VSS and VDD from y = 6.28 um.

Supply entry
------------

The requirements put each rail's entry at six TopMetal2 taps, three north
and three south. TopMetal2 is the kit's top metal, so the chip's grid can
only meet a tap on that layer, coming in from the die edge. Each tap is
therefore a feed: a 30 um wide TopMetal2 rectangle that runs from the die
edge to its rail's outermost strap over the partitions, and the whole feed
is the block pin. The chip's straps meet it at the edge.

The 41.58 um margins between the partition rows and the die edges held two
straps each (VSS outside, VDD inside, in the south and mirrored in the
north). They reached TopMetal1 only in the west and east margins and the
gap, so they carried little current, and every feed would have to cross
one of them. The flow takes them out. Fed on those margin straps, the grid
gave an estimated 1.39% (VDD) and 1.59% (VSS) in a first placement of the top
(run record Top-level placement), which is why each feed runs on to a strap
over the partitions. A strap over the partitions then lies
first on each edge, and it is VSS (south 56.28 to 66.28 um, north 2,906.28 to
2,916.28 um), so only the VDD feeds cross a strap of the other rail. That
strap is cut 5 um either side of each VDD feed, with the TopVia2 cuts under
the gap. TopMetal2 needs 2 um of space, and 5 um beside a line wider than
5 um over a run of more than 50 um (TM2.b and TM2.bR of the layout rules).

=====  =====  ==========================  ===========================================
rail   edge   feed y (um)                 feed x (um)
=====  =====  ==========================  ===========================================
VDD    south  0 to 91.28                  534.80 to 564.80, 1,684.40 to 1,714.40,
                                          2,834.00 to 2,864.00
VSS    south  0 to 66.28                  584.80 to 614.80, 1,734.40 to 1,764.40,
                                          2,884.00 to 2,914.00
VDD    north  2,881.28 to 2,967.30        as in the south
VSS    north  2,906.28 to 2,967.30        as in the south
=====  =====  ==========================  ===========================================

The feeds stand in pairs at one sixth, one half and five sixths of the die
width, VDD 25 um to the west and VSS 25 um to the east, so that a VSS feed
keeps 15 um from the cut beside its VDD neighbour and joins the cut strap.
The feeds and cuts lie within 92 um of the die edges, where the top has
no signal pins (those are on the west and east edges between y = 1,246 and
1,722 um). They take nothing from the spine, and signals route on Metal2 to
Metal5 only. Over the partitions a feed crosses TopMetal1 pins of both rails,
and it meets only those of its own rail, through the straps that it joins.

A feed of length ``L`` and width 30 um has ``R = 0.0145 x L / 30`` ohm
(TopMetal2 sheet resistance), 0.044 ohm for a south VDD feed and 0.032 ohm
for a south VSS feed. At 163.59 mW and 1.08 V a rail carries 151 mA, 25 mA
a feed at an even share, which drops 1.1 mV (0.10%) along a VDD feed and
0.8 mV (0.07%) along a VSS feed. These add to the top's drop, whose share is
1.0%.

The feeds are the sources of sign-off's IR analysis, each at the middle of
its width 5 um inside the die edge. The abstract exports each feed as a
TopMetal2 pin rectangle and opens the TopMetal2 obstruction over it and 5 um
either side, and ``make handoff`` checks on the written abstract that a feed
from outside the outline reaches every supply pin without meeting an
obstruction or a pin of another net (``scripts/lef_supply_access.py``).

Release 1.0 put the taps on the outermost straps over the partitions, 51 to
91 um inside the outline, behind at least one TopMetal2 strap of the other
rail, so a chip feed could not reach them (design review, finding SE-1).

Power by mode
-------------

We measure the block's power in each mode at the slow corner (1.08 V,
125 C) on the final netlists of both levels with sign-off's parasitics,
with activity from a gate-level run of the mode at its own clocks over the
window below (``make signoff-power``, ``scripts/signoff/power_modes.py``).
Each SRAM's clock-pin energy is counted from the run: every rising edge of
``A_CLK`` and ``A_BIST_CLK`` in the window is counted by the state of that
port's enables and charged the Liberty's energy for that state.

===============  ===========================================  ========  =========  =========
mode             window                                       block mW  partition  mA a rail
===============  ===========================================  ========  =========  =========
deposition       first event of the last frame to its marker     49.34       6.29       45.7
convolution      ``ctl_frame_start`` to ``ctl_conv_done``        62.64      13.63       58.0
backprojection   ``bp_start_ns`` to ``bp_end_ns``               143.15      33.30      132.5
BIST             first March C- of all 20 SRAMs                 173.85      36.03      161.0
scan shift       800 cycles once the chains are full             77.46      15.60       71.7
idle             40 us after reset, clocks only                  15.03       1.73       13.9
===============  ===========================================  ========  =========  =========

The partition column is the largest of the four. Memory BIST draws the
most, 21.4% above the backprojection pass, because the march runs all 20
SRAMs in every cycle, and the SRAMs alone draw 152.45 mW there against
99.15 mW in the backprojection pass. The limits of section IR budget are
therefore taken at BIST's power. Scan shift at 25 MHz with random fill
draws about half the backprojection power. The SRAM enables in shift also
come from the random fill, so a production pattern set will give another
figure. The idle block, with its clocks running, draws 15.03 mW. The
windows are those of the workload's last frame, so the deposition window
also holds the readout of the image before it for its first 20 us, as in
operation (run record Seventh rebuild, with the clock gates of section Clock
gates for power).

The first figures (run records Power of every mode and Release 1.2) took
the SRAMs' clock-pin power from OpenSTA, which weighs each state of a
port's enables by the product of their duties as if they were independent.
A port reads, writes or does nothing in a cycle, so that weighting
undercounted the access energy, and BIST read 173.17 mW and backprojection
161.25 mW. Sign-off's own power check keeps that weighting
(section IR budget).

Clock gates for power
---------------------

Measured on the seventh rebuild's final netlists, the gates and the clock
trees of drive-8 and drive-4 buffers take the counted power of release 1.3's
layout (72.03 mW in deposition, 92.20 in convolution, 174.21 in
backprojection, 200.98 in BIST, 84.77 in scan shift and 40.50 in idle, run
record SRAM access energy counted from the runs) to the table above:
-31.5%, -32.1%, -17.8%, -13.5%, -8.6% and -62.9%. The estimate below, made
before that layout, gave about half the saving in deposition and idle.

The estimate in this section starts from release 1.2's figures as OpenSTA
weighted the SRAM enables (58.59 mW in deposition, 40.50 mW in idle), since
the breakdown was measured that way. The gates leave the SRAM access energy
unchanged, so against the counted figures of the table above the same
savings give deposition 60.95 mW (-15.4% of 72.03 mW), convolution
80.05 mW (-13.2%), backprojection 162.28 mW (-6.8%), BIST 187.01 mW
(-7.0%), scan shift 85.09 mW (+0.4%) and idle 25.52 mW (-37.0%), and the
register clock pins alone 10.0% in deposition. Release 1.2's breakdown of deposition and idle
(run record Clock gates in the power of each mode, section Breakdown of
deposition and idle) found 8.16 mW in deposition and 14.78 mW in idle in the
clock pins of registers on the free clock that load without new data, and
about 5.3 mW a partition of tree and register pins that run while the
partition is idle. The RTL therefore gates those registers with
``clk_gate`` instances. Every new gate takes ``scan_en`` as its test
enable, as the earlier gates do, so in scan shift every gate passes every
pulse. Every enable comes from registers on ``clk``, or from ``req`` of the
AXI4-Lite slave on ``cfg_clk``, which is generated from ``clk`` and is
timed to it.

==========================================  =========  ====================================================
gate, per partition or link                 registers  enable
==========================================  =========  ====================================================
partition ``u_core_gate``                   49         ``~idle_next | ~ctl_idle_q``
deposition ``u_pipe_gate``, one a bank      60         core enable and bank clear, push, queued bin, or a
                                                       read, update or forward stage in flight
deposition ``u_count_gate``, one a bank     16         core enable and ``update_valid_q`` of the bank
convolution ``u_step_gate``                 15         core enable and ``start | active_q``
backprojection ``u_step_gate``              16         core enable and ``start | active_q``
backprojection ``u_engine_gate``            +33        core enable and ``active_q`` (``active_q`` before)
link ``u_bus_gate``                         39         ``reg_valid``
link ``u_sum_spine_gate``                   26         ``psum_valid`` from the partition
link ``u_sum_port_gate``                    26         ``psum_valid_spine_q``
link ``u_rdata_gate``                       32         ``cfg_rvalid`` from the partition
credit sender ``u_port_gate``               14         ``send``
credit sender ``u_spine_gate``              14         ``port_valid_q``
readout ``u_slot_gate``, one a slot         64         ``rd_data_valid`` for that slot
readout ``u_tdata_gate``                    32         ``take``
register block ``u_access_gate``            123        ``req``, a state other than IDLE, or partition read
                                                       data
partial-sum adder ``u_pixel_gate``          52         ``bp_start`` or all four partial sums valid
==========================================  =========  ====================================================

Register counts are those of the partition's clock tree run and of the
flow's synthesis for the top. The core gate holds the sequencer, the bin
FIFO pointers and the deposition queues and stage flags. Every other
partition gate, including release 1.2's gates of the bin FIFO store and the
convolution engine, takes ``clk`` and the core enable together, so no
register sits behind two gates and the tree builder balances branches of
one depth. The port registers, the view registers with their write gate,
and the banks with their read and BIST compare registers stay on ``clk``,
because register accesses and BIST run while the partition reports idle.

Each enable is high in every cycle in which a register behind it would load
a new value on the free clock:

- Where the registers were already written as ``if (enable) q <= d``, the
  gate's enable is that condition, and the registers load on the same edges
  as before. This holds for the link, sender, readout, register block and
  adder gates and the step counters.
- The backprojection's valid flags and sum change only while ``active_q``
  is set, because the last partial sum leaves in the last step of the pass,
  so they join the engine clock. The partial-sum port registers stay on
  ``clk``.
- A deposition bank's queue registers change only on a push or a read, its
  read, update and forward entries follow the queue head one, two and three
  cycles later, and each of those cycles has a queued bin or a stage in
  flight. The bank clear opens the gate as well, so the entries settle to
  the values of the free-running design after reset.
- ``forward_count_q`` now loads only with its bank's write. The forwarding
  path reads it only in the cycle after that write, so every value that is
  read is unchanged. In other cycles its value differs from release 1.2's,
  since it no longer follows read data that nobody uses.
- The partition's core stops only while it reported idle in the last cycle
  and is idle now. Idle twice in a row means that no bin is arriving or
  queued, that every deposition stage and the credit return are empty, that
  the sequencer waits in deposition with no frame pending and that both
  engines are stopped, so nothing behind the gate has a load pending. The
  unit gates take the core enable as well, so they pass no pulse that the
  core would have stopped.

The gate check (``make gating-check``, ``tests/gating``) holds this. Each
checker reads the enable pin of the gate that clocks its registers. For the
core and the deposition pipelines it compares each register's next value
with its value whenever that pin is low, and for the other gates, the
register block's access sequence among them, it keeps a copy of the
registers as before on the free clock and compares the gated registers
with it in every cycle. Every new gate is compared in at least one of the
twelve bench runs, most in all twelve, but the links' read-data gates
compare only in the runs that read their partition (1, 3, 2 and 5 of twelve
for links 0 to 3), and the sender gates of links 1 and 2 compare nothing in
run ``rate``. Release 1.2's gates have no checker, except the
backprojection engine gate, whose registers changed. Three broken enables
are built and run by the same target, and each fails the check.

The saving is an estimate, not a power run on a layout. It comes from
``scripts/gate_savings.py`` with the share of cycles in which each gate is
open from the gate duty bench over the power script's windows, for each
partition and link (``tests/gating/duty.sh``, run record Clock gates for
power recovery, section Estimate). Each part names what made it:

- register clock pins: release 1.2's clock-pin power of each gated register
  from the breakdown, in the cycles where its gate is closed;
- partition tree: release 1.2's running tree against the tree of the
  partition's clock tree run on the new RTL, each new tree cell at the mean
  power of release 1.2's running tree cells of its master, in the cycles
  where the gate above it is open;
- gate cells: the 75 new ``sg13g2_slgcp_1`` from the slow Liberty, 0.011 pJ
  on CLK in every cycle, 0.012 pJ on GCLK in open cycles, 0.015 pJ at each
  enable change, 4.6 fF of CLK pin load and 2 nW of leakage;
- hold cells: the clock tree run has 168 against release 1.2's 210, and the
  42 fewer a partition, at the mean power of release 1.2's hold cells, change
  no mode by more than 0.04 mW (included in the estimate).

The top's clock tree has not been built on the new RTL, so no share of it
is counted.

===============  ========  ===========  ==========  ========  ===========  ===============
mode             release   register     partition   gate      estimate mW  change
                 1.2 mW    clock pins   tree mW     cells mW
                           mW
===============  ========  ===========  ==========  ========  ===========  ===============
deposition        58.59    -7.23        -3.99       +0.14     47.51        -18.9%
convolution       68.94    -7.72        -4.56       +0.13     56.79        -17.6%
backprojection   161.25    -7.02        -5.05       +0.14     149.32       -7.4%
BIST             173.17    -8.48        -5.61       +0.12     159.19       -8.1%
scan shift        80.37    0            +0.27       +0.05     80.65        +0.3%
idle              40.50    -9.49        -5.61       +0.12     25.51        -37.0%
===============  ========  ===========  ==========  ========  ===========  ===============

The register clock pins alone save 12.3% in deposition and 23.4% in idle,
short of the 15% and 25% that the gates are meant to reach, so both aims
rest on the partition tree share. That share comes from a tree built at
the clock tree stage and priced with release 1.2's cells, and is confirmed
only by a power run on a routed layout, which has not been made. In scan
shift every gate is open, and the gate cells and the larger tree add
0.3%, within the 1% allowed to other modes.

IR budget
---------

Static drop is linear in current. The limit of 2% per rail at 1.25 times
the power of the mode that draws the most is therefore 2% / 1.25 = 1.6% at
that mode's measured power. The drops of the chip's grid up to the edge
ends of the supply feeds, of the top and of the partition add, so the limit
is shared between the three:

==========================  ==================  ======================
part                        at measured power   at 1.25 times it
==========================  ==================  ======================
chip grid up to the feeds   0.6% (6.5 mV)       0.75% (8.1 mV)
top, feeds included         0.8% (8.6 mV)       1.0% (10.8 mV)
partition                   0.2% (2.2 mV)       0.25% (2.7 mV)
all                         1.6% (17.3 mV)      2.0% (21.6 mV)
==========================  ==================  ======================

The figures are at the slow corner (1.08 V). The chip's part is measured
from its supply to the feeds' edge ends, with each feed carrying its own
current (integration notes, section Power). The block's part takes the
block's measured drops with margin: in the seventh rebuild the top read
0.399% at backprojection in sign-off and 0.548% at BIST, and the partition
0.046% and 0.049%. The top's margin to its 0.8% is therefore 0.252 points
at BIST (0.056 points on release 1.3's layout, which read 0.744%). Sign-off's own limits for the levels stay
at 1.0% (top) and 0.6% (partition), and the project's targets script holds
each level to its share and the two together to 1.0%.

The requirements take the backprojection pass to draw the most, but memory
BIST draws more (section Power by mode). Sign-off's own power and drop are
taken over the backprojection window of the workload run (``bp_start_ns`` to
``bp_end_ns``), and the project's own analysis gives both levels' drops at
the BIST activity with the same feed points and resistances. The shares
hold at both.

Sign-off's own power is not corrected for the SRAMs' access energy. It
weighs the SRAM enables as OpenSTA does, agrees with the project's figure
with that weighting to 0.1%, and reads 132.47 mW at backprojection, where
the counted figure is 143.15 mW (seventh rebuild). Every drop that sign-off computes,
and the targets script's figures taken from it, rest on that power.

The supply feeds end on the outermost TopMetal2 straps over the partitions
and TopMetal2 runs east-west, so the north-south current crosses the partitions
on their TopMetal1 straps. The partition's own IR check feeds those straps
as ideal sources and never sees their resistance. Their width is therefore
set from the top's share, and we make them at least 20% of TopMetal1 per
rail. With sheet resistance
0.021 ohm/sq, a strap share ``f`` over the partition height and width gives

::

    R = 0.021 x H / (f x W)
    drop at the spine edge = R x (I_p / 2 + I_s / 4)

for a partition current ``I_p`` spread over its height and a spine current
``I_s`` fed a quarter through each partition. The stock straps
(2.2 um at 75.6 um, f = 2.9%) give R = 0.45 ohm and reach the whole 10.8 mV
share at 24 mA. At f = 20% R is 0.066 ohm and the same drop needs 165 mA.
Two rails at 20% fill 40% of TopMetal1, inside the layer's density window of
25% to 70%.

The partition is built with 5.5 um straps every 25 um for each rail, 21.7%
(VDD) and 22.1% (VSS) of TopMetal1, so R is about 0.07 ohm at its height.
Straps of 11 um every 50 um gave an estimated 1.14% on VDD, because the drop
is set by the via stacks from Metal1 and the finer pitch doubles them (run
record Partition placement).

The top's analysis counts the partitions' TopMetal1 pins as conductors, so
the top's own TopMetal1 in the margins, the gap and the spine need not carry
the current alone. The first estimates, on placed designs with estimated
power rather than the backprojection window, are:

=========  ==================================  ======  ======  =======  ===========================
level      power                               VDD     VSS     budget   run record
=========  ==================================  ======  ======  =======  ===========================
partition  79.5 mW, default activity           0.22%   0.28%   0.6%     Partition placement
top        199 mW, activity 0.1                0.30%   0.25%   1.0%     Top-level placement
=========  ==================================  ======  ======  =======  ===========================

The sums are 0.52% (VDD) and 0.53% (VSS) against 1.6%.

At the final layout sign-off analyses each level with the measured
backprojection power, after fill. The fill (the flow's density fill in the
database and the Activ and denser metal fill that the fill step adds to the
GDS) is joined to no net and floats, so it carries no supply current and
changes no static drop. The release 1.0 build, with its taps inside the
outline, and the supply-entry run, with the feeds of section Supply entry,
read:

===========  ==================  ===============================  ===============================  =======
level        power               VDD                              VSS                              budget
===========  ==================  ===============================  ===============================  =======
partition    35.83 mW            0.067% at (1,090.32, 831.09)     0.078% at (1,102.32, 828.21)     0.6%
top, 1.0     163.59 mW in all    0.573% at (1,315.92, 1,715.61)   0.386% at (1,315.92, 1,727.07)   1.0%
top, feeds   163.59 mW in all    0.612% at (1,315.92, 1,715.61)   0.466% at (1,315.92, 1,727.07)   1.0%
===========  ==================  ===============================  ===============================  =======

The seventh rebuild, with the clock gates and the feeds, read 0.046% (VDD,
at ``hold9650``, (813.80, 355.64)) and 0.042% (VSS) at the partition for
30.69 mW, and 0.399% (VDD, at ``clkbuf_5_31_0_clk_regs``, (1,164.44,
1,405.71)) and 0.335% (VSS) at the top for 132.47 mW in all.

At the BIST activity the project's own analysis (``make signoff-ir-mode``,
``scripts/signoff/ir_mode.py``) reads, with the shares above:

==============  ==================  ===============================  ===============================  =======
level           power               VDD                              VSS                              share
==============  ==================  ===============================  ===============================  =======
partition       36.03 mW            0.049% at (816.72, 355.32)       0.037% at (801.36, 381.78)       0.2%
top             173.85 mW in all    0.548% at (1,768.28, 1,375.47)   0.472% at (1,169.72, 1,402.08)   0.8%
==============  ==================  ===============================  ===============================  =======

Per rail the sums are 0.597% (VDD) and 0.509% (VSS) at the measured power,
so 0.746% and 0.637% at 1.25 times it, against the block's 1.25% and the
limit's 2% (run record Seventh rebuild). On release 1.3's layout, without
the clock gates, the same analysis read 40.04 mW and 0.057% at the
partition, 200.98 mW and 0.744% at the top, and a VDD sum of 1.002% at 1.25
times the power (run record SRAM access energy counted from the runs).
With OpenSTA's weighting of the SRAM enables the top read 0.687% and the
VDD sum 0.745%, or 0.931% at 1.25 times the power (run records Power of
every mode and Release 1.2), since that weighting undercounted the march's
access energy by about a fifth. With that weighting, at the backprojection
activity the same analysis repeats sign-off's worst points and reads
0.609% at the top (VDD) for 161.25 mW, against sign-off's 0.612% for
163.59 mW, and the partition's figures exactly. The drop at the counted
backprojection power has not been analysed.

The partition's worst points lie at the clock buffers of bank 1, and the
top's at clock delay buffers in the spine (coordinates in um, each level in
its own frame). Per rail the sums are 0.640% (VDD) and 0.464% (VSS), and the
sum of the two levels' worst figures, which the project's targets script
reports, is 0.651%, all against 1.6% (run record Release 1.0). The sixth rebuild
read the same drops. With the feeds the sums are 0.679% (VDD) and 0.544%
(VSS), and the targets script reads 0.690% (run record Supply entry), at
sign-off's uncorrected 163.59 mW. The
VSS drop rose by 0.86 mV, more than its feeds alone give, because the VSS
strap nearest each edge is cut under the three VDD feeds.

RTL freeze
==========

The RTL of both levels is frozen as it stands at commit 8c82730, the last
commit that changed ``rtl/``. Every run from the first routed partition on
was built from it, and the routed layouts, the sign-off runs and the
project's scripts have called for no RTL change. A later change needs a
reason from a report, a review or a failing test, and is named with that
reason in its commit.

The frozen partition outline is the one in section Floorplan, Partition:

=====================  ================================
figure                 value
=====================  ================================
die ``W`` x ``H``      1,618.56 x 1,179.36 um
core                   1,608.96 x 1,171.80 um
die area               1,908,865 um2 (1.909 mm2)
aspect ratio           1.372:1 (at most 1.6:1)
utilization            55.78% (56% target)
=====================  ================================

At 56% the cell area after scan set the height, and 1.6:1 did not bind,
since the cell area is above the 314,700 um2 at which it would. The top's
floorplan is built around this outline, so it does not move with a later
netlist. A netlist that needs more than 56% of it fails the floorplan step,
and one that needs less leaves the utilization below 56%, which is then
reported as a miss with its figure.

Clock gates added after the freeze
----------------------------------

The RTL has changed once since the freeze, for power. The reason is the
breakdown of deposition and idle in the run record Clock gates in the power
of each mode: registers on the free clock that load without new data, and
partitions whose clocks run while they are idle (section Power by mode,
Clock gates for power). The change adds clock gates and puts these
registers behind them:

- each deposition bank's queue and entry registers and its forwarded count;
- the backprojection's valid flags and sum, and both step counters;
- the partition's sequencer, bin FIFO pointers and deposition queues, on a
  core gate whose enable every other partition gate also takes;
- the link's register bus, partial-sum and read-data stages and the credit
  sender's data stages;
- the readout's word slots and stream data register;
- the register block's access registers and the partial-sum adder's pixel
  registers.

The partition's port registers, its view registers and its banks stay on
``clk``. A first version also gated the partition's output port registers
and the read-back register, and put the unit gates behind the core gate.
Its clock tree run put the port registers 1.2 ns later and doubled hold
repair, so both were undone (design review, rows CG-6 and CG-7).

What is seen at the ports and registers is unchanged, and the Chofu-DEP
ports and registers document stands as it was. All twelve bench runs pass
with the same figures (``frame_cycles`` 24,643, ``deposit_rate_pct``
99.99, ``event_stall_cycles`` 0), the backprojection latency and the
partitions' lockstep are as before (``make lockstep-check``), and the gate
check finds no gated register that misses a load in the runs where its gate
is compared (``make gating-check``, section Power by mode, Clock gates for
power). One internal register, ``forward_count_q``, takes new values in
cycles where nothing reads it.

The outline stays the frozen one. The flow's synthesis and scan
replacement of the new RTL give the partition 460,792 um2 of cells, against
462,732 um2 for release 1.2. Sized from that area at 56%, the core would be
309 rows high (1,168.02 um, die 1,618.56 x 1,175.58 um), which would move
every partition and the spine in the top. The floorplan step takes the
frozen outline instead:

=====================  ================================  ====================
figure                 release 1.2                       clock gates
=====================  ================================  ====================
cells after scan       462,732 um2                       460,792 um2
core                   1,608.96 x 1,171.80 um, 310 rows  the same
die ``W`` x ``H``      1,618.56 x 1,179.36 um            the same
utilization            55.78%                            55.54%
=====================  ================================  ====================

The utilization is 0.46 points under the 56% target, against 0.22 for
release 1.2. The requirements set 56% for die cost and fix the outline at
RTL freeze, and they do not provide for a netlist that shrinks after the
freeze. The die keeps its frozen area, so the die cost does not change. The
placed floorplan check in CI accepts 1 point below to 0.5 above the target
and passes it. The sign-off targets script reads the utilization to the
nearest whole percent, so 55.54% would meet it, but the script needs final
databases and has not run on this RTL. The partition has been built
through clock tree synthesis on the new RTL, and no routed layout of it,
nor any layout of the top, has been made. The figures are from the
partition's clock tree run and from ``make ci`` on the merged RTL (run
record Clock gates for power recovery, sections Partition outline and
Continuous integration).
