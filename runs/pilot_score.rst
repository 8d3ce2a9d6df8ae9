Pilot score
===========

The pilot check of commit 127f5d4 dropped a packet whose pilot strength was
not over THRESHOLD. With chips shaped over two chip periods, one clean
burst at the reset configuration still gave 2 to 14 packets, and a clean
burst found a few percent over THRESHOLD could be dropped. The
specification, the reference model and the RTL now judge the phase of the
pilots against the tracker's loop instead of their strength, and only for
a packet that could be a stronger packet's sidelobe or data correlation.
The block was laid out again from the sources.

Cause
-----

The canceller's replica holds each chip over both of its samples, so it
leaves about 0.43 of a shaped burst's amplitude in the residual. The
candidates that the search makes from the burst's sidelobes and data are
tracked on that residual, and the pilot strength sums every pilot's
magnitude whatever its phase, so their random partial correlations reached
up to 1.75 times THRESHOLD. A found burst's strength, on the other hand, is
not bounded below by its magnitude: a shaped burst that starts 0.7 to 0.95
of a sample after a sample gives 132A to 147A against a magnitude of up to
143A, so one whose candidate is just over THRESHOLD was dropped.

Mend
----

A real burst's pilots follow the loop from pilot 1 on, and those of a
candidate that partial correlations made do not, whether or not the burst
behind it has been cancelled. The tracker predicts each pilot's phase error
from the one before as the loop update leaves it, ``c(k-1) - (c(k-1) >>>
KP)`` on the top byte of the error, and scores the miss of pilots 1 to 15
by 2, 1, -1 or -2 for 45, 90, 135 and 180 degrees. A checked packet goes on
in cycle ``S(j) + 773`` when its score is at least 25 of 30. The drop itself
is as before: no soft symbol, DUP_COUNT in ``S(j) + 774``, the buffer free,
and no canceller row after row 56. THRESHOLD no longer enters the check.

A first form checked every packet. On the reference model it dropped the
candidates over noise that the low-THRESHOLD cases give, which are no
stronger burst's and which the second_bank case, with its counter clear
after packet 2 and its counts after it, holds as packets; and it dropped
13 of 130 weak bursts found in noise. A packet is now checked only when its
magnitude is at most 5/8 of a reference: the last packet that went on
unchecked, unless a packet whose pilots passed has gone on from the same
bank since its search started. A burst's sidelobes and data reach about
half of its magnitude and are tracked after it, while a series of
candidates over noise, each close to the one before, stays unchecked. The
reference takes a 15-bit register and a bank flag in the tracker.

These rules were weighed on the reference model before the score:

- a bound on the strength against the candidate's own magnitude: false
  candidates reach 2.62 times their magnitude and real bursts fall to 0.86
  of theirs, so no bound separates them;
- a count of pilots whose own error lies within 45 degrees: after a large
  initial error the loop overshoots to -50 degrees for several pilots, so
  clean bursts fall to 9 of 13;
- counts of the miss within 45 and 60 degrees, with and without weights
  for the pilots' magnitude, and weights of 2, 1, 0, -1 and -2 on finer
  steps: each gives the same trade between false packets and real bursts
  dropped at its best bound;
- a reference that any packet sets, or that only unchecked packets set
  without the bank flag: a weaker real burst over 5/8 of a stronger one
  then lowers the reference under the stronger one's later candidates (280
  false packets in the 600 pairs below).

The bound of 25 keeps every case folder but full_bank as it was; with the
gate, 26 and 27 do too, but dropped twice as many weaker bursts in the
pairs below for 3 fewer false packets.

Reference-model trials
----------------------

``make pilot-trials`` runs these families with fixed seeds. Bursts start in
the second to fourth block, where every start is searched.

.. list-table:: reference model, reset registers, the check of 127f5d4 and the
   gated score
   :header-rows: 1

   * - runs
     - bursts found
     - false packets before / after
     - found bursts dropped before / after
     - packets with a wrong symbol before / after
   * - 570 lone bursts of amplitude 75 to 126, shaped and rectangular, and
       40 trains of five
     - 770
     - 1,166 / 9 (of 24,496 false candidates)
     - 0 / 0
     - 3 / 0
   * - 600 overlapping shaped pairs 4 to 7 dB apart, the stronger of
       amplitude 40 to 85
     - 1,153
     - 128 / 10
     - 0 / 6
     - 28 / 26
   * - 300 such pairs, the stronger of amplitude 90 to 126
     - 600
     - 229 / 0
     - 0 / 4
     - 23 / 17
   * - 100 runs of three bursts of amplitude 15 to 24 in noise of sigma 15
       to 35
     - 130
     - 0 / 0
     - 0 / 0
     - 36 / 36

What the check does not mend
----------------------------

The false packets that remain are candidates that the gate leaves free:
the sidelobes of a burst found by the next search, tracked before it; the
candidates of a burst that was never tracked; and the data of a burst in a
following search after a packet over 5/8 of the reference went on from a
later bank. The checked real bursts that are dropped are weaker bursts on
the residual of a shaped burst (the review's burst at 2,078.9728 under one
of amplitude 124 is checked and dropped), and shaped bursts tracked a whole
sample after their chips' centre. The residual is the canceller's, and a
replica that follows the chip shape would change the packets of every case
with overlapping shaped bursts, which stay as they are.

Tests
-----

Three cases were added behind existing case runs, so the bench keeps
twelve runs: shaped_lone (reset registers, one shaped burst at 1,360.7653
of amplitude 75.3, which gave 3 packets), weak_shaped (one shaped burst at
5,617.7017, 1.5% over THRESHOLD, which gave none) and shaped_full_scale
(one shaped burst near full scale, which gave 5). Each fails on the RTL of
3e16c85 and passes now. The cases with rectangular chips (lone_strong,
strong_train, full_scale) and every other case folder but full_bank are
unchanged, second_bank's counter clear and counts included.

The sign-off's mutant check of the final RTL left mutant 100 of its draw
(vector_first_pilot inverted, which drops every checked packet) alive, since
no case had a checked packet that goes on. The checked_pair case (commit
06cc898) runs behind second_bank and full_scale: two overlapping shaped
bursts at the reset configuration, the second 4.6 dB under the first, at
magnitudes 4,872 and 2,646, so the second is checked, and its pilots score
30 of 30; two packets, every symbol right. An RTL copy with the mutant's
change fails it with 80 of its 160 symbols (runs/mutants.rst). Mutant 98
(the condition of the reference's renewal by a coherent packet stuck at 0)
survived too. The reference_renewal case (commit 4af10ba) runs behind
full_bank and lone_strong: at a span of 200, a shaped burst that sets the
reference and, three searches later, a weaker one that is checked and
renews it, so that its candidate in the next search is checked and
dropped; without the renewal the reference lapses there and the candidate
goes on as a third packet, and an RTL copy with the condition stuck at 0
fails the case so. The command's own mutants 98 and 100 still pass both
cases and every other run, so they stay survivors (runs/mutants.rst).

The model writes full_bank again, with its samples unchanged: after its
burst of magnitude 4,096 the candidates over noise at THRESHOLD 0x100 are
checked and dropped, so PKT_COUNT falls from 39 to 1 and DUP_COUNT rises
from 89 to 127. The overload run's clear sweep needs full symbol buffers,
which that case's noise packets gave before; the bench now rotates the
case's samples by five so that its burst falls in the sweep's span. Each
case budget of the bench counts a slot for every DUP_COUNT event, since a
dropped packet holds its slot, and the bench fails when a clear that a case
asks for is never written.

Review
------

The first form was reviewed against the requirements and worked through
the model (design review, Pilot score review, PS-01 to PS-06), and the
gated form after it (PG rows).

Layout
------

The first layouts were of an earlier form of the RTL that checked every
packet, with the flow of 50093c4. Its routing repair rebuilt 467 cones of
logic and still missed setup by 0.209 ns: the worst end was scan_in[6] into
the head of the pclk chain (u_apb_regs.send_gains), which the 10 ns bound
from the core clocks to pclk left about 2 ns of wire in func mode, although
that head takes scan_in only in shift mode. The func constraints now leave
that setup out (commit 1717ed7); the synthesized netlist is unchanged by
it.

Every change of the tracker drew the whole netlist anew in synthesis: the
netlists of the forms tried came out 0.8k to 3.1k um2 larger than that of
50093c4, mostly in the lanes' and correlator's adders, with the function
unchanged outside the tracker. The layouts below are of the final RTL
(713db60), func mode at ss, from the flow's own reports.

.. list-table:: layouts of 713db60's netlist
   :header-rows: 1
   :widths: 46 16 14 12 12

   * - flow
     - cell area (um2)
     - latest sink (ns)
     - setup (ns)
     - hold buffers
   * - 50093c4's, with the func constraint on scan_in
     - 552,341
     - 3.357
     - +0.201
     - 488
   * - and setup repair at placement giving slack beyond its 0.2 ns margin
       back for area, none spent from the clock tree on
     - 549,154
     - 3.431
     - -0.014
     - 649
   * - and a placement margin of 0.3 ns (7dbf3a4)
     - 549,839
     - 3.380
     - +0.102
     - 650
   * - and the strong cell kept at the end of each shared gate spoke
     - 555,957
     - 3.453
     - -0.102
     - 804
   * - or shared gate spokes of at most 8 gates
     - 552,196
     - 3.467
     - +0.077
     - 976

On the earlier form's netlist, giving slack back at placement alone took
6.2k um2 off (550,771 to 544,534, latest sink 3.286 ns), giving it back in
every stage 8.8k but missed setup by 0.540 ns, and spoke repeaters every
800 or 700 um in place of 1,000 made the latest sink 3.39 and 3.50 ns.

The sign-off's slew check then found one net behind a tie cell, 2,309 um
of straight wire from a buf_8, at 1.04 ns (limit 0.75). The timer gives
such a net no edge, and the post-route stage had split only detours; it
now also buffers a net behind a tie cell with over 1,200 um of wire
(commit 72dd7e0), which took the area to 549,890 um2 and the latest sink
to 3.376 ns: a correlator register behind u_cg_done_0, on a tap spoke
whose last repeater drives 14 gates and their wire (0.38 pF, 0.58 ns of
slew into the gates), with three levels of the gate's own tree after it.

The whole sign-off of that layout (``signoff run signoff/larache_rx.toml
--record`` in the working build, runs/excerpts/signoff_72dd7e0.txt) gave
SIGNOFF FAIL with 26 checks passed, the mutants among them, and three
failed:

- constrained: the false path of 1717ed7 left scan_in's paths to the head
  of the pclk chain in func mode without a bound (clk_fast to pclk, at
  u_apb_regs.send_gains[10]'s SCD). Commit 596dc60 bounds them at pclk's
  period, 20 ns, instead; the synthesized netlist is the same.
- gatesim: the final netlist's run of window_edges with boundary_split and
  shaped_lone behind it, 47 ms of simulated time, gave no verdict within
  the check's 20 minutes from one of its four start states, at about 51 s
  of wall time per simulated ms with layout trials on the machine. Commit
  50e8550 moves shaped_lone behind collision and strong_train, so that the
  longest runs simulate 32 to 34 ms (the window_edges run 34 ms, the
  collision run 24), and 968d4bd triples every time-out; the moved run
  passes on the RTL and fails on that of 3e16c85.
- goals: 549,890 um2 of cell area, and 15.027 mW of clock power against
  the goal of 14.5 (50093c4: 14.33 mW).

Setup was +0.337 ns and hold +0.078 ns, power 88.5 mW. The records of that
run were not kept in runs/signoff.csv.

High-effort synthesis
---------------------

Synthesis at high effort (commit 00b94dc) builds the netlist at medium
effort too and keeps the better by its estimate of the layout. On the
pilot score's RTL it kept the high-effort netlist: 35,366 cells and
2,502,719 um2 with the SRAMs, against 37,216 and 2,507,714 um2, with the
same 9,437 registers, and its equivalence with the RTL is proved. The
layouts of that netlist, func mode at ss from the flow's own reports:

.. list-table:: layouts of the high-effort netlist
   :header-rows: 1
   :widths: 46 14 16 12 12

   * - flow
     - cell area (um2)
     - latest sink, func / shift (ns)
     - setup (ns)
     - hold buffers
   * - 72dd7e0's, with the false path of 1717ed7
     - 544,471
     - 3.313 / 3.313
     - +0.253
     - 603
   * - with the bound of 596dc60, and late sinks judged again after the
       post-route stage's own changes (the first part of 33700cc)
     - 543,177
     - 3.418 / 3.418
     - -0.019
     - 771
   * - and a repeater at the corner of each spoke whose order of legs alone
       keeps it off a macro
     - 546,118
     - 3.476 / 3.476
     - +0.020
     - 872
   * - the last, with setup repaired at global route to 0.2 ns by changes of
       a few cells
     - 546,064
     - 3.476 / 3.476
     - +0.198
     - 875
   * - the second, with setup repaired at global route to 0.2 ns
     - 540,392
     - 3.447 / 3.447
     - -0.374
     - 773
   * - the last, with clocks on met2 to met4
     - 544,408
     - 3.292 / 3.292
     - -0.337
     - 597
   * - the last, with the post-route setup repair of 33700cc
     - 544,407
     - 3.292 / 3.292
     - +0.051
     - 597
   * - the second, with clocks on met2 to met4 and the post-route setup
       repair, no repair at global route beyond the flow's (7b9f988)
     - 544,795
     - 3.285 / 3.285
     - +0.140
     - 600

In the first, the post-route stage's own changes moved two SRAM clock
pins from 3.280 and 3.275 ns to 3.313 and 3.305 ns, with balancing delay
cells still on their paths; the stage now judges late sinks again after
each round. In the second, all 777 sinks after 3.300 ns sat behind the
peak unit's three history gates, whose spoke from the hub the router led
1,939 um round residual bank 1 for a span of 830 um: the centre channel's
met4 held 33 clock wires at its middle, and clocks could use met3 and met4
alone. With a repeater at each such corner, that spoke was drawn across
first, its corner repeater below bank 1, and the router led the leg up
from it round the bank (1,259 um for a span of 541). With met2 open to the
clocks, 13 of the channel's clock wires take met2 and that spoke is
911 um. A setup repair at global route to 0.2 ns took the second layout's
setup at global route from +0.110 ns to -0.544 ns, so the committed flow
keeps the global-route repair as it was. The setup that routing takes beyond the estimates is
repaired on the routed database instead: in the layout with that repair
at global route, routing left -0.276 ns at a residual bank's gate enable
behind a slew buffer, which two post-route rounds took to +0.051 ns with
21 cells changed; in the committed layout setup is +0.143 ns on extracted
wires before that step, which changes nothing.

Layout of 7b9f988
-----------------

The committed layout (commit 7b9f988; the commits after it change no
input of the layout) passed ``make checks`` in the working build, with the
equivalence check's failing case edited for the new netlist (commit
29b1225: the netlist's read of u_apb_regs.snapshot_copy holds no nand2,
and the case now turns an a22o of it into an o22a):

- cell area 544,795 um2 (goal at most 548,000), 45,236 placed cells, 600
  hold buffers of 2,620 um2;
- latest clock sink 3.285 ns at ss in both modes (clk_fast 3.276, clk_mem
  3.285, clk_sym 3.209), within the aim of 3.30 ns and under the 3.301 ns
  of 50093c4; 1.816 ns at tt and 1.223 ns at ff; skew 0.444 ns in shift
  mode at ss (clk_fast 0.394, clk_mem 0.444 in func mode), clock slew
  0.473 ns at ss;
- setup +0.140 ns at ss and hold +0.113 ns at ff in the flow's routed
  timing;
- by the sign-off's power check alone (``signoff run --only power`` on a
  copy of the same layout), 87.97 mW and 14.37 mW of clock power, against
  the goals of 90 and 14.5.

Sign-off
--------

The first whole sign-off of this layout (``signoff run
signoff/larache_rx.toml --record`` in the working build, started at
29b1225, runs/excerpts/signoff_29b1225.txt) passed 28 checks and failed
goals on one item alone: signoff/pending still held the cell area row when
the run started, and nothing failed under it (the cell area was 544,795
um2). Commit 6e4cdc1 removes the row. Its mutant check left mutants 98 and
100 of the pilot score alive, for which the reference_renewal and
checked_pair cases were written, and a run started at 06cc898 with the
first of them was stopped for the second.

The whole sign-off at 4af10ba, with both cases in the bench, gave SIGNOFF
PASS with 29 checks passed and nothing pending, in 74 minutes
(runs/excerpts/signoff_record_4af10ba.txt; its figures are in
runs/signoff.csv), and the gating check after it passed on that run's
power table:

- setup +0.360 ns at ss in func mode (shift +13.77 ns), +2.87 ns at tt
  and +3.60 ns at ff; hold +0.109 ns at ff in both modes, +0.451 ns at
  ss;
- cell area 544,795 um2, power 87.97 mW and clock power 14.37 mW, against
  the goals of 548,000 um2, 90 mW and 14.5 mW;
- clock slew at register clock pins 108 ps at tt (limit 150), static IR
  drop 0.042% (0.76 mV), DRC and LVS clean with the SRAMs as black boxes;
- the rtl check with 417 of its 28,687 compare points on 20,000 random
  cycles, the mutant check at 93.3% over all modules and 80% of control
  mutants, with survivors 14, 24, 91, 98, 100 and 102 (runs/mutants.rst);
- the bench's twelve runs in 306 s. The last gate-level runs, of
  second_bank with full_scale and checked_pair behind it (31 ms), took over
  23 minutes each while the mutant check ran beside them, inside the
  tripled time-out.

CI from a clean clone of 39177ae with an empty HOME (``.ci/run``, which
calls ``make ci``) passed in 21.8 minutes; the sign-off's mutant check,
with the flow's steps running beside it, took 21.7 of them
(runs/excerpts/ci_39177ae.txt).
