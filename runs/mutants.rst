Mutants after RTL freeze
========================

At the freeze the sign-off's mutant check left seven of its fifty mutants
alive (`rtl_freeze`_). The RTL was not changed. Each survivor was traced to
its change in the mutated design, and five now fail a bench run:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no run saw it
     - run that fails now
   * - 21 (all)
     - ``cancel_write & p1_read`` stuck at 0 in residual_ring, so a
       canceller write is never slipped past a search read of its row
     - the kit's SRAM simulation model returns the old word when port 1
       reads the word that port 0 writes in the same cycle, which is what
       the slip provides, so the ring simulated the same without it
     - ``apb`` and both collision runs, on the bench's own SRAM models,
       which end the run with an error on such a read
   * - 22 (all)
     - entry 93 of the tracker's bank 1 never set valid
     - only the bank of the first search was ever tracked to its end
     - ``case second_bank`` (DUP_COUNT is 86, expected 87)
   * - 26 (all)
     - bit 5 of the cleared address stuck at 0, so entry 121 of bank 1
       stays valid after it is chosen or dropped
     - as for 22
     - ``case second_bank`` (symbols of packet 12 differ)
   * - 99 (control)
     - the peak unit's full_span inverted on every clk_fast edge after the
       search start, in place of being held
     - every point of a search that reads the flag lies a fixed number of
       clk_fast cycles after its start, where the toggling flag has the
       frozen value
     - ``phase``: a div_sync pulse in phase 1 lengthens clk_mem by one
       clk_fast cycle early in the first search, and burst B of the new
       first_offset case, at offset 1,024 of the next search, is then
       lost (80 of 160 symbols)
   * - 104 (control)
     - the pclk-side copy of THRESHOLD loaded in every pclk cycle, not only
       at the start of a transfer
     - no run wrote THRESHOLD again before the receiver had taken the
       previous transfer
     - ``apb``: 0 and then 0xffff written back to back early in a search,
       with pclk slowed to 1 us while the second transfer waits. The
       receiver must hold 0 for that time and finds 7 to 14 candidates
       over seeds 1 to 9, and none with the mutant

The second_bank case has low noise up to sample 2,048 and a noise sigma of
20 after it, with a threshold of 0x100 and a span of 32. The first search
finds one burst, and the second, consecutive to it, fills bank 1, which is
then tracked to its last entry (42 packets). The bench's SRAM models behave
as the kit's in every other respect and judge collisions from the 17th clock
edge, once the resets have acted, because the macro pins follow a random
start before that.

Survivors
---------

Two mutants survive the sign-off's check. Neither changes a port in any run
that the design can see.

Mutant 103 (control) loads the peak unit's transfer address and data at
every clk_mem edge at which write_bin is high, not only when a candidate is
decided. The extra loads happen only in edges that also clear the
transfer's write, so the candidate table and the tracker's flags receive
them with cand_write low. The equivalence check of the peak unit with
cand_addr and cand_data masked by cand_write, frozen against mutated, found
no relation between the registers within its budget and ended without a
verdict. A property proof then stands in for it (``make mutant-proofs``). A
miter of the frozen and the mutated peak unit, both without their
assertions and started from zeros, proves by induction of depth 2, under
any interleaving of clk_fast and clk_mem and any phase input, that
cand_write, search_done and the two events are equal, and that cand_addr and
cand_data are equal whenever cand_write is high. The block reads them only
then, as the candidate table's write enable and chip select and the flags'
set condition are cand_write. The mutant is therefore equivalent at the
block's ports. ``make mutant-proofs-bad`` gives the miter a mutant whose
address reaches cand_addr, and the proof fails on the pending transfer's
address, as it must.

Since the clock gates of commit 4822ceb the transfer registers load behind
u_cg_transfer, and the mutant widens that gate's enable from
``mem_edge & decide_due & write_bin`` to ``mem_edge & write_bin``. The proof
now takes every gate of the miter as a clock enable on clk_fast, as in
`Proofs on the gated units`_, with scan_mode a free input too, and passes
in under half a minute. ``make mutant-proofs`` failed from 4822ceb until
then, because its change no longer matched the RTL.

Mutant 23 (all) stops lane 3 from writing a magnitude into entry 5 of its
high-bin queue in a cycle in which the queue also shifts. That takes a push
at entry 5 in the cycle of a pop, which a cycle model of the queue reaches
only with offsets 136 clk_fast cycles apart, while the search gives them 160
apart. The equivalence check of a lane whose segments come at least 160
cycles apart, frozen against mutated, ended without a verdict. A property
check by PDR asks the same of lane 3 alone, namely whether entry 5 is ever
pushed in the cycle of a pop (``make mutant-lane-check``). With segments at
least 136 cycles apart it finds that cycle at step 162
(``make mutant-lane-check-bad``), which confirms the cycle model. With the
search's 160 cycles it gave no verdict within 25 minutes, so the mutant
stands as an unproved survivor. The lines of both equivalence checks are
kept with the tools (``tools/excerpts``).

Results
-------

.. list-table:: sign-off mutant check, ``--only lock,design,bench,mutants``
   :header-rows: 1

   * - commit
     - all
     - control
     - bench runs
     - bench time
   * - cfe4046 (before)
     - 86.7% (26 of 30)
     - 85.0% (17 of 20)
     - 11
     - 34.0 s
   * - f270334 (after)
     - 96.7% (29 of 30)
     - 95.0% (19 of 20)
     - 12
     - 40.2 s

Mutant 103 counts as a survivor in both rows, since the sign-off's own
proof does not decide it.

The bench time is the sum of the runs' own times as the check measures them,
with four runs side by side, and it follows the machine's load. Other runs
of the bench check gave 37.2 s and 39.1 s at edf0dc1 and 39.3 s at fdab70c. Over 40 s the check passes with the note "the runs
took 40 s in all; over 40 s makes gatesim and mutants slow", and the time
limit of a mutant run follows that run's own time. ``seconds`` in
design.json is not a bar of the check: set to 20, the bench still passed.
The second_bank run (2.7 s) and the longer apb run (0.4 s) make the
increase; no run was shortened.

The coverage check at f270334 gives 99.9% of lines and 98.2% of branches,
against 99.9% and 98.1% at the freeze. Not run here: gatesim, which also
takes the bench's SRAM models.

.. _rtl_freeze: rtl_freeze.rst

Release 1.2: the gated RTL
--------------------------

The sign-off's mutant and coverage checks were run on the RTL with its 98
clock gates at commit 233c849 (``--only mutants,coverage``). The bench is
the locked one of release 1.1.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (f270334)
     - release 1.2 (233c849)
     - bar
   * - mutants, all
     - 96.7% (29 of 30)
     - 83.3% (25 of 30)
     - 85%
   * - mutants, control
     - 95.0% (19 of 20)
     - 90.0% (18 of 20)
     - 70%
   * - lines
     - 99.9%
     - 99.9% (1,439 of 1,440)
     - 90%
   * - branches
     - 98.2%
     - 98.2% (638 of 650)
     - 90%

The check fails on the draw over all modules, one mutant short. Its own
prover tried no survivor, because the flattened RTL holds memories that it
cannot model (``Cannot find the model for subcircuit $mem_v2``), so none
was proved equivalent or set aside as an idle RAM pin. The mutated design
carries no assertions, so an RTL assertion does not catch a mutant in this
check.

.. list-table:: survivors of release 1.2's draw
   :header-rows: 1

   * - mutant
     - change
     - why no run sees it
     - answer
   * - 91 (control)
     - the tracker's ``flags_enable`` held high, so u_cgm_flags_0 and _1
       pass every clk_mem edge
     - the flags keep their own enables, and the gate opens for every
       event that writes them, so the extra edges load the values held
     - proof (``make mutant-gate-proofs``), no verdict yet
   * - 21 (all)
     - ``packet_csb1`` stuck at 0 at the packet RAM, so port 1 is selected
       and its gate u_cgm_read opens at every clk_mem edge
     - symbol_out takes ``packet_dout1`` only after its own reads, which
       are unchanged, and the extra reads return nothing that it uses
     - listed, proof not written
   * - 17 (all)
     - the packet RAM's ``csb0`` held low
     - clk0 passes only the edges with ``enable0`` high, when csb0 is low
       anyway, so the macro never sees the change
     - listed, no function changes
   * - 14 (all)
     - the enable of the correlator's u_cg_accumulator inverted
     - rows come one clk_mem cycle apart, so sum_valid alternates with
       idle cycles and the sum registers hold for two cycles. The
       accumulator then takes each term one cycle late from the same
       registers, and done_i and done_q see the same values. An idle
       stretch follows a closing term, whose load repeats unchanged
     - listed. It holds only under the correlator's schedule, so a unit
       proof would need that schedule as an assumption
   * - 24 (all)
     - entry 5 of lane 3's high-bin queue not written by a push in the
       cycle of a pop (mutant 23 of the freeze)
     - as for mutant 23 above
     - ``make mutant-lane-check``, no verdict at 160 cycles (below)
   * - 12 (all)
     - the mover's ``read_last`` loses its reset
     - it loads ``read_now`` at every clk_mem edge, and read_now is held
       low in reset, so read_last is clear from the first clk_mem edge of
       rst_n, long before it ends
     - listed, no function after the minimum rst_n length
   * - 97 (control)
     - the scheduler's ``slot_start`` loses its reset
     - as for 12, with ``slot_go``
     - listed, as for 12

Mutants 91 and 21 only open a gate more often. The gating check of the
final netlist is what catches them, from the open shares in the
specification's gate tables:

.. list-table::
   :header-rows: 1

   * - mutant
     - gate
     - sinks
     - open share, as designed
     - held open
   * - 91
     - u_tracker.u_cgm_flags_0 and _1
     - 280 flops
     - 0.01%
     - about 0.56 mW (280 flops at about 2.0 uW, half of the 4.0 uW of a
       clocked clk_fast flop at tt, since they see clk_mem edges)
   * - 21
     - u_packet_ram.u_cgm_read
     - clk1 of one 256x32 macro
     - 0.09%
     - every clk_mem edge on the macro's clk1, at the macro's own energy
       per edge, not priced here

Proofs on the gated units
~~~~~~~~~~~~~~~~~~~~~~~~~

The proofs read each unit without its checks and replace every gate by a
clock enable. The sdlclkp latch is open while CLK is low, and each enable
is a register output or a unit input, both steady between clk_fast rising
edges. GCLK therefore rises exactly at the clk_fast edges before which the
enable or scan_mode is high, and a flop behind the gate is the same flop on
clk_fast with that OR as its clock enable. A first model kept the latch, as
a flop of the solver's own step, with multiclock on. It was sound, but the
lane check at 136 cycles then needed twice the steps and gave no verdict in
30 minutes.

``make mutant-gate-proofs`` builds a miter of the tracker with and without
mutant 91 on shared inputs, from a start of zeros, and asserts that every
output and every register (1,138 in all) is equal. The equal registers are
the induction's invariant, since with the flags equal the rest of the
tracker is the same logic. The base case passes to depth 3. The induction
step with z3 gave no verdict in 15 minutes, and PDR gave none in 10, held
up by the tracker's multipliers in two copies. ``make
mutant-gate-proofs-bad`` adds one count step to the mutant's valid counts,
and the proof fails on ``valid_count[8]`` at step 1, as it must.

The lane check
~~~~~~~~~~~~~~

The lane's copy now instantiates clock_gate, so the check reads the lane
with its gates turned into clock enables as above. ``make
mutant-lane-check-bad`` again finds entry 5 pushed in the cycle of a pop
with segments 136 cycles apart, in about a minute. ``make
mutant-lane-check`` at the search's 160 cycles gave no verdict within a
limit of 20 minutes (``LANE_CHECK_SECONDS=1200``) and stays a listed
failure.

The peak unit's arrays as registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's RTL reader (read_slang, then memory_collect and memory_map)
left three arrays of the peak unit, history, best_value and best_bin, as
$mem_v2 cells, since each array's elements are written behind different
clock gates (the six history clones and the four lanes' best registers).
Its prover stopped on them ("Cannot find the model for subcircuit
$mem_v2"), so no survivor was proved or set aside, and the rtl check
stopped on the same cells. Commit 7402597 writes each history position and
each lane's running best as a register of its own in the generate blocks,
the arrays becoming nets. The flops, their gates and the function are the
same. Read the same way, the RTL before the change leaves exactly those
three $mem_v2 cells and the RTL after it leaves none.

.. list-table:: sign-off mutant check, ``--only lock,design,bench,mutants,coverage`` at 7402597
   :header-rows: 1

   * - figure
     - before (233c849)
     - after (7402597)
     - bar
   * - mutants, all
     - 83.3% (25 of 30)
     - 93.3% (28 of 30)
     - 85%
   * - mutants, control
     - 90.0% (18 of 20)
     - 90.0% (18 of 20)
     - 70%
   * - bench runs
     - 16
     - 16 (162 s in all)
     -

Mutants 0 to 29 and 90 to 109 are drawn as before. Over all modules, 12
is now proved equivalent by the command's prover, and 17 and 21 are set
aside by its rule for idle RAM pins and replaced by 30 to 33, of which 32
(``finalize`` held high in the peak unit's own enable) is proved
equivalent and the other three are caught. Mutants 14 and 24 survive over all modules, and 91
and 97 among the control mutants, with the answers in the table above. The
check took 756 s. In the whole sign-off of the layout built from 7402597
the mutant check passed again and the rtl check passed (7 of 7 items), with
the note that 581 of its 27,697 compare points, the lanes' multiplier
registers, rest on 20,000 random cycles and not on a proof. Both 'tool:'
rows have left signoff/pending, as the command asks once nothing fails
under a row.

Still open
~~~~~~~~~~

- The induction of mutant 91's proof, which may need the miter to share
  the tracker logic outside the flags.
- A proof for mutant 21, which needs symbol_out and a model of the packet
  RAM's read port.

Function corrections
--------------------

The corrected RTL (commit 9fdb149) changes the peak unit, so the command
draws its mutants again over the new code. In the whole sign-off of
d6a5ebd the check passed (93.3% of all modules, 85% of control mutants)
with survivors 14, 24, 91, 100 and 108. Mutant 108 holds the chip start at
2,047 of bin 9 at 0 (``start_flags[h][bin]``), which no case then tested
in that bin; the boundary_flags case now puts its weak burst in bin 9
(commit dd81379), and an RTL copy with that change fails it. In the whole
sign-off of 8375161 the check passed at 93.3% and 90%, with survivors 14,
24 and 91 as before and 100:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - answer
   * - 100 (control)
     - ``u_scheduler.slot_start`` is never reset, so it keeps its value
       through rst_n
     - argued, not proved: it differs only when rst_n falls in the one
       clk_mem cycle of a slot start. The tracker then starts one scan in
       the first cycle after the reset, over a bank whose valid flags rst_n
       has cleared, so it chooses nothing and ends the slot. The first
       search starts four moves later, so neither a candidate, a counter,
       a port nor the move timing changes. No bench run resets in that
       cycle, and none could tell it apart at the ports.

A survivor of the first draw on an earlier form of the RTL (mutant 3, the
boundary flags recorded one offset early) fails the boundary_flags case,
which was written for it.

Pilot score
-----------

The pilot score (commit 713db60) changes the tracker, so the command draws
its mutants again. In the whole sign-off of the layout of 7b9f988, started
at 29b1225, the check passed at 93.3% over all modules (28 of 30, one more
proved equivalent and three set aside by its rule) and 80% of control
mutants (16 of 20), with survivors 14 and 24 over all modules as before and
91, 98, 100 and 102 among the control mutants. Mutant 102
(``u_scheduler.slot_start`` never reset) is release 1.4's mutant 100 and is
argued as in the table above.

.. list-table::
   :header-rows: 1

   * - mutant
     - change, as the command lists it
     - answer
   * - 100 (control)
     - ``u_tracker.vector_first_pilot`` inverted (tracker.sv:577)
     - no bench case had a checked packet that goes on. The checked_pair
       case (commit 06cc898), behind second_bank and full_scale, has two
       overlapping shaped bursts, the weaker under 5/8 of the stronger and
       passing its check. An RTL copy that stores the register inverted,
       so that the score adds pilot 0 alone and every checked packet is
       dropped, fails it with 80 of its 160 symbols. The command's own
       mutant 100 passes it (two packets) and every other run, so its form
       of the change is not that of the copy; open
   * - 98 (control)
     - the condition ``packet_on && pilot_coherent`` of the reference's
       second branch stuck at 0, in the logic of ``u_tracker.reference``
       (tracker.sv:705)
     - no bench run spanned the four searches of the reference's lapse
       with a renewal by a coherent packet. On the reference model the
       condition stuck at 0 for the reference and its age altered 8 of the
       40 trains of five bursts of ``make pilot-trials`` and none of its
       600 pairs and 100 noise runs. The reference_renewal case (commit
       4af10ba), behind full_bank and lone_strong, was found among 60
       drawn pairs at a span of 200 as the first that this change alters,
       and an RTL copy with it fails the case with a third packet. The
       command's mutant changes the logic of the reference alone and keeps
       the age's renewal; it passes the case and every other run. By
       reasoning, not proved: within one bank the packets come strongest
       first, so a coherent packet after the one that set the reference
       never raises it; open
   * - 91 (control)
     - the tracker's ``flags_enable`` held high, as in release 1.3
     - answered in part, as before

In the whole sign-off of 4af10ba, with both cases in the bench, the check
passed again at 93.3% and 80% with the same survivors 14, 24, 91, 98, 100
and 102; the runs of the two cases were repeated by hand with the command's
mutants 98 and 100 on (``+signoff_mutant``) and passed.
