Release 1.4
===========

Release 1.4 is a new implementation at release 1.3's outline, pins, supply
straps, SRAM places and targets (README, doc/integration.rst). Its first
candidate, described in this section and the next two, had release 1.3's
function; the release has the corrected RTL and the layout of commit
5acec05 (Release run of the corrected RTL, below). The candidate's RTL
(e6a8e09) is release 1.2's with release 1.3's PHASE_SLIP clear and ID
folded in, the unit and group clock gates on scan_en as their test
enable, and the peak unit's history clones by lane; the project proves it
equal to release 1.3's patched RTL with scan_en and scan_mode at 0 (``make
rtl-equiv`` at that commit). scan_en is timed in shift mode, and
the layout was rebuilt from the sources with the hold buffers cut at their
causes (runs/hold_buffers.rst) and the clock distribution balanced again
(runs/clock_tree.rst).

Layout runs
-----------

Eleven layouts were built from release 1.4's placement; runs/hold_buffers.rst
lists them with their hold buffers, runs/clock_tree.rst with their latest
clock sinks. Two whole sign-offs of earlier ones were run in the working
build and each failed one check, which changed the flow:

.. list-table::
   :header-rows: 1

   * - layout
     - sign-off
     - change that followed
   * - A4 (spare spokes ending in a clkbuf_16 that drives the flops)
     - clocks failed: 231 ps of clock slew at tt on 33 spare flops, over
       150 ps; every other check run by then passed (stopped at drc)
     - spare flops join the nearest tap groups (A8)
   * - A9
     - clocks failed: 166 ps at tt on eight flops behind one tap that the
       balancing had made a clkbuf_2; bench, equiv, crossings, electrical,
       slack, power, ir, lvs, gatesim, mutants and rtl passed (stopped at
       drc); clock power 14.75 mW by the run's power table, over the
       14.5 mW goal
     - a stronger clock cell after routing where a register clock pin is
       over 0.22 ns at ss, and clkbuf_1 as the balancing's delay cell (A10)
   * - A10
     - every check run passed but gatesim, where one run of the twelve gave
       no verdict within the check's 20 minutes while a CI run and a layout
       trial shared the machine (stopped at drc); clock power 14.508 mW by
       the run's power table, over the 14.5 mW goal
     - spare flops join tap groups up to 800 um away (A11, the release)

Release layout
--------------

The release layout is A11, the design of commit e6a8e09, built in the
working build by ``make layout``; its netlist is byte for byte the trial's
from the same placement. On it:

- ``make checks`` passed: the cell count, the floorplan and spare check
  and both failing cases, the shift simulation through all eight chains in
  the reordered order, the four-state check and its failing case, the
  clock check at the tree stage and on the routed layout at every corner
  and mode with their failing cases, the counters' clear rule, the RTL
  proof against release 1.3 both ways and its failing case, the
  equivalence of the synthesized, placed and final netlists and the
  failing case, the capture check (82 of 82 gates told apart in two
  patterns, one directed at the SRAM-fed gate) and its failing case (no
  gate told apart), the hold report, and the hand-off views with their
  read-back and failing cases.
- ``signoff run signoff/larache_rx.toml --record``, run alone: SIGNOFF
  PASS, 29 passed, goals 6 of 6, record not compared since it wrote
  runs/signoff.csv (runs/excerpts/signoff_e6a8e09.txt), 56 minutes.

CI (``.ci/run``, ``make -j2 ci``) from a clean clone of commit a90b212
with an empty HOME passed in 19.8 minutes, while a whole sign-off and a
layout trial shared the machine (runs/excerpts/ci_a90b212.txt). It now
also runs the RTL proof against release 1.3 and its failing case. The
commits after a90b212 change the clock tree and post-route settings, which
CI does not build, and records; CI was not run on them, and not on an idle
machine.

Not run: the declaration from a clean checkout (``make signoff``, ``make
handoff`` and ``signoff run signoff/larache_rx.toml --release``), so
release 1.4 is not yet declared and release 1.3 stays the released design.
The gating check, which ``make signoff`` runs after the sign-off, passed on
the final netlist with the run's power table (100 gates, total 88.218 mW),
and its failing case failed on u_peak_unit.u_cg_boundary alone (open share
1.0000 over its maximum 0.006).

Release run of the corrected RTL
--------------------------------

The RTL of 9fdb149 corrects five faults of release 1.3's function
(runs/function_mends.rst), and the layout of commit 5acec05 meets the cell
area goal and the insertion aim with it (runs/layout_mends.rst). The
release 1.4 candidate above (e6a8e09) is not declared: its function is
release 1.3's.

A clean clone of commit 5acec05, placed beside the project's lock, with an
empty build folder:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff -j4``
     - synthesis and the layout from the sources, then the project's own
       checks (``make checks``: cell count, floorplan and spare check with
       both failing cases, the shift simulation through every chain of the
       final netlist, the four-state check, the clock checks at the tree
       stage and routed at every corner and mode with their failing
       cases, the counters' clear rule, equivalence of the synthesized,
       placed and final netlists with the RTL and its failing case, the
       capture check with its failing case, the hold report, and the
       hand-off views with their read-back and failing cases), all passed;
       the routed database's sha256 is 65c48b02f8b71d51, the same as the
       working build's. Then the whole sign-off, alone on the machine:
       ``SIGNOFF PASS larache_rx: 30 passed; not applicable: frozen,
       rebuilt, levels, faults`` (runs/excerpts/make_signoff_5acec05.txt),
       and the gating check of the final netlist with the sign-off's power
       by unit, which passed, and its failing case, which failed on
       u_peak_unit.u_cg_boundary alone; make exited without error
     - 42.5 min

The first such run, at 8ddd7ef, failed the electrical check on one
constant net, which 5acec05 mends (runs/layout_mends.rst).

The same clone was then brought forward, with no build input changed:

.. list-table::
   :header-rows: 1

   * - commit and step
     - result
     - time
   * - 84f554e, ``signoff run signoff/larache_rx.toml --record``, alone
     - ``SIGNOFF PASS larache_rx: 29 passed``, the figures written to
       runs/signoff.csv (committed as 5742cb9;
       runs/excerpts/signoff_record_84f554e.txt)
     - 36 min
   * - 5742cb9, ``signoff run signoff/larache_rx.toml --release``, alone
     - ``SIGNOFF FAIL larache_rx (not signed off): 29 passed; failed:
       gatesim``: the gate-level run of the final netlist for the
       window_edges case with boundary_split behind it gave no verdict
       within 20 minutes from one of its four start states
       (runs/excerpts/release_signoff_5742cb9.txt). Every other check
       passed, goals and record included
     - 41 min
   * - b106f34 (every time-out doubled in signoff/larache_rx.toml),
       ``signoff run signoff/larache_rx.toml --release``, alone
     - ``SIGNOFF PASS larache_rx: 30 passed; not applicable: frozen,
       rebuilt, levels, faults``, nothing open and no pending row
       (runs/excerpts/release_signoff_b106f34.txt). The four runs of that
       case took 1,158 to 1,190 s of the simulator's wall time each,
       against the former 20 minutes; the next longest runs, of the
       workload case, took about 640 s
     - 41 min
   * - b106f34, ``make handoff``
     - nothing to do: ``make signoff`` had written and checked every view
     - 2 s

Release 1.4 is commit b106f34.

CI (``.ci/run``, ``make -j2 ci``) from a clean clone of b106f34 with an
empty HOME, alone on the machine, passed in 13.2 minutes with exit 0
(runs/excerpts/ci_b106f34.txt); a first run from another clean clone
passed in 13.7 minutes with no error in its log, but its exit code was not
kept.

Release 1.4 against release 1.3
-------------------------------

Release 1.4's figures are those of the clean-checkout run of 5acec05
(sign-off, clock check, hold report and capture check); the candidate
e6a8e09's are in brackets.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.3
   * - setup slack, func ss (ns)
     - +0.416 [+0.583]
     - +0.511
   * - hold slack, ff (ns)
     - +0.117 [+0.086]
     - +0.106
   * - latest clock sink at ss (ns)
     - 3.266 [3.399]
     - 3.411
   * - skew within a domain at ss (ns, clock check)
     - 0.459 [0.457]
     - 0.341
   * - hold buffers, their area (um2)
     - 415, 1,844 [495, 2,262]
     - 3,547, 15,480
   * - placed cells, cell area (um2)
     - 45,003, 547,007 [43,989, 532,558]
     - 47,152, 553,662
   * - power, clock power on the workload run (mW)
     - 87.48, 13.58 [88.2, 14.456]
     - 88.4, 14.149
   * - IR drop
     - 0.042% [0.042%]
     - 0.042%
   * - mutants, all modules and control
     - 93.3%, 90% [93.3%, 90%]
     - 93.3%, 90%
   * - gates observed in capture
     - 82 of 82 [82 of 82]
     - none (every gate open)

The cell area is 14.4k um2 over the candidate's, most of it the peak
unit's corrections (13.8k um2 at synthesis), and 993 um2 under its goal. The setup slack is 95 ps under
release 1.3's, since the tree stage's setup repair no longer sizes cells
on met paths; the latest clock sink is 145 ps earlier than release 1.3's.
