=====================================================
AXI4-Lite arcs in the top's Liberty views
=====================================================

Release 1.2's top Liberty views had two faults at the AXI4-Lite port (:doc:`release_1_2`, Hand-off views).
The output ``axil_aclk`` had a ``rising_edge`` and a ``falling_edge`` arc related to ``axil_aclk`` itself, with
values that changed from session to session, and no arc from ``clk``. None of the other 114 ``axil_*`` pins had
an arc, where the ``img_*`` pins have arcs related to ``clk``.

Cause
=====

As its output shows, OpenSTA's ``write_timing_model`` relates an arc to a clock only through the clock's
source pins, and only where such a pin is a port. The AXI4-Lite registers are clocked by ``cfg_clk``, whose source is the output of
``u_cfg_gate``, so their setup, hold and clock-to-output arcs were dropped. ``axil_aclk`` is generated on the
output port itself, so the clock's own arrival at that port became an arc related to the port.

With the generated clocks deleted, ``clk`` reaches ``axil_aclk`` only as a rise from its rising edge and a fall
from its falling edge. ``write_timing_model`` still writes a rise and a fall table into both edge arcs, and the
two tables that no path gives are the ones that changed between sessions (-1.09540, 0.00012 or ``INF`` in the
first value). A path iterator on the same session shows only the two real transitions at the port.

Fix
===

- ``constraints/chofu_dep/views.sdc`` deletes the generated clocks ``axil_aclk`` and ``cfg_clk`` after the
  functional constraints, so that ``clk`` propagates through ``u_cfg_gate`` to the AXI4-Lite registers and
  to ``axil_aclk``. The sign-off constraints are unchanged.
- ``flow/common/handoff.tcl`` lists, after writing, the clock edge and transition of every path at each
  output, and removes from the edge arcs the tables of the transitions that no path gives. In every corner
  these are the four tables of ``axil_aclk``. The partition's slow view written with the new script is
  byte for byte the release 1.2 file.
- ``scripts/handoff_manifest.py`` now fails on an arc related to its own pin and on a signal pin without an
  arc (see the integration notes, Hand-off views).

The chip adds the division and the multicycle paths given in the integration notes (AXI4-Lite in the Liberty
views).

Commands
========

Each view was written by the flow's ``run`` target on the release 1.2 build's final top database
(``FLOW_VARIANT=base``, ``NUM_CORES=4``), with ``HANDOFF_STEP=views``, one corner a session, three sessions
a corner, into folders of their own. The session log is the only file written beside the build's results.

.. code-block:: sh

   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/chofu_dep/config.mk WORK_HOME=$BUILD/flow FLOW_VARIANT=base \
     NUM_CORES=4 PARTITION_RESULTS=$BUILD/flow/results/ihp-sg13g2/dep_partition/base \
     ADDITIONAL_TYP_LIBS="... dep_partition_typ.lib" HANDOFF_DIR=$OUT VIEWS_SDC=$PWD/constraints/chofu_dep/views.sdc \
     run RUN_SCRIPT=$PWD/flow/common/handoff.tcl CORNERS=slow HANDOFF_STEP=views RUN_LOG_NAME_STEM=$STEM

Results
=======

The three sessions of each corner wrote identical files:

======  ====================================================================
corner  SHA-256 of all three sessions' views
======  ====================================================================
slow    ``e1e82377958ac0067abcda109b183bad8f7f98aa0be1514db2774192d88ec66d``
typ     ``db25591f815c75064d9c1d08ff8b6aa692887929912d74bd8b21f42b5570e8b6``
fast    ``c664ce132aeeed614e5461321cd9d97f5bc0d1adc5f214a3664d6b86ddfcf3f8``
======  ====================================================================

A fourth slow session, with the committed script, wrote the same file. Arcs of the slow view at 1 fF load
(ns):

======================================  ============================  ===========================
arc                                     release 1.2                   this view
======================================  ============================  ===========================
``axil_aclk`` rising edge, rise         3.32236 from ``axil_aclk``    3.32236 from ``clk``
``axil_aclk`` rising edge, fall         0.00012 from ``axil_aclk``    none
``axil_aclk`` falling edge, rise        -4.99987 from ``axil_aclk``   none
``axil_aclk`` falling edge, fall        3.38988 from ``axil_aclk``    3.38988 from ``clk``
``axil_awvalid`` setup, rise / fall     none                          -0.26553 / -0.36048
``axil_awvalid`` hold, rise / fall      none                          1.61131 / 1.62292
``axil_rvalid`` rising edge, rise/fall  none                          4.48161 / 4.46593
======================================  ============================  ===========================

Flat timing of the same database with ``func.sdc`` and the final SPEF gives 3.612 ns (late) and 3.268 ns
(early) from ``clk`` to ``axil_aclk``. The view's 3.329 ns at the flat run's 10 fF load is that delay without
the 5% derates and without the ``clk`` port's driving cell: a session with the views' constraints gives
3.496 ns late, and 3.496 / 1.05 is 3.330. The slacks of a small chip
netlist timed with the slow view are compared with the flat ones in the integration notes.

The manifest check fails on the release 1.2 top views and passes on the new ones:

.. code-block:: text

   FAIL  chofu_dep_slow.lib: rising_edge arc of axil_aclk related to itself; falling_edge arc of axil_aclk
         related to itself; input axil_araddr[0] has no arc; ... 102 more
   3 of 13 views failed; no MANIFEST written

   PASS  chofu_dep_slow.lib (liberty, 177299 bytes)
   13 views passed; MANIFEST written

It passes on the release 1.2 partition views. The new top views leave without an arc ``scan_en``,
``test_mode``, the 33 ``evt_tdata`` bits that the netlist leaves unconnected and the tied outputs
``axil_bresp[0]`` and ``axil_rresp[0]``.

``make handoff`` then ran as a whole at commit 27445c8 on a copy of the release 1.2 build (``NUM_CORES=4``,
under 3 min). Both manifests passed (13 views a level), the top's three Liberty views have the SHA-256 sums
above, so they are the files of the sessions above, and the partition's three are byte for byte release 1.2's.
The clean-up step removed 4 tables from each top view and none from the partition's:

.. code-block:: text

   Views: 4 tables of transitions that no path gives removed from chofu_dep_slow.lib
   Views: 0 tables of transitions that no path gives removed from dep_partition_slow.lib
   13 views passed; MANIFEST written

Not run
=======

- The fast and typical views were not compared with flat timing, and the chip netlist used only the slow view.

Weaknesses
==========

- ``write_timing_model`` writes the setup and hold values without the derates, so the chip's derates reach
  only the arc delays. The input setup is about 0.05 ns optimistic against flat timing, as for the ``img_*``
  arcs of every release.
- The model carries no credit for the clock path shared inside the block (0.315 ns at slow), so the output
  slacks are about 0.31 ns pessimistic.
- A timing update before ``write_timing_model`` shifted every arc by up to about 0.05 ns. The paths are
  therefore listed after writing, and a command added before the writer later could shift the values again.
- The cause of the changing tables is inferred from which tables changed and from the identical files once
  they are removed, not read in OpenSTA's source, which is not on this machine.
- The clean-up step parses OpenSTA's path tags and the Liberty layout that it writes, and stops with error
  FLW 995 on a tag it cannot parse. The manifest's reader is a plain statement scanner and finds tied outputs
  by the kit's tie and buffer cell names.
- If the chip leaves out the generated clock on ``axil_aclk``, the AXI4-Lite master is left unclocked.
