===========================================
Clock tree power: buffer sizes and distance
===========================================

The partition's ``clk`` enters at its pin channel and feeds a root tree that clocks 570 free registers, the four
banks and the 8 clock gates, behind which the gated branches clock the convolution and backprojection engines,
the view registers, the bin store and the bank output registers. The top's tree clocks 1,883 free registers,
22 gates, its 4 SRAMs and the four partitions' ``clk`` pins. The breakdown of :doc:`power_gated_clocks` put the
trees ahead of the gates at 13.39 mW for the four partitions and 10.61 mW for the top's own, in deposition and in
idle alike, with 3,902 of the 4,430 clock-network cells at drive 16. OpenSTA gives that part of the tree the
SDC's clock rate whatever the run's activity is, so any saving there counts in every mode.

We changed the tree builder's buffer sizes and the buffer distance, on copies of release 1.2's placed
databases, and judged each setting at the tree stage and at global route. The partition's tree ahead of its
gates fell from 3.37 to 1.60 mW and the top's from 11.83 to 6.13 mW, at global route, with no overflow and no
negative slack. No detailed route was run.

Cause
=====

The platform and the flow set no buffer list, and OpenROAD 26Q2 then takes the largest buffer for everything
(release 1.2's partition, ``4_1_cts.log``):

.. code-block:: text

   [INFO CTS-0050] Root buffer is sg13g2_buf_16.
   [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
   [INFO CTS-0052] The following clock buffers will be used for CTS:
                       sg13g2_buf_16
   [INFO CTS-0049] Characterization buffer is sg13g2_buf_16.

A buffer list alone changes nothing (try p1 below). With ``CTS_BUF_LIST`` of drives 2 to 16 the tool still
named sg13g2_buf_16 as root, sink and characterization buffer, and wrote the same database byte for byte. The
sizes follow three flags of ``clock_tree_synthesis`` that ORFS has no variable for, so they go in ``CTS_ARGS``,
which replaces the flow's own flags, and those are repeated there. ``-sink_clustering_buffer`` sizes the leaves,
``-root_buf`` sizes each net's first buffer and every delay buffer of the latency balancing, and ``-tree_buf``
with the largest cell of ``-buf_list`` (the characterization buffer) sizes the trunk. A drive-4 leaf with its 8
flops (the kit's fanout limit) and about 40 fF draws a quarter of a drive-16's internal power, and its leaf
net's switching power is the same.

The partition's insertion delay is set by its deepest gated branch. The backprojection engine's gate sits near
the root, and its 517 sinks spread over about 1 mm, so with a buffer every 100 um the branch behind the gate
was 8 to 9 buffers deep (``Path depth 8 - 9``). Every other branch was padded to it with 65 delay buffers, ten of
them ahead of the free-register tree in release 1.2:

.. code-block:: text

                  0.27    0.00    0.20 ^ delaybuf_55_clk/A (sg13g2_buf_16)
     1    0.02    0.04    0.21    0.41 ^ delaybuf_55_clk/X (sg13g2_buf_16)
   ...                                     (eight more delay buffers at 0.10 ns)
     1    0.02    0.03    0.10    1.34 ^ delaybuf_64_clk/X (sg13g2_buf_16)
     1    0.02    0.03    0.10    1.45 ^ clkbuf_regs_0_clk/X (sg13g2_buf_16)

In release 1.2's top tree the 172 delay buffers sit in 14 chains. The ``clk`` chains lie ahead of its register
tree (20), its SRAMs (7 to 26 each) and some gates, all padded to the partitions' pins, which are the latest
sinks because the partition views carry 2.1 to 2.3 ns of internal latency. The top's 34 macro clock pins were
clustered in groups of up to 4 across up to 3,237 um, so one leaf drove millimetres of wire to partition pins
(``Average sink wire length 3289.91 um``, and 1.2 ns of slew at ``u_part1/clk`` at the slow corner).

How it was run
==============

Each try copied release 1.2's results up to ``3_place.odb`` into its own variant of this clone's build, and at the
top also the partition's final views. ORFS decides by file dates, and a fresh clone's RTL, SDC and hook files are
newer than copied results, so the copies were dated in stage order after the clone. The level's tree target then
ran the tree stage alone, and ORFS's ``grt`` target global routing, with the flow's post-tree repair and
post-global-route hold repair, on three threads (variants ``try0`` to ``try6`` and ``top0`` to ``top2`` of the
build, p0 to p6 and t0 to t2 here):

.. code-block:: sh

   make dep_partition-cts FLOW_VARIANT=try5 NUM_CORES=3
   make -C /opt/orfs/flow DESIGN_CONFIG=$PWD/flow/dep_partition/config.mk WORK_HOME=$PWD/build/flow \
        FLOW_VARIANT=try5 NUM_CORES=3 grt

Each setting was written into the level's ``config.mk`` for its try. Try p0 repeated release 1.2's tree byte for
byte (``4_1_cts.odb`` sha1 ``f00d1632...``). The top's release tree was built on its early partition views, so t0,
on the final ones, has 178 delay buffers where release 1.2 had 172. The committed settings were run once more
through the tree stage at both levels and gave p5's and t2's databases byte for byte.

``scripts/clock_tree_report.tcl`` gives the figures. After the tree it reads ``4_cts.odb`` in the flow's run
target, with placement parasitics and the flow SDC read again as the post-tree script does. At global route it
is sourced at the end of the global-route session, after the level's own hook, because reading the guides back
into a new session gave other slacks (hold -0.333 ns against the session's +0.04 ns on release 1.2's partition).
The tries pointed ``POST_GLOBAL_ROUTE_TCL`` at this wrapper, which is not committed:

.. code-block:: tcl

   source $::env(PARTITION_FLOW)/post_global_route.tcl   ;# TOP_FLOW at the top
   set ::env(TREE_STAGE) grt
   source scripts/clock_tree_report.tcl

Power is OpenSTA's at the slow corner with the SDC's activity. "Tree to the gates" is every buffer and
inverter from the clock ports down to the clock gates, dummy loads and delay buffers included. Latency is taken
at the register clock pins with sign-off's own mean-arrival procedure, and "port registers" gives the largest
distance from the mean of the registers that a functional port reaches. Slew is the worst of both corners.
Setup and hold are the worst over both corners, after the flow's repairs.

Partition
=========

After the tree (placement parasitics). "Cells" counts the tree to the gates and "16/8/4" its cells of those
drives, dummy loads among them (the other dummy loads are of drive 1 and 2). "mW" is that tree's power, "port"
the port registers' largest distance from the mean and "slew" the worst register clock pin (ns, slow corner).

===  ==================================  =====  =========  ====  =======  ================  ======  ====  =====  ======  ======  =======
try  setting                             cells  16/8/4     mW    delay    latency (slow)    spread  port  slew   setup   hold    hold
                                                                 buffers  min, max, mean                                         buffers
===  ==================================  =====  =========  ====  =======  ================  ======  ====  =====  ======  ======  =======
p0   release 1.2                         231    201/8/8    3.29  65       2.05, 2.40, 2.20  0.35    0.10  0.119  +0.068  +0.039  210
p1   ``CTS_BUF_LIST`` of drives 2 to 16  231    201/8/8    3.29  65       2.05, 2.40, 2.20  0.35    0.10  0.119  +0.068  +0.039  210
p2   root 16, tree 8, leaves 4           240    80/42/104  2.23  74       2.24, 2.65, 2.47  0.42    0.16  0.139  +0.021  +0.053  288
p3   p2, list of drives 4 and 8          240    77/42/107  2.20  74       2.24, 2.65, 2.47  0.42    0.15  0.139  +0.021  +0.053  288
p4   p3 with root 8                      238    0/117/107  1.68  72       2.13, 2.64, 2.37  0.51    0.13  0.139  +0.129  +0.037  290
p5   p4 with distance 200 um             215    0/92/109   1.51  59       1.77, 2.29, 2.01  0.52    0.18  0.139  +0.011  +0.056  240
p6   p4 with distance 300 um             209    0/86/109   1.47  55       1.66, 2.14, 1.94  0.48    0.17  0.139  +0.056  +0.061  212
===  ==================================  =====  =========  ====  =======  ================  ======  ====  =====  ======  ======  =======

Each try followed from the one before. p1 showed that a list is ignored. p2 named the leaves and the trunk and
halved the leaves' power, but the delay buffers and each net's first buffer stayed at drive 16, and the leaves'
extra delay raised the latency by 0.27 ns. p3 showed that the characterization buffer is the largest cell of the
list and moves nothing else. p4 named the root, which took the delay buffers and first buffers to drive 8. A
clock-path report of p4 showed the latency set by the backprojection gate's branch, whose levels are mostly
repeaters on long segments, so p5 doubled the distance. That took three levels off the branch, 13 delay
buffers and 0.36 ns of latency. p6 went on to 300 um and left four bank gates' first buffers driving 16 sinks
against the fanout limit of 8, so it was not routed.

Global route, in the session, after the flow's repairs:

===================================================  ================  ================
figure                                               p0 (release 1.2)  p5
===================================================  ================  ================
tree to the gates (mW)                               3.367             1.598
branches behind the gates, SDC activity (mW)         3.240             1.591
clock group of ``report_power`` (mW)                 6.64              3.22
latency min, max, mean, slow (ns)                    2.02, 2.44, 2.22  1.87, 2.36, 2.13
latency mean, fast (ns)                              1.05              0.97
spread of the register arrivals, slow (ns)           0.42              0.49
port registers from the mean, slow (ns)              0.089             0.131
worst register clock-pin slew, slow (ns)             0.111             0.121
clock pins over a slew, capacitance or fanout limit  0                 0
setup WNS, TNS (ns)                                  +0.117, 0         +0.058, 0
hold WNS, TNS (ns)                                   +0.036, 0         +0.061, 0
hold buffers of global route, then of its hook       13, 20            3, 7
overflow                                             0                 0
design area, SRAMs included (um2)                    1,583,715         1,564,330
===================================================  ================  ================

Top
===

On release 1.2's final partition views. t0 is the release setting, t1 the partition's p5 setting, t2 the same
sizes with the release distance of 100 um and the macro pins clustered within 200 um.

==================================================  ================  ==================  ===============
figure                                              t0 (release 1.2)  t1                  t2
==================================================  ================  ==================  ===============
tree to the gates, cells                            697               649                 643
of drive 16/8/4                                     656/5/16          5/343/277           7/335/277
tree to the gates after the tree (mW)               11.22             5.67                5.58
tree to the gates at global route (mW)              11.83             6.23                6.13
delay buffers                                       178               192                 122
``clk`` latency mean, slow, tree / route (ns)       4.56 / 4.72       5.08 / 5.39         4.10 / 4.38
slew at ``u_part1/clk``, slow, tree (ns)            1.20              1.72                0.72
clock pins over a limit                             0                 1 (fanout 16 of 8)  0
setup WNS, tree / route (ns)                        +0.140 / +0.072   +0.010 / -0.073     +0.278 / +0.002
hold WNS, tree / route (ns)                         +0.020 / -0.093   +0.015 / +0.011     +0.030 / +0.030
hold buffers, tree / route                          298 / 72          345 / 33            314 / 13
overflow                                            0                 0                   0
design area at global route, macros included (um2)  8,825,717         8,792,776           8,794,907
==================================================  ================  ==================  ===============

t1 halved the power, but its drive-4 macro leaves drove the long wires to the partitions' pins with 1.72 ns of
slew, which moved the partitions later, raised the latency by 0.5 ns and added 14 delay buffers. At 200 um the
first buffer of ``u_evt_lookup.capture_clk`` drove 16 sinks, and setup ended at -0.073 ns after global route. t2
restored the distance and kept each macro cluster within 200 um. It has 13 macro leaves where t0 and t1 had 9, the
pin slew fell to 0.72 ns, the latency fell by 0.34 ns and 56 of the 178 delay buffers went away. t0's hold miss
after global route (-0.093 ns at one endpoint) is the release setting's own. Release 1.2's routed top met hold at
sign-off (+0.021 ns).

The worst register clock-pin slew at the top is the same net in every try, ``u_evt_arith.s5_u_q[7]`` on the
trunk net of ``clkbuf_6_26_0_clk_regs`` (0.64 ns in t0, 0.53 ns in t2, slow corner, after the tree). The top's
ECO puts a buffer halfway to a clock pin 500 um or more from its driver (``ECO_CLOCK_REACH``). Whether it
reaches this one was not checked.

The partition's latency and the top's delay buffers
---------------------------------------------------

p5 moves the partition's mean latency by -0.085 ns (slow) and -0.079 ns (fast) at global route. The top's tree
step was run again on copies of the partition views with their clock-tree-path values moved by those amounts:
t2 then has 120 delay buffers instead of 122 (5.57 mW instead of 5.58 mW), and t1 187 instead of 192. The
delay buffers are 0.10 ns each, so the top loses about one buffer in a chain for each 0.1 ns that the
partition gains, and only in the chains that the partitions bind. The macro clustering of t2 matters far more.

Saving for the block
====================

The table scales the breakdown's figures (sign-off parasitics, the run's activity) by the ratio of the global
route figures above. The trees to the gates run at the clock's rate in every mode, so they save the same in
deposition and idle. The branches behind the gates draw 0.84 mW (partitions) and 0.64 mW (top) in deposition
and almost nothing in idle, and are scaled by their own ratios (0.49 and 0.61). These are estimates, in mW.

================================================================  ==========  ======
part                                                              deposition  idle
================================================================  ==========  ======
partition tree to the gates, each                                 -1.76       -1.76
four partitions                                                   -7.04       -7.04
top tree to its gates, registers and partitions, and ``evt_clk``  -5.53       -5.53
branches behind the gates                                         -0.68       -0.01
block                                                             -13.25      -12.58
block, release 1.2                                                58.59       40.50
block, estimated                                                  45.34       27.92
change                                                            -22.6%      -31.1%
================================================================  ==========  ======

What it costs and what was not run
==================================

- Setup after global route fell from +0.117 to +0.058 ns in the partition and from +0.072 to +0.002 ns at the
  top. Hold is met at both levels with fewer hold buffers after global route (10 against 33, and 13 against
  72), but with more after the tree (240 against 210, and 314 against 298).
- The partition's register arrivals spread by 0.49 ns against 0.42 ns, and its port registers lie within
  0.131 ns of the mean against 0.089 ns, at global route. Sign-off holds registers on port paths within 2% of
  the period or 300 ps of the mean, and release 1.2 read 0.111 ns on the routed database.
- Detailed route, the ECO passes, the final stage and sign-off were not run, nor the power of the modes with
  the runs' activity. The saving above is an estimate from the global-route sessions.
- The top was run on release 1.2's partition views, not on views of a partition built with p5. Its response
  to p5's latency was estimated by moving the views' clock-tree-path values, as described above.
- The typical corner was not loaded, so sign-off's clock-pin slew limit of 150 ps at typical was not checked.
  The worst partition register read 0.121 ns at the slow corner.
- A make signoff of the new settings will move the recorded power, slack, area and wire length by more than the
  record check's 2%, so ``runs/signoff.csv`` must be recorded again.
- p6 and t1 were not taken further. The flow's ECO twins a clock buffer with more than 8 loads, so p6's four
  fanout misses might not survive to sign-off, but no ECO was run. No smaller leaf (drive 2) was tried, since
  the leaves' remaining power is mostly their nets' switching.
