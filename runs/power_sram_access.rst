=========================================
SRAM access energy counted from the runs
=========================================

Each SRAM's Liberty gives its clock pins, ``A_CLK`` and ``A_BIST_CLK``, one energy a rising edge for every
state of that port's MEN, WEN and REN. The energies are scalar, with no slew or load index, and both ports
of a macro have the same ones (pJ, slow corner):

=========  ======  =======  ======  =============  =============  ======================
macro      read    write    both    WEN, no MEN    REN, no MEN    WEN and REN, no MEN
=========  ======  =======  ======  =============  =============  ======================
1024x64    68.04   86.23    94.00   0.84           0.61           2.02
512x32     29.17   35.05    37.39   0.56           0.38           1.11
=========  ======  =======  ======  =============  =============  ======================

OpenSTA 3.1.0 weighs each state by the product of the three pins' duties, as if they were independent
(:doc:`power_gated_clocks`). A port reads, writes or does nothing in a cycle, so a bank that alternates reads
and writes was undercounted by about a fifth. We now count every SRAM's edges by state in the gate-level run
and take the clock pins' energy from those counts in every mode.

Method
======

``scripts/signoff/power_window.sv`` binds a counter (``sram_access_count``) into both SRAM models of the
kit. At each rising edge of ``A_CLK`` and of ``A_BIST_CLK`` after the power window opens, it counts the edge by
the state of that port's enables, and it prints the 16 counts of each SRAM when the run ends. The window opens
and closes on rising edges, so the edge at the opening belongs to the cycle before the window, and the run now
ends 50 ps after the closing edge so that this edge is counted. An enable that differs 20 ps after a counted
edge, before any register output moves, is counted as unsettled, because the edge raced it.

``scripts/signoff/power_modes.py`` runs a second OpenSTA session for each mode, with run-time copies of the
two SRAM Liberty files in which the clock pins draw nothing (in the work folder, never in the repository).
Each SRAM's row from that session, plus its counted energy over the window, replaces its row from the first
session, and the block's internal, macro and total power and each partition's total change by the same
amount. The SRAMs' other pins (address, data, mask and the enables themselves) keep OpenSTA's internal power,
and the leakage is the Liberty's. The script prints both tables and a table of each SRAM
(``sram_access_MODE.txt``), takes the worst mode from the counted figures, and writes that mode's per-instance
table for ``scripts/signoff/ir_mode.py`` with the counted SRAM rows.

A mode fails when a count is missing, doubled, negative or unparsed, when an edge is unsettled, when a
memory has no count or a count has no memory, and when the counts disagree with the SAIF. The counted edges
of each clock pin must lie within 1.5 of half the pin's toggles, the edges with each enable high within 1.5
of that pin's duty times the window over the period, and no port may count more accesses than edges with its
MEN high. The second session must lower the macro group by the SRAM rows' change, within 0.01 mW, and leave
the other groups as they were. ``scripts/tests/test_sram_access.py`` and ``test_power_modes.py`` show each of
these failing on a bad input, the bench counting a driven pattern (30 edges of one macro, and an enable that
moves 10 ps after the edge flagged at all 30), and OpenSTA's clock-pin power equal to the product of the
duties within 1e-4 (``make scripts-test``, 106 passed).

Scan shift is counted like every other mode. The SRAMs' enables there come from whatever the random pattern
leaves in the registers that drive them, since the wrappers do not gate them with ``scan_en``. The functional
port still never reads and writes at once, but the BIST port's three enables come from separate registers and
take every state, 986 edges with all three high. The shift figure therefore holds for the bench's random fill
only, and a production pattern set will give another.

Runs
====

The counter changes the benches, so both were built again and all eight runs made again, on a copy of the
release 1.2 build (netlists written from its ``6_final.odb``, sign-off's slow SPEF of each level), on four cores
(``taskset``) with six jobs beside a release build. The runs were made at commit f99899c and the power, the
drop, the feeds and the targets at commit e1e538d:

.. code-block:: sh

   make signoff-power-runs POWER_JOBS=6
   make signoff-power POWER_JOBS=6
   make signoff-ir-mode
   make signoff-feeds
   make signoff-targets

The builds took 1,474 s (shift) and 1,599 s (workload). The runs took 3,381 s (full workload), 2,404 s
(deposition), 3,066 s (convolution), 4,118 s (backprojection), 986 s (BIST), 374 s (idle), 52 s and 107 s
(shift), 1.6 to 2.4 times their earlier times on the loaded machine. The full workload run ended ``BENCH PASS``,
all 20 chains shifted their pattern, and the windows and clock periods were as before.

Two faults were met first:

- The counter first sampled the enables at the falling edge before each rising edge. The workload bench's
  model never ran a process on a falling clock edge: BIST and idle counted no edge at all, while the shift
  bench counted correctly. On an RTL build of the same bench, neither ``@(negedge chofu_tb.clk)`` nor
  ``@(chofu_tb.clk)`` fired at a falling edge, while rising edges did. The runs were stopped and the counter
  moved to the rising edge as described above. The cause inside Verilator 5.046 was not found.
- Verilator traces the bench's window package as a second root scope of the SAIF, and OpenSTA's reader
  stopped there (``Error: 169 ... bist.saif line 508896``). In the shift run the package came ahead of the
  bench. The script now keeps only the root scope that holds ``dut``.

Every count agreed with the SAIF: each clock pin's edges within 0.5 of half its toggles, and the edges with
each enable high within 0.33 of its duty (deposition, whose window opens on an ``evt_clk`` edge) and within
0.01 in the other modes. No edge was unsettled. OpenSTA's clock-pin power, the difference of the two sessions,
equalled the product of the duties to 0.01 mW in every mode.

Results
=======

``make signoff-power`` passed 38 checks. OpenSTA's figures equal release 1.2's to the last digit, so the 50 ps
at the end of each run changed nothing that shows. Edges of the 20 SRAMs by state, both ports together, and
their clock pins' power:

==============  =======  =======  =====  ==========  ===========  =======  ==========  =======
mode            reads    writes   both   enabled,    WEN or REN,  edges    OpenSTA mW  counted
                                         no access   no MEN                            mW
==============  =======  =======  =====  ==========  ===========  =======  ==========  =======
deposition        6,997    1,980      0           0        1,019   50,000        6.25    19.68
convolution      16,384   16,384      0           0            0  164,080        7.54    30.81
backprojection  231,108    4,256      0           0        4,100  328,200       85.12    98.08
BIST             97,280   97,280      0           0       10,240  204,880      114.23   142.04
scan shift        1,983    5,462    986         913       14,992   16,000       17.07    21.48
idle                  0        0      0           0            0   80,000        0.00     0.00
==============  =======  =======  =====  ==========  ===========  =======  ==========  =======

Outside shift, no SRAM has its enable high without an access, and no port reads and writes at once, so the
earlier estimate with exclusive accesses (:doc:`power_gated_clocks`) gave the same figures in those modes. The edges with
WEN or REN but not MEN are the image buffers, whose read and write enables go to both buffers, and the
crystal tables in BIST, whose upper half the march leaves disabled.

Power in mW at ``slow_1p08V_125C``, first with OpenSTA's weighting (before), then counted (after). Switching,
leakage and clock power do not change:

==============  ======  ======  ========  =========  =======  =====  ======  =======  =======  =======  =======
mode            before  after   internal  switching  leakage  clock  macro   u_part0  u_part1  u_part2  u_part3
==============  ======  ======  ========  =========  =======  =====  ======  =======  =======  =======  =======
deposition       58.59   72.03     57.44      14.33    0.256  26.95   20.46     9.29     8.86     9.25     9.24
convolution      68.94   92.20     79.28      12.67    0.255  35.88   31.16    18.31    18.31    18.31    18.31
backprojection  161.25  174.21    156.03      17.92    0.254  40.78   99.15    38.43    37.74    37.75    38.44
BIST            173.17  200.98    189.62      11.11    0.254  29.70  152.45    40.04    40.04    40.04    40.04
scan shift       80.37   84.77     64.07      20.45    0.260  16.95   25.44    16.34    17.05    16.54    16.53
idle             40.50   40.50     32.00       8.25    0.252  25.47    0.10     5.39     5.39     5.39     5.39
==============  ======  ======  ========  =========  =======  =====  ======  =======  =======  =======  =======

The internal, macro and partition columns are the counted ones. Before, they read as in
:doc:`power_gated_clocks` (macro 7.02, 7.90, 86.19, 124.64, 21.03 and 0.10 mW; largest partition 6.51, 12.50,
35.84, 34.01, 16.03 and 5.39 mW).

BIST remains the worst mode, now 15.4% above backprojection (7.4% before). The comparison with sign-off's own
backprojection run stays on OpenSTA's figure: the top without its partitions read 20.25 mW against
sign-off's 20.26 mW, and the partition 35.83 mW against 35.83 mW.

Drop and feeds at the BIST power
--------------------------------

``make signoff-ir-mode`` took the per-instance BIST table with the counted SRAM rows (200.98 mW, each partition
40.04 mW) and passed 22 checks:

=============  ===  ========  ========  ========  ================
level          net  mW        drop mV   drop %    drop % x 1.25
=============  ===  ========  ========  ========  ================
chofu_dep      VDD  200.98    8.033     0.744     0.930
chofu_dep      VSS  200.98    6.539     0.605     0.757
dep_partition  VDD  40.04     0.620     0.057     0.072
dep_partition  VSS  40.04     0.642     0.059     0.074
both levels    VDD            0.801               1.002
both levels    VSS            0.665               0.831
=============  ===  ========  ========  ========  ================

.. code-block:: text

   PASS  bist: chofu_dep VDD drop 0.744%, at most 0.8% (its share)
   PASS  bist: VDD drop of both levels 0.801% at the measured power, 1.002% at 1.25 times it (block's share 1.0% and 1.25%, limit 2.0% with the chip's grid)

Every share holds, but the top's margin to its 0.8% is now 0.056 points (0.113 before). The top's worst node
is still ``delaybuf_32_clk`` in the spine (7.424 mV before). The partition's worst nodes, a clock buffer and
a delay buffer by bank 1, read the same millivolts as at 34.01 mW. The BIST feeds carry 186.1 mA a rail
(160.3 before), each between 13% and 21% of its rail:

=====  =====  ======  ======  ===========  ==========
rail   edge   x um    mA      mA x 1.25    mA before
=====  =====  ======  ======  ===========  ==========
VDD    south   549.8   27.84        34.80       23.97
VDD    south  1699.4   27.64        34.55       23.81
VDD    south  2849.0   28.62        35.78       24.66
VDD    north   549.8   28.74        35.93       24.77
VDD    north  1699.4   34.33        42.91       29.60
VDD    north  2849.0   38.92        48.65       33.54
VSS    south   599.8   35.88        44.85       30.94
VSS    south  1749.4   25.51        31.89       21.98
VSS    south  2899.0   30.72        38.40       26.47
VSS    north   599.8   39.70        49.63       34.22
VSS    north  1749.4   24.73        30.91       21.29
VSS    north  2899.0   29.56        36.95       25.45
=====  =====  ======  ======  ===========  ==========

``make signoff-feeds`` passed 15 checks and read sign-off's backprojection feeds as before (151.5 mA a rail,
20.10 to 32.32 mA a feed), and ``make signoff-targets`` passed 18, with sign-off's drop of both levels at
0.690%. Both rest on sign-off's own power (163.59 mW at backprojection), which this work does not change.

What was not measured
=====================

- Sign-off's own power, which agrees with OpenSTA's weighting here to 0.1%, is not corrected. Its IR drop
  (0.690%), the targets script's shares and the feed currents of ``make signoff-feeds`` therefore rest on its
  backprojection power of 163.59 mW, where the counted figure is 174.21 mW. The project's own check at the
  worst mode covers the limit.
- The SRAMs' other pins keep OpenSTA's weighting of each toggle's energy by MEN's duty. They draw 10.31 mW in
  BIST, where the BIST port's MEN is high at all but 4 of 10,244 edges, 3.86 mW in shift and under 1 mW in the
  other modes.
- The runs have no cell delays, so glitches on the enables are not counted, as in every earlier power figure.
- Why the workload bench's Verilator model runs no process on a falling clock edge is not known. The counter
  does not depend on it, and the bench's own processes use rising edges, but a later change to the bench
  that waits on a falling edge would not work there.
- The fresh runs of the release 1.3 build were not made with this bench. Measuring that build needs these runs
  again (builds about 25 minutes and the longest run about 70 minutes on four cores here).
- The copy of the release 1.2 build was used as it was. Its layout was not compared with release 1.3's here.
