Hold buffers
============

Release 1.4's routed layout (commit e6a8e09) held 495 hold buffers with 2,262 um2 of cell
area, against 3,547 and 15,480 um2 in release 1.2's rebuilt layout, which
release 1.3 keeps. The aim was at most 1,000 with the hold margin kept: the
50 ps hold uncertainty of the constraints and the flow's repair margin of
0.15 ns are unchanged, and the sign-off's worst hold slack is in
runs/release_1.4.rst. The figures below come from ``make hold-report``
(scripts/hold_chains.py on the netlists of the clock tree stage and of the
final layout, with the lists of hold endpoints below the margin that the
flow writes ahead of each repair).

Causes and fixes
----------------

Four causes were removed, each in the stage where it arises.

- Scan links. The chains stay stitched by location after global placement,
  so the placed layout carries them for CI's floorplan check. After the tree
  is built and balanced, and before its hold repair, flow/scan_reorder.tcl
  reorders each chain's own flops along their leaf clock nets: leaf nets in
  falling order of their late clk_fast arrival in shift mode at ff, the
  flops of one leaf net nearest first. Leaf nets within 10 ps of the latest
  one left count as equal and the nearest is taken, since a strict order
  gave 81% more chain wire for 13 fewer buffers in a trial on release 1.2's
  placement. The flops, ports, count, balance and tail rule of each chain
  are kept, and the new order is written to reports/scan_chains_final.json,
  which the shift simulation of the final netlist uses. In the release's
  layout, links on one leaf net rose from 4,320 to 8,228 of 9,037, links
  to a later leaf net fell from 2,363 to 370, none over the 10 ps, and the
  chains' wire grew 5.8% (reports/scan_reorder.rpt, runs/scan_insertion.rst).
- The peak unit's history. Its sixteen positions of a lane were spread over
  the six clones of u_cg_history, so five links of each lane's shift
  register crossed clones. Clone ``l`` now holds lane ``l``'s positions and
  running best (259 flops), clone 4 the rise flags and clone 5 the over
  flags, so the shift register never leaves one clone. A gate of up to 280
  sinks within 400 um stands among its flops as a register-group gate
  (``group_gate_sinks``); at 200 the lane clones went to the hub and loaded
  the trunk past its level budget.
- Direct links between different gates (the correlator's done and segment
  registers, the lanes' odd, even and hold registers, pick and rotate). Their
  enables differ, so they cannot share a gate, and their latencies are
  ordered instead. After the taps are balanced, flow/clock_tree.tcl finds
  every direct link (through buffers) from a flop behind one tap or gate to
  a flop behind another, and where the capturing flops of a pair with at
  least four links come later than the launching ones at ss, it slows the
  launching tap or gate by delay cells (``balance_links``). It stops at the
  latest tap, and it keeps 1.0 ns of setup slack at the tree stage on every
  path that the slowed tap launches, since a first version cost a lane's
  rotate-to-multiply paths 0.8 ns between the tree stage and the routed
  layout (+0.018 ns at ss in the flow's routed timing, A8 below). Of 121
  pairs, 69 have four links or more; in the release 24 delay cells went in,
  4 pairs stayed with their launch at the latest and 8 were held by setup.
- Shift mode at global route. The flow adds the shift scene after the
  global route's parasitics are estimated, and that scene was timed with
  the placement's wires until the next estimate. Its hold repair therefore
  bought buffers that the routed wires do not need, most of all since shift
  mode now times the functional paths as capture: 708 shift endpoints below
  the margin against 251 in func mode in one trial. flow/route.tcl now
  estimates the parasitics again once the shift scene stands. Release 1.2's
  global route showed the same split (1,431 shift endpoints against 849).

The spare flops' taps were changed along the way (runs/clock_tree.rst):
a spoke whose sinks were all spare flops was the latest tap and raised
every other tap, so spare flops now join the nearest tap group within
800 um one by one, and those out of reach share taps of their own by
region.

.. list-table:: hold buffers by stage and run, all on release 1.4's RTL and placement except the first row
   :header-rows: 1

   * - run
     - change
     - tree stage
     - global route
     - routed
     - latest sink at ss (ns)
   * - release 1.2 rebuilt
     - none
     - 1,506
     - 2,001
     - 3,547
     - 3.411
   * - A1
     - lane clones, scan reorder, link balancing, scan_en tree, spare
       spokes ending in a clkbuf_16 that drives the flops
     - 238
     - 822
     - 1,061
     - 3.408 (trunk level 1 ps over its budget)
   * - A2
     - A1 and group gates of up to 280 sinks, links kept 50 ps apart
     - 222
     - 993
     - 1,216
     - 3.364
   * - A3 (two trials)
     - A2 and a capture tap hastened where the launch is at the latest,
       links 0 or 50 ps apart
     - 250, 222
     - 978, 993
     - 1,229, 1,216
     - not checked
   * - A4 (two trials)
     - A2 and the shift scene's parasitics estimated again at global route,
       links 50 or 0 ps apart
     - 222, 250
     - 447, 332
     - 670, 584
     - 3.384 (the second); its sign-off failed the clock slew at 33
       spare flops (231 ps at tt against 150)
   * - A6
     - A4, a clkbuf_4 beside each spare flop
     - 534
     - not routed
     - -
     - the spare tap 3.442 at the tree stage
   * - A7
     - A4 with the builder's leaves under spare taps again
     - 352
     - 459
     - 811
     - not checked (the spare tap 3.284 at the tree stage)
   * - A8
     - A7 with spare flops joining the nearest groups
     - 277
     - 247
     - 524
     - setup +0.018 ns at ss
   * - A9
     - A8 with the link balancing held by setup
     - 366
     - 267
     - 633
     - 3.400; clock power 14.75 mW in its sign-off, over the 14.5 mW goal
   * - A10
     - A9 with clkbuf_1 as the balancing's delay cell, and a stronger clock
       cell after routing where a register clock pin is over 0.22 ns at ss
     - 346
     - 198
     - 544
     - 3.394; clock power 14.508 mW by its sign-off's power table, just
       over the goal
   * - release 1.4 (A11)
     - A10 with spare flops joining tap groups up to 800 um away
     - 313
     - 182
     - 495
     - 3.399

A3's hastening gave no gain and was dropped. A3 and A4 ran at 6 threads,
the others at the flow's 8.

Release 1.4 by cause
--------------------

.. code-block:: text

   python3 scripts/hold_chains.py build/flow/larache_rx.v --liberty ...tt_025C_1v80.lib \
     --endpoints build/flow/reports/hold_endpoints_cts.txt build/flow/reports/hold_endpoints_global_route.txt

.. list-table:: ends of the 378 chains of release 1.4 (272 of one buffer, 95 of two, 11 of three), against release 1.2
   :header-rows: 1

   * - cause
     - ends (1.2)
     - buffers (1.2)
     - ends (1.4)
     - buffers (1.4)
   * - scan link across leaf nets
     - 1,448
     - 1,320
     - 8
     - 8
   * - register link between gates or clones
     - 1,138
     - 1,725
     - 294
     - 384
   * - logic to D
     - 144
     - 193
     - 61
     - 79
   * - other
     - 268
     - 309
     - 19
     - 24

A chain's buffers count under its first end's cause where its ends differ.
The largest pairs left are the correlator's done_1 into segment_1 (43
ends), the peak unit's transfer registers into the ungated clk_mem
registers behind the divider gate (33), its window registers into the
transfer registers (30) and two lanes' pick registers into their rotate
registers (44). Their launching taps stand at the latest tap or launch
paths with less than the setup reserve, or their capturing flops lie
behind a hub gate, which the link balancing does not move.

By mode, from the endpoint lists written before each repair: 324 ends were
below the margin in both modes, 17 in shift mode only, none in func mode
only, and 41 in neither list (the setup repair's own hold fixes, which run
before the lists are written). Shift mode's own buffers, which the capture
timing of the functional paths could add, are those 17. The buffers'
masters are 334 clkbuf_1, 58 clkbuf_2, 57 clkbuf_4, 35 buf_2, 8
dlymetal6s6s_1, 2 buf_1 and 1 buf_4.

Release 1.4 with the corrected RTL
----------------------------------

The layout of commit abf2065 (runs/layout_mends.rst) holds 415 hold
buffers with 1,844 um2 (the layout of 9fdb149 with the flow of e6a8e09:
633). The same script on its final netlist and endpoint lists gives 338
chains (283 of one buffer, 39 of two, 16 of three to five): register links
between gates or clones 221 ends and 263 buffers, logic to D 73 and 85,
scan links across leaf nets 21 and 14, the rest 52 and 53. 275 ends were
below the margin in both modes, 8 in shift mode only, 2 in func mode only
and 80 in neither list. The masters are 304 clkbuf_1, 35 clkbuf_4, 33
clkbuf_2, 32 buf_2, 8 dlymetal6s6s_1, 2 buf_1 and 1 buf_4. The largest pair
left is the canceller's registers into the residual ring's slip registers
(51 ends).

Release 1.2
-----------

Release 1.2's routed layout holds 3,547 hold buffers (release 1.0: 478).
``scripts/hold_chains.py`` follows each chain of hold buffers in a netlist
from the cell that drives it to the pins that it reaches, and sorts the
ends by what launches and what captures. The figures below are from the
final netlist of the release build (commit 140caea, database sha256
ad8531fbaef9f948):

.. code-block:: text

   python3 scripts/hold_chains.py build/flow/larache_rx.v

.. list-table:: ends of the 2,541 chains (1,624 of one buffer, 829 of two, 88 longer)
   :header-rows: 1

   * - launched by
     - captured at
     - ends
   * - a flop, on another leaf clock net than the capturing flop
     - SCD (scan data)
     - 1,448
   * - a flop, on another leaf clock net
     - D
     - 1,149
   * - logic
     - D
     - 144
   * - a flop
     - another logic input
     - 97
   * - other
     - any
     - 53

Nine in ten chains end on a direct link from one flop to another, with no
logic between them, and in all but two of those the two flops hang on
different leaf clock nets. A direct link has only the launching flop's
clock-to-output delay against the capturing flop's hold time, the 50 ps
hold uncertainty and the flow's hold repair margin of 0.15 ns, so a small
clock skew between two leaf nets is enough to need a buffer.

The scan links are the scan chains' own wiring, timed in shift mode, where
every gate is open. Chains are stitched by location, so consecutive flops
often belong to different group gates or taps. The functional links are
registers loaded straight from another register behind another gate. The
largest are the peak unit's history (303 ends), a shift register whose
sixteen positions of a lane are spread over the six clones of
u_cg_history, and the correlator's segment registers seg_i and seg_q
(267), loaded from done_i and done_q, which stand behind u_cg_done_0 and
_1 while the segment registers stand behind u_cg_segment_0 to _2. The
lanes' hold_odd, hold_even and rotate_twiddle registers follow (about 255
in all). Release 1.0 had none of these group gates. Its netlist was not
read by the script, so how its 478 buffers divide is not known.

Not done: stitching each chain along the leaf clock nets first, giving the
stages of one lane's history a single clone, or a smaller repair margin for
direct links. Each would cut hold buffers and part of the 10.5 mW of
combinational power, and each moves the layout.
