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
