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
   * - top sign-off (stopped in its DRC, see below)
     - 14:07
     - 49 min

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

Sign-off of that top (``build/signoff/chofu_dep``, fourteen jobs) passed lock, design, size, placement,
bench, structure, grid, parasitics, corners, crossings, equiv, coverage, constrained, exceptions, sdc, macros,
gatesim, power, routing, ir, rtl, mutants and lvs. Slack, electrical and clocks failed only through the pending
rows of the first rebuild, under which nothing failed any more: setup, hold, slew, capacitance, fanout and
clock slew all passed. Antenna failed on one net:

.. code-block:: text

   fail nets: 1 nets break an antenna rule: g_link[3].u_link.reg_rdata[13] on Metal2 at _33730_/B2
        (ratio 302.51, at most 200.00)

The run was stopped 49 minutes in, during its DRC, once the ECO had been mended for that net (and for the
clock buffer on a diode), so that the mended top could have the machine's memory for a whole run of its own;
its drc, goals, levels and record checks were not reached.

The ECO of commit c86ab2d was then run again on the same routed database (variant ``base2``; the stages up
to detailed route are this rebuild's, copied, and the checkout's files were dated back so that make kept
them). Its extraction read setup +0.460 ns, hold +0.119 ns slow and +0.045 ns fast; the antenna rounds took
out 4,003, then 58 decap and filler cells round the failing gates and ended with 0 nets. Its final stage
took 2 minutes.

The whole sign-off run of ``base2`` (``build/signoff/chofu_dep_base2``, fourteen jobs, with ``--record``,
started 14:57 on commit 951c142, whose sign-off files equal 58431c7's but for the pending list) passed lock,
design, size, bench, placement, antenna, grid, parasitics, structure, corners, slack, equiv, crossings,
coverage, constrained, clocks, exceptions, sdc, macros, gatesim, power, routing, ir, rtl, mutants and lvs.
Its timing reports give, worst over each mode:

.. list-table::
   :header-rows: 1

   * - corner
     - setup (func, bist / shift)
     - hold (every mode)
   * - slow 1.08 V, 125 C
     - +0.460 / +7.406 ns
     - +0.086 ns
   * - typical 1.20 V, 25 C
     - +3.010 / +8.483 ns
     - +0.041 ns
   * - fast 1.32 V, -40 C
     - +3.994 / +9.068 ns
     - +0.025 ns

Electrical failed on one pin:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
        u_img_buffer.g_buffer[0].u_sram.u_macro/A_DOUT[54] 65.51 fF (at most 64)
        (the same pin in shift and bist)

``A_DOUT[54]`` drives 205 um of wire to its register, ``word_q[54]``; the ECO's last extraction read it at
0.065 pF too, after its last repair. The run ended after 112 minutes with ``SIGNOFF FAIL chofu_dep (not
signed off): 28 passed; failed: drc, electrical; not applicable: frozen, rebuilt, faults, record``; levels
and goals passed, and it wrote the top's row of ``runs/signoff.csv`` (setup +0.460 ns, hold +0.0246 ns,
163.6 mW, 513,232 um2 of top cells, 2.14 m of wire). Its drc check failed on the density rules alone:

.. code-block:: text

   fail rule/AFil.g: Min. global Activ density 35.00%
   fail rule/M2.j, rule/M3.j, rule/M5.j: Min. global Metal2/3/5 density 35.00%
   fail rule/M2Fil.h: 10 windows of 800 x 800 um under 25% Metal2 coverage, first at (800, 800) um
   note: black boxes, not checked inside: dep_partition
   note: nothing fails under the pending row chofu_dep:drc:rule/M3.d ... rule/M4.d

Active and poly fill are not part of the flow; whether the partitions, read as black boxes, counted as empty
area in the metal density rules was not looked into. The four M4.d markers of the first rebuild's kind stand
in the run's ``extra5.lyrdb``, but the check did not count them (so the two ``tool:`` rows were removed);
the project's drc-clips check passed all four on the merged GDS all the same (the deck found no M4.d in a
10 x 10 um clip round each).

The project's own scripts on ``base2`` with this rebuild's partition (``build/signoff_scripts_base2``):
scan shift passed every chain (56 checks), the four-state reset check 34 checks, and the March C- run on all
20 SRAMs 7 checks. Flat timing, with both sign-off runs' parasitics, passed setup in every mode and corner
(worst +0.460 ns at slow) and hold at slow (+0.026 ns), and missed hold at fast by 0.033 ns on one path in
each mode, the top's own port path from ``img_tready`` to ``u_img_readout.img_tvalid``:

.. code-block:: text

   clock clk (rise edge)                      1.746   clock network delay (propagated)
   img_tready (in) -> input2763 -> _31299_ -> _36226_ -> u_img_readout.img_tvalid/D   arrival 1.984
   u_img_readout.img_tvalid/CLK               2.118   (capture clock network delay 2.068, uncertainty 0.050)
   library hold time -0.102, required 2.017, slack -0.033 (VIOLATED)

Sign-off's own hold check of the same top, with its port budgets, passes; why the two differ on this path
was not looked into. It stands under ``flat_sta`` in ``signoff/pending``.

The ECO of commit 08ac751, which buffers SRAM outputs whose nets span 150 um or more, ran once more on the
same routed database (variant ``base3``, eight threads, 52 minutes, then the final stage). Its first pass
buffered 30 outputs (of the image buffer and the crystal tables), its third one more after the reroute; the
extraction read setup +0.402 ns, hold +0.116 ns slow and +0.047 ns fast, and no SRAM output over its
limit. Its antenna rounds left one net: ``bist_addr[3]``, Metal3 ratio 335.64 at ``place10571/A``, whose gate
had no decap or filler cell within 10 um to take out by the last round, so its diodes again landed away from
it. A sign-off run of ``base3`` limited to slack, electrical, antenna and clocks
(``build/signoff/chofu_dep_base3``):

.. code-block:: text

   PASS  slack        57 of 57 items passed     setup +0.40183 ns, hold +0.028119 ns
   PASS  clocks
   FAIL  electrical   only through the pending row of base2's A_DOUT[54]: nothing fails under it
   FAIL  antenna      bist_addr[3] on Metal3 at place10571/A (ratio 335.64, at most 200.00)

So of three ECOs on this routed top, two left one antenna net of about a hundred after the reroute, a
different one each time, and one (``base2``) none. A diode beside a gate in a full row needs cells moved, or
a jumper to a higher layer, which the ECO does not yet do. ``base3`` had no whole sign-off run.

The ECO of commit dce0972 adds diodes on the global routes, with 30% margin on every ratio, before the last
detailed route. Run on the same routed database (variant ``base4``, twelve threads, 26 minutes, then the
final stage), it inserted 50 diodes there; the detailed route then left 17 antenna nets in place of about a
hundred, and the first round after it (1,086 decap and filler cells taken out round 42 pins) left none. Its
extraction read setup +0.465 ns, hold +0.125 ns slow and +0.051 ns fast. A sign-off run of ``base4`` limited
to slack, electrical, antenna and clocks (``build/signoff/chofu_dep_base4``):

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   FAIL  electrical   only through the pending row of base2's A_DOUT[54]: nothing fails under it
   PASS  slack        57 of 57 items passed     setup +0.46491 ns, hold +0.019973 ns
   PASS  clocks       33 of 33 items passed

So the top of the current flow (commit dce0972 on the second rebuild's routed database) passes timing,
electrical limits, antennas and clocks at sign-off; its whole run, with the density rules above, is the next
step. The electrical pending row was removed after this run.

.. image:: img/chofu_dep_rebuild2_routed.png
   :width: 700

The picture is of ``base2``'s final database.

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
