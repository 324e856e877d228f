=====================================
Clock gates in the power of each mode
=====================================

The block has 70 clock gates (``sg13g2_slgcp_1``): 38 in the top and 8 in each partition. Of its 13,592
registers, 9,242 sit behind a gate that stops for want of work, 156 run on ``cfg_clk`` behind the divider gate
``u_cfg_gate``, and 4,194 run on the free ``clk`` or ``evt_clk``. No SRAM clock pin is behind a gate. OpenSTA
takes a clock's activity from the SDC, so the question was whether the power of every mode (:doc:`power_modes`,
:doc:`release_1_2`) counts a branch behind a closed gate as if it toggled every cycle. It does not, and the
release 1.2 figures stand. The same work found that OpenSTA undercounts the SRAMs' access energy in most modes.

What OpenSTA counts behind a gate
=================================

``scripts/tests/test_gated_clocks.py`` holds a hand-written netlist (``scripts/tests/gated_clock``): a root
buffer, one gate, a buffer behind it that drives four flops and a dummy load, and one flop on the free clock,
at 10 ns, with the kit's slow Liberty read at run time. Internal power in uW, OpenSTA 3.1.0:

=================================================  =====  =====  =============  ==========  =========
case                                               root   gate   buffer behind  gated flop  free flop
=================================================  =====  =====  =============  ==========  =========
gate closed, branch given no toggle in the SAIF    2.870  1.126  0              0.096       4.272
gate open, branch at the clock's rate in the SAIF  2.870  2.321  3.205          4.271       4.272
gate closed, branch left out of the SAIF           2.870  1.126  0              0.096       4.272
enable high half the time, branch left out         2.870  1.930  1.683          2.289       4.272
gate closed, ``set_power_activity`` 0.2 on branch  2.870  2.321  3.205          4.271       4.272
root net at half the rate in the SAIF              2.870  1.126  0              0.096       4.272
``set_power_activity`` 0 on the root's pins        2.870  1.126  0              0.096       4.272
generated clock defined on the gate's output       2.870  1.126  0              0.096       4.272
=================================================  =====  =====  =============  ==========  =========

The buffer column adds switching power. OpenSTA gives the SDC's rate only to the buffer and inverter tree from
the clock's source down to the gates' clock pins, and nothing annotated there changes it. From a gate's output
on, every pin takes the activity that the SAIF gives it, or ``set_power_activity`` given after the SAIF, and
a pin without one takes an estimate propagated from the gate's enable, even where a generated clock is defined on
the gate's output. A closed gate's flops are left with their data pin's internal power, 2% of a free flop's.
No override of the clock propagation is needed, so the script's activity was left as it was.

The power script
================

The one gap is a gated pin without activity from the run, which OpenSTA would fill from the enable's duty. The
99.9% bar on all 611,497 pins would let about 600 such pins through. ``scripts/signoff/gated_clocks.tcl`` now
finds every gate by query (``is_clock_gate``), follows its output through buffers and inverters down to the clock
pins it drives, and lists those of its pins that ``report_activity_annotation`` leaves unannotated. ``power_modes.py``
fails a mode with any such pin, or without the count. Its earlier checks are kept. The small case fails it with
five of its nine gated pins left out of the SAIF, and session text tests cover the parsing
(``make scripts-test``, 71 passed with the SRAM tests below).

The runs were reused
====================

Both bench builds and all eight runs (the full workload and shift runs and the six windows) were taken from a
copy of the release 1.2 build. Their stamps named the release clone's path, and a fresh clone gives its files
new dates, so the script would have built and run everything again. Inside the copy only, the path in every
stamp (``*.source``, ``*.done``) was replaced by this clone's. The dates of the nine clone files that the stamps
list (``tb/chofu_tb.sv``, ``power_window.sv``, ``scan_shift_tb.sv`` and six files of ``tests/cases``) were set
to the recorded ones, after checking that their sizes match and that git shows no change to them since
commit a455769. The script's reuse rule was not changed. ``make signoff-power-runs`` then reported every build
and run as reused, and repeated its 17 checks.

Commands, on four cores (``taskset``). The power ran at commit f08ee84, the drop and the feeds after an
earlier invocation at commit 9632e42 on the same per-instance table, and the breakdown at commit 0deba73:

.. code-block:: sh

   make signoff-power-runs POWER_JOBS=6    # six jobs as the release's stamps record them
   make signoff-power POWER_JOBS=6
   make signoff-ir-mode
   make signoff-feeds
   python3 scripts/power_breakdown.py --jobs 4

Results
=======

``make signoff-power`` passed 32 checks, 26 of them the earlier ones. Every mode reads, in its log:

.. code-block:: text

   PASS  deposition: every one of the 14950 pins of the 70 gated clock trees has its activity from the run

Every figure equals release 1.2's, to the last digit (mW, slow corner):

==============  ======  ======  ========  =========  =======  =====  ======  =======  =======  =======  =======
mode            before   after  internal  switching  leakage  clock   macro  u_part0  u_part1  u_part2  u_part3
==============  ======  ======  ========  =========  =======  =====  ======  =======  =======  =======  =======
deposition       58.59   58.59     44.01      14.33    0.256  26.95    7.02     6.51     6.31     6.46     6.46
convolution      68.94   68.94     56.02      12.67    0.255  35.88    7.90    12.50    12.50    12.50    12.50
backprojection  161.25  161.25    143.07      17.92    0.254  40.78   86.19    35.83    34.66    34.67    35.84
BIST            173.17  173.17    161.81      11.11    0.254  29.70  124.64    34.01    34.01    34.01    34.01
scan shift       80.37   80.37     59.66      20.45    0.260  16.95   21.03    15.40    16.03    15.56    15.60
idle             40.50   40.50     32.00       8.25    0.252  25.47    0.10     5.39     5.39     5.39     5.39
==============  ======  ======  ========  =========  =======  =====  ======  =======  =======  =======  =======

BIST remains the worst mode. ``make signoff-ir-mode`` read 0.745% (VDD) and 0.614% (VSS) for both levels at
its power, 0.931% and 0.768% at 1.25 times it, and the BIST feeds carry 23.81 to 33.54 mA (VDD) and 21.29 to
34.22 mA (VSS), 160.4 and 160.3 mA in all. ``make signoff-feeds`` read sign-off's backprojection feeds as
before, 20.10 to 32.32 mA. Both passed (22 and 15 checks), equal to release 1.2's logs.

What the gates save
-------------------

With every pin behind a gate set to its clock's full rate (``cfg_clk``'s divider aside), the block would read
124.83 mW in deposition and 111.88 mW in idle. The gates save 66.23 and 71.38 mW: 38.2 and 39.7 mW in their
branches and 28.0 and 31.7 mW at the clock pins of the registers behind them.

Breakdown of deposition and idle
================================

``scripts/power_breakdown.py`` groups each cell's power from ``report_power -instances`` by the clock network's
parts, traced in both netlists, and by unit (the hierarchy prefix of the cell's name). A register's clock-pin
power comes from a second session in which every other pin of every register is held still at its own duty.
Whether a register gets new data comes from the SAIF: one that sees at least 90% of its clock's edges counts as
running, and one whose Q changes at under 1% of its edges loads without new data. The log is
``build/signoff_scripts/power_breakdown.log``.

Clock network
-------------

mW in each window. The partitions' trees are the same netlist four times, 3.35 mW each (buffers 2.83, delay
buffers 0.38, dummy loads 0.14).

=========================================  =====  ==========  =====  ===========================================
part                                       cells  deposition  idle   cause
=========================================  =====  ==========  =====  ===========================================
partitions' trees up to their gates        924    13.39       13.39  570 free registers, 8 gates and 4 SRAMs a
                                                                     partition; all but 120 dummy loads drive 16
top tree to its own gates and registers    649    10.61       10.61  1,883 free registers, 22 gates, 4 SRAMs;
                                                                     605 cells drive 16; 154 delay buffers
                                                                     (2.25 mW) match the partitions' latency
top tree on the paths to the partitions    18     0.53        0.53   the partitions' pins share leaf buffers
                                                                     with top registers
top ``evt_clk`` tree                       28     0.32        0.32
top ``cfg_clk`` divider gate and tree      67     0.53        0.53   half the rate in every mode
clock gates, top and partitions            69     0.10        0.07
branches behind the gates, top             519    0.64        0.00   FIFO entries, lookup and image capture
branches behind the gates, partitions      2,156  0.84        0.02   bin FIFO store and bank read registers
clock group, all of the above              4,430  26.95       25.47  3,902 cells drive 16
register clock pins, free clock            4,194  13.05       14.51  see the next table
register clock pins, ``cfg_clk``           156    0.27        0.27
register clock pins behind a gate          9,242  0.94        0.00
SRAM clock pins, as OpenSTA counts them    20     6.93        0.005  see SRAMs below
=========================================  =====  ==========  =====  ===========================================

Registers by unit
-----------------

Clock-pin power in mW, for the four partitions together where the unit is a partition's. In idle, 4,349 of the
4,350 running registers load without new data.

=======================================  =========  =======  ===========  ==========  =====  ===============================
unit                                     registers  running  no new data  deposition  idle   cause
                                                             deposition
=======================================  =========  =======  ===========  ==========  =====  ===============================
partition ``u_deposit``                  1,296      1,296    211          3.70        4.50   pipeline and forwarding
                                                                                             registers on the free clock
top ``g_link``                           722        722      566          2.38        2.50   spine stages load every cycle
top ``u_img_readout``                    338        338      295          1.12        1.17   readout pipeline, idle outside
                                                                                             a readout
partition ``u_backproj``                 2,372      304      304          1.06        1.05   ``psum_data_q``, ``accum_q``
                                                                                             and ``step_q`` are outside
                                                                                             the engine gate
partition port and control registers     296        296      236          0.98        1.03   registered ports on the free
                                                                                             clock
top ``u_evt_arith``                      887        375      22           1.01        1.30   375 pipeline registers on the
                                                                                             free clock
partition ``u_bin_fifo``                 952        56       16           0.64        0.19
top ``u_cfg_regs``, ``u_view_regs``      1,802      266      266          0.92        0.92   settings held on the free
                                                                                             clock
all units                                13,592     4,350    2,442        14.26       14.78  no new data: 8.16 and
                                                                                             14.78 mW
=======================================  =========  =======  ===========  ==========  =====  ===============================

SRAMs
-----

No SRAM has its enable high without a read or a write in any mode: in every window ``A_MEN``'s duty equals the
sum of ``A_REN``'s and ``A_WEN``'s, or ``A_REN``'s where nothing is written. The Liberty charges ``A_CLK``
nothing for an enable without an access, so there is nothing to recover there.

The SRAMs' access energy is undercounted instead. The Liberty gives ``A_CLK`` and ``A_BIST_CLK`` one energy for
each state of MEN, WEN and REN (86.2 pJ for a write and 68.0 pJ for a read, 1024x64). OpenSTA weighs those states
by products of each pin's duty, as if the pins were independent, where a port in fact does one read, one write or
nothing in a cycle. ``scripts/tests/test_power_breakdown.py`` runs one macro in OpenSTA and finds its figures
equal to the products within 1% (6.22 mW for MEN at 1 and WEN and REN at half each, where alternating reads and
writes draw 7.71 mW). With exclusive
accesses, MEN's duty shared between reads and writes in proportion, the script estimates (mW):

===============  ======  ===============  ===============  ===============  ============================
mode             block   SRAM clock pins  with exclusive   block,           largest change
                         (OpenSTA)        accesses         estimated
===============  ======  ===============  ===============  ===============  ============================
deposition        58.59   6.25             19.69            72.03           16 banks, 2.08 to 12.23
convolution       68.94   7.54             30.81            92.20           banks, reads and writes
backprojection   161.25  85.12             98.08           174.21           banks read in 89% of cycles
BIST             173.17  114.24           142.05           200.98           every march cycle
idle              40.50   0.00              0.00            40.50
===============  ======  ===============  ===============  ===============  ============================

For scan shift the enables come from shifting data, and no estimate is given. The per-instance BIST table with
exclusive accesses (``instances_bist_exclusive.tsv``) through ``ir_mode.py`` read 0.801% (VDD) and 0.665% (VSS)
for both levels, 1.002% and 0.831% at 1.25 times the power, against the block's 1.25% and the limit's 2%. The
BIST feeds then carry 186.1 mA a rail. These are estimates, and the power script does not yet count accesses.
The counts from later runs gave the same figures (:doc:`power_sram_access`).

Image readout
-------------

The deposition window holds the readout of the image before it for its first 20 us. The readout's units
(``u_img_readout``, ``u_img_buffer``) draw 2.54 mW there against 1.22 mW in idle, so the readout adds 1.32 mW
(2.3% of 58.59 mW), almost all of it the image buffer's read. The pixels carry small counts, so
``img_tdata[0]`` toggled 100 times and the port drivers draw 1 uW. With exclusive accesses the buffer's read is
2.77 mW rather than 1.16 mW. The readout pipeline's 338 registers load every cycle in idle too (1.17 mW).

Where power can be recovered
============================

These follow from the breakdown. None was tried.

- The partitions' clocks run without work in idle: each partition's tree and its free registers' clock pins
  take 5.3 mW (3.35 and 1.98), 21.3 mW for all four. In deposition every partition deposits.
- Registers load on every edge without new data: 8.2 mW of clock-pin power in deposition and 14.8 mW in idle,
  above all ``u_deposit`` (4.5 mW idle), ``g_link`` (2.5 and 2.0 mW), ``u_img_readout`` (1.2 and 1.0 mW) and the
  backprojection's ``psum_data_q``, ``accum_q`` and ``step_q`` outside its engine gate (1.05 mW). Gates on
  their enables would also quiet the leaf buffers that drive them.
- The trees are built of drive-16 buffers (3,902 of 4,430 cells), and their internal power is 18.2 mW in
  deposition and 17.2 mW in idle. On the small case's load a drive-4 buffer draws a quarter of a drive-16's
  internal power (2.95 against 11.6 uW), so up to about 13 mW, as far as the slew and skew limits allow. The
  276 delay buffers take 4.0 mW of it.
- SRAM enables without an access: none, 0 mW.

What was not done
=================

- The power script does not count the SRAMs' accesses. The exclusive-access figures above rest on the RTL's
  single-port accesses and the SAIF's duties, not on a count from the run.
- The runs were reused, not made again, and the clone's file dates were set as described above.
- The recovery figures are estimates from this breakdown. No gate, tree or buffer was changed, and no run was
  made on a changed design.
- The partitions' figures come from one partition netlist at four instances with the same parasitics, so the
  clock network splits equally between them.
- Glitches are not counted, since the runs have no cell delays.
