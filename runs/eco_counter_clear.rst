Counter clear ECO
=================

Release 1.1 adds CLEAR_COUNTS to release 1.0 as a functional ECO on release
1.0's routed database (eco/counter_clear). The runs below were made in the
working checkout between commits 987afd2 and c860f75. Each stage ran from
the database of the stage before: the patch, the repair of the new nets,
incremental global and detailed routing, the slew repair on extracted
wires, fill, and the GDS. The whole ECO layout takes about two minutes.

The release 1.0 database that the ECO starts from was built by make from
the committed sources and has the sha256 that runs/release_1.0.rst records
(``8bd2202586c177e3``).

Cones copied
------------

The patched RTL was synthesized by the frozen design's script and
constraints. The listed registers (the six counters, 96 flops, and the
STATUS read data bit that carries CONFIG_BUSY) and the five added registers
had their fan-in cones copied from the new netlist, back to other
registers, ports, SRAMs and the nets that already reach a clock, reset,
data or enable pin of an unchanged register.

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - registers rewired at their data pin
     - 97
   * - registers added (scan twins: sdfrtp_2, two sdfrtp_1, sdfstp_1, sedfxtp_1)
     - 5
   * - gates copied
     - 402: nand2 135, o21ai 46, and2 40, nor2 37, o211ai 20, inv 15,
       or2 15, a21oi 13, nand2b 12, nor2b 12, fa 7, a21o 7, a22oi 6,
       nand3 5, and 28 of 21 other kinds
   * - nets created, and nets of the database joined at the boundary
     - 414 and 148
   * - gates of the old cones left without loads and removed
     - 301
   * - buffers for slew and capacitance on the new nets, hold buffers
     - 64 and 2
   * - antenna load cells and diodes from the antenna repair
     - 71 and 3
   * - cells added in all (the sign-off's cells_added)
     - 548

Every new cell was placed at the mean of its connections (on a net of the
database only its driver counts) and legalized with every other cell
locked. The 407 cells of the patch lie between x = 957 and 1,269 um and
y = 1,319 and 1,814 um, 340 of them in the 200 um square at x = 1,000 and
y = 1,600 um beside the register file and the scheduler, and legalization
moved them 7.1 um on average (25.8 um at most). The added flops took the
leaf net of the nearest register of their clock: cfg_clear a clk_mem leaf
12.5 um away, the four pclk flops leaves 3.2 to 9.4 um away. Each joined a
chain of its domain at the link where it adds the least wire (cfg_clear
into chain 5, the others into chain 6, 15 um more wire in all).

Repair touched only the new nets and cells and the nets that gained or lost
a pin (582 nets, 407 cells, every other held with dont-touch), so no start
cell was resized or moved. 169 nets of the database gained or lost a pin
and had their wires removed for routing.

What failed on the way
----------------------

.. list-table::
   :header-rows: 1

   * - try
     - failure
     - cause and fix
   * - dry run with release 1.0's own netlist
     - legalization failed (DPL-0036) at 96.4% utilization
     - decap cells are of class CORE and fill every free site. The patch
       stage takes them out with the fill, and routing puts both back, as
       the frozen flow does. The sign-off's frozen check ignores both (a
       trial layout with 50 decap cells removed showed no change)
   * - first patch
     - connecting a clock pin stopped (ODB-0373)
     - clock nets are dont-touch. The patch lifts the flag for the one
       connection
   * - first patch
     - the added flops' clocks went to the gate output at the root of the
       tree
     - a clock net is now taken at the leaf of a register that it clocks
   * - first layout, trial sign-off (parasitics, electrical)
     - 8 nets without parasitics, slew 4.38 ns at eco_cc_347/B, 291 fF on
       u_tracker.packet_done, which the counters' cones now also load
     - the added flops' names lacked the database's escaped bit selects,
       so the netlist and SPEF disagreed; the new nets had no slew and
       capacitance repair. Both added
   * - repair with a 20% slew margin
     - 6 pins over 0.75 ns at ss (worst 0.824 ns, an o21ai_0 driving 45 um
       to u_scheduler.pkt_count[11])
     - the placement estimate had 0.555 ns. The margin was widened to 40%
       (2 pins left, 0.790 ns), and a repair stage on extracted wires
       resizes each new driver above 0.6 ns: three (o211ai_1, nor2b_1 and
       buf_1) took the next size, and the electrical check passed
   * - hold repair after the slew repair
     - 10 func-mode hold misses from scan_in ports in the estimate
     - the shift scene was added before the constraints were read again.
       It now joins after, as in the frozen flow

Timing and clocks
-----------------

Sign-off slack before (release 1.0, commit 1716522) and after (the ECO
layout's sign-off, see below), in ns:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - func ss
     - +0.798
     - SETUP_FUNC_SS
     - +0.503
     - HOLD_FUNC_SS
   * - func ff
     - +3.535
     - SETUP_FUNC_FF
     - +0.131
     - HOLD_FUNC_FF
   * - shift ss
     - +14.038
     - SETUP_SHIFT_SS
     - +0.512
     - HOLD_SHIFT_SS
   * - shift ff
     - +17.075
     - SETUP_SHIFT_FF
     - +0.127
     - HOLD_SHIFT_FF

In the flow's own report at ss the clk_mem setup slack fell from +2.230 to
+0.965 ns: the new move counter's increment is a ripple chain from the
scheduler's search timer, which synthesis built so at a 20.3 ns period.

The clock check of the ECO layout passes in both modes at every corner
(build/clock_check, from ``make eco-checks``):

.. code-block:: text

   clock     from       sinks   min_ns  mean_ns   max_ns  skew_ns  latest
   clk_fast  clk_fast    5802    2.827    2.990    3.112    0.284  u_correlator.term_q[1][2]$_DFFE_PP_/CLK
   clk_mem   clk_fast    2982    2.697    3.023    3.125    0.427  u_tracker.previous_bin[1]$_DFFE_PP_/CLK
   clk_sym   clk_fast      44    2.873    2.920    3.024    0.150  u_sample_in.sample_toggle$_DFFE_PP0P_/CLK
   pclk      pclk         237    1.160    1.182    1.207    0.047  u_apb_regs.send_clear$_DFFE_PP_/CLK
     clk_mem      0.536 ns, limit 0.750 ns, at clock_mem_0_far_delay_1/A
   CLOCK CHECK PASS

Latest sinks 3.125 ns at ss, 1.732 ns at tt and 1.176 ns at ff (release
1.0: 3.124, 1.732, 1.175), skew at most 0.427 ns. pclk gained four sinks,
and its mean arrival moved by 9 ps and its latest by 24 ps.

The shift simulation passes through all eight chains of the ECO netlist
(chain 5 of 1,483 flops and chain 6 of 235), the chain check of the ECO
layout passes, the four-state check passes on the patched RTL, and the
equivalence checker proved the ECO netlist equal to the patched RTL
(EQUIVALENT, scan_en and scan_mode held at 0).

Frozen check
------------

The sign-off's frozen check compares the ECO layout with release 1.0's
routed DEF. Ports, pins, pin order, outline, placement, clock tree and the
met5 and via4 layers show no change. The 301 removed gates and the five
added flops (new sinks of the clock tree) are listed as exceptions in
signoff/larache_rx_counter_clear.toml, written by
eco/counter_clear/frozen_except.py from the ECO's reports.

.. code-block:: text

   FROZEN_FIGURES

nets_rerouted counts every net whose wires differ. The router also
rerouted neighbours of the changed nets, and the global router's antenna
repair moved 299 nets to other layers.

Sign-off
--------

SIGNOFF_SECTION
