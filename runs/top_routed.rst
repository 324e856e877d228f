=================================
Top routed, filled and signed off
=================================

The top was taken from synthesis to a routed GDS twice against views of the partition's final database, each
view written in a session of its own. Run ``top3`` used the views of partition run2 and showed what the
top's first whole sign-off finds. Run ``top6`` added the ECO stage and the fixes below, against the views of
the partition's ECO run eco1.

.. image:: img/chofu_dep_top3_routed.png
   :width: 700

Run top3
========

The flow's own global route with repair left no overflow (Metal2 20.9%, Metal3 28.2%, Metal4 6.3%, Metal5
14.0%, 2.67 m of wire) and read setup +0.007 ns and hold -0.057 ns with both corners loaded. Detailed routing
took 38 minutes on six threads and ended with 0 violations and 0 antenna nets after one repair round. Sign-off
ran every check but bench, coverage, mutants, gatesim and drc:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.9692 ns, u_evt_arith.s4_cos_mx_hi_q[1] to u_evt_arith.s5_u_q[17]/D;
        7 of 7581 endpoints miss
   fail hold/func/slow_1p08V_125C: -0.77282 ns, u_axil_slave.req_wdata[0]/Q to
        u_evt_lookup.u_table_b.u_macro/A_DIN[0]; 116 of 7563 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.3958 ns, the same path; 146 endpoints miss
   fail slew/func/slow_1p08V_125C: 45 pins over; capacitance: 62 pins over; fanout: 2 pins over
   fail loop: (axil_aclk_port_buffer); drivers: axil_aclk
   error run: the workload test=workload fails on the final netlist: watchdog expired

Clocks, routing, macros, grid, corners, parasitics, crossings, placement, constrained, exceptions and sdc
passed. Three causes stood behind the misses:

- The net behind the ``axil_aclk`` port buffer kept the port's name, and the written netlist joined it to the
  port. The forwarded clock became a loop, which stopped the gate-level workload, so power and IR had no
  figure. The post-tree hook now renames the net.
- The hold misses run from ``cfg_clk`` registers to the crystal tables, which sit on ``clk``. The flow cannot
  repair them, since with both corners loaded the timer gives ``cfg_clk`` the other corner's latency up to the
  clock gate, so the flow leaves those checks to the corners alone.
- The setup miss and the electrical misses are long spine nets (up to 361 fF on a ``buf_2``), which the
  estimate at global route had put within the limits.

The ECO stage (``make chofu_dep-eco``) answers the last two. Its first pass loads the slow corner alone, its
second the fast corner alone, and each repairs slew, capacitance, fanout, setup and hold where the clocks are
timed right. The third loads both corners with the tree stage's hold exceptions, routes every net again, and
repairs once more on the new global routes, as the flow does.

Run top6
========

The ECO ran on the database routed by the flow (``5_route_pre_eco.odb``). Its reports read, for the ECO's own
extraction with sign-off's corner scaling:

.. list-table::
   :header-rows: 1

   * - pass
     - corners
     - before
     - after the repairs
     - edits
   * - 1
     - slow
     - setup -1.580 ns (TNS -39.6 ns)
     - setup +0.105 ns
     - 8 port buffers, 83 buffers and 29 resized cells for slew, capacitance and fanout, 79 SRAM pin edits,
       29 hold cells
   * - 2
     - fast
     - hold -0.033 ns
     - hold +0.061 ns
     - 77 hold cells
   * - 3, before the reroute
     - both
     - setup -0.437 ns
     - +0.106 ns, hold +0.061 ns
     - 2 hold cells
   * - 3, new global routes
     - both
     - setup -1.848 ns (reset paths under ``set_max_delay``), hold -0.018 ns
     - +0.259 ns, hold +0.058 ns
     - 24 buffers, 26 hold cells
   * - 3, routed and extracted
     - both
     - setup -0.631 ns (``u_evt_arith`` stage 4), hold +0.049 ns
     - -
     - -

Sign-off then read, one corner a session (``build/signoff-top6``, with the partition of the clean rebuild,
whose views differ from eco1's, against which top6 was built, by the ECO's own edits):

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.63058 ns, g_link[1].u_sender.count_q[4]/Q to
        u_evt_arith.s4_sin_mx_hi_q[14]/D; 67 of 7581 endpoints miss, by 20.42 ns in all
   fail hold/func/slow_1p08V_125C: -0.66403 ns, u_axil_slave.req_wdata[15]/Q to
        u_evt_lookup.u_table_b.u_macro/A_DIN[15]; 122 of 7563 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.366 ns, the same path; 142 endpoints miss
   fail slew/func/slow_1p08V_125C: 11 pins over; worst u_img_buffer.g_buffer[0].u_sram.u_macro/A_BIST_ADDR[1]
        0.7528 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 25 pins over; worst g_link[0].u_link.psum_spine_q[7]/Q 382.8 fF
   fail fanout: clkbuf_0_u_evt_lookup.capture_clk/X 16 (at most 8)

That first sign-off run of top6 ended when the machine ran out of memory: the sign-off process itself had
grown to 32 GB while DRC, LVS, gatesim and mutants ran side by side, and it was killed. A second run on two
cores, without drc, gatesim and mutants (``build/signoff-top6b``), finished in 24 minutes. It passed size,
structure, equiv, rtl, crossings, antenna, placement, grid, routing, bench, parasitics, corners, coverage,
power, constrained, clocks, macros, exceptions, sdc, ir and goals, with these figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - power (workload, each partition with the 35.83 mW of its own run)
     - 163.4 mW
   * - static IR drop, top (six TopMetal2 points per rail)
     - 0.622% (6.7 mV); with the partition's 0.074%, 0.70% against 1.6%
   * - register clock skew / port-register skew
     - 0.786 ns / 0.103 ns
   * - top standard-cell area / placed cells / all levels' cells
     - 500,163 um2 / 30,020 / 157,781
   * - wire
     - 2.16 m

Its misses were slack and electrical as above, LVS only in that the merged partition GDS (run eco1, against
whose views top6 was built) differs from the rebuilt partition's GDS named in the run, and levels, since the
rebuilt partition's recorded run said FAIL for three stale pending rows.

Structure and equivalence now pass, with the forwarded clock no longer a loop. The hold misses are the crystal
tables again: the one-corner passes had repaired them (the fast pass read -0.033 ns before its repair), and
the two-corner pass, which misjudges setup across ``cfg_clk`` by the same latency error, removed the hold cells
again in its setup repair. Its constraints now leave those crossings alone (``eco_exceptions.tcl``) and setup
repair keeps every buffer; run top7 repeats the ECO on the same routed database with that change. The setup
miss is the multiplier stage of ``u_evt_arith``, whose operands cross the spine: after the reroute the
extraction reads 0.9 ns worse than the estimate on the global routes, so the repair at global route does not
see it. Its cure is in the floorplan or the pipeline, not in repair.

The own scripts on this top with the clean rebuild's partition: scan shift passes every chain (20 at the top,
56 checks, chains of 642 and 643 flops in the partitions and 527 to 930 at the top), the four-state reset check
finds no unknown control output (34 checks), and the March C- run on all 20 SRAMs reads BIST_FAIL 00000000
clean and 00000200 with a stuck cell in ``u_part2`` bank 1 (7 checks).

.. image:: img/chofu_dep_top6_routed.png
   :width: 700

Not run
=======

DRC at the top (left out of top3's run and of top6's second run; top6's first run ended before it), gatesim
and mutants at the top (the CI's mutants run covers the top's RTL), active and poly fill (not part of the flow),
and a strict antenna deck on the merged GDS.
