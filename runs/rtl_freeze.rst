RTL freeze
==========

The RTL is frozen at commit 589bec7. The last changes before it each came
from a report or a failing test:

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - lane multiplier and canceller oscillator replay pipelined (642ddea)
     - placed setup miss of -0.060 ns on clk_fast and +0.77 ns margin on
       clk_mem (`first_placement`_)
   * - search finishing time of 80 (span + 2) sweeps + 256 cycles (642ddea)
     - the scheduler's assertion fired in the first bench runs, because 64
       cycles were shorter than the lanes' latency
   * - presetn reset synchronizer and the divider guard's own synchronizer
       (642ddea)
     - a raw reset reached flops other than a synchronizer's
   * - assertions checked only after reset (8984a59)
     - they fired in the four-state simulation before the resets acted
   * - LOOP_GAINS reset value (8984a59)
     - the bench read the old value against the interface's

At the freeze the sign-off command's function checks on the sources gave:

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed   (lines 99.9%, branches 98.1%)
   PASS  mutants      2 of 2 items passed   (all 86.7%, control 85.0%)

The mutants that survive are a write slip of the residual ring whose
effect the ports never show in these cases (21), one lane queue entry (23),
two mutants of the tracker's valid-flag decode (22, 26) and three control
mutants of the peak unit and register file (99, 103, 104). The full-bank
case, added for the valid flags, caught mutant 28 but not 22 and 26. It
fills and tracks only the bank of the first search, so a flag of the other
bank is not reached, which is the likely reason; no test yet tracks a full
second bank, and these survivors stand as open.

From here an RTL change needs a reason from a report, a review or a
failing test, and a record here.

.. _first_placement: first_placement.rst
