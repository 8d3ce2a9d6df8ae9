Spare cells
===========

The block carries 54 clusters of spare cells for metal-only changes after
hand-off. The core is cut into a grid of 12 x 7 tiles of 252.7 x 259.2 um,
and each tile whose middle half holds a free stretch of row, clear of the
macros, their 10 um halo and the channels' blockages, gets one cluster at
the free spot nearest its centre. The residual row's tile row, the tiles
over the raw ring and the packet state memory, and the four under the
candidate table get none, which leaves 54 of the 84 tiles. Every cell of a
cluster is named ``spare_grid.cluster[i].ROLE`` and stands in one row,
33.12 um long, stepping over the taps.

.. list-table::
   :header-rows: 1

   * - role
     - cell
     - area (um2)
     - connections
   * - nand2, nor2
     - nand2_2, nor2_2
     - 6.26 each
     - inputs on the cluster's tie low, output open
   * - inv
     - inv_2
     - 3.75
     - input on the tie low, output open
   * - tie
     - conb_1
     - 3.75
     - one free site on each side (npc.2)
   * - a21oi, o21ai
     - a21oi_2, o21ai_2
     - 8.76 each
     - inputs on the tie low, output open
   * - mux2
     - mux2_2
     - 11.26
     - inputs and select on the tie low, output open
   * - buffer
     - buf_4
     - 7.51
     - input on the tie low, output open
   * - flop
     - sdfrtp_1
     - 31.28
     - CLK on a leaf net of its domain; D, SCD and SCE on the tie low,
       RESET_B on the tie high; Q open

A cluster is 87.58 um2, and the 54 clusters are 486 cells and 4,730 um2.
The RTL instantiates the cells in spare_cells, a loop over the clusters
with each cluster's clock as a parameter, and synthesis keeps them by
dont_touch. The taps stage places each cluster at its site as fixed, sets
dont_touch on the gates, the tie cells and the tie nets, and leaves the
flops free, since the tree builder stops on a dont_touch sink. It writes
the site list below to build/flow/reports/spare_sites.rpt, and it stops
when the netlist's cluster count differs from the sites found, or when a
cluster's flop is not clocked by its band: clk_fast north of the residual
row's centre line, among the search units, and clk_mem south of it, among
the tracking units. Each flop hangs on the divider gate's output or the
clk_fast port, ahead of any unit gate, so it stays an ungated sink.
The floorplan leaves the spare cells out of the area from which it sets the
outline, which stays at 3,057.62 x 1,841.44 um (with them counted it grew
by two rows, to 1,846.88 um, past the die area goal).

The sites, as the taps stage of commit 4eaa64b wrote them (x and y are the
lower left corner of the cluster's first cell):

.. code-block:: text

   54 sites on a grid of 12 x 7 tiles of 252.7 x 259.2 um, cluster 33.12 um wide
   cluster column row     x_um     y_um  domain
   0       6      0    1638.98   144.16  clk_mem
   1       8      0    2204.32   144.16  clk_mem
   2       9      0    2397.06   144.16  clk_mem
   3       10     0    2649.60   144.16  clk_mem
   4       11     0    2903.06   144.16  clk_mem
   5       6      1    1638.98   402.56  clk_mem
   6       8      1    2204.32   402.56  clk_mem
   7       9      1    2397.06   402.56  clk_mem
   8       10     1    2649.60   402.56  clk_mem
   9       11     1    2902.60   402.56  clk_mem
   10      0      2     122.36   660.96  clk_mem
   11      1      2     375.36   660.96  clk_mem
   12      2      2     627.90   660.96  clk_mem
   13      3      2     882.28   660.96  clk_mem
   14      4      2    1133.44   660.96  clk_mem
   15      5      2    1385.98   660.96  clk_mem
   16      6      2    1638.98   660.96  clk_mem
   17      7      2    1891.52   660.96  clk_mem
   18      8      2    2144.52   660.96  clk_mem
   19      9      2    2397.06   660.96  clk_mem
   20      10     2    2649.60   660.96  clk_mem
   21      11     2    2902.60   660.96  clk_mem
   22      0      4     123.28  1180.48  clk_fast
   23      1      4     375.36  1180.48  clk_fast
   24      2      4     627.90  1180.48  clk_fast
   25      3      4     880.44  1180.48  clk_fast
   26      4      4    1133.44  1180.48  clk_fast
   27      5      4    1385.98  1180.48  clk_fast
   28      6      4    1641.28  1180.48  clk_fast
   29      7      4    1891.52  1180.48  clk_fast
   30      8      4    2144.52  1180.48  clk_fast
   31      9      4    2397.06  1180.48  clk_fast
   32      10     4    2649.60  1180.48  clk_fast
   33      11     4    2902.60  1180.48  clk_fast
   34      0      5     122.36  1438.88  clk_fast
   35      1      5     375.36  1438.88  clk_fast
   36      2      5     627.90  1438.88  clk_fast
   37      3      5     882.28  1438.88  clk_fast
   38      4      5    1133.44  1438.88  clk_fast
   39      7      5    1891.52  1438.88  clk_fast
   40      8      5    2144.52  1438.88  clk_fast
   41      9      5    2397.06  1438.88  clk_fast
   42      10     5    2649.60  1438.88  clk_fast
   43      11     5    2902.60  1438.88  clk_fast
   44      0      6     123.28  1697.28  clk_fast
   45      1      6     375.36  1697.28  clk_fast
   46      2      6     627.90  1697.28  clk_fast
   47      3      6     880.44  1697.28  clk_fast
   48      4      6    1133.44  1697.28  clk_fast
   49      7      6    1891.52  1697.28  clk_fast
   50      8      6    2144.52  1697.28  clk_fast
   51      9      6    2397.06  1697.28  clk_fast
   52      10     6    2649.60  1697.28  clk_fast
   53      11     6    2902.60  1697.28  clk_fast

One cluster can give a metal-only change the following, once the inputs
that it takes are cut from the tie net:

.. list-table::
   :header-rows: 1

   * - function
     - cells
   * - any function of two inputs
     - mux2 on one input as select, its data pins on the tie high, tie low,
       the other input or its inverse through inv
   * - NAND, NOR, AND, OR of two inputs
     - nand2 or nor2, with inv for AND and OR
   * - AND-OR and OR-AND of three inputs, inverted or not
     - a21oi (not (a and b or c)) and o21ai (not ((a or b) and c)), with
       inv for the true form
   * - 2:1 mux, or a mux with an inverted output
     - mux2, with inv
   * - flop with asynchronous reset, or with a load enable or a 2:1 input
       mux
     - sdfrtp, its SCE as the enable or select and SCD as the second data
       input (the flop then stays off the chains)
   * - inversion, repeater or drive fix
     - inv_2 or buf_4

A flop that must run on the other domain needs its clock pin moved to a
leaf net of that domain nearby, which is a change of the clock tree and
must be timed again for skew.

Cell figures
------------

Both layouts were built by the same make targets, pinned to 4 threads:
without spares from a copy of commit b582fc2 in a build folder of its
own, with spares at commit 4eaa64b. Cells are counted by ``make
cell-report`` (placed logic cells with buffers and clock cells, without
taps, end caps, fill, decap or SRAMs).

.. list-table::
   :header-rows: 1

   * - figure
     - without spares (b582fc2)
     - with spares (4eaa64b)
   * - cells at detailed placement
     - 41,928 (549,780 um2)
     - 42,629 (554,672 um2), 486 of them spare
   * - cells routed
     - 44,628
     - 45,015, 486 of them spare
   * - clock cells routed
     - 1,532
     - 1,596
   * - drawn spokes (taps for the leaves)
     - 78 (79)
     - 91 (92)
   * - clk_fast insertion max / skew at the tree, func ss
     - 3.063 / 0.185 ns
     - 3.102 / 0.190 ns
   * - clk_mem insertion max / skew at the tree, func ss
     - 3.079 / 0.186 ns
     - 3.113 / 0.353 ns
   * - routed setup WNS, func ss, clk_fast / clk_mem
     - +0.654 / +1.409 ns
     - +0.677 / +0.615 ns
   * - routed hold WNS, func ff / shift ff
     - +0.152 / +0.138 ns
     - +0.144 / +0.138 ns
   * - global-route edges over adjusted capacity (none short)
     - 128
     - 455
   * - detailed-route DRC
     - 0
     - 0

Beyond the 486 spares, detailed placement had 215 more cells and the
routed layout 99 fewer, which is the spread of repair between the two
runs. The spare flops are 54 more tree sinks, 45 of them on the tree
builder's leaves and 9 straight on a drawn tap. The spoke drawing gives a
spare flop far from its domain's logic a spoke of its own, which is where
the 13 added spokes come from. The clk_mem setup slack fell to +0.615 ns
on a tracker path (u_tracker.vector_pass[1] to u_tracker.vector[27]) whose
capture tap, clock_mem_26, carries a delay cell. The spokes of clk_mem were
grouped anew around the spare sinks, which is the likely cause; it was not
traced further. Global routing ended with more edges over capacity, within the range of
earlier layouts (322 in release 1.0), and the detailed router left no
violation. Every figure is within its limit.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - synthesis
     - 486 spare cells kept, each input on its cluster's conb_1
   * - signoff --only lock,design,bench
     - design and bench pass (16 of 16 runs, 42 s); lock not applicable
       in this worktree
   * - signoff --only size on the synthesized netlist
     - pass, 36,304 cells
   * - make equiv, make equiv-placed
     - both equivalent
   * - signoff --early on 5_detail_place.def
     - sdc, constrained, exceptions and placement pass, no unclocked
       register
   * - signoff --only structure,crossings and --only equiv, with the
       placed DEF as the final netlist in a copy of the configuration
     - pass, no [[allow]] entry needed
   * - make check-floorplan, check-floorplan-bad, check-floorplan-spare-bad
     - pass; the spare case fails on exactly its three planted faults
   * - make layout, make clock-check-cts
     - routed with 0 DRC, every spare cell fixed in its place and of its
       master; the clock check passes in both modes at ss and ff

Not run: the whole sign-off, gatesim, mutants, power and the clock check
on the routed layout. The spare flops' clock power is only estimated from
the per-flop figures of release 1.1 (5.5 uW at clk_fast, 2.3 uW at
clk_mem), about 0.23 mW for the 32 and 22 flops, without the 13 spokes.
