ECO stages of earlier releases
==============================

The layouts since release 1.2 are built from the sources, so the ECO stages
below are not part of this commit's build, checks or CI, and the Makefile
does not include them. Each runs from a clean checkout of its release's
commit, where ``make signoff`` applies it to the routed database that the
same commit builds.

.. list-table::
   :header-rows: 1

   * - folder
     - release
     - commit
     - change
   * - counter_clear
     - 1.1
     - 6504575
     - CLEAR_COUNTS as a functional ECO on release 1.0's routed database,
       with signoff/larache_rx_counter_clear.toml
   * - slip_clear
     - 1.3
     - 1e5c4c0
     - the PHASE_SLIP clear and the ID value as a metal-only ECO on release
       1.2's routed database, with signoff/larache_rx_slip_clear.toml, the
       mask check (tests/masks/masks.mk, scripts/mask_diff.py) and the
       stage pictures (scripts/stage_overlay.py)
