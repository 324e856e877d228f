=====================================
Partition ECO after routing
=====================================

Run2 left the partition with four kinds of sign-off miss: setup on six ``cfg_wdata`` inputs, hold on five bank
data pins, nine bank data pins over their slew limit at the slow corner, and six scan ports without a buffer.
They are mended by a scripted ECO stage on the routed database (``make dep_partition-eco``,
``flow/common/eco.tcl``), which the final stage then reads. This record follows the ECO through the runs that
shaped it. The figures come from each run's ECO reports (``reports/.../eco_*.rpt``) and sign-off output.

How the stage works
===================

- The routed database is extracted with the kit's OpenRCX rules and sign-off's via resistances, and the wire
  capacitance is scaled by 1.12 at the slow corner and 0.88 at the fast one, as sign-off scales it. Before any
  edit the ECO read setup -0.155 ns and hold -0.025 ns on run2, where sign-off had read -0.129 ns and
  -0.025 ns.
- Ports that meet logic directly get a buffer. The port keeps its net, so that the written netlist names the
  port's net after the port.
- ``repair_design`` with slew and capacitance margins and a fanout limit of 8, then each SRAM input still above
  0.5 ns of slew has its driver upsized (``nor2_1`` to ``nor2_2`` and the like), or a buffer at the pin where no
  stronger cell exists.
- ``repair_timing`` for setup (0.1 ns margin) and hold (0.06 ns margin), legalization, and a full reroute as in
  the flow: global route, the same repairs on the new global routes (setup margin 0.15 ns), decap, detailed
  route, antenna repair in up to three rounds, fill.

What the runs taught
====================

.. list-table::
   :header-rows: 1

   * - run
     - change
     - outcome
   * - eco1
     - first ECO; unchanged cells locked during legalization; extraction before the database was written
     - electrical passed (no pin over its slew limit, every port buffered); setup -0.278 ns on four inputs
       (``bin_data[10]``), hold -0.00025 ns; 31,863 Metal2 and 4,321 Metal3 minimum-area markers at DRC,
       8,638 in the router's own check; two ports whose buffered net kept the port's name (``scan_in[0]``,
       ``scan_in[3]``), which structure reported as fighting drivers and undriven hold cells; one antenna net
       (``scan_in[1]``, ratio 201.95 against 200)
   * - eco2
     - incremental reroute, keeping untouched wires
     - the router stopped on a wire it had written itself (DRT-1010, a non-orthogonal Metal2 segment); dropped
   * - eco3
     - cells free to move in legalization
     - a hold cell had been pushed 300 um from its port in eco1 when its neighbours were locked; with them free
       the estimate before routing was +0.10 ns, but the full reroute moved input-port paths by up to 0.7 ns
       (``bin_data_q[3]`` at -0.73 ns)
   * - eco4
     - repairs again on the new global routes, as the flow does
     - estimate -0.265 ns after the new global route, +0.155 ns and hold +0.063 ns after the repairs; the
       session then stopped after detailed routing (STA-0341), because the script had been edited while it
       ran. The passes now run a copy of the script.

The minimum-area markers of eco1 came from ``extract_parasitics``, which drops the router's patches from the
wires in memory; the ECO now writes its database before its last extraction. The port nets of eco1 are written
with the port on its own net.

Not yet seen
============

The ECO with all of these changes runs in the rebuild from a clean checkout (record :doc:`make_signoff`), and
its figures are recorded there. Not run: an ECO whose reroute keeps the wires of untouched nets, which this
router version did not support in a new session.
