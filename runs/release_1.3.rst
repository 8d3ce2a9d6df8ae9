Release 1.3
===========

Release 1.3 is release 1.2 (commit 1cf2232) with a metal-only ECO on its
routed database: a counter clear also clears PHASE_SLIP, and ID reads
0x4c525832 (runs/eco_slip_clear.rst, doc/integration.rst). Release 1.3 is
commit 1e5c4c0; the commits after it change records only. It was first
declared at commit 004a8fd, with the same design, layout and views. The
commits between them add the project's own proofs of the patched and final
netlists against the patched RTL (``make eco-equiv`` with its failing cases,
commit be8bbb8) and the floorplan check of the placed layout (commit
1e5c4c0) to ``make checks``, and records.

Release run at 1e5c4c0
----------------------

A clean clone of commit 1e5c4c0 with an empty build folder:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff -j4``
     - release 1.2's layout from the sources, its database's sha256 equal
       to release 1.2's (ad8531fbaef9f948), the floorplan check of the
       placed layout (PASS) and its two failing cases, then the ECO
       (database sha256 f204659572f7bd29, DEF 2921f9a7185ef894 and the
       picture, all the same as at 004a8fd), the equivalence of the patched
       synthesized netlist and of the final netlist with the patched RTL
       (both equivalent) and its two failing cases (not equivalent, at
       apb_prdata[0] and apb_prdata[1]), the mask check's trial and failing
       case, the clock check and its failing case, the hand-off views, the
       shift simulation through all 8 chains and the four-state check with
       its failing case. Then the whole sign-off: SIGNOFF PASS, 31 passed
       (the record check within 2% on all 17 figures, the figures equal to
       those of 004a8fd), and the gating check (PASS) with its failing
       case; make exited 0 (runs/excerpts/make_signoff_1e5c4c0.txt)
     - 74.6 min
   * - ``signoff run signoff/larache_rx_slip_clear.toml --release``, run
       alone after it
     - SIGNOFF PASS, 31 passed, nothing open, the same figures
       (runs/excerpts/release_signoff_1e5c4c0.txt)
     - 53.4 min
   * - ``make handoff``
     - up to date: make signoff had made every view and its read-back
     - 2 s

CI (``.ci/run``, ``make -j2 ci``) from a clean clone of commit ebfe48c with
an empty HOME passed in 14.3 minutes (runs/excerpts/ci_ebfe48c.txt), with
the working build's ``make checks`` beside it for its first ten minutes.
The ``ci`` target is the same at 1e5c4c0, which changes ``make checks``
and the README only. CI from a clean clone of commit 9c373bd, which holds
this record, passed in 13.8 minutes with the machine otherwise idle
(runs/excerpts/ci_9c373bd.txt).

First release run, at 004a8fd
-----------------------------

A clean clone of commit 004a8fd with an empty build folder:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff -j4``
     - release 1.2's layout from the sources, its database's sha256 equal
       to release 1.2's (ad8531fbaef9f948), then the ECO (database sha256
       f204659572f7bd29 and DEF 2921f9a7185ef894, both the same as in the
       working build), the timing and new-path reports, the picture (the
       same PNG as doc/layout.png), the ECO repeated from the same start
       (equal) and its failing case, the mask check's trial (PASS) and
       failing case (FAIL on the base layers), the clock check at every
       corner and mode (PASS, latest sink 3.411 ns at ss) and its failing
       case, the hand-off views with their read-back and failing cases and
       the mask list, the shift simulation through all 8 chains, the
       four-state check and its failing case. Then the whole sign-off:
       SIGNOFF PASS, 31 passed (the record check within 2% on all 17
       figures), and the gating check (PASS) with its failing case; make
       exited 0 (runs/excerpts/make_signoff_004a8fd.txt)
     - 74.6 min
   * - ``signoff run signoff/larache_rx_slip_clear.toml --release``, run
       alone after it
     - SIGNOFF PASS, 31 passed, nothing open, the same figures as the run
       of make signoff (runs/excerpts/release_signoff_004a8fd.txt)
     - 52.6 min
   * - ``make handoff``
     - up to date: every view of release 1.3 and its read-back had been
       made by make signoff, the mask list included
     - 1 s

CI (``.ci/run``, ``make -j2 ci``) from a second clean clone of commit
004a8fd with an empty HOME, the machine otherwise idle, passed in 13.1
minutes (runs/excerpts/ci_004a8fd.txt). It ran the sign-off's source checks
on release 1.3's configuration only: lock, design, bench (16 runs, 132 s),
coverage and mutants (773 s).

The lock check was also run in a scratch clone with one case file of
tests/cases changed: it failed on that file alone (LOCK FAIL, 1 of 54
locked files changed), while it passes on the project with release 1.3's
testbench, which is no longer locked (MR-05).

Release 1.3 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.2
   * - setup slack, func ss (ns)
     - +0.511
     - +0.512
   * - hold slack, ff (ns)
     - +0.106
     - +0.106
   * - latest clock sink at ss (ns)
     - 3.411
     - 3.413
   * - power on the workload run (mW)
     - 88.4
     - 88.4
   * - clock power (mW)
     - 14.1
     - 14.1
   * - IR drop
     - 0.042%
     - 0.042%
   * - mutants, all modules and control
     - 93.3%, 90%
     - 93.3%, 90%
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - \-
   * - nets rerouted
     - 16 (no neighbour)
     - \-
   * - masks changed
     - mcon, met1, via, met2, via2, met3, via3, met4
     - \-

Not run or not closed
---------------------

- ``make eco-equiv`` (the project's own proofs of the patched and final
  netlists against the patched RTL) gave no verdict at 004a8fd and was not
  part of that release run. From commit be8bbb8 it is part of ``make
  checks``, and it passed with its two failing cases in the release run at
  1e5c4c0 (runs/eco_slip_clear.rst, Equivalence).
- The floorplan check is run on release 1.2's placed layout (in CI, and in
  ``make checks`` from 1e5c4c0), not on the ECO's routed DEF, where it cannot trace the chains through the
  tree's inverting leaf cells; the ECO moves no cell.
