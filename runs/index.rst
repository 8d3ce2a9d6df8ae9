Runs
====

Each row is one run of the flow at the commit given. The run of 4f682e3
used the working build, made stage by stage by the same make targets, and
that of 4882c6d a clean checkout and build folder. Timing is at
ss_100C_1v60 with 5% OCV and 3% setup uncertainty, with placement
parasitics and ideal clocks until a clock tree exists.
Cells are placed logic cells with buffers, without taps, end caps, fill or
decap. A dash marks a figure that the stage reached does not give.

.. list-table::
   :header-rows: 1

   * - commit
     - stage reached
     - clk_fast WNS / TNS (ns)
     - worst other clock WNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - utilization
     - record
   * - a6c0719
     - detailed placement, no scan
     - -0.060 / -0.070
     - clk_mem +0.769
     - -
     - -
     - -
     - 38,289
     - 47.8%
     - `first_placement`_
   * - 642ddea
     - detailed placement, no scan
     - +0.058 / 0
     - clk_mem +1.088
     - -
     - -
     - -
     - -
     - 47.8%
     - `first_placement`_
   * - 672977e
     - detailed placement, no scan
     - +0.388 / 0
     - clk_mem +1.383
     - -
     - -
     - -
     - 38,289
     - 47.8%
     - `first_placement`_
   * - e918cc4
     - detailed placement with scan, before setup repair
     - -0.349 / -1.222
     - clk_mem +1.212
     - -
     - -
     - -
     - -
     - 49.0%
     - `scan_insertion`_
   * - 003abcd
     - detailed placement with scan and setup repair
     - +0.869 / 0
     - clk_mem +2.590
     - -
     - -
     - -
     - 39,396
     - 49.4%
     - `scan_insertion`_

   * - ea18004
     - routed, GDS, whole sign-off (failed: structure, crossings, drc, record)
     - +0.847 / 0 (sign-off)
     - pclk +0.976
     - +0.130 at ff
     - 17 edges over adjusted capacity, none short
     - 16 (npc.2)
     - 42,733
     - 49.4%
     - `first_signoff`_
   * - 4f682e3
     - routed, GDS, whole sign-off: SIGNOFF PASS
     - +0.645 / 0 (sign-off)
     - pclk +0.781 (flow)
     - +0.125 at ff
     - 70 edges over adjusted capacity, none short
     - 0
     - 44,952
     - 49.3%
     - `first_signoff`_
   * - 4882c6d
     - make signoff from a clean checkout: SIGNOFF PASS, record within 2%
     - +0.645 / 0 (sign-off)
     - pclk +0.781 (flow)
     - +0.125 at ff
     - 70 edges over adjusted capacity, none short
     - 0
     - 44,952
     - 49.3%
     - `first_signoff`_
   * - 174aee7
     - routed, GDS, clock check: drawn distribution (try C)
     - +0.589 / 0 (flow)
     - pclk +0.885 (flow)
     - +0.133 at ff
     - 572 edges over adjusted capacity, none short
     - 0
     - 44,739
     - -
     - `clock_tree`_
   * - b42a7d0
     - routed, GDS, clock check failed: insertion 3.520 ns (try D, repeaters)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - `clock_tree`_
   * - 697b424
     - routed, GDS, clock check: try C again
     - +0.589 / 0 (flow)
     - pclk +0.885 (flow)
     - +0.133 at ff
     - 572 edges over adjusted capacity, none short
     - 0
     - 44,739
     - -
     - `clock_tree`_
   * - 017fe9d
     - routed, GDS, clock check: wide wires on the trunk alone (try E), the layout
     - +0.539 / 0 (flow)
     - pclk +1.007 (flow)
     - +0.146 at ff
     - 322 edges over adjusted capacity, none short
     - 0
     - 44,573
     - -
     - `clock_tree`_

   * - f270334
     - RTL checks only (bench and mutants): mutants 96.7% all, 95.0% control
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - `mutants`_
   * - 1716522
     - routed, GDS, whole sign-off with --record: SIGNOFF PASS
     - +0.798 / 0 (sign-off)
     - pclk +1.007 (flow)
     - +0.127 at ff
     - 322 edges over adjusted capacity, none short
     - 0
     - 44,573
     - 49.4%
     - `clock_tree`_
   * - 3b639e1
     - release 1.0 from a clean checkout: make signoff, make handoff and
       signoff run --release, each SIGNOFF PASS or passed
     - +0.798 / 0 (sign-off)
     - pclk +1.007 (flow)
     - +0.127 at ff
     - 322 edges over adjusted capacity, none short
     - 0
     - 44,573
     - 49.4%
     - `release_1.0`_

   * - 987afd2
     - counter clear ECO, first layout: trial sign-off failed parasitics
       (8 nets) and electrical (slew 4.38 ns, 291 fF)
     - +0.536 / 0 (flow)
     - clk_mem +0.609 (flow)
     - +0.146 at ff (flow)
     - 64 edges over adjusted capacity, none short
     - 0
     - -
     - -
     - `eco_counter_clear`_
   * - 2629c8f
     - counter clear ECO layout (release 1.1), whole sign-off with
       --record: SIGNOFF PASS, 473 cells added, none moved
     - +0.800 / 0 (sign-off)
     - clk_mem +0.965 (flow)
     - +0.132 at ff
     - 67 edges over adjusted capacity, none short
     - 0
     - 44,747
     - 49.4%
     - `eco_counter_clear`_
   * - 6504575
     - release 1.1 from a clean checkout: make signoff (release 1.0 and
       the ECO), make handoff and signoff run --release on both
     - +0.800 / 0 (sign-off)
     - clk_mem +0.965 (flow)
     - +0.132 at ff
     - 67 edges over adjusted capacity, none short
     - 0
     - 44,747
     - 49.4%
     - `release_1.1`_
   * - 4eaa64b
     - routed, GDS: 54 spare clusters (b582fc2 without them: 44,628 cells,
       128 edges over)
     - +0.677 / 0 (flow)
     - clk_mem +0.615 (flow)
     - +0.138 at ff
     - 455 edges over adjusted capacity, none short
     - 0
     - 45,015
     - 48.5% (clock tree stage)
     - `spare_cells`_
   * - c458182
     - routed, GDS: the gated RTL with the distribution as first drawn for
       it (clock check fails: latest sink 3.730 ns)
     - +0.662 / 0 (flow)
     - clk_mem +1.533 (flow)
     - +0.124 at ff
     - 838 edges over adjusted capacity, 62 short
     - 0
     - -
     - 48.1% (clock check)
     - `clock_tree`_
   * - 857f466
     - routed, GDS: the hub out of the channel (clock check passes: 3.487
       ns); its sign-off found 74 pins over the slew limit and moved pins
     - +0.287 / 0 (flow); +0.463 (sign-off)
     - clk_mem +1.094 (flow)
     - +0.117 at ff
     - 869 edges over adjusted capacity, 51 short
     - 0
     - 47,649
     - 48.1% (clock check)
     - `clock_tree`_
   * - 5a4bc75
     - routed, GDS: release 1.0's pins and the post-route repair (clock
       check: 3.484 ns)
     - +0.604 / 0 (flow)
     - clk_mem +1.083 (flow)
     - +0.113 at ff
     - 943 edges over adjusted capacity, 134 short
     - 0
     - 47,054
     - 47.9% (clock check)
     - `release_1.2`_
   * - 907c406 (release 1.2, commit 9a3df69)
     - routed, GDS, sign-off (26 passed; rtl and mutants on their pending
       rows; record then taken into runs/signoff.csv): the hub 60 um below
       the row (clock check: 3.442 ns), in a trial build and a clean clone
       with the same database
     - +0.537 / 0 (flow); +0.367 (sign-off)
     - clk_mem +1.231 (flow)
     - +0.088 at ff
     - 892 edges over adjusted capacity, 78 short
     - 0
     - 47,414
     - 48.0% (clock check); 49.0% (sign-off)
     - `release_1.2`_
   * - 7402597
     - routed, GDS, sign-off (29 passed, electrical failed on one pin at
       1.335 ns; the mutant and rtl checks passed): the peak unit's arrays
       as registers
     - +0.488 / 0 (flow); +0.510 (sign-off)
     - clk_mem +1.481 (flow)
     - +0.105 at ff (flow); +0.107 (sign-off)
     - 920 edges over adjusted capacity, 68 short
     - 0
     - 47,151
     - 48.0% (clock check)
     - `release_1.2`_
   * - 140caea (release 1.2)
     - routed, GDS, sign-off in a clean clone (SIGNOFF PASS, 30 passed, no
       pending row): the post-route stage's detour buffers and second round
       (from 5b3608f), clock check 3.413 ns
     - +0.472 / 0 (flow); +0.512 (sign-off)
     - clk_mem +1.482 (flow)
     - +0.102 at ff (flow); +0.106 (sign-off)
     - 920 edges over adjusted capacity, 68 short (the same global route)
     - 0
     - 47,152
     - 48.0% (clock check); 49.0% (sign-off)
     - `release_1.2`_
   * - d36ff9c (release 1.3's ECO, working build)
     - metal-only ECO on release 1.2's routed database: six spares wired,
       16 nets routed with every other net held, GDS; sign-off of
       signoff/larache_rx_slip_clear.toml, 30 checks passed, record not yet
       written
     - +0.474 / 0 (flow); +0.511 (sign-off)
     - clk_mem +1.474 (flow)
     - +0.112 at ff (flow); +0.106 (sign-off)
     - the touched nets only, no overflow
     - 0
     - 47,152
     - 48.0% (clock check); 49.0% (sign-off)
     - `eco_slip_clear`_
   * - 004a8fd (release 1.3)
     - the same ECO rebuilt in a clean clone from the sources (release
       1.2's database checked by its sha256), sign-off SIGNOFF PASS, 31
       passed, record within 2%
     - +0.474 / 0 (flow); +0.511 (sign-off)
     - clk_mem +1.474 (flow)
     - +0.112 at ff (flow); +0.106 (sign-off)
     - the touched nets only, no overflow
     - 0
     - 47,152
     - 48.0% (clock check); 49.0% (sign-off)
     - `release_1.3`_
   * - 1e5c4c0 (release 1.3)
     - release 1.3 declared again from a clean clone, with the project's own
       equivalence proofs of the ECO's netlists and the floorplan check in
       make checks; the same database, DEF and picture as 004a8fd, sign-off
       SIGNOFF PASS, 31 passed, and --release with nothing open
     - +0.474 / 0 (flow); +0.511 (sign-off)
     - clk_mem +1.474 (flow)
     - +0.112 at ff (flow); +0.106 (sign-off)
     - the touched nets only, no overflow
     - 0
     - 47,152
     - 48.0% (clock check); 49.0% (sign-off)
     - `release_1.3`_
   * - e6a8e09 (release 1.4 candidate)
     - a new layout of release 1.3's function from the sources, working
       build: make checks passed, sign-off SIGNOFF PASS, 29 passed, goals
       6 of 6; not yet declared from a clean checkout
     - +0.348 / 0 (flow); +0.583 (sign-off)
     - clk_mem +1.412 (flow)
     - +0.093 at ff (flow); +0.086 (sign-off)
     - 0 overflow after detailed routing
     - 0
     - 43,989
     - 48.6% (sign-off)
     - `release_1.4`_
   * - 9fdb149 (release 1.4 with the function corrections)
     - a new layout from the sources with the corrected RTL, working
       build: make checks passed; the whole sign-off at d6a5ebd and again
       at dd81379 passed every check but the cell area goal (551,543 um2
       against 548,000), which stands pending
     - +0.342 / 0 (flow); +0.580 (sign-off)
     - clk_mem +1.458 (flow)
     - +0.125 at ff (flow); +0.099 (sign-off)
     - 0 overflow after detailed routing
     - 0
     - 45,405
     - 48.0% (clock check)
     - `function_mends`_
   * - 5acec05 (release 1.4, the corrected RTL's layout)
     - the layout of 9fdb149's RTL with setup repair only where ends
       fail, the latest taps merged with their tree roots and the
       post-route stage's constant-net buffer; make signoff from a clean
       checkout: own checks passed, SIGNOFF PASS, 30 passed, goals 6 of 6
       (cell area 547,007 um2); --release at b106f34 (release 1.4):
       SIGNOFF PASS, 30 passed
     - +0.276 / 0 (flow); +0.416 (sign-off)
     - clk_mem +1.244 (flow)
     - +0.133 at ff (flow); +0.117 (sign-off)
     - 0 overflow after detailed routing
     - 0
     - 45,003
     - 48.9% (sign-off)
     - `layout_mends`_

   * - 50093c4 (the pilot check's layout)
     - the layout of 127f5d4's RTL at placement density 0.60, sizing
       held to 1.5 times a cell's area, shared gate spokes within 200 um,
       and the post-route stage of 53a926b (scan_en nets judged, four
       rounds, 144 diodes beside macro inputs); make checks passed; whole
       sign-off at 50093c4: SIGNOFF PASS, 29 passed, goals 6 of 6
       (cell area 546,896 um2)
     - +0.358 / 0 (flow); +0.561 (sign-off)
     - clk_mem +0.471 (flow)
     - +0.102 at ff (flow); +0.055 (shift, ff) (sign-off)
     - 0 overflow after detailed routing
     - 0
     - 47,045
     - 47.9% (clock check)
     - `pilot_check`_
   * - 7b9f988 (the pilot score's layout)
     - the layout of 713db60's RTL synthesized at high effort, with
       scan_in's paths to the pclk chain bounded at 20 ns in func mode,
       clocks on met2 to met4, slack beyond 0.3 ns given back at
       placement, and the post-route stage judging late sinks again and
       repairing setup on extracted wires; make checks passed; whole
       sign-off at 4af10ba: SIGNOFF PASS, 29 passed, goals 6 of 6
       (cell area 544,795 um2)
     - +0.140 / 0 (flow); +0.360 (sign-off)
     - clk_mem +0.434 (flow)
     - +0.113 at ff (flow); +0.109 (ff) (sign-off)
     - 0 overflow after detailed routing
     - 0
     - 45,236
     - 47.9% (clock check)
     - `pilot_score`_

.. _first_placement: first_placement.rst
.. _scan_insertion: scan_insertion.rst
.. _first_signoff: first_signoff.rst
.. _clock_tree: clock_tree.rst
.. _mutants: mutants.rst
.. _release_1.0: release_1.0.rst
.. _eco_counter_clear: eco_counter_clear.rst
.. _release_1.1: release_1.1.rst
.. _spare_cells: spare_cells.rst
.. _release_1.2: release_1.2.rst
.. _eco_slip_clear: eco_slip_clear.rst
.. _release_1.3: release_1.3.rst
.. _release_1.4: release_1.4.rst
.. _function_mends: function_mends.rst
.. _layout_mends: layout_mends.rst
.. _pilot_check: pilot_check.rst
.. _pilot_score: pilot_score.rst
