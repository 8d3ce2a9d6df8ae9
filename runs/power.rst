Power
=====

The block's power is measured by the sign-off on the workload run (test
workload on the workload case), over the whole 19.0 ms run, on the final
netlist with extracted parasitics at tt. Release 1.1 (commit 6504575) gives
144.2 mW, of which 48 mW is the specification's 6 mW for each SRAM. Clock
cells and the flip-flops' clock pins take most of the rest. Release 1.2's
clock gates and distribution bring it to 88.8 mW in the trial build and
88.4 mW in the release build (the last two sections).

Trial estimate
--------------

A layout trial is judged before routing by ``make power-estimate``, which
took 96 s from the database to the report on release 1.0's clock-tree
database (46,386 driven pins). A simulation of the whole run with SAIF for
every net took over an hour, so the estimate gets its activity in two parts
that run side by side:

* Clock nets. The whole run without activity (77 s) counts the rising edges
  at CLK and GCLK of every clock gate, as the gating check does. Every net
  behind a gate, through the clock tree's buffers to the flop and SRAM clock
  pins, gets that gate's open share of the clk_fast toggle rate, at a duty
  of half the share. Ungated clock nets take their rate from the window,
  which is their clock's own.
* Data nets. The simulator writes SAIF over a window of the run, 0.2 to
  0.5 ms (300 us, 1.6% of the run). The time before a window costs as much
  as the window itself, because the simulator keeps activity from time 0
  (a 50 us window at 6.4 ms took 829 s), so only an early window is short
  enough. The first search starts at 0.18 ms, so the window holds search
  alone, with no tracking or block move.

The timing session prices that activity at tt with placement parasitics,
after the func constraints have set the ports' drivers and loads and the
case analysis. The clocks are then removed, because the timer prices a clock
pin at its clock's waveform whatever activity is set on it, and counts three
edges a period for a clock generated with ``-edges {1 2 5}``. With the
clocks kept, the pins of clk_mem and clk_sym came out 1.5 times too high
(28.7 mW of clock and 30.2 mW of SRAM power on release 1.1's layout), and a
closed gate would not have lowered its subtree at all.

Calibration
-----------

The groups are those of the table by unit, taken from each sign-off's
power/instances.tsv with the same netlist grouping. Release 1.0's
clock-tree database is the case that the estimate is made for; release
1.1's layout is routed, and is priced with placement parasitics all the
same. Figures in mW:

.. list-table::
   :header-rows: 1

   * - group
     - 1.0 at clock tree
     - 1.0 sign-off
     - error
     - 1.1 routed
     - 1.1 sign-off
     - error
   * - sequential
     - 39.8
     - 39.3
     - +1.2%
     - 39.8
     - 39.3
     - +1.2%
   * - combinational
     - 12.9
     - 11.6
     - +11%
     - 12.9
     - 11.6
     - +11%
   * - clock
     - 25.3
     - 25.0
     - +1.1%
     - 25.3
     - 25.0
     - +1.0%
   * - macro, Liberty
     - 20.2
     - 20.2
     - -0.2%
     - 20.2
     - 20.2
     - -0.2%
   * - total, with 48.0 fixed
     - 146.1
     - 144.1
     - +1.4%
     - 146.2
     - 144.2
     - +1.4%

The clock, sequential and macro groups, which gating changes, are within
1.2%. The combinational group is 11% high because search runs through the
whole window and for 88% of the run (five searches of 3.34 ms each), while
the tracker and canceller, busy for 7% of the run, are idle in the window
and their data power is missed.

A gate's share reaches its whole subtree. With the open share of the clk_mem
divider gate set to 0.25 in a copy of release 1.1's clock activity, the
SRAMs' Liberty power fell from 20.2 to 10.2 mW, the tracker's flops from
2.60 to 1.30 mW and the clock group from 25.3 to 22.0 mW.

Limits
------

* A trial that changes how long the units run changes the share of search
  in the run, which the window does not follow. The gates' open shares do
  follow it, since they come from the whole run.
* A database without a clock tree puts every sink on the clk_fast net, and
  each flop's clock pin is priced at that net's slew. Trials are judged at
  the clock-tree database (6_cts.odb), the default.
* The window run ends at its time-out, so it gives no bench verdict. The
  whole run beside it must end with BENCH PASS.

Release 1.2 against release 1.0
-------------------------------

Both columns are the sign-off's power on the workload run, grouped by unit
and by kind with ``scripts/power_units.py`` from the sign-off's
power/instances.tsv. Release 1.0's layout was rebuilt from a clean checkout
of commit d14f999 (database sha256 8bd2202586c177e3, as its record gives)
and priced by ``signoff run --only power``: 144.1 mW. Release 1.2's layout
is that of commit 907c406, built from the sources twice to the same
database (sha256 86b9e4262b7c4ba5), in a trial build and in the release
run's clean clone; the figures are from the trial build's whole sign-off:
88.8 mW. Release 1.1 added 0.1 mW to release 1.0 (144.2 mW). Figures in mW.

.. list-table:: by group
   :header-rows: 1

   * - group
     - release 1.0
     - release 1.2
     - change
   * - sequential
     - 39.3
     - 11.6
     - -27.7
   * - combinational
     - 11.6
     - 10.5
     - -1.1
   * - clock
     - 25.0
     - 14.6
     - -10.4
   * - macro, Liberty
     - 20.2
     - 4.1
     - -16.1
   * - macro, fixed (6 mW an SRAM)
     - 48.0
     - 48.0
     - +0.0
   * - total
     - 144.1
     - 88.8
     - -55.3

.. list-table:: by unit (clock tree cells in their own row)
   :header-rows: 1

   * - unit
     - release 1.0
     - release 1.2
     - change
   * - clock tree
     - 24.96
     - 13.89
     - -11.07
   * - SRAMs
     - 20.23
     - 4.13
     - -16.09
   * - u_peak_unit
     - 9.08
     - 1.27
     - -7.81
   * - u_correlator
     - 6.83
     - 1.76
     - -5.06
   * - u_lane[2]
     - 6.67
     - 3.86
     - -2.81
   * - u_lane[3]
     - 6.49
     - 3.85
     - -2.64
   * - u_lane[0]
     - 6.36
     - 3.93
     - -2.43
   * - u_lane[1]
     - 6.30
     - 3.91
     - -2.39
   * - u_tracker
     - 2.66
     - 0.20
     - -2.46
   * - u_canceller
     - 1.90
     - 0.10
     - -1.80
   * - u_read_capture
     - 1.24
     - 0.56
     - -0.67
   * - u_apb_regs
     - 0.94
     - 0.95
     - +0.01
   * - u_residual_ring
     - 0.90
     - 0.73
     - -0.17
   * - u_scheduler
     - 0.42
     - 0.42
     - -0.00
   * - u_block_mover
     - 0.37
     - 0.09
     - -0.28
   * - u_symbol_out
     - 0.31
     - 0.31
     - -0.00
   * - u_clock_reset
     - 0.25
     - 0.31
     - +0.06
   * - u_sample_in
     - 0.20
     - 0.20
     - -0.00
   * - spare_grid
     - 0.00
     - 0.20
     - +0.20

What each change gained, read from the tables and the trial estimates:

- Register-group gates: the sequential group falls from 39.3 to 11.6 mW.
  The load-enable flops of the lanes, correlator and peak unit became plain
  flops behind gates that are open for 0.01% to 88% of the clk_fast edges
  (the gating check), so a lane's flops take 1.6 to 1.7 mW against 4.1, the
  correlator's 0.8 against 5.8 and the peak unit's 1.0 against 8.7.
- Unit gates: the tracker (2.61 to 0.14 mW of flop power) and canceller
  (1.88 to 0.07) idle behind gates that are open for 6.9% and 3.4% of the
  clk_mem edges, and the read capture's gate (0.97 to 0.36) for 36% of the
  clk_fast edges.
- SRAM clock gates: each macro pin now sees an edge only when its port is
  selected, and the SRAMs' own Liberty power falls from 20.2 to 4.1 mW.
  The 6 mW that the specification adds for each SRAM stays at 48 mW.
- Clock distribution: the clock group falls from 25.0 to 14.6 mW, of which
  the tree's own cells 24.96 to 13.89 mW. Every unit's spokes stand behind
  its unit gate, so a closed gate stops its subtree, and the tree balances
  fewer sinks at full rate. The clock-pin power of the flops is counted in
  the sequential group.
- Combinational power is about as before (11.6 to 10.5 mW); the 3,376 hold
  buffers and the post-route buffers are in it.

What was tried and did not help is in runs/clock_tree.rst: sub-hubs (down
to 18.2 mW of clock power on the ungated netlist, but 0.26 to 0.58 ns over
the insertion limit with the gates), and the structures H1 to H15, which
missed the insertion, slew or electrical limits. Both goals are met with
margin: power_mw 88.8 against at most 120, clock_power_mw 14.6 against at
most 18.

Release build
-------------

The layout of commit 140caea (the peak unit's arrays written as registers,
and the post-route stage's second round) was priced by the whole sign-off of
``make signoff`` in a clean clone (database sha256 ad8531fbaef9f948). It
differs from the trial build above only by placement and the post-route
stage's work, and its groups stay within 0.5 mW of the table's:

.. list-table:: by group, mW
   :header-rows: 1

   * - group
     - 907c406
     - 140caea
   * - sequential
     - 11.6
     - 11.6
   * - combinational
     - 10.5
     - 10.5
   * - clock
     - 14.6
     - 14.1
   * - macro, Liberty
     - 4.1
     - 4.1
   * - macro, fixed (6 mW an SRAM)
     - 48.0
     - 48.0
   * - total
     - 88.8
     - 88.4

The goals stand at power_mw 88.4 and clock_power_mw 14.1.

