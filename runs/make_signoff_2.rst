=========================================
Second rebuild from a clean checkout
=========================================

The build machine was replaced and the first rebuild's ``build/`` folder (:doc:`make_signoff`) was lost with
it. Every level was therefore built again from a fresh clone of commit 58431c7, with ``build/`` a new, empty
folder, by the targets of ``make signoff`` in their order (``dep_partition-eco``, ``dep_partition-final``,
the partition's views, ``chofu_dep-eco``, ``chofu_dep-final``, both sign-off runs, ``signoff-scripts``), all
on ten threads. One change to the order: the partition's sign-off run (four jobs) ran beside the top's flow
once the partition's views were written, where ``make signoff`` runs it after the top's final stage. No
stage was stopped or restarted.

Commit 58431c7 differs from the first rebuild's commits by the top's ECO fixes and the fitted wire values of
:doc:`top_eco_hold` (commits 0cec311, 2736c52) and the project's DRC clip check (58431c7).

.. list-table::
   :header-rows: 1

   * - stage
     - started (UTC, 2026-12-23)
     - took
   * - partition, synthesis to detailed route and ECO
     - 11:48
     - 63 min
   * - partition final stage and views (one corner a session)
     - 12:51
     - 3 min
   * - partition sign-off (beside the top's flow, four jobs)
     - 12:54
     - 27 min
   * - top, synthesis to global route
     - 12:54
     - 6 min
   * - top, detailed route
     - 13:00
     - 31 min
   * - top ECO (three passes, the last rerouting every net)
     - 13:31
     - 34 min
   * - top final stage (fill, merge, report)
     - 14:05
     - 2 min
   * - top sign-off
     - 14:07
     - FIGURE

Partition
=========

The partition came out as in the first rebuild: its ECO's own extraction read setup +0.013 ns and hold
+0.012 ns after the reroute, and its sign-off run ended ``SIGNOFF PASS dep_partition: 30 passed; not
applicable: frozen, rebuilt, levels, faults``, with setup +0.026 ns, hold +0.012 ns, 35.83 mW, 529,935 um2 of
cells and aspect 1.372, the figures of ``runs/signoff.csv`` to the last digit.

Top
===

With the fitted layer capacitances the global route of the top read worst setup +0.05 ns after its repair
(102 endpoints at -0.876 ns before it), with no overflow (Metal2 20.98%, Metal3 27.26%, Metal4 5.84%,
Metal5 14.18%, 2.64 m of wire). Detailed routing ended with 0 violations. The ECO, for its own extraction
with sign-off's corner scaling:

.. list-table::
   :header-rows: 1

   * - pass
     - corners
     - before
     - after the repairs
     - edits
   * - 1
     - slow
     - setup +0.542 ns, hold -0.593 ns (TNS -23.1 ns)
     - hold +0.064 ns
     - 9 port buffers, 1 clock-buffer twin (``clkbuf_0_u_evt_lookup.capture_clk``, 8 of 16 loads), 3
       far-sink clock buffers, 216 buffers for slew, capacitance and fanout, 112 hold buffers
   * - 2
     - fast
     - hold -0.077 ns
     - hold +0.060 ns
     - 2 port buffers, 2 far-sink clock buffers, 69 hold buffers
   * - 3, new global routes
     - both
     - setup -1.296 ns (reset paths under ``set_max_delay``), hold -0.034 ns fast
     - setup +0.208 ns, hold +0.059 ns
     - 258 buffers, 19 hold buffers
   * - 3, routed and extracted
     - both
     - setup +0.504 ns slow, hold +0.109 ns slow and +0.050 ns fast
     - -
     - -

The setup misses of the first rebuild (-0.607 ns) and of top8's uncalibrated third pass (-0.949 ns) are gone:
with the fitted Metal5 value the repairs at placement, after the tree and at global route see the spine's
long nets as the extraction does. The crystal tables' hold paths, repaired by the one-corner passes, stay
repaired.

Two faults of the ECO showed in this run, each fixed in the script after it:

- Pass 1 gave ``ANTENNA_79``, an antenna diode on a clock net 931 um from its buffer, a far-sink clock
  buffer, and pass 2 a second one. Since commit d6d56b1 diodes get none.
- One net, ``g_link[3].u_link.reg_rdata[13]``, kept an antenna fault through the three repair rounds after the
  last detailed route (Metal2 ratio 302.5 against 200 at ``_33730_/B2``): the diodes were legalized 50 to
  90 um from the gate, since decap filled the rows round it. Since commit c86ab2d each round first takes out
  the decap and filler cells within 10 um of every pin of a failing net.

SIGNOFF_TOP

.. image:: img/chofu_dep_rebuild2_routed.png
   :width: 700

Spine experiment
================

To see whether the arithmetic unit's spread along the spine came from a full spine, the top was placed and
globally routed once more (variant ``spine2``, four threads, against this rebuild's partition) with
``SPINE_TABLE_BAND`` 200 in place of 100, which makes the spine 100 um taller (die about 3449 x 3065 um).
Its named ``u_evt_arith`` registers then lay between x 600 and 1800 um, where in this rebuild's base 212 of
the 1,275 lay east of the middle image buffer (x 1800 to 2400 um); global route read 2.43 m of wire against
2.64 m, Metal5 use 7.84% against 14.18%, and worst setup +0.06 ns against +0.05 ns. Since the base top met
setup after extraction, the experiment's detailed route was stopped, and the floorplan stays as it is.

.. image:: img/chofu_dep_spine2_placed.png
   :width: 700
