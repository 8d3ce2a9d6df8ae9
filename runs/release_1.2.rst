Release 1.2
===========

Release 1.2 is commit 9a3df69: a new implementation of the block at release
1.1's outline, pins, supply straps and targets, with the counter clear in
the RTL, 98 clock gates, a clock distribution drawn around them, 54
spare-cell clusters and a post-route repair stage (README,
doc/integration.rst). Its RTL, constraints, flow and scripts are those of
commit 907c406; the commits between change records, the tools' README,
signoff/pending (the rtl row) and runs/signoff.csv (the figures of this
layout's sign-off), none of which any build step reads.

Release run
-----------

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

The clock check of the release run's database, routed, func mode at ss:
latest sink 3.442 ns (clk_mem; clk_fast 3.410, clk_sym 3.345), skew at most
0.379 ns, clock slew at most 0.475 ns; every level within its budget; tt
and ff and shift mode pass as well. The flow's own routed timing gives
+0.537 ns of setup at ss and +0.088 ns of hold at ff.

The sign-off lines of the last run are in runs/excerpts/make_signoff_9a3df69.txt.
``make handoff`` was up to date after it: ``make checks`` had written and
checked every view. The release sign-off was not run again alone, since a
run takes about an hour; in release mode the two pending rows fail it in
any case.

Open at release: the two 'tool:' rows of signoff/pending (mutants and rtl),
which make the release sign-off fail; the README lists them and the other
open and weak points.
