Power
=====

The block's power is measured by the sign-off on the workload run (test
workload on the workload case), over the whole 19.0 ms run, on the final
netlist with extracted parasitics at tt. Release 1.1 (commit 6504575) gives
144.2 mW, of which 48 mW is the specification's 6 mW for each SRAM. Clock
cells and the flip-flops' clock pins take most of the rest.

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
