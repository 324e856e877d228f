=========================================
Release 1.4: the release build of 8600514
=========================================

Release 1.4 is commit 8600514 of the main branch: the clock-gated RTL with the event input's reset mend
(commit d75a81a), the flow of the seventh rebuild with its two scripted mends (the abstract's obstructions,
commit bb90c03, and the spare-cell pick for hold and capacitance, commit 98beed5), and documents. We built it
from a clean clone with an empty ``build/`` by one uninterrupted ``make signoff RECORD=1 RELEASE=1``. Both
sign-off runs used the release bars (``--release``), which compare every recorded figure with
``runs/signoff.csv``, written by the seventh rebuild. The figures below come from the jobs' logs
(``build/make_signoff``), the two ``report.json`` files in ``build/signoff/``, the project's script logs in
``build/signoff_scripts`` and the hand-off manifests.

What changed from the seventh rebuild
=====================================

No file of the RTL, the constraints, the flow or the floorplan changed after commit 98beed5. The seventh rebuild
(:doc:`make_signoff_7`) ran the jobs after its two mends by hand on the same build. This run makes both mends
part of one pipeline from an empty build, with the release bars. Against release 1.3 (:doc:`release_1_3`), the
RTL has the clock gates for power and the reset mend, and the layout is new.

Commands
========

.. code-block:: sh

   git clone <checkout> r14 && cd r14          # commit 8600514
   ln -s <empty folder> build
   make signoff RECORD=1 RELEASE=1

Stages
======

.. list-table::
   :header-rows: 1

   * - job (2026-12-26 and 27, UTC)
     - from
     - took
   * - ``partition_route``: partition, synthesis to detailed route (ten threads)
     - 21:07
     - 31 min 8 s
   * - ``early_views``: partition views before its ECO, one session a corner
     - 21:38
     - 37 s
   * - ``top_route``: top, synthesis to detailed route on the early views (ten threads)
     - 21:39
     - 21 min 21 s
   * - ``partition_final``: partition ECO, final stage with the fill, final views and the abstract's
       obstructions (ten threads)
     - 21:39
     - 27 min 55 s
   * - ``partition_signoff``: partition sign-off run, ``--release``
     - 22:07
     - 16 min 19 s
   * - ``top_final``: top ECO with the edge-diode step, final stage with the fill (ten threads)
     - 22:07
     - 29 min 6 s
   * - ``top_spare``: spare-cell pick and metal-only ECO, variant ``spare`` (eight threads)
     - 22:36
     - 9 min 0 s
   * - scan shift, four-state check, BIST (beside the top's sign-off run)
     - 22:45
     - 4 min 21 s
   * - gate-level runs of every power mode, both levels (beside the top's sign-off run)
     - 22:45
     - 1 h 10 min
   * - ``top_signoff``: top sign-off run, variant ``spare``, ``--release``
     - 22:45
     - 1 h 21 min 35 s (drc 4,891 s)
   * - power of every mode, then the drop at the worst mode's power
     - 00:07
     - 3 min 22 s, 36 s
   * - flat timing (six sessions), lockstep check (both levels), feed currents, targets
     - 00:07
     - 9 min 42 s
   * - ``make handoff``, both levels
     - 00:16
     - 2 min 22 s

The build took 3 h 11 min 51 s from its start to the end of the hand-off views (21:07:13 to 00:19:04), and
``build/make_signoff/status`` holds a 0 for every job. Beside it the machine ran only light work on one or two
threads at a lower priority: reading sessions of the seventh rebuild's databases, the mutant proof script (47 s)
and a few bench runs.

The flow repeated the seventh rebuild exactly at the pinned thread counts. The partition's detailed route ended
at 1,553,929 um, as there, and the top's ECO and spare pick gave the same lines:

.. code-block:: text

   Partition-edge diodes added: 7
   Partition-edge diodes after routing: 0 partition-edge pins without a diode of their own; 614 with one, farthest 87.6 um
   SRAM inputs over 0.55 ns: 0
   spares picked: 9
   PASS: the final abstract's 6 obstructions lie inside the 6 that the top was routed against, which .../dep_partition.lef now carries

Partition
=========

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 972 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dep_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals the seventh rebuild's: setup +0.0974 ns, hold +0.0315 ns at fast, 512,091 um2 of cells,
1.559 m of wire, 30.687 mW, the die of 1,908,864.92 um2 at 1.3724:1, port registers within 0.374 ns of the mean
(slow, :doc:`partition_port_spread`), and the mutant check's 28 of 30 and 19 of 20 with survivors 5, 21 and 91.
DRC ran the kit's 590 rules, which a release of over 10,000 cells runs without the extra rules.

Top
===

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 2268 s
   PASS  mutants      2 of 2 items passed, 2274 s
   PASS  lvs          12 of 12 items passed, 2402 s
   PASS  drc          3 of 3 items passed, 4891 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS chofu_dep: 31 passed; not applicable: frozen, rebuilt, faults

Setup +0.5654 ns, hold +0.0151 ns at fast, 474,555 um2 of top cells, 2.127 m of wire, 132.47 mW, the drop of
0.399% (VDD), coverage of 99.2% of lines and 97.2% of branches and the port registers within 0.220 ns (``clk``)
are the seventh rebuild's. DRC ran 590 rules with every density rule. The mutant check caught 30 of 30 and 16 of
20, with survivors 97, 103, 105 and 109 (:doc:`mutant_survivors`).

Both final GDS files equal the seventh rebuild's record by record (``scripts/release_compare.py``), except the
dates in the library and structure headers. The pictures drawn from this build's final databases equal the
seventh rebuild's byte for byte: the partition's is the committed one of that record, and the top's variant
``spare`` is the one below (that record shows the top's variant ``base``, before the nine spare swaps).

.. image:: img/chofu_dep_release_1_4_final.png
   :width: 700

.. image:: img/dep_partition_rebuild7_final.png
   :width: 700

Own scripts
===========

Every script passed with the seventh rebuild's figures:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - scan shift, every chain of both levels
     - 56 of 56 pass
   * - four-state reset check (Icarus)
     - 34 of 34 pass
   * - March C- on all 20 SRAMs at once, final netlists
     - 7 of 7 pass
   * - gate-level runs of every mode, then power of every mode
     - 17 of 17 pass, then 38 of 38; BIST the most, 173.85 mW (backprojection 143.15, convolution 62.64,
       deposition 49.34, shift 77.46, idle 15.03 mW)
   * - drop at the worst mode's power, with its feed currents
     - 22 of 22 pass; 0.597% (VDD) with the partition, 0.746% at 1.25 times the power
   * - flat timing, func, shift and bist, slow and fast
     - 36 of 36 pass; setup +0.565 ns (slow), hold +0.004 ns (fast, func)
   * - lockstep of the four partitions, both levels' sign-off gate-level builds
     - 38 passes checked at each level
   * - feed currents of sign-off's analysis
     - 15 of 15 pass
   * - targets
     - 18 of 18 pass (partition utilization 55.54% against 56%, to the nearest whole percent)

Hand-off views
==============

``make handoff`` wrote 13 views a level. ``scripts/release_compare.py`` compared every view with the seventh
rebuild's, allowing only the manifests to differ: every view is equal (the GDS files but for 287 and 209
header dates, the SPEF files but for ``*DATE``), and the manifests differ only in the checksums of those dated
files.

.. code-block:: text

   28 files compared, 0 failed

Not done
========

- DRC ran without the kit's extra rules at both levels, as sign-off runs a release of this size; the seventh
  rebuild ran all 862 rules on the same GDS content.
- The stricter antenna probe was not run on this build's GDS; its seven gates (:doc:`strict_antenna_gates`)
  are those of the seventh rebuild's equal layout.
- The flow's own ``make lvs`` was not run.
- Release 1.4's hand-off abstract of the partition carries the final obstructions and not the enveloped ones
  of the top's database, as in the seventh rebuild.
