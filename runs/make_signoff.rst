===================================
Rebuild from a clean checkout
===================================

``make signoff NUM_CORES=8`` (four at first) was run in a fresh clone of the repository, with ``build/`` a new,
empty folder. The run was stopped and started again in the same checkout four times during the partition's
ECO stage, each time after a fix to the ECO had been committed and pulled into the checkout; make then kept
the finished stages and redid the ECO. Later commits were pulled while the top's stages had not yet started.
The stages therefore ran on these commits:

.. list-table::
   :header-rows: 1

   * - stages
     - commit
   * - partition synthesis to detailed route
     - c615532
   * - partition ECO (the fifth start; the earlier four were stopped), final stage, views
     - 122f7d7
   * - top, from synthesis on, and both sign-off runs
     - 9e3c9fe or later (the ECO fixes of fa62ab8 and 9e3c9fe, the top's metal fill of 6ba7909)

The reasons for the restarts are in the record of the partition ECO: an edit of the script while it ran,
the router's patches lost to the last extraction, and the buffered port nets.

Partition
=========

The ECO's own extraction read setup +0.013 ns and hold +0.012 ns after the reroute. A sign-off run of that
partition (``signoff run signoff/dep_partition.toml --record``, one core, outside make, 88 minutes) passed 27
checks: lock, design, size, structure, equiv, routing, lvs, crossings, placement, corners, drc (density not
checked), antenna, macros, sdc, constrained, clocks, exceptions, coverage, rtl, power, ir, bench, gatesim,
mutants, grid, parasitics and goals. Its slack, electrical and record checks failed only through pending rows
that had no miss under them, which were then removed, and it wrote the partition's row of
``runs/signoff.csv``. Its figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +0.026 ns
   * - hold slack, worst mode and corner
     - +0.012 ns
   * - power (workload)
     - 35.83 mW
   * - static IR drop
     - 0.074%
   * - register clock skew / port-register skew
     - 0.340 ns / 0.110 ns
   * - standard-cell area / placed cells
     - 529,935 um2 / 41,328
   * - DRC markers
     - 0
   * - lines / branches covered
     - 99.0% / 97.5%
   * - mutants killed (general / control)
     - 96.7% / 95.0%

The verdict of that run was SIGNOFF FAIL, for the three stale pending rows alone; the partition's sign-off
inside ``make signoff`` runs with them removed.

Inside ``make signoff`` the partition's own sign-off run, with those rows removed and the recorded figures in
``runs/signoff.csv``, ended with ``SIGNOFF PASS dep_partition: 30 passed; not applicable: frozen, rebuilt,
levels, faults``, 16 minutes on eight cores.

Top
===

The top's ECO read, at its own extraction after the reroute, setup -0.607 ns and hold -0.132 ns with both
corners loaded. Sign-off of the top, on eight cores:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.60687 ns, u_evt_arith.s3_cos_q[15]/Q to u_evt_arith.s4_cos_mx_lo_q[23]/D;
        24 of 7581 endpoints miss, by 4.321 ns in all
   fail hold/func/slow_1p08V_125C: -0.75386 ns, u_axil_slave.req_wdata[11]/Q to
        u_evt_lookup.u_table_a.u_macro/A_DIN[11]; 122 of 7563 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.41158 ns, the same path; 151 endpoints miss
   fail slew/func/slow_1p08V_125C: 1 pins over; u_img_buffer.g_buffer[0].u_sram.u_macro/A_DIN[46] 0.6657 ns
   fail capacitance/func/slow_1p08V_125C: 29 pins over; worst g_link[0].u_link.psum_spine_q[17]/Q 386.3 fF
   fail fanout: clkbuf_0_u_evt_lookup.capture_clk/X 16 (at most 8)
   fail clocks slew/func/typ_1p20V_25C: 150.78 ps (at most 150), u_clk_reset.cfg_phase_q/CLK

Lock, design, size, bench, antenna, placement, structure, equiv, grid, crossings, parasitics, corners,
constrained, exceptions, sdc, coverage, macros, gatesim, power, ir, routing, rtl and mutants passed, and LVS
passed with the partition as a black box passed in its own run. The kit's main DRC rules found five markers, all minimum area in the top cell where
routes meet the partitions' pins (one M3.d, four M4.d, at x 875.42 and 2533.82 um, one for each partition);
the other rule groups found none. The density deck, levels and the record had not finished when this record
was written, about 45 minutes into the top's DRC.

The hold misses on the crystal tables were not mended by the ECO's one-corner passes either: the fast pass read
the worst of them at -0.038 ns before its repair, where sign-off reads -0.41 ns on the same path. The cause of
that difference has not been found; the next step is to time that path in the ECO's session and in sign-off's
with the same constraints file and compare them stage by stage. (The cause was found later: the one-corner
passes read the tree stage's constraints, which exclude those paths from hold; see :doc:`top_eco_hold`.)

Outcome
=======

The partition is signed off by this rebuild. The top is routed, filled and merged into a GDS with the
partitions, and misses setup, hold, electrical limits and one clock pin's slew, each in ``signoff/pending`` with
its figure. The top's sign-off verdict and the project's scripts, which ``make signoff`` runs after it, had not
ended when this record was written; the scripts' figures on the same kind of netlists are in
:doc:`top_routed` (run top6 with this rebuild's partition).
