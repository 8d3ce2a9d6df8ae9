Release 1.4 layout of the corrected RTL: cell area and latest clock sink
========================================================================

The layout of the corrected RTL (commit 9fdb149, built with the flow of
e6a8e09) missed the cell area goal, 551,543 um2 against at most 548,000,
and its latest clock sink came 3.457 ns after the clk_fast pin at ss
against 3.399 ns before the corrections. This record gives the causes that
were read from that layout, the attempts at each figure with what each
gave, and the layout that the current scripts build (commits abf2065 and
5acec05). The RTL, constraints and function are unchanged.

Trials
------

Each trial ran in a folder of its own: a copy of flow/ with the edit, the
floorplan, grid and taps of the working build of 269e381 (stages 1 to 3,
which the edits do not touch), and the stages from global placement on at
8 threads. The unedited copy rebuilt the working build's DEFs byte for
byte, so a trial's figures are those that the same scripts give in a
build. Cell areas are placed cells without taps, end caps, decap, fill and
SRAMs, counted as the cell report counts them, after the post-route stage.
Setup is the flow's worst clk_fast slack on global-route parasitics at ss.

What the layout of 269e381 showed
---------------------------------

- Cell area: from the taps to the routed layout the placed cells grew by
  77k um2: 3k for the scan_en tree, 18.6k for repair_design's slew and load
  repairs, 23.1k for the setup repair at global placement, 25.6k at the
  tree stage (23.3k of it the clock tree) and 6.8k from the tree stage to
  the routed layout. At global route the setup repair found every end met,
  yet sized 1,727 cells and then 2,366 in all, for +0.2% of the design's
  area; at the tree stage, with every end over its 0.1 ns margin, it sized
  8,980 cells.
- Latest clock sink: the latest tap at the tree stage was clock_mem_7
  (103 scheduler and register flops, a 1,661 um spoke), 3.248 ns in shift
  mode at ss, 99 ps after the next tap, and every other tap was balanced
  to within 0.3 ns of it. Its path on extracted wires: the hub root 0.383
  ns, the spoke's near cell 0.412, its repeater 0.510, the tap (clkbuf_16)
  0.335, then the tree builder's root inverter 0.224 ns, which stood 17 um
  from the tap and was its only load, and a leaf inverter 0.187 ns. The
  tree builder gave 61 of the clk_fast, clk_mem, clk_sym and unit taps such
  a single root beside the tap.

Cell area
---------

The goal is a sign-off bar: three attempts, the first before this record.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - attempt
     - what was tried, and why
     - cell area (um2)
   * - 1, commit 8375161 (runs/function_mends.rst)
     - leaner forms of the peak unit's new logic, the cause of the
       13.8k um2 that the corrections add at synthesis: the THRESHOLD test
       of the offset before from the history, one compare with a selected
       ratio, the start flags as a shift register; synthesized together
       and one alone
     - none smaller at synthesis
   * - 2, the setup repair at global placement, judged at that stage
     - the repair that costs most (23.1k um2 for 44 ends at most 0.147 ns
       under its aim): eleven variants of the repair's options, margins and
       the router's own sizing settings (tools/excerpts, placement repair
       variants), and margin 0 with the repair only where ends fail, carried
       to routing (547,842 with the next change). Each variant that repaired
       ended in a sizing of all cells together (7,000 to 11,300 cells); the
       least, one of the router's own settings, added 20.0k with 0.34 ns of
       slack left against 1.08, and was not carried to routing
     - 23.1k at the stage (the variants 20.0k to 30.7k)
   * - 3, setup repair only where the stage's wires break the margin
     - at global route (trial R1) and then at the tree stage too, since
       with every end met each repair sized thousands of cells for slack
       that nothing needed
     - 546,942 (R1); 546,995 with the clock changes below (commit
       abf2065); 547,007 with the post-route change (5acec05)

Attempt 3 meets the goal with the clock changes. Without the tree stage's
repair, global route found 20 ends under 0 ns (the worst -0.938 ns, at the
peak unit's offset counter), and its repair, which runs only then, closed
them (+0.373 ns after it).

Latest clock sink
-----------------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - trial
     - change
     - result
   * - C1
     - every tap whose net has a single root of the tree builder beside it
       takes the root's place (a cell of the root's kind under the tap's
       name, where the root stood), before the balancing: 61 taps
     - stopped at the tree stage: the balancing ran away (its latest
       3.032, then 3.498 and 3.972 ns), since a clkbuf_1 delay cell
       ahead of an inverter tap's large input added 0.47 ns
   * - C2
     - only the latest tap is merged, while it is a tap of that kind, the
       arrivals taken again after each: six clk_mem taps
     - latest tap 3.248 to 3.027 ns; the balancing ran away as in C1
   * - C3
     - C2, and the delay cell next to an inverter tap is a clkbuf_4
     - balanced at 3.027 ns with 357 delay cells (568 before); cell area
       549,504 (the tree stage's repair still ran); with it also only
       where ends fail, 546,837, and on extracted wires the latest sink
       3.404 ns (the divider counters' tap at the hub, behind eight delay
       cells that routing made slower) and 3.359 ns (a merged tap that the
       link balancing slowed by one clkbuf_4, 0.40 ns), skew 0.613 ns: the
       clock check failed on skew
   * - C4
     - C3, the link balancing leaves merged taps to hold repair, and the
       post-route stage takes delay cells from sinks later than 3.3 ns at
       ss (3.4 before)
     - latest sink 3.268 ns at ss in both modes, skew 0.462 ns, clock
       check passed at every corner and mode; cell area 547,008 after
       the post-route stage (commit abf2065)

The layout
----------

Commit abf2065 holds C4 with attempt 3; its working build equals the
trial's DEF byte for byte, and ``make checks`` passed on it. A clean clone
of 8ddd7ef (abf2065 and the pending row's removal) with an empty build
folder then ran ``make signoff -j4``: synthesis and the layout gave the
same database (sha256 a0c01cda3b17c9f2) as the working build, the own
checks passed, and the whole sign-off, alone, failed one check
(runs/excerpts/make_signoff_8ddd7ef.txt):

::

  FAIL  electrical   17 of 19 items passed, 129 s
          fail slew/func/ss_100C_1v60: 2 pins over; worst load_slew9059/A 0.9133 ns (at most 0.75), load_slew9170/X 0.8743 ns (at most 0.75)
  SIGNOFF FAIL larache_rx (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults

The clone stood where the project's lock is not found, so the lock check
had nothing to compare there. Every other check passed, the goals with a
cell area of 546,995 um2, 87.48 mW and 13.58 mW of clock power, setup
+0.415 ns and hold +0.117 ns.

The two pins are on one constant net: a tie cell at the south edge, which
repair had buffered at the hub, feeds four lanes' hypothesis flops through
a buf_8 whose 600 um hop up the centre channel the router led 2,197 um
round the residual banks. The timer gives a constant net no edge and read
0.155 ns at the far pin, so the post-route stage did not see it; the
sign-off judges the net as if it switched. Commit 5acec05 gives a net
behind a tie cell whose routed wire is over the detour ratio times its
pins' half perimeter a buffer at the wire's farthest point, as a slow net
gets; in this layout that is that net alone, and its two drivers come to
0.42 and 0.46 ns by the timer's delay calculation. On the working build,
``make checks`` passed again, and the sign-off's electrical and slack
checks passed (``--only electrical,slack``): worst slew 0.563 ns at ss (an
SRAM address pin), setup +0.416 ns, hold +0.117 ns.

A clean clone of 5acec05 beside the project's lock then ran ``make signoff
-j4`` in 42.5 minutes: the same database as the working build's, every own
check passed, and the whole sign-off gave ``SIGNOFF PASS larache_rx: 30
passed`` with the goals at 547,007 um2 of cells, 87.48 mW and 13.58 mW of
clock power, setup +0.416 ns, hold +0.117 ns, clock slew 104 ps at the
register clock pins at tt, 93.3% and 90% of mutants caught; the gating
check passed (runs/release_1.4.rst, runs/excerpts/make_signoff_5acec05.txt).

.. list-table:: the working build of 5acec05 against that of 269e381
   :header-rows: 1

   * - figure
     - 269e381
     - 5acec05
   * - placed cells (cell report)
     - 45,405
     - 45,003
   * - cell area (cell report)
     - 551,543 um2
     - 547,007 um2
   * - clock cells (cell report)
     - 1,739, 23,332 um2
     - 1,529, 22,514 um2
   * - hold buffers (hold report)
     - 633, 2,904 um2
     - 415, 1,844 um2
   * - latest sink at ss, func and shift (clock check)
     - 3.457 ns (clk_mem)
     - 3.266 ns (clk_fast, the divider counter count[0]); clk_mem 3.262
   * - skew at ss (clock check)
     - 0.380 ns (clk_mem); 0.394 in shift mode
     - 0.459 ns (clk_fast), clk_mem 0.411; 0.459 in shift mode
   * - clock slew at ss (clock check)
     - 0.482 ns
     - 0.486 ns (a delay cell input)
   * - hub level at ss (clock check)
     - 1.610 ns
     - 1.589 ns
   * - setup / hold, flow's routed timing
     - +0.342 ns ss / +0.125 ns ff
     - +0.276 ns ss / +0.133 ns ff

Not run for this record: the least costly placement variant carried to
routing; the tree-stage repair kept with the clock changes and the
global-route repair only where ends fail (C3's first figure is of that,
before the link change).
