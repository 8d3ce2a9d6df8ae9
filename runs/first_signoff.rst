First routed layout and whole sign-off
======================================

The clock tree, routing and finishing stages took the placed design to a
GDS in about two and a half minutes. The first whole sign-off of that
layout (commit ea18004)
failed on four checks:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail unread_input: 10 unread inputs not listed: apb_paddr[0], apb_paddr[1], apb_pwdata[20] ...
   FAIL  crossings    6 of 7 items passed
           fail unlisted/func: u_apb_regs.read_data[24] (pclk) to scan_out[6] (clk_fast)
   FAIL  drc          3 of 4 items passed
           fail rule/npc.2: 16 of 'npc.2 : min. npc spacing ...' at (1616.98, 387.47) ...
   FAIL  record       runs/signoff.csv missing

The unread inputs are the APB address bits 1:0 and the write-data bits
that no register field takes, and the crossing is the pclk chain's last
flop into scan_out, which the top ignores outside shift. Both were listed
with their reasons. Every npc.2 marker lay at the edge of an and2_0 cell,
beside a decap or another logic cell, so and2_0 was barred in synthesis
and in the flow.

Without and2_0 the tree builder, on its default clustering, balanced
every sink near 4.2 ns at ss, over the 3.5 ns insertion limit, and the
clock check failed:

.. code-block:: text

   FAULT insertion 4.358 ns over 3.500 ns at u_tracker.valid_flags[0][31]/CLK (clk_mem)

Sink clusters of at most 20 sinks within 60 um (four tries at the tree
step, read from the tree report: default 4.24 ns, explicit clustering
flag 4.24 ns, clkbuf_16 root and clkbuf_8/16 tree 4.10 ns, small clusters
3.26 ns) brought the tree back under the limit. The second whole sign-off
ran on that layout (commit 4f682e3).

.. list-table:: routed layout, extracted parasitics, one session per mode and corner
   :header-rows: 1

   * - figure
     - first layout (ea18004)
     - second layout (4f682e3)
   * - setup WNS at ss, clk_fast / clk_mem / clk_sym / pclk (ns)
     - +0.846 / +1.305 / +2.543 / +0.976
     - +0.823 / +1.771 / +2.274 / +0.781
   * - hold WNS at ff, func (ns)
     - +0.152
     - +0.132
   * - hold WNS at ff, shift (ns)
     - +0.147
     - +0.132
   * - latest sink at ss, func (ns)
     - 3.378 (bank3 clk0)
     - 3.460 (clk_sym synchronizer)
   * - skew at ss, clk_fast / clk_mem / clk_sym (ns)
     - 0.173 / 0.356 / 0.085
     - 0.210 / 0.414 / 0.261
   * - worst clock-tree slew at ss (ns)
     - 0.308
     - 0.494
   * - global-route overflow (tracks over the adjusted capacity)
     - 17 edges, none short of tracks
     - 70 edges, none short of tracks
   * - router violations
     - 0
     - 0
   * - utilization, start / final
     - 46.0% / 49.4%
     - 46.0% / 48.4%

The latest sink lies 40 ps inside the insertion limit at ss, which leaves
no room for a later change of the tree. The divider gates do not sit at one
tree level: at ss the clk_mem gate's clock pin is reached at 0.59 ns and
the clk_sym gate's at 1.78 ns, because the tree builder delays the short
clk_sym branch to balance it.

The second whole sign-off, on the layout of 4f682e3, passed every check
(the full list is in runs/excerpts/signoff_4f682e3.txt):

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS larache_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its main figures are in runs/signoff.csv, written by that run. Setup
slack is +0.645 ns (func, ss), hold slack +0.125 ns (ff), clock latency
3.26 ns and skew 0.36 ns by the sign-off's own measure, power 135.6 mW
with 6 mW for each SRAM, and static drop 0.06% (1.1 mV). The drop is
small because the sign-off feeds each supply over all of its met5 pin
shapes as ideal sources; the top's own drop comes on top of it. Timing and
power that rest on the SRAMs' typical-only views are estimates.

This run used the build in the working checkout, made by the same make
targets stage by stage. ``make signoff`` was then run from a clean
checkout of commit 4882c6d, which holds the same design: it rebuilt the
block in 29 minutes on 8 cores, passed the shift simulation of all eight
chains, the four-state check, the clock check at every corner and mode and
its failing case, and gave SIGNOFF PASS with the record check comparing
its figures with runs/signoff.csv (runs/excerpts/make_signoff_4882c6d.txt).
