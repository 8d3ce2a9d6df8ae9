Clock distribution drawn from the floorplan
============================================

The tree of the first sign-off (commit 4f682e3) was the tree builder's own.
It reached the latest sink at 3.460 ns at ss, 40 ps inside the 3.5 ns
insertion limit, and it delayed the short clk_sym branch ahead of its
divider gate, so that the clk_mem gate's clock pin was reached at 0.59 ns
and the clk_sym gate's at 1.78 ns. The distribution is now drawn by
flow/clock_tree.tcl from the floorplan, and the tree builder adds only the
leaves under the drawn taps.

Structure
---------

A pair of clkinv_16 cells carries clk_fast from its pin at the south edge up
the centre channel to the hub, the middle of the channel between residual
banks 1 and 2. The two divider gates, their enables and the phase counter
sit at the hub, driven by the trunk's last inverter, so both gates are
reached at one time. The sinks of each clock are split in halves across the
longer side of their box until each group holds at most 200 sinks within
400 um. Each group gets a spoke: a clkbuf_16 at the hub and a clkbuf_16 tap
at the group's centroid. Three root buffers at the hub share each clock's
spokes from west to east, so that a gate drives three loads. The scan branch
to the pclk mux is a spoke of its own. The trunk is routed at double width
and spacing on met3 and met4, and the drawn cells and nets are fixed and
left untouched by repair.

The tree builder then builds leaves on the 77 tap nets alone. It builds each
net on its own and does not balance one tap against another, so once the
leaves stand the taps are balanced in shift mode at ss, where every sink is
clocked from the clk_fast pin: a tap whose sinks come early gets clkbuf_2
delay cells ahead of it, a few at a time, until it lies within 0.18 ns of
the latest. Seven rounds placed 212 delay cells.

Tries
-----

Each structure was judged at the clock-tree stage with the clock check on
placement parasitics (``make clock-check-cts``, or the same script on a try
folder), and the promising ones were routed and checked on extracted
parasitics (``make clock-check``). All figures are late rising arrivals at
ss_100C_1v60 in func mode, with the shift-mode skew over all 9,060 sinks.

.. list-table::
   :header-rows: 1

   * - structure
     - commit
     - gate clock pins (ns)
     - latest sink, tree stage (ns)
     - latest sink, routed (ns)
     - worst skew (ns)
     - hold buffers
   * - tree builder's own tree
     - 4f682e3
     - 0.560 and 1.752
     - 3.264
     - 3.460
     - 0.467 (shift)
     - 537
   * - A: trunk, gates at the hub, spokes to 600 um squares, no balancing
     - working copy of cfe4046
     - 0.625 and 0.625
     - 3.353
     - not routed
     - 1.617 (shift)
     - 670 at the tree stage
   * - B: trunk, gates at the hub, one tree per clock below the gates, roots balanced
     - working copy of cfe4046
     - 0.561 and 0.561
     - 3.592
     - not routed
     - 0.238 (shift)
     - 139 at the tree stage
   * - C: trunk, gates at the hub, 77 spokes, taps balanced
     - 174aee7
     - 0.582 and 0.582
     - 3.008
     - 3.176
     - 0.472 (shift, clk_mem)
     - 498
   * - D: C with a repeater every 800 um along the channels
     - b42a7d0
     - 0.582 and 0.582
     - 3.296 before balancing
     - 3.520
     - 0.377 (clk_mem)
     - not counted
   * - E: C with wide wires on the trunk alone
     - 017fe9d
     - 0.582 and 0.582
     - 3.008
     - 3.124
     - 0.425 (shift, clk_mem)
     - 478

Try A left every tap's leaves as the tree builder made them, which ranged
from 0.07 ns for a few sinks to 1.1 ns for 850, and the skew failed in
every domain. Try B gave the tightest skew, but the tree builder's tree
below each gate spans the die in seven levels and took clk_mem to 3.592 ns,
over the limit. Try C keeps the leaves shallow by keeping the groups small
and pays for the spokes' length with balancing; it meets the aim of 3.30 ns
with 0.124 ns to spare. Try D cut the worst clock slew from 0.602 to
0.336 ns, but the longer way along the channels and the repeaters' own
delay put the latest sink over the limit, and the repeaters were taken out
again (commit 697b424). In try C every drawn net had double width and
spacing, and the 77 spokes leaving the hub crowded the centre channel: global
routing ended with 572 gcell edges over their adjusted capacity, against 70
for the tree builder's tree, though none short of tracks. Try E keeps the
wide wires on the trunk alone. The spokes then carry less capacitance, so
both the latest sink and the worst slew fall, and the edges over capacity
drop to 322. The layout is that of try E.

Clock check of the routed layout
--------------------------------

Before, commit 4f682e3, func mode at ss:

.. code-block:: text

   clock     from       sinks   min_ns  mean_ns   max_ns  skew_ns  latest
   clk_fast  clk_fast    5802    3.140    3.247    3.350    0.210  u_correlator.seg_q[124]$_DFFE_PP_/CLK
   clk_mem   clk_fast    2981    2.992    3.321    3.406    0.414  u_tracker.osc_freq[18]$_DFFE_PP_/CLK
   clk_sym   clk_fast      44    3.199    3.279    3.460    0.261  u_clock_reset.u_sync_sym.stage1$_DFF_P_/CLK
   pclk      pclk         233    1.066    1.101    1.133    0.067  u_apb_regs.snapshot_copy[0][10]$_DFFE_PP0P_/CLK

   clk_fast branch points
        0.589  u_clock_reset.u_gate_mem.u_cell/CLK
        1.783  u_clock_reset.u_gate_sym.u_cell/CLK
        2.132  u_clock_reset.u_pclk_mux.u_cell/A1

After, the drawn distribution (try E), func mode at ss:

.. code-block:: text

   clock     from       sinks   min_ns  mean_ns   max_ns  skew_ns  latest
   clk_fast  clk_fast    5802    2.826    2.989    3.112    0.286  u_correlator.term_q[1][2]$_DFFE_PP_/CLK
   clk_mem   clk_fast    2981    2.699    3.019    3.124    0.425  u_tracker.previous_bin[1]$_DFFE_PP_/CLK
   clk_sym   clk_fast      44    2.875    2.921    3.023    0.148  u_sample_in.sample_toggle$_DFFE_PP0P_/CLK
   pclk      pclk         233    1.159    1.173    1.183    0.024  u_apb_regs.snapshot_copy[3][12]$_DFFE_PP0P_/CLK

   clk_fast branch points
        0.615  u_clock_reset.u_gate_mem.u_cell/CLK
        0.616  u_clock_reset.u_gate_sym.u_cell/CLK
        1.855  u_clock_reset.u_pclk_mux.u_cell/A1

   worst slew by clock over 12103 pins
     clk_fast     0.431 ns, limit 0.750 ns, at clock_fast_15_far_delay_54/A
     clk_mem      0.536 ns, limit 0.750 ns, at clock_mem_0_far_delay_1/A

Shift mode at ss gives the same latest sink, 3.124 ns, and a skew of
0.425 ns over all sinks. At ff the latest sink is 1.175 ns. The aim (latest
sink at most 3.30 ns in both modes, gates within 0.1 ns of each other, skew
within 0.6 ns, no more hold buffers) is met.

The drawn distribution costs power. The sign-off of the layout of commit
1716522 gives 25.0 mW of clock power against 15.5 mW for the tree builder's
own tree (commit 4f682e3), from the 154 spoke cells driving long wires, the
212 delay cells and more leaves, and the block's power rose from 135.6 to
144.1 mW. Setup slack at ss rose from +0.645 to +0.798 ns.

Hold buffers and the repair margin
----------------------------------

The flow now logs the hold endpoints ahead of each hold repair. With the
0.15 ns margin, no endpoint lay below zero at either stage, so every hold
buffer is bought by the margin and none by a path between the clock ratios
(try E):

.. code-block:: text

   hold endpoints at clock tree, func_ff: 0 below 0 ns, 177 below the 0.15 ns margin
   hold endpoints at clock tree, shift_ff: 0 below 0 ns, 189 below the 0.15 ns margin
   hold endpoints at global route, func_ff: 0 below 0 ns, 58 below the 0.15 ns margin
   hold endpoints at global route, shift_ff: 0 below 0 ns, 282 below the 0.15 ns margin

The margin covers the change from the stages' estimated wires to the
extracted ones. Two runs of try C's structure in working copies with a
smaller margin show how much of it is needed:

.. list-table::
   :header-rows: 1

   * - hold repair margin (ns)
     - hold buffers
     - worst routed hold at ff (ns)
     - clock check
   * - 0.15
     - 498
     - +0.133
     - pass
   * - 0.10
     - 128
     - +0.001 (func, clk_mem)
     - fails: slew 1.309 ns at clock_mem_0_far_delay_1/A
   * - 0.05
     - 102
     - -0.000 (shift)
     - fails: slew 1.235 ns at clock_mem_0_far_delay_1/A

Extraction took up to 0.1 ns of hold from the endpoints that the estimate
had left at the margin, so the margin cannot be cut without losing the
hold margin at sign-off, and it stays at 0.15 ns. Both smaller margins also
changed the routing enough that the longest spoke, about 1,870 um from the
hub to a group of 48 clk_mem sinks under raw SRAM 0, was routed the long
way and its slew broke the limit. This spoke is a listed weakness of the
structure: the layout of try C routes it within the limit, but a change
elsewhere can move it.

Cells by kind
-------------

``make cell-report`` counts the placed cells by the name that the step
which made them gives them, and by master (build/flow/reports, try E):

.. list-table::
   :header-rows: 1

   * - kind
     - detailed placement
     - routed layout
   * - functional logic (repair's rebuilt cones included)
     - 27,145
     - 27,371
   * - flip-flops and latches
     - 9,044
     - 9,044
   * - clock tree
     - 0
     - 1,517
   * - hold buffers
     - 0
     - 478
   * - other repair buffers
     - 5,855
     - 6,019
   * - port buffers
     - 0
     - 126
   * - antenna diodes and buffers
     - 0
     - 18
   * - placed cells
     - 42,044
     - 44,573

Most of the growth from placement to the routed layout is the clock tree
and the hold buffers. The clock tree holds the drawn trunk, spokes, roots
and taps (165 cells), the 212 delay cells of the balancing and the tree
builder's leaves. The placed count of the requirement (about 38,000) was
taken at detailed placement before scan and repair, where 38,289 cells
stood when the number of lanes was chosen (runs/first_placement.rst); with
scan and setup repair detailed placement now holds 42,044.

Release 1.2: a cheaper distribution ready for clock gates
=========================================================

The drawn distribution of release 1.1 costs 25.0 mW of clock power at its
sign-off, against 15.5 mW for the tree builder's own tree, and release 1.2
aims at 18 mW with the clock gates of the specification. The trunk, the hub
with the divider gates at one level and the spokes stay. What changed:

- Every clock gate is found by its kit cell (sdlclkp). A gate whose sinks
  fit one leaf group (200 sinks within 400 um) is a register-group gate; any
  other is a unit gate. Unit gates stand at the hub beside the divider gates
  and drive their own spokes through root buffers, in the place of the
  clk_fast hub buffer that now heads the ungated clk_fast spokes. A closed
  unit gate so stops its whole subtree.
- A register-group gate takes the place of a tap. Its clock pin goes on the
  end of the nearest clk_fast spoke within 250 um, or on a spoke of its own,
  and its output net is handed to the tree builder with the taps' nets.
- Spokes longer than 1,000 um get clkbuf_16 repeaters on their path up or
  down the centre channel and then across, kept off the macros, and those
  longer than 1,400 um get the trunk's wide wires. The spoke to the 48
  clk_mem sinks under raw SRAM 0 (about 1,860 um) gets one repeater.
- Taps are sized by their sinks (clkbuf_4 up to 16, clkbuf_8 up to 80).
  An early tap is slowed first by a smaller cell at the spoke's start, as
  far as the spoke's length allows, then by a smaller tap, each step kept
  only while its output slew stays under 0.45 ns at ss, and only then by
  delay cells, up to 0.3 ns from the latest tap.
- The builder's leaf clusters hold up to 40 sinks within 120 um (20 within
  60 um before).

Each structure was judged at the clock tree stage by the clock check on
placement parasitics (``make clock-check-cts``: ss and ff, both modes) and
by the clock power estimate (``make clock-power``: tt, data at an activity
of 0.1, each clock at its own rate). The estimate reads 24.8 mW for release
1.1's structure on this netlist, against 25.0 mW at that release's
sign-off. Every structure was built on two netlists: the head's, whose only
gates are the two divider gates, and a working copy of the RTL (not
committed) with a unit gate in each of the four lanes, a unit gate
``u_cgm_tracker`` on clk_fast with the clk_mem phase in its enable, and two
register-group gates in each lane (``u_cg_multiply``, 47 flops, and
``u_cg_segment``, 4 flops). The gated copy's power is given with every gate
open and at assumed open shares (lanes 0.87, tracker 0.07, multiply 0.5,
segment 0.05), which stand in until the workload's activity is read at
placement.

.. list-table:: clock tree stage, func mode at ss, head's netlist / gated copy
   :header-rows: 1

   * - trial
     - latest sink (ns)
     - worst skew, shift mode (ns)
     - worst clock slew (ns)
     - delay cells
     - tree cells
     - clock power (mW)
     - clock check
   * - release 1.1's structure (b582fc2)
     - 3.061 / -
     - 0.185 (func, tree stage's report)
     - -
     - 249 / -
     - 1,535 / -
     - 24.8 / -
     - -
   * - T1: gates drive their spokes directly, clkbuf_8 repeaters every 700 um
     - 4.797 / 4.939 (latest tap)
     - -
     - -
     - 631 / 918
     - -
     - -
     - not run
   * - T2: a root level under every hub driver, otherwise as T1
     - 3.746 / 3.928 (latest tap)
     - -
     - -
     - 327 / 512
     - -
     - 25.3 / 29.0
     - not run
   * - T4: clkbuf_16 repeaters every 1,000 um, wide spokes, smaller spoke cells before delay cells, group gates under the taps
     - 3.249 / 4.422
     - 0.315 / 1.569
     - 0.813 / 0.854
     - 85 / 185
     - 974 / 1,312
     - 22.4 / 24.9 (21.7)
     - fail / fail
   * - T5: T4 with a slew guard on smaller cells, group gates at spoke ends
     - 3.249 / 3.416
     - 0.308 / 1.351
     - 0.447 / 0.447
     - 114 / 211
     - 1,003 / 1,345
     - 22.6 / 25.3 (22.1)
     - pass / fail
   * - T6: T5 with group gates balanced like taps, leaf clusters of 40 within 120 um
     - 3.146 / 3.423
     - 0.303 / 0.571
     - 0.449 / 0.447
     - 79 / 244
     - 880 / 1,225
     - 21.6 / 24.6 (21.4)
     - pass / pass
   * - T7: T6 with sub-hubs of up to 8 taps within 700 um beyond 500 um, a root per 12 spokes
     - 3.485 / 3.877
     - 0.310 / 0.501
     - 0.449 / 0.457
     - 135 / 487
     - 850 / 1,385
     - 18.7 / 21.9 (19.0)
     - fail / fail
   * - T8: T7 with roots only above 24 spokes
     - 3.627 / 4.075
     - 0.347 / 0.500
     - 0.487 / 0.557
     - 162 / 571
     - 875 / 1,467
     - 18.7 / 22.1 (19.1)
     - fail / fail
   * - T9: sub-hubs of up to 12 taps within 900 um beyond 200 um
     - 3.456 / 3.861
     - 0.303 / 0.571
     - 0.623 / 0.594
     - 104 / 366
     - 806 / 1,242
     - 18.2 / 21.3 (18.4)
     - pass / fail
   * - T10: T9 with 8 taps a sub-hub
     - 3.627 / 3.903
     - 0.347 / 0.546
     - 0.487 / 0.476
     - 162 / 444
     - 875 / 1,328
     - 18.7 / 21.7
     - fail / fail
   * - T11: T9 with taps of 100 sinks within 300 um
     - 3.597 / 3.903
     - 0.301 / 0.336
     - 0.611 / 0.573
     - 308 / 680
     - 1,297 / 1,812
     - 21.2 / 24.3
     - fail / fail
   * - T12: T9 with a builder tree of buffers only (-no_inverters)
     - 3.737 / 3.906
     - 0.632 / 0.571
     - 0.591 / 0.592
     - 206 / 391
     - 934 / 1,275
     - 20.0 / 23.1
     - fail / fail
   * - T13: sub-hubs only beyond 1,000 um, in the place of the spoke's last repeater
     - 3.287 / 3.768
     - 0.318 / 0.545
     - 0.549 / 0.595
     - 132 / 456
     - 889 / 1,364
     - 19.7 / 22.2 (19.1)
     - pass / fail
   * - T14: T6 in the sub-hub script with one tap a spoke (0cec4a5 and its working copy)
     - 3.131 / 3.375
     - 0.323 / 0.584
     - 0.450 / 0.438
     - 73 / 258
     - 870 / 1,228
     - 21.6 / 24.5 (21.3)
     - pass / pass
   * - T15: T14 with larger spoke cells kept on spokes over 200, 400 and 600 um and a slew guard of 0.35 ns
     - 3.141 / 3.432
     - 0.306 / 0.571
     - 0.350 / 0.421
     - 100 / 320
     - 897 / 1,288
     - 21.9 / 24.9 (21.7)
     - pass / pass

The figures in brackets are the gated copy at the assumed open shares. T3
stopped on a cell that the balancing resized while it was still marked
dont_touch and gives no figures. Pictures, check reports, worst paths
(``cts_timing.rpt``) and power reports of every trial stay in the build
folder under ``trials``.

T1 hung forty spokes on each divider gate, which then took 1 ns to drive
them, and clkbuf_8 repeaters added about 0.45 ns each. T2 put a root level
back under every hub driver, so that a gate and the clk_fast hub buffer
stand at one level, but its latest tap was still 0.25 ns over the limit
and 327 delay cells pulled every other tap up to it. From T4 on, clkbuf_16
repeaters go only on spokes over 1,000 um, and the balancing first shrinks
the spoke's start and the tap, which saves power where delay cells cost it.
T4 shrank taps until the leaves' input slew reached 0.81 ns, and its group
gates, hung below the taps like flops, put their flops 0.9 ns after the
rest. T5 added the slew guard and moved the group gates to the spoke ends,
where the gate with four flops then came 1.2 ns early. T6 balances each
group gate like a tap and has larger leaf clusters, and passes on both
netlists.

Sub-hubs (T7 to T13) cut the spoke wire from about 91 mm to 48 to 80 mm
and the clock power by up to 3.4 mW, but each adds a buffer to every path
that passes it. With the roots kept (T7) or dropped (T8), with larger or
smaller sub-hubs (T9, T10), smaller taps (T11) or a builder tree without
inverters (T12), the gated copy stayed 0.26 to 0.58 ns over the insertion
limit, because a gate with many spokes and the crowded hub cost about
0.3 ns more there than on the head's netlist. T9 passes on the head's
netlist at 18.2 mW, with 44 ps of insertion to spare before routing.
T13 lets the sub-hub take the place of a spoke's last repeater and passes
there at 19.7 mW, but the gated copy still reaches 3.768 ns. Sub-hubs are
therefore left off by default (one tap a spoke).

T14 was routed first. A 683 um clk_fast spoke whose start the balancing had
shrunk to clkbuf_8 reached 0.808 ns of slew in the routed layout (0.45 ns
or less on placement parasitics), and the skew of clk_fast grew to 0.611
ns. T15 keeps clkbuf_16 at the start of spokes over 600 um and holds every
shrunk cell to 0.35 ns. It was routed with the head's netlist (commit
08427a7):

.. list-table:: routed layout of T15, head's netlist, extracted parasitics
   :header-rows: 1

   * - corner, mode
     - latest sink (ns)
     - skew clk_fast / clk_mem / clk_sym (ns)
     - worst clock slew (ns)
     - check
   * - ss, func
     - 3.424
     - 0.549 / 0.467 / 0.138
     - 0.537
     - pass
   * - ss, shift
     - 3.424
     - 0.593
     - 0.537
     - pass
   * - tt, func
     - 1.938
     - 0.315 / 0.258 / 0.110
     - 0.348
     - pass
   * - tt, shift
     - 1.938
     - 0.373
     - 0.348
     - pass
   * - ff, func
     - 1.317
     - 0.217 / 0.183 / 0.089
     - 0.244
     - pass
   * - ff, shift
     - 1.317
     - 0.269
     - 0.244
     - pass

.. code-block:: text

   levels, latest arrival at their outputs against the budget at ss_100C_1v60
     level   cells   latest    budget  at
     trunk       2    0.588     0.650  clock_trunk_far/Y
     hub         8    1.450     1.600  clock_mem_root_0/X
     spoke     218    2.984     3.300  clock_sym_1_far_delay_93/X
     leaf      669    3.424     3.500  u_peak_unit.over_current[2][9]$_DFFE_PP_/CLK

At global route the setup slack at ss is +0.581 ns (clk_fast) and the hold
slack at ff +0.131 ns (shift) and +0.149 ns (func), so the 0.15 ns hold
repair margin stays. Timing on extracted parasitics (``make route-timing``)
and a sign-off run of this layout were not made.

Release 1.2 on the gated RTL: the hub out of the channel
--------------------------------------------------------

With the gated RTL (98 gates) in place, the kept structure (commit
c458182: clk_fast spokes from the trunk's end through roots, shared
group-gate spokes ending in a clkbuf_16, roots for every 12 spokes) passed
the clock check at the tree stage (latest sink 3.444 ns at ss) but not on
the routed layout: latest sink 3.730 ns (a lane 3 multiply flop), clk_mem
3.672, clk_sym 3.580, the trunk 0.717 ns against its 0.65 budget and the
hub 1.633 against 1.6. The routed clock paths showed why: every hub cell,
some 100 buffers and gates, was legalized into the 40 um free width of the
channel between the second and third residual macros, so the hub's nets ran
up to 400 um along the channel (a root drove 0.17 to 0.32 pF of wire) and
the global route left 838 edges over capacity there, with spoke wires
detoured around it (a spoke start drove 0.27 to 0.46 pF, about twice its
placed length). The trials below were each built from the sources through
routing, with the clock check at the tree stage and on the routed layout at
every corner and mode; each row gives func mode at ss.

.. list-table:: trials on the gated RTL, func mode at ss (routed figures from extracted parasitics)
   :header-rows: 1

   * - trial
     - tree stage: latest sink (ns)
     - routed: latest sink clk_fast / clk_mem / clk_sym (ns)
     - routed: worst skew (ns), worst clock slew (ns)
     - what limited it
   * - H0: c458182 as committed, rebuilt
     - 3.444
     - 3.730 / 3.672 / 3.580
     - 0.411, 0.590
     - the crowded channel above; trunk 0.717, hub 1.633
   * - H1: the trunk's end drives up to 48 clk_fast spokes with no root
     - -
     - 4.156 / 3.906 / 3.663
     - 0.772, 1.187
     - the trunk's end drove 49 loads (0.860 ns); leaves of one spoke slewed
   * - H2: spokes repeated every 1,600 um (1,000)
     - 3.288
     - 3.987 / 4.644 / 3.397
     - 1.596, 1.554
     - short spokes whose start the balancing had shrunk (387 and 456 um)
       were routed round the channel and slewed
   * - H3: clkinv_16 pairs in place of the spokes' clkbuf_16 starts and repeaters
     - 3.561
     - not routed (global route stopped on congestion, GRT-0232)
     - -
     - a clkinv_16 input (0.038 pF) loads a root five times as much as a
       clkbuf_16 input (0.0075 pF): the hub reached 1.679 ns
   * - H4: the hub 12 um above the row's south edge, inside the channel
     - -
     - not routed (GRT-0232: 338 nets must cross the channel's area, 294
       tracks)
     - -
     - the channel itself
   * - H5: the hub 20 um below the row's south edge
     - 3.288
     - 3.899 / 3.749 / 3.339
     - 0.795, -
     - a shared group spoke's start drove 0.455 pF of detoured wire, a root
       0.323 pF
   * - H6: H5, shared spokes end on the gates' clock pins, a root for every 6 spokes
     - 3.179
     - 3.596 / 3.508 / 3.236
     - 0.655, 0.753
     - a 1,895 um spoke to one spare flop, detoured
   * - H7: H6, groups of fewer than 4 sinks join the nearest group
     - 3.477
     - 3.778 / 3.642 / 3.412
     - 0.835, -
     - with six clk_fast spokes or fewer there was no clk_fast root, and the
       shared spokes hung on the trunk's end (48 loads, 0.733 ns)
   * - H8: H7, shared spokes on roots of their own
     - 3.301
     - 3.733 / 3.780 / 3.246
     - 0.709, -
     - two sinks had joined a group 1,613 um away, and the builder's net
       under that tap reached 0.477 pF; a clk_mem spoke's start drove 0.332
       pF
   * - H9: H8 with a root for every 4 spokes
     - 3.407
     - 3.566 / 3.655 / 3.297
     - 0.474, -
     - the same long groups
   * - H10: H8, a group joins only one within 400 um; a spoke runs across
       first where the upright path lies over a macro
     - 3.316
     - 3.487 / 3.481 / 3.410
     - 0.372, 0.501
     - kept (commit 857f466)

Two further trials left far spokes to few sinks without a tap, to spare the
tap's delay on the latest paths; those spokes came from the trunk's end with
no root and no builder level and reached their sinks at 1.3 to 2.0 ns, 1.4
to 2.1 ns before the rest, with nothing to slow them. Dropping a tap only
where the balancing had not slowed it dropped none, so that code was not
kept.

H10's own sign-off (commit ba470fc's build) then failed in two ways that the
clock check does not see: 125 of the 142 signal pins had moved from
release 1.0's places, since the flow placed the pins after a first
placement, and the electrical check found 74 pins over the slew limit, up to
1.84 ns, on nets that the router had taken round the hub region. The pins
are now fixed at release 1.0's shapes (flow/pin_positions.tcl), and a
post-route stage on extracted wires resizes the drivers of nets over 0.6 ns
of slew and removes balancing delay cells ahead of clock sinks later than
3.4 ns. The later trials were built from the sources with the pins fixed:

.. list-table:: trials with release 1.0's pins, func mode at ss, routed
   :header-rows: 1

   * - trial
     - latest sink clk_fast / clk_mem / clk_sym (ns)
     - skew (ns), clock slew (ns)
     - sign-off's electrical check
     - what limited it
   * - H11: H10 with the pins fixed
     - 3.575 / 3.550 / 3.436
     - 0.435, -
     - not run
     - the phase counter's leaves and residual SRAM 2's clk0 gate slowed by
       routing
   * - H12: H11 with the post-route stage (resizing, delay cells)
     - 3.458 / 3.484 / 3.361
     - 0.382, 0.452
     - 4 pins over 0.75 ns, up to 1.20 ns; the worst two the enable pins
       of gates at the hub
     - enable nets from the units to the hub, bound by their wire
   * - H13: H12, a buffer halfway on wire-bound nets
     - 3.460 / 3.502 / 3.337
     - 0.386, -
     - 22 pins over, up to 2.88 ns
     - the halfway buffers stood in the hub's region, and the nets that they
       drove along the corridor south of the row were routed round it (0.6
       pF of wire for 500 um)
   * - H14: H13 with the stage run twice
     - 3.462 / 3.487 / 3.338
     - 0.372, -
     - 14 pins over, up to 3.02 ns
     - the same nets
   * - H15: H13 with the hub 110 um below the row
     - 3.405 / 3.407 / 3.361
     - 0.368, -
     - 10 pins over, up to 2.04 ns, and one driver over its capacitance
       limit
     - nets round the hub, now in the middle of the corridor
   * - H16: H13 with the hub 60 um below the row
     - 3.410 / 3.442 / 3.345
     - 0.379, -
     - 19 of 19 items pass
     - kept (commit 907c406)
   * - H17: H16 with the peak unit's arrays written as registers
       (commit 7402597)
     - 3.399 / 3.391 / 3.312
     - 0.324, -
     - 1 pin over, 1.335 ns at a halfway buffer on scan_mode
     - the buffer's input net, from the centre channel to the hub, routed
       round the second residual macro (2.5 mm of wire for 155 um)
   * - H18: H17, a buffer on a detour goes to the wire's far point, and a
       second round on the routed result
     - 3.413 / 3.398 / 3.312
     - 0.329, 0.452
     - 19 of 19 items pass (worst pin 0.465 ns, an SRAM address)
     - kept (commit 5b3608f)

In H16 the post-route stage resized 17 drivers, buffered one wire-bound
net and removed 14 delay cells. In H18 it resized 29 drivers and buffered
two nets at their detours' far points in its first round, resized 3
drivers in its second, and removed 9 delay cells. In both the clock check
passes in both modes at every corner, with every level within its budget.
The flow's own timing gives +0.537 ns of setup at ss and +0.088 ns of hold
at ff in H16, and +0.472 and +0.102 ns in H18.

H10 routes with no DRC marker; the global route leaves 869 edges over its
adjusted capacity (51 short of tracks), which the detailed router clears.
Its hub level ends at 1.626 ns at ss after routing (1.566 at the tree
stage), over the 1.6 ns budget: the hub's cells now drive the spokes' starts
over the open rows south of the row rather than along the channel, and the
trunk ends 0.1 ns earlier (0.614 ns). The budget at ss is 1.65 ns; tt (0.885
against 1.0) and ff (0.590 against 0.7) keep theirs.

Level budgets
-------------

The clock check holds each level's latest output to a budget at each
corner. The ss figures leave about 0.05 to 0.3 ns over T15's tree stage;
tt and ff are scaled from them by the measured corner ratios (about 0.6
and 0.4). The leaves are held to the insertion limit.

.. list-table::
   :header-rows: 1

   * - level
     - ss (ns)
     - tt (ns)
     - ff (ns)
   * - trunk: pin to the hub
     - 0.65
     - 0.42
     - 0.30
   * - hub: divider and unit gates, roots
     - 1.65 (1.60 until commit 857f466)
     - 1.00
     - 0.70
   * - spoke: spoke starts, repeaters, sub-hubs, delay cells
     - 3.30
     - 2.10
     - 1.35
   * - leaf: taps, group gates, the builder's leaves, sinks
     - 3.50
     - 3.50
     - 3.50

Gating checks
-------------

OpenSTA times a gate's enable by the kit cell's own setup and hold at CLK
and reports it as a clock gating check in the gate's clock group, with no
exception in either mode (divider gate, func mode at ss, tree stage):

.. code-block:: text

   Endpoint: u_clock_reset.u_gate_mem.u_cell
             (rising clock gating-check end-point clocked by clk_fast)
      0.001    0.581 ^ u_clock_reset.u_gate_mem.u_cell/CLK (sky130_fd_sc_hd__sdlclkp_4)
     -0.328   10.122   library setup time
               4.955   slack (MET)

A hub gate's clock pin is reached about 0.6 ns after the pin at ss, while
the flops that launch its enable are reached at about 3.0 ns, so an enable
has roughly 7 ns of the clk_fast period for its logic and the way to the
hub. Hold at ff has over 1 ns.

Open points
-----------

- Release 1.2's clock power is 14.6 mW at its sign-off, under the 18 mW
  goal; the trial estimates above (21.7 to 24.9 mW) priced every gate at
  assumed shares and were high.
- The hub's crowding was the cause suspected after T15 and is now shown:
  inside the channel the global route could not finish (H4), and just below
  the row the signals along the corridor south of it were routed round the
  hub's cells (H12 to H14). The kept hub stands 60 um below the row.
- The latest sink is 87 ps inside the insertion limit at ss in H18 (58 ps
  in H16) and depends on the post-route stage's removal of balancing delay
  cells (9 in H18); the hub level's budget was raised twice over the
  trials.
- The centre channel's south mouth is still the most crowded place of the
  global route (capacity 15, usage 23 on the edges at the channel's
  corners in H18), and a net that crosses the residual row there can be
  led round a macro. The post-route stage now mends such a net where it
  breaks the slew limit, but the crowding itself stays.
- Group gates with few flops are still balanced by delay cells ahead of
  them; a smaller gate drive through the wrapper's parameter would do part
  of that for less.

Release 1.4: insertion margin
=============================

Release 1.3's latest sink was 3.411 ns at ss, 89 ps inside the 3.5 ns
limit, and release 1.4 aimed at 3.30 ns with the distribution's structure,
window and budgets kept: early taps and gates within 0.3 ns of the latest,
clones balanced. The clock check now prints the aim beside the limit at ss
(``insertion aim 3.300 ns: latest ... met/missed by ...``); it is no pass
mark. Release 1.4 reaches 3.399 ns, so the aim is missed by 99 ps, and the
top has 101 ps of margin against 89. The parts of each latest path below
are from the routed layout at ss in shift mode, where every sink is timed
from the clk_fast pin (arrivals at each cell's input, on the layout's
extraction).

.. list-table:: the latest path's parts, routed, ss (ns)
   :header-rows: 1

   * - part
     - release 1.3: u_clock_reset.count[0]
     - release 1.4: u_clock_reset.count[1]
   * - trunk, pin to the root's input
     - 0.621
     - 0.637
   * - root at the hub
     - 0.336 (clock_fast_root_0)
     - 0.341 (clock_fast_root_1)
   * - spoke
     - 0.477 (a clkbuf_2 start)
     - 0.399 (a clkbuf_2 start)
   * - balancing delay cells
     - 1.719 (nine clkbuf_2)
     - 1.787 (nine clkbuf_1)
   * - tap
     - 0.258
     - 0.235 (clkbuf_2)
   * - leaves
     - 0
     - 0
   * - latest sink
     - 3.411
     - 3.399

In both releases the latest sink is the phase counter at the hub, whose
short spoke is slowed to the latest tap by nine delay cells, so the largest
part of the latest path is the balancing, which follows the latest tap at
the tree stage. In release 1.3 that tap was a spoke to eight spare flops
1 mm apart (3.270 ns at the tree stage, against 3.236 for the next), whose
0.95 ns of tap and leaves came from the tree builder's four levels over
clusters of one flop each. In release 1.4 the spare flops join the nearest
tap group within 800 um one by one, and those out of reach share taps by
region, so no spoke serves a few scattered spares, and the latest tap at
the tree stage is 3.133 ns. The routed layout, however, puts the balanced
taps later than the tree stage's estimate by more than release 1.2's
0.14 ns, so the phase counter ends at 3.399 ns; the post-route stage found
18 sinks after its 3.4 ns target and took three delay cells out. The hub
level ends at 1.626 ns against 1.595 in release 1.3 and a budget of 1.7.

Tries at the tree stage on release 1.2's placement, judged with the clock
check on placement parasitics:

.. list-table::
   :header-rows: 1

   * - try
     - latest sink, tree stage (ns)
     - result
   * - release 1.2's tree as built
     - 3.270 (spare flops)
     - the reference
   * - the builder's roots as clkbuf_16 (``-root_buf``)
     - 3.452
     - slower: a buffer root adds a stage where the inverter pair had none
   * - the builder without inverters (``-no_inverters``)
     - 3.585
     - slower in every leaf
   * - spare spokes ending in a clkbuf_8 that drives the flops
     - 3.256
     - clock slew 0.85 ns at 18 spare flops, over the limit
   * - the same with a clkbuf_16
     - 3.246 (lane 1's even gate)
     - spares off the top; kept for A1 to A4 of runs/hold_buffers.rst, but
       its sign-off failed the 150 ps clock slew at tt on 33 spare flops
       (231 ps)
   * - the latest tap's leaves a size up while it leads the next by 50 ps
     - 3.343
     - slower: the root inverter then drove twice the load

On release 1.4's RTL the routed runs of runs/hold_buffers.rst reached
3.408 ns (A1, with the lane clones at the hub, which also put the trunk
1 ps over its 0.65 ns level budget), 3.364 ns (A2, the clones back among
their flops), 3.384 ns (A4), 3.400 ns (A9), 3.394 ns (A10) and 3.399 ns
(the release, A11). With the spares' own taps back to the builder's leaves
the spare spoke was the latest tap again (3.284 ns at the tree stage, A7).
Reaching 3.30 ns would need the balanced taps to end lower after routing,
for example by balancing to the routed arrivals, or a lighter hub and
shorter spokes (a second hub or sub-hubs nearer the north and east edges),
which changes the structure and was not tried.

Skew is at most 0.457 ns (clk_fast at ss, and over all sinks in shift
mode) against 0.341 ns in release 1.3, within the 0.6 ns limit, since the
link balancing orders the taps of direct links on purpose. The worst clock
slew is 0.520 ns at a delay cell's input; the worst at a register clock
pin is 0.136 ns at tt, after the post-route stage gave one tap a size up
(a clkbuf_2 that the balancing had chosen drove eight flops at 166 ps in
A9).

Clock power
-----------

The clock power rose with the spare flops' new taps: A9's sign-off gave
14.75 mW on the workload run, over the 14.5 mW goal, 0.6 mW of it in the
spokes to taps that serve a few spare flops each. Two changes followed,
each judged by the tree's power at tt with every clock edge counted
(report_power on the clock cells of the tree stage's database, placement
parasitics): the balancing's delay cells became clkbuf_1, which spend less
power per unit of delay than clkbuf_2 (A10: 18.20 to 17.21 mW, the delay
cells' share 1.25 to 0.91 mW), and spare flops join tap groups up to
800 um away rather than 400 um (A11: 17.21 to 15.49 mW). By the sign-off's
power table A10 still came to 14.508 mW. The release's figure is in
runs/release_1.4.rst.

Latest taps merged with their roots
-----------------------------------

With the corrected RTL's placement the latest tap, clock_mem_7, came 99 ps
after the next one at the tree stage, and the latest sink 3.457 ns after
the pin at ss once routed. The tree builder had given its net a single
root inverter 17 um from the tap, two stages in series at the spoke's end,
as on 61 taps in all. While the latest tap is of that kind, its root now
takes its place, and delay cells next to such a tap start with a clkbuf_4;
the link balancing leaves them alone, and the post-route stage aims at
3.3 ns. The trials, C1 to C4, and the layout of commit abf2065 (latest
sink 3.268 ns at ss in both modes) are in runs/layout_mends.rst.
