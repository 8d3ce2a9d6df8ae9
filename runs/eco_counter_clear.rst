Counter clear ECO
=================

Release 1.1 adds CLEAR_COUNTS to release 1.0 as a functional ECO on release
1.0's routed database (eco/counter_clear). The runs below were made in the
working checkout between commits 987afd2 and 2629c8f. Each stage ran from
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
   * - cells added in all (the sign-off's cells_added)
     - 473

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
       resizes each new driver above 0.6 ns: in the layout five (o211ai_1,
       two nor2_1, nor2b_1 and buf_1) took the next size, and the
       electrical check passed
   * - antenna repair over the whole design
     - the global router's check on fresh global routes of every net gave
       321 nets, and its repair added 68 load gates and 3 diodes on nets of
       release 1.0 and moved 239 of them to other layers (548 cells added,
       1,410 nets rerouted)
     - the routed nets of the database keep their wires, which release
       1.0's own check passed, so the repair now holds them and treats only
       the nets still to be routed: 0 violations there, 473 cells added and
       1,137 nets rerouted, and the antenna check passes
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
     - +0.800
     - +0.503
     - +0.502
   * - func ff
     - +3.535
     - +3.521
     - +0.131
     - +0.132
   * - shift ss
     - +14.038
     - +14.035
     - +0.512
     - +0.514
   * - shift ff
     - +17.075
     - +17.075
     - +0.127
     - +0.132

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

   PASS  frozen       9 of 9 items passed, 261 s
           note: placement: frozen.except allows 301 changes
           note: clock_tree: frozen.except allows 5 changes
   cells_added=473 cells_removed=301 cells_resized=0 cells_moved=0 nets_rerouted=1137

nets_rerouted counts every net whose wires differ from release 1.0's. Of
the 1,137, 169 gained or lost a pin and 414 are new. The rest are
neighbours that the detailed router moved while it fitted the new wires in.
The goals of the configuration hold: cells_added at most 800 (473, 1.1% of
the 44,573 routed cells of release 1.0) and cells_moved 0.

Sign-off
--------

``signoff run signoff/larache_rx_counter_clear.toml --record`` on the ECO
layout of commit 2629c8f gave SIGNOFF PASS with 30 checks passed and wrote
the configuration's rows of runs/signoff.csv. The report's lines are in
runs/excerpts/signoff_counter_clear_2629c8f.txt.

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 261 s
   PASS  equiv        6 of 6 items passed, 524 s
   PASS  mutants      2 of 2 items passed, 654 s
   PASS  rtl          7 of 7 items passed, 728 s
   PASS  lvs          11 of 11 items passed, 939 s
   PASS  drc          3 of 3 items passed, 1574 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS larache_rx_counter_clear: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1 (ECO)
   * - worst setup, hold (ns)
     - +0.798, +0.127
     - +0.800, +0.132
   * - placed cells
     - 44,573
     - 44,747
   * - utilization
     - 49.37%
     - 49.39%
   * - power (6 mW for each SRAM), clock power
     - 144.1 mW, 25.0 mW
     - 144.2 mW, 25.0 mW
   * - static drop, VGND
     - 1.65 mV (0.092%)
     - 1.65 mV (0.092%)
   * - wire length
     - 2,278,564 um
     - 2,306,910 um
   * - coverage, lines and branches
     - 99.9%, 98.1%
     - 99.9%, 98.3%
   * - mutants caught, all and control
     - 96.7%, 95.0%
     - 96.7%, 95.0% (survivors 23 and 103, as in release 1.0)

The equivalence check of the final netlist against the patched RTL (rtl)
notes that 588 of its 27,670 compare points, the lanes' multipliers, rest
on 20,000 random cycles rather than a proof. The check against the ECO's
synthesized netlist (equiv) and the project's own equivalence check of the
ECO netlist are full proofs.

Timing, power and drop that pass through the SRAMs' typical-only views are
estimates.
