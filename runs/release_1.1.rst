Release 1.1
===========

Release 1.1 is commit 6504575 (tag release-1.1): release 1.0 with the
counter clear, made as a functional ECO on release 1.0's routed database
(runs/eco_counter_clear.rst). The commits after it change documents,
records, the tools' README and CI (which also holds the ECO layout's chains
to the scan targets), not the design, the flow or the ECO. The release run
was made in a clean clone of that commit, with an empty build folder:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff -j4``
     - release 1.0 from the sources to GDS with the project's own checks and
       SIGNOFF PASS (30 passed, record included); then the ECO on its
       database with the same checks on the ECO layout and SIGNOFF PASS of
       signoff/larache_rx_counter_clear.toml (31 passed, record included)
     - 66 min
   * - ``make handoff -j4``
     - up to date: make signoff had written release 1.1's views and passed
       every read-back and match check and their failing cases
     - 1 s
   * - ``signoff run signoff/larache_rx.toml --release``
     - SIGNOFF PASS in release mode with nothing open, 30 checks passed,
       record included
     - 29 min
   * - ``signoff run signoff/larache_rx_counter_clear.toml --release``
     - SIGNOFF PASS in release mode with nothing open, 31 checks passed,
       frozen, goals and record included
     - 32 min

Both layouts are those that recorded runs/signoff.csv. Release 1.0's
database has the sha256 that runs/release_1.0.rst records
(``8bd2202586c177e3``), and the ECO's routed DEF and database have the same
sha256 as those of the record run of commit 2629c8f (the latency report of
release 1.1 names the database as ``a52a1264c1920132``).

The reports of ``make signoff`` are in runs/excerpts/make_signoff_6504575.txt
and those of the release runs in runs/excerpts/signoff_release_1.0_6504575.txt and
runs/excerpts/signoff_release_1.1_6504575.txt. The bench's twelve runs
took 43 s (release 1.0) and 44 s (release 1.1) in ``make signoff``, with CI
running beside it, over the 40 s that design.json gives them.

CI (``.ci/run`` with an empty HOME) passed from a clean clone of commit
6504575 in 12.8 minutes, and of commit da27b86, which adds the ECO layout's
chain check, in 11.8 minutes (runs/excerpts/ci_da27b86.txt).
