=======================
First mutant runs
=======================

The first ``signoff run signoff/chofu_dep.toml --only mutants`` stopped before drawing mutants, because with no
mutant on every run failed on the RTL as Yosys reads it (image rows of zeros), although the RTL bench passed.

The cause was in the committed deposition logic, which wrote one 16-bit lane of a 64-bit word through a part-select
with a variable base. Yosys turns it into a ``$shiftx`` cell and writes it back as a select wider than its
source with a negative base (``A[$signed(off) +: 64]`` on a 16-bit ``A``). Verilator 5.046 takes such a base modulo
the source width instead of shifting, so lanes 1 to 3 lost every increment. Icarus gives the standard's result on
the same construct, and the same netlist with the 16 selects rewritten passed all runs. The design was correct;
the partition's later rework writes the lane through the SRAM bit mask and has no such select, after which the
check ran. We list the Verilator behaviour as a weakness: any future variable-base part-select write can break the
mutant bench while the RTL bench and the gate-level runs stay green.

Second run, on the reworked partition with 7 taps (``-j 4``, 605 s):

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 605 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)

The control draw passed with 14 of 20. On the 5-tap RTL of commit 8c82730 the same bench caught 26 of 30, since a
kernel bit survivor was caught by the register read-back and an address-compare survivor was proved equivalent.

We then strengthened three cases (commit c1f4068): ``conflicts`` writes every bit of every partition register to
both values before reading it back, ``burst`` takes a bin of every bank of every partition past 512 counts, and
``rst_evt`` pulses ``evt_rst_n`` while a frame pass holds the event FIFO full, where exactly the 16 queued events
must be lost. The third run gave 28 of 30 in the general draw and 14 of 20 in control, both within the bars.

.. list-table::
   :header-rows: 1

   * - run
     - general draw (26 of 30 needed)
     - control draw (14 of 20 needed)
   * - 7 taps, first bench
     - 24
     - 14
   * - 5 taps, first bench
     - 26
     - 14
   * - 5 taps, stronger cases
     - 28
     - 14

The remaining survivors change no port in a normal run with fault-free memories, or only timing that the
specification leaves open: a settle counter bit of the frame control (a marker taken four cycles earlier), a
partition's deposit mode during its wait after convolution (hidden by the top's AND of all four idle levels),
one partition's partial-sum valid stuck or two extra pulses (hidden by the adder's AND of the four valids), a bank's
BIST compare disabled (no port can make a fault-free memory fail), a convolution staging register reloaded every
cycle (equivalent at 5 taps, not proved within the tool's time), a BIST wait counter not cleared between two runs,
and a lookup stage left out of the pipeline-empty term (a marker in a one- or two-cycle window at the BIST drain).
We did not work these out by simulation; they stay as survivors within the bars. Kernel bits reach the images only
through their larger bits for the counts used, and convolution and count bits above bit 9 are exercised in one
view only.
