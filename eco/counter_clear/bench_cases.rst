Counter clear testbench cases
=============================

The testbench change for CLEAR_COUNTS is the testbench part of
``counter_clear.patch``, which also holds the RTL change and applies with
``patch -p1`` to release 1.0's sources (``tb/tb_larache_rx.sv`` here).
It adds no run. Each case joins one of the twelve runs of release 1.0, and
every case reads all six counters after its clear. The counts after the clear
in mid-traffic come from the reference model (``clear.hex`` of the
second_bank case, written by ``tests/gen_cases.py``). The other cases clear
a receiver in which no event is due, so their expected counts are 0 or follow
from the moves that the testbench sets off.

Every read after a clear is made the way software sees the promise of
CONFIG_BUSY. STATUS is polled in back-to-back pairs of reads, STATUS and then
a counter, and the counter read right after the first STATUS with
CONFIG_BUSY low must already show the counts from the clear on.

Cases
-----

.. list-table::
   :header-rows: 1

   * - case
     - run
     - what is checked
   * - clear in mid-traffic
     - test=case, case=second_bank
     - After the third packet, when all six counters are above zero
       (3, 258, 104, 1, 14 and 6), CTRL is written with 0x3 in the quiet
       time between that packet's last symbol and the next scan. CTRL then
       reads 1, every counter reads 0 from the first read after CONFIG_BUSY
       falls, and at the end of the case the counters equal the model's
       figures for the same clear (39, 0, 0, 0, 73, 0). The symbols stay
       exact.
   * - ENABLE with the clear, bit 1 reads 0
     - test=apb
     - CTRL = 0x2 on a running receiver reads back 0 and clears every
       counter (a slot already started may still count one packet). Two
       blocks at THRESHOLD 0 then give two moves and no candidate, so
       ENABLE low was taken. CTRL = 0x3 reads back 1, clears the counters,
       and the next two blocks give MOVE_COUNT 2 and candidates, so ENABLE
       high was taken.
   * - two clears back to back
     - test=apb
     - CTRL = 0x2 twice in consecutive accesses with pclk slowed to 2 us,
       and the block that sets off a move given once both are answered. The
       second write finds the first transfer started, so it is carried by a
       second transfer after the move, and MOVE_COUNT and CAND_DROPPED read
       0.
   * - clear written during a transfer
     - test=apb
     - THRESHOLD and then CTRL = 0x2 back to back, with the same slow pclk
       and move. The clear is carried by the second transfer, after the
       move, and MOVE_COUNT reads 0.
   * - two clears during one transfer
     - test=apb
     - THRESHOLD, CTRL = 0x2 and CTRL = 0x2, the same way. MOVE_COUNT reads
       0, whether the two clears were carried by one transfer or by two.
   * - clear during presetn
     - test=apb
     - A CTRL = 0x3 write cut by presetn and given up is not taken: the
       read after CONFIG_BUSY falls after presetn returns MOVE_COUNT 2. A
       CTRL = 0x3 write started in presetn and held through its release is
       answered after one or two wait states, CTRL and the other registers
       read their reset values, and every counter reads 0.
   * - clear during rst_n
     - test=apb
     - With MOVE_COUNT at 2, CTRL = 0x2 written during rst_n is answered at
       once and MOVE_COUNT still reads 2, the last snapshot. After the
       release every counter reads 0 from the first read after CONFIG_BUSY
       falls. Two blocks later MOVE_COUNT is 2, and stays 2 after a
       SEARCH_SPAN transfer, so the clear was not held over. A CTRL = 0x2
       write then clears it.
   * - event in the clear cycle
     - test=overload
     - Twelve trials at THRESHOLD 0, SEARCH_SPAN 2 and sym_ready low with
       every symbol buffer full, so that no slot starts and each move comes
       a fixed number of cycles after the clk_sym edge of its block's last
       sample. Each trial aligns pclk to that edge and writes CTRL = 0x3
       with its pclk edge 130 ns down to -90 ns before it, in 20 ns steps.
       Each trial must give MOVE_COUNT 0 with CAND_DROPPED 0, or
       MOVE_COUNT 1 with CAND_DROPPED 1 to 128, and no packet or duplicate.
       The outcome must pass from 1 to 0 exactly once. Because a step is
       shorter than a clk_mem period, the last trial that counts the move
       has its clear in the move's own cycle.

On the patched RTL the sweep gives MOVE_COUNT 1 down to the write 30 ns
before the sample's edge (CAND_DROPPED 12 to 22) and 0 from 10 ns on. A
copy of the patched scheduler in which a clear is lost when it meets a move
fails at that trial, as intended:

.. code-block:: text

   note at 3271804000 cycle 321648: clear sweep: write 30 ns before the sample's edge, MOVE_COUNT 2, CAND_DROPPED 34
   BENCH FAIL at 3271804000 cycle 321648: clear sweep, write 30 ns before the sample: MOVE_COUNT 2 after it, read 2 at CONFIG_BUSY low

Failures on the release 1.0 RTL
-------------------------------

The patched testbench was run on the release 1.0 RTL (``rtl/``). The runs
that carry the new cases fail (apb, overload and second_bank), and the other
nine pass. Lines from the logs, run again with ``+failure_limit=500`` so that
each case reports:

.. list-table::
   :header-rows: 1

   * - case
     - first failing lines
   * - clear in mid-traffic
     - ``clear in mid-traffic: CAND_COUNT reads 258 right after CONFIG_BUSY fell, expected 0``,
       ``PKT_COUNT is 42, expected 39``, ``DUP_COUNT is 87, expected 73``
   * - ENABLE with the clear
     - ``CAND_COUNT reads 10 right after CONFIG_BUSY fell, expected 0``,
       ``clear with ENABLE high: MOVE_COUNT reads 8 right after CONFIG_BUSY fell, expected 0``,
       ``MOVE_COUNT 10 and CAND_COUNT 138 after the clear with ENABLE high, expected 2 and some``
   * - two clears back to back
     - ``two clears back to back: MOVE_COUNT reads 11 right after CONFIG_BUSY fell, expected 0``
   * - clear written during a transfer
     - ``clear written during a transfer: MOVE_COUNT reads 12 right after CONFIG_BUSY fell, expected 0``
   * - two clears during one transfer
     - ``two clears written during a transfer: MOVE_COUNT reads 13 right after CONFIG_BUSY fell, expected 0``
   * - clear during presetn
     - ``clear held through presetn: MOVE_COUNT reads 2 right after CONFIG_BUSY fell, expected 0``
   * - clear during rst_n
     - ``register 0x034 reads 0x0000000f, expected 0x00000002`` (the counts
       before rst_n, which no earlier clear had removed), and
       ``clear after rst_n: MOVE_COUNT reads 2 right after CONFIG_BUSY fell, expected 0``
   * - event in the clear cycle
     - ``clear sweep, write 130 ns before the sample: MOVE_COUNT 18 after it, read 17 at CONFIG_BUSY low``,
       ``clear sweep: PKT_COUNT 9 and DUP_COUNT 25 with no slot``

The parts of the reset cases that concern the reset itself cannot fail on
release 1.0, because their outcome there is the same. A clear written during
rst_n is taken at the release, before the receiver counts anything, and
release 1.0's rst_n already leaves every counter at 0. The given-up write
during presetn is not taken by either release, and release 1.0 also
delivered its first snapshot after presetn before the testbench's read. Each
of these cases therefore ends with a clear that release 1.0 ignores, and
fails there.

Run times
---------

.. list-table::
   :header-rows: 1

   * - run
     - clk_fast cycles, 1.0
     - clk_fast cycles, 1.1
     - seconds, 1.0
     - seconds, 1.1
   * - test=apb
     - 84,281
     - 181,874
     - 0.76
     - 1.04
   * - test=overload
     - 247,332
     - 347,376
     - 1.22
     - 1.76
   * - test=case, second_bank
     - 606,829
     - 606,823
     - 2.76
     - 2.77
   * - all twelve runs
     -
     -
     - 37.2
     - 38.6

The seconds are the simulator's wall time of each run under the sign-off's
bench check (``--only lock,design,bench``), release 1.0's testbench and RTL
first and the patched testbench on the patched RTL right after it, with a
machine load of about 4. The other nine runs simulate the same number of
cycles as before. The twelve runs together went from 37.2 s to 38.6 s (4%
more), and the bench check's own wall time from 31 s to 40 s, which
includes the build and depends on the load. The same release 1.0 runs took
48.5 s together in an earlier measurement, and the patched ones 51 s under a
load of 6, so the spread between measurements is larger than the change,
and the cycle counts are the firmer figure. The added time is about 100,000
clk_fast cycles in each of the apb and overload runs.

Not covered
-----------

A clear of a saturated counter is not tested. The cheapest counter to
saturate is CAND_LOST at THRESHOLD 0. The model gives 3.8 candidates for
each offset and sweep over noise (span 64, three noise levels), so a
full-span search loses about 7,700, and 65,535 takes about 8.5 searches, or
2.8 million clk_fast cycles. Full-span searches simulate at 0.5 to 0.6 s per
simulated millisecond (the window_edges run), so saturation would add 13 to
18 s to runs that are already near 40 s together. Every other counter is
slower to saturate, since MOVE_COUNT needs 65,535 blocks and PKT_COUNT as
many slots. In the bench's terms the rule at 65,535 is covered by the model test only.

The rule itself, saturated counters and an event in the clear cycle
included, is proved for all six counters from any state by
``make eco-counter-proof`` (SymbiYosys with z3, on the patched scheduler),
which fails as it must on a scheduler whose clear keeps a saturated
PKT_COUNT (``make eco-counter-proof-bad``). The proof is not a bench run.

The clk_mem cycle of a clear cannot be seen at the ports, since it lies
behind the configuration handshake's synchronizers. A clear that wins over
an event in its own cycle (``count' = 0``) gives the same counts as a
correct clear one cycle later, so no port-level test can tell them apart. A
copy of the patched scheduler with that fault passes the sweep. The sweep
does catch a clear that is lost, or kept from one counter, when it meets a
move. Events of the other four counters in the clear cycle are not swept,
since their times are not fixed against a port. The proof above covers
both for every counter.

"Two clears during one transfer" gives the same counts as two clears, since
no event falls between them, so the merging of the two clears is not
checked. Whether a clear in a transfer cut by presetn is applied is left
open by the interface and is not tested, nor is rst_n in each cycle around
the take of a transfer that carries a clear. Scan capture of the new flops
is outside this testbench.
