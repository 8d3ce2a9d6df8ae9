Release 1.0
===========

Release 1.0 is commit 3b639e1 (tag release-1.0). Its layout is the drawn
clock distribution of commit 017fe9d (runs/clock_tree.rst); the commits
after that change documents, tests and make rules, not the flow's scripts
or settings. The release run was made in a clean clone of that commit, with
an empty build folder, in three steps:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff -j4``
     - the project's own checks pass, then SIGNOFF PASS with 30 checks
       passed, record included
     - 37 min
   * - ``make handoff -j4``
     - up to date: make signoff had built the views and passed every
       read-back and match check and their failing cases
     - under 1 s
   * - ``signoff run signoff/larache_rx.toml --release``
     - SIGNOFF PASS in release mode with nothing open, 30 checks passed,
       record included
     - 32 min

The layout built there equals the one that recorded runs/signoff.csv: the
routed DEF and the database have the same sha256 (the latency report names
the database as ``8bd2202586c177e3``), and the clock check reports are
equal line for line. Every figure of runs/signoff.csv, recorded on that
layout in the working checkout of commit 1716522, equals the release run's
to the file's last digit, so a record from the release run would write the
same file.

Sign-off
--------

The report of ``make signoff`` is in runs/excerpts/make_signoff_3b639e1.txt,
and that of the release run in runs/excerpts/signoff_release_3b639e1.txt.
The last lines of the first:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 141 s
   PASS  clocks       19 of 19 items passed, 254 s
   PASS  mutants      2 of 2 items passed, 789 s
   PASS  ir           2 of 2 items passed, 833 s
   PASS  lvs          11 of 11 items passed, 1111 s
   PASS  drc          3 of 3 items passed, 2024 s
   SIGNOFF PASS larache_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its main figures: setup slack +0.798 ns (func, ss), hold slack +0.127 ns
(shift, ff), power 144.1 mW with 6 mW for each SRAM, static drop 0.092%
(1.65 mV on VGND), 0 DRC markers, LVS clean, 44,573 placed cells, die area
5,630,424 um2 against the goal of at most 5,640,000 um2. Timing, power and
drop that rest on the SRAMs' typical-only views are estimates.

Clock check
-----------

Shift mode at ss on the release layout, every sink on clk_fast:

.. code-block:: text

   clock     from       sinks   min_ns  mean_ns   max_ns  skew_ns  latest
   clk_fast  clk_fast    9060    2.699    2.999    3.124    0.425  u_tracker.previous_bin[1]$_DFFE_PP_/CLK

   clk_fast branch points
        0.615  u_clock_reset.u_gate_mem.u_cell/CLK
        0.616  u_clock_reset.u_gate_sym.u_cell/CLK
        1.855  u_clock_reset.u_pclk_mux.u_cell/A1

All six sessions (func and shift at ss, tt and ff) and the four of the
clock-tree stage passed, and the clock check's failing case failed as it
must.
