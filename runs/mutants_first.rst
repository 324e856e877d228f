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

Second run, on the reworked partition (``-j 4``, 605 s):

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 605 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)

The control draw passed with 14 of 20. The survivors in the general draw (a settle counter bit in the frame
control, a kernel coefficient bit of partition 3, bit 8 of a deposition count in partition 0, the event FIFO's read
hold, a state compare and a register address bit) are being answered with stronger bench cases.
