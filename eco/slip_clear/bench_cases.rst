PHASE_SLIP clear: testbench cases
=================================

Release 1.3 clears PHASE_SLIP with the counters and reads ID as 0x4c525832.
The testbench checks both in the runs that it already has. The sign-off
allows twelve runs and the bench has twelve, so no run was added. Every
expected value below follows from the specification (Clocks, Counters) and
the interface (Registers, Counter clear), and the model's
``slip_after_clear`` gives the same values.

Tests
-----

.. list-table::
   :header-rows: 1

   * - test
     - run
     - check
   * - ID
     - every run, and each register check of test=apb
     - the read after presetn and every ID read return 0x4c525832
   * - write without CLEAR_COUNTS
     - test=phase
     - with PHASE_SLIP set, CTRL written 0x1 reads STATUS 0x3 at CONFIG_BUSY
       low and again 200 clk_fast cycles later
   * - rst_n
     - test=phase
     - the existing check, STATUS 0x1 after rst_n of 16 clk_fast periods
   * - clear after a slip
     - test=phase
     - after a realignment in phase 3, CTRL written 0x3 reads STATUS 0x1 at
       CONFIG_BUSY low and again 200 clk_fast cycles later
   * - clear against a realignment
     - test=phase
     - 18 trials, of which 12 are the cases below
   * - PHASE_SLIP at every clear
     - every run
     - once CONFIG_BUSY reads low after a clear with no realignment since its
       write, every STATUS read shows PHASE_SLIP 0 until the next
       realignment

The check at every clear follows the bench's copy of the phase counter and
the APB port. A clear whose wait has not yet ended when presetn falls may be
dropped, so presetn ends the wait for it. The take edge ``T`` is not known to
this check, so a realignment after the write is taken to be one at ``T + 1``
or later and the read is not judged. In test=apb the check judged 526 reads,
in test=phase 8, in test=overload 12 and in the second_bank case 2. Only
test=phase has PHASE_SLIP set before a clear.

Placing the take
----------------

The clk_mem edge at which the receiver takes a clear cannot be seen at the
ports, and the sign-off's design check fails a testbench that reaches into
the design (it failed a trial version that read ``u_apb_regs.cfg_clear``),
which would also not run on the netlists. The bench therefore places ``T``
from PHASE_SLIP itself.

Each trial sets PHASE_SLIP with a pulse in phase 2 and then writes CTRL 0x3.
One pclk high phase is stretched so that the write completes 5 ns before a
chosen clk_fast edge, the anchor, which is a clk_mem edge with a chosen
count before it. Every trial then meets pclk, clk_fast and clk_mem in the
same way, so without a pulse the take falls the same number of edges after
the anchor. A pulse on a clk_mem edge always realigns. By the documents'
rule it is cleared at ``T`` or earlier and kept after ``T``. A pulse before
``T`` can move the take later but never to an edge before itself, so the
step from cleared to kept lies directly after ``T``. Two trials check a
pulse at the anchor (cleared) and 32 edges later (kept), and four more find
the step among the 16 clk_mem edges between them. ``T`` was 6 edges after
the anchor in the simulator and in the sign-off's runs.

The cases then choose the anchor's count so that the count before ``T`` is
1 or 3, and pulse at each edge from ``T - 2`` to ``T + 3``. PHASE_SLIP must
read 1 ten pclk cycles after CONFIG_BUSY falls exactly when the pulse
realigns after ``T``, and 0 otherwise, and in that case it must also read 0
at CONFIG_BUSY low.

Expected values
---------------

Each cell gives PHASE_SLIP after the clear, for a slip set before it and one
pulse at ``T + offset``, with ``T`` the edge at which the take actually
happens.

.. list-table::
   :header-rows: 1

   * - count before ``T``
     - ``T - 2``
     - ``T - 1``
     - ``T``
     - ``T + 1``
     - ``T + 2``
     - ``T + 3``
   * - 1
     - cannot occur
     - 0
     - 0
     - 1
     - 1
     - 0, aligned
   * - 3
     - cannot occur
     - cannot occur
     - 0
     - 0, aligned
     - 1
     - 1

Seven combinations are realignments. A pulse leaves the count at 1 after
its edge, so after a pulse at ``T - 2`` the count before ``T`` is 2 and
``T`` is no clk_mem edge, and after one at ``T - 1`` it is 1, never 3. A
pulse at ``T - 1`` with the count at 1 before ``T`` realigns from a count of
2, or is aligned from 0, and both leave PHASE_SLIP 0. The count before
``T + 3`` is 0 when the count before ``T`` is 1, and the count before
``T + 1`` is 0 when it is 3, so those pulses are aligned and set nothing.
test_model prints and checks this table.

The bench plans its pulses against the take of a trial without one. A
simulation of the same run with a probe of cfg_clear and clk_mem gave the
take of each case, which the bench cannot see. The bench's copy of the
phase counter matched clk_mem at every edge of the run.

.. list-table::
   :header-rows: 1

   * - planned count
     - planned pulse
     - actual take
     - actual count
     - pulse
     - expected
     - read
   * - 1
     - ``T - 2``
     - ``T + 1`` (pulse at ``-3``)
     - 3
     - realigning
     - 0
     - 0
   * - 1
     - ``T - 1``
     - ``T``
     - 1
     - aligned
     - 0
     - 0
   * - 1
     - ``T``
     - ``T``
     - 1
     - realigning
     - 0
     - 0
   * - 1
     - ``T + 1``
     - ``T``
     - 1
     - realigning
     - 1
     - 1
   * - 1
     - ``T + 2``
     - ``T``
     - 1
     - realigning
     - 1
     - 1
   * - 1
     - ``T + 3``
     - ``T``
     - 1
     - aligned
     - 0
     - 0
   * - 3
     - ``T - 2``
     - ``T + 1`` (pulse at ``-3``)
     - 3
     - realigning
     - 0
     - 0
   * - 3
     - ``T - 1``
     - ``T``
     - 1
     - realigning
     - 0
     - 0
   * - 3
     - ``T``
     - ``T``
     - 3
     - realigning
     - 0
     - 0
   * - 3
     - ``T + 1``
     - ``T``
     - 3
     - aligned
     - 0
     - 0
   * - 3
     - ``T + 2``
     - ``T``
     - 3
     - realigning
     - 1
     - 1
   * - 3
     - ``T + 3``
     - ``T``
     - 3
     - realigning
     - 1
     - 1

A pulse at ``T - 2`` falls on the clk_mem edge before ``T``, so the guard
leaves out the next one and the take moves to ``T + 1``. A pulse at
``T - 1`` with the count at 3 before ``T`` makes that count 1, which is how
the one realigning case at ``T - 1`` comes about. All seven realigning
combinations and the three aligned ones occurred, and ``slip_after_clear``
gave the bench's expected value for each actual take.

Faults caught
-------------

Each bad RTL was a copy of the patched sources in the build folder. The
runs were test=phase (first_offset, seed 3) and test=apb (seed 5) in the
simulator, with no limit on the number of failures.

.. list-table::
   :header-rows: 1

   * - RTL
     - failing checks
   * - release 1.2 (never cleared, ID 0x4c525831)
     - ID in all 12 runs of the sign-off. In test=phase 27 failures: the
       clear after a slip, the step search (kept at the anchor), 8 of the
       12 cases (all but the four kept ones) and the check at every clear
       (14 reads). In test=apb 7 failures, all ID reads
   * - cleared at every clk_fast edge while cfg_clear is high
     - case count 1, ``T + 1`` (set there and cleared at ``T + 2``)
   * - cleared at ``T``
     - the search places ``T`` two edges early, and case count 1, ``T + 1``
       fails, which is the realignment at ``T - 1`` with the count at 3
   * - the clear taking precedence over a realignment at ``T + 1``
     - case count 1, ``T + 1``
   * - cleared at the next clk_mem edge
     - case count 1, ``T + 1``
   * - cleared by every configuration transfer
     - the write without CLEAR_COUNTS (2 failures)

The write without CLEAR_COUNTS and the rst_n check pass on release 1.2,
which also keeps PHASE_SLIP through such a write and clears it at rst_n.
The check at every clear caught release 1.2 alone, because the timing
faults show only where a realignment follows the write.

Run time
--------

test=phase runs 104,369 clk_fast cycles, 2,294 more than before. Its
Verilator binary took 2.26 s against 2.14 s for release 1.2's bench, the
mean of three runs each. The stimulus of the other runs is unchanged, and
those that ran to their end with release 1.2's bench have the same cycle
counts. The sign-off's bench check passed all 16 items in 93 s, and the runs took
145 s in all against the budget of 40 s, which the bench already exceeded.
The time varies with the load of the machine (193 s in an earlier run).

Limits
------

``T`` is placed from the behaviour under test, so the bench checks the edge
of the clear within its clk_mem cycle, not the clk_mem cycle itself. A take
one clk_mem cycle earlier or later looks the same at the ports. The timing
faults above are each caught by one case, the only realignment at ``T + 1``.
For a pulse at or before ``T`` the bench does not know where the take moves
to, which the expected value does not depend on. The check at every clear
does not judge reads after a clear that a realignment followed, and outside
test=phase PHASE_SLIP is never set at a clear. The netlist runs of the
sign-off were not run for this change. They place ``T`` again, so a take
that comes at another edge there is allowed.
