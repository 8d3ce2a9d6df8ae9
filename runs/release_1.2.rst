Release 1.2
===========

Release 1.2 is a new implementation of the block at release 1.1's outline,
pins, supply straps and targets, with the counter clear in the RTL, 98
clock gates, a clock distribution drawn around them, 54 spare-cell clusters
and a post-route repair stage (README, doc/integration.rst). Release 1.2 is
commit 1cf2232. Its RTL, constraints, flow and scripts are those of commit
140caea; 1cf2232 adds the records of that layout's sign-off
(runs/signoff.csv and the documents), which no build step reads, and the
commits after it change records only.

A first build, commit 9a3df69 (below), signed off SIGNOFF OPEN on two
'tool:' rows. The command's RTL reader left three arrays of the peak unit as
$mem_v2 cells, so its mutant prover and its rtl check could not model the
design. Three changes followed:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - effect
   * - 7402597
     - each history position and each lane's running best of the peak unit
       is a register of its own in the generate blocks, the arrays becoming
       nets; same flops and function
     - the RTL, read as the command reads it, holds no $mem_v2 cell; the
       mutant check passes at 93.3% (28 of 30) and the rtl check passes
   * - 11d40bf
     - ``make mutant-proofs`` takes the peak unit's clock gates as clock
       enables
     - the proof of mutant 103 (release 1.1's draw) runs again on the gated
       RTL and passes, and its failing case fails as it must
   * - 5b3608f
     - the post-route stage buffers a wire that the router led round a
       crowded area at the wire's far point, and judges the routed result a
       second time
     - the first sign-off of 7402597's layout failed the electrical check
       on one pin (1.335 ns at a halfway buffer on scan_mode, whose input
       net had 2.5 mm of wire for 155 um); with the change it passes 19 of
       19, worst pin 0.465 ns
   * - 140caea
     - both rows leave signoff/pending
     - nothing failed under them

Release run
-----------

A clean clone of commit 140caea with an empty build folder:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff -j4``
     - synthesis and the layout from the sources, then the project's own
       checks (cell count, shift simulation through every chain of the
       final netlist, four-state check, clock check at the tree stage and
       routed at every corner and mode with both failing cases, the
       counters' clear rule with its failing case, equivalence of the
       synthesized and placed netlists with the RTL and its failing case,
       ``make handoff`` with the read-back checks and their failing cases),
       all passed in 11 min; the routed database's sha256 is
       ad8531fbaef9f948, the same as the working build's. Then the whole
       sign-off, alone on the machine: ``SIGNOFF PASS larache_rx: 30
       passed; not applicable: frozen, rebuilt, levels, faults`` (48 min),
       and the gating check of the final netlist with the sign-off's power
       by unit (passed) and its failing case; make exited 0
     - 62 min

The sign-off lines are in runs/excerpts/make_signoff_140caea.txt:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 261 s
   PASS  rtl          7 of 7 items passed, 1561 s
   PASS  mutants      2 of 2 items passed, 1790 s
   PASS  drc          3 of 3 items passed, 2871 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS larache_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its record check compared the figures with those of the first build, all
within the check's 2%; runs/signoff.csv then took this run's figures.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (140caea)
     - first build (907c406)
     - release 1.1
   * - setup slack, ss (ns)
     - +0.512 (func; shift +14.24)
     - +0.367 (func; shift +14.30)
     - +0.800
   * - hold slack, ff (ns)
     - +0.106
     - +0.088
     - +0.132
   * - power on the workload run (mW)
     - 88.4 (clock 14.1)
     - 88.8 (clock 14.6)
     - 144.2 (clock 25.0)
   * - static IR drop
     - 0.042% (0.76 mV, VGND)
     - 0.042% (0.76 mV, VGND)
     - 0.092% (1.65 mV, VGND)
   * - cell area (um2) / placed cells
     - 553,662 / 47,152
     - 551,439 / 47,414
     - 574,761 / 44,747
   * - wire length (um)
     - 2,285,684
     - 2,295,025
     - 2,306,910
   * - latest clock sink at ss (ns)
     - 3.413
     - 3.442
     - 3.125
   * - DRC / LVS / electrical / goals
     - 0 / clean / 19 of 19 / 5 of 5
     - 0 / clean / 19 of 19 / 5 of 5
     - 0 / clean / 19 of 19 / -
   * - mutants (all, control) / rtl check
     - 93.3%, 90.0% / pass
     - 83.3%, 90.0% / could not run
     - 96.7%, 95.0% / pass

The clock check of the release build, routed: latest sink 3.413 ns at ss
(clk_fast; clk_mem 3.398, clk_sym 3.312), skew at most 0.344 ns (clk_fast in
shift mode), clock slew at most 0.517 ns, every level within its budget;
tt and ff pass as well. The flow's own routed timing gives +0.472 ns of
setup at ss and +0.102 ns of hold at ff.

The same clone was then fast-forwarded to 1cf2232 (no build input changed):

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``signoff run signoff/larache_rx.toml --release``, alone
     - ``SIGNOFF PASS larache_rx: 30 passed; not applicable: frozen,
       rebuilt, levels, faults``, with nothing open and no pending row
       (runs/excerpts/release_signoff_1cf2232.txt)
     - 48 min
   * - ``make handoff``
     - up to date: ``make signoff`` had written and checked every view
     - 1 s

CI (``.ci/run``, which calls ``make ci``) then ran from a second clean clone
of 1cf2232 with an empty build folder and an empty HOME, alone on the
machine: passed in 19.4 min (1,164 s), of which the sign-off's checks of
the sources and testbench took 13 min, the mutant check at 93.3% and 90.0%
(runs/excerpts/ci_1cf2232.txt). After the release, commit b0a0109 runs
``make ci`` with two jobs, so that the layout steps run beside those checks:
15.7 min from a clean clone (runs/excerpts/ci_b0a0109.txt).

First build (commit 9a3df69)
----------------------------

A clean clone of commit 907c406 with an empty build folder ran the build
and the project's own checks; it was then fast-forwarded to 9a3df69 and ran
the sign-off and the release sign-off beside each other:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make checks -j4`` at 907c406 (the first half of ``make signoff``)
     - synthesis, layout from the sources with the post-route stage, the
       cell count, the shift simulation through every chain of the final
       netlist, the four-state check, the clock check at the tree stage
       and routed at every corner and mode with both failing cases, the
       counters' clear rule with its failing case, the equivalence of the
       synthesized and placed netlists with the RTL and its failing case,
       and ``make handoff`` with the read-back checks and their failing
       cases: all passed. The routed database's sha256 is 86b9e4262b7c4ba5,
       the same as the trial build's
     - 18.6 min
   * - ``make signoff -j4`` at 9a3df69 (its build and checks up to date),
       first beside the release sign-off
     - stopped after 67 min, before its DRC ended: the gate-level
       simulation of the workload and window_edges runs gave no verdict
       within the check's 20 minutes, with the two sign-offs sharing the
       machine (gatesim 19 of 24); every other check run by then passed or
       stood on its pending row (rtl, mutants)
     - 67 min, stopped
   * - ``signoff run signoff/larache_rx.toml --release``, beside it
     - stopped at the same point: the same gatesim time-outs, the rtl
       check's error and the mutant bar failing as they must in release
       mode, where the pending rows do not count; every other check run by
       then passed
     - 67 min, stopped
   * - ``make signoff -j4`` at 9a3df69, alone
     - the own checks again (up to date or rerun), the whole sign-off:
       ``SIGNOFF OPEN larache_rx (not signed off): 28 passed; open: mutants, rtl; not applicable: frozen, rebuilt, levels, faults``; then the gating check of the final netlist with the
       sign-off's power by unit (passed) and its failing case; make
       exited 0
     - 58 min

The trial build's sign-off, run alone on the same database, passed the
gate-level simulation (24 of 24).

The trial build of the same database (commit 907c406's flow in a working
tree) was signed off first, to record its figures: 26 checks passed, the
rtl check stopped on the RTL's $mem_v2 cells, the mutants check was open on
its row, and the record check failed on release 1.1's figures, which
runs/signoff.csv then took from that run (commit 9a3df69). Its main figures:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.1
   * - setup slack, ss (ns)
     - +0.367 (func; shift +14.30)
     - +0.800
   * - hold slack, ff (ns)
     - +0.088
     - +0.132
   * - power on the workload run (mW)
     - 88.8 (clock 14.6)
     - 144.2 (clock 25.0)
   * - static IR drop
     - 0.042% (0.76 mV, VGND)
     - 0.092% (1.65 mV, VGND)
   * - cell area (um2) / placed cells
     - 551,439 / 47,414
     - 574,761 / 44,747
   * - wire length (um)
     - 2,295,025
     - 2,306,910
   * - DRC / LVS / electrical / goals
     - 0 markers / clean / 19 of 19 / 5 of 5
     - 0 / clean / 19 of 19 / -

The clock check of that build's database, routed, func mode at ss:
latest sink 3.442 ns (clk_mem; clk_fast 3.410, clk_sym 3.345), skew at most
0.379 ns, clock slew at most 0.475 ns; every level within its budget; tt
and ff and shift mode pass as well. The flow's own routed timing gives
+0.537 ns of setup at ss and +0.088 ns of hold at ff.

The sign-off lines of the last run are in runs/excerpts/make_signoff_9a3df69.txt.
``make handoff`` was up to date after it: ``make checks`` had written and
checked every view. The release sign-off was not run again alone, since a
run takes about an hour; in release mode the two pending rows fail it in
any case.

Open at that build: the two 'tool:' rows of signoff/pending (mutants and rtl),
which make the release sign-off fail; the README lists them and the other
open and weak points.
