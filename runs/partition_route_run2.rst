========================================
Partition routed and signed off: run2
========================================

``dep_partition`` (RTL of commit 8c82730, flow of commit f478a1b) from the clock tree to a routed, filled GDS in
run ``run2``, then one whole ``signoff run`` on it, 18 minutes long. That run used a scratch copy of the
configuration with run2's paths and the ``A_DOUT`` entry, both now in ``signoff/dep_partition.toml``
(``-D variant=run2``).

.. image:: img/dep_partition_routed.png
   :width: 600

Three problems of run1 were fixed before run2:

- The 4 Metal2 spacing markers at the port channel came from the double-spacing rule that the tree builder puts on
  the clock net (0.42 um), while the neighbouring pins sit 0.28 um away. The partition's pre-global-route hook
  drops that rule on the clock port's net only; run2 routed to 0 markers with no pin moved.
- Decap filled every gap before routing, so the diodes of the antenna repair after routing had nowhere to go
  (DPL-0036). The decap step now removes the 4-site decap cells again, leaving about 5,976 gaps for diodes, and
  the final fill closes the rest. run2 keeps 12,136 decap_8 cells, about 176,000 um2.
- The skew of about 1.6 ns came from ``report_clock_skew``, which compares the clock gates' clock pins with the
  registers. Register to register, run2 spreads 0.33 ns at the slow corner, and sign-off's clock checks pass.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS, slow (ns)
     - hold WNS, fast (ns)
     - overflow
     - DRC
     - standard-cell area (um2)
   * - placement
     - +0.36 / 0
     - -0.059
     - -
     - -
     - 491,017
   * - clock tree (each corner alone)
     - +0.02 / 0
     - +0.06
     - -
     - -
     - 522,651 before 210 hold buffers
   * - global route
     - +0.12 / 0
     - +0.04
     - 0
     - -
     - 527,931
   * - detailed route
     - -
     - -
     - -
     - 0, antennas 0
     - -
   * - final (flow)
     - -0.063 / -0.156
     - +0.0035
     - -
     - 0
     - 528,513
   * - sign-off
     - -0.129 / -0.477
     - -0.025
     - -
     - DRC and LVS clean
     - 528,513

Global route used Metal2 33.0%, Metal3 59.8%, Metal4 5.5% and Metal5 20.7%. The flow's figures come from one
session with both corners loaded, the sign-off figures from one session a corner with extracted parasitics.

Sign-off's own lines:

.. code-block:: text

   OPEN  slack        57 of 63 items passed
     fail setup/func/slow_1p08V_125C: -0.12949 ns (at least 0), cfg_wdata[27] to cfg_wdata_q[27]$_DFF_PN0_/D;
          6 of 6018 endpoints miss, by 0.4767 ns in all
     fail hold/func/fast_1p32V_m40C: -0.025106 ns (at least 0), u_conv/last_b[3]$_SDFF_PP0_/Q to
          g_bank[1].u_bank.u_sram/u_macro/A_DIN[51]; 5 of 6018 endpoints miss, by 0.06876 ns in all
   OPEN  electrical   24 of 28 items passed
     fail slew/func/slow_1p08V_125C: 9 pins over; worst g_bank[3].u_bank.u_sram/u_macro/A_DIN[0] 0.8055 ns
          (at most 0.5952)
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   figures: die_area_um2=1.9089e+06 cell_area_um2=5.2851e+05 power_mw=35.828 setup_slack_ns=-0.12949
            hold_slack_ns=-0.025109

Every other check passed its own items, including equiv, rtl, structure, crossings, placement, grid, routing,
antenna, power, ir (0.074%), drc (the kit's main rules; the density rules were not part of this run), lvs, corners,
parasitics, clocks (register skew 0.327 ns, port-register skew 0.114 ns, clock slew 75 ps), sdc and goals (aspect
1.372); they were listed as failing only through pending rows that no longer had a miss under them, and those rows
are removed. The verdict was SIGNOFF FAIL for that reason; with the rows removed the misses left are slack,
electrical and record, each in ``signoff/pending`` with its figure.

The setup miss is the hold repair's doing: ``cfg_wdata[27]`` passes a 0.837 ns delay cell added for the fast
corner, which eats the 2 ns inside budget at the slow corner once the wires are extracted. The hold miss is a
convolution register feeding a bank's ``A_DIN``, whose clock arrives 0.19 ns after the register's and whose hold
time is 0.313 ns. Both, the 9 slew misses at the banks' data pins and the 6 scan ports without a buffer are the
next work, by an ECO on run2's final database or a run from the clock tree with a setup margin. Active fill
(Activ, GatPoly) is left to the merged GDS, and run2's views from its final database for the top exist but the top
has not used them yet.
