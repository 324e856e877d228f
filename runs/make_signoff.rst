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

Top
===

The top's stages of this rebuild had reached detailed routing when this was written; the top's figures in
this record come from run top6 (:doc:`top_routed`) until the rebuild ends.

Outcome
=======

Not yet recorded: the rebuild had not ended when this record was written.
