Scan insertion
==============

Every flop except the reset synchronizers was swapped for its scan
equivalent after the floorplan, and eight chains were stitched by location
after the first global placement. The chains follow the clock domains,
which the stitching script finds by tracing each flop's clock back through
the divider gates and the pclk mux.

.. code-block:: text

   domain      flops  chains shortest longest imbalance
   clk_fast     5799       4    1449    1450      0.1%
   clk_mem      2964       2    1482    1482      0.0%
   pclk          231       1     231     231      0.0%
   clk_sym        42       1      42      42      0.0%

Each domain gets one chain, and the remaining four go to the domain whose
chains are then longest, because a strict share by flop count would leave
pclk and clk_sym without a chain. The enable flops became sedfxtp, whose
setup at ss is about 1.0 ns against 0.6 ns for edfxtp, and clk_fast then
missed by 0.349 ns on the segment correlator's accumulator:

.. code-block:: text

   u_correlator.sum_add_q[0] -> u_correlator.done_q[194]
       9.220 arrival, 8.871 required (0.997 setup of sedfxtp_1), -0.349 slack

A mux in front of a plain scan flop was tried for every enable flop on an
earlier netlist. It gave -0.764 ns worst and -25.2 ns total over 107 paths,
against -10.3 ns over 50 with sedfxtp, and about 6,400 more cells, so the
scan enable flops stayed. Setup repair after global placement, with the
OCV derates loaded, cleared every violation.

.. list-table::
   :header-rows: 1

   * - run
     - clk_fast WNS (ns)
     - clk_mem WNS (ns)
     - clk_sym WNS (ns)
     - pclk WNS (ns)
   * - before scan (672977e)
     - +0.388
     - +1.383
     - +7.606
     - +4.874
   * - scan, no setup repair (e918cc4 without its repair step)
     - -0.349
     - +1.212
     - +3.706
     - +3.979
   * - scan and setup repair (003abcd)
     - +0.869
     - +2.590
     - +3.177
     - +4.112

The shift simulation of the placed netlist passes on all eight chains and
fails, as it should, on a netlist with one link of chain 5 tied low. Hold
on the direct Q-to-SCD links is not checked until the clock tree exists.

Reorder after the clock tree (release 1.4)
------------------------------------------

From release 1.4 the location stitch above is followed, after the clock
tree is built and balanced and before its hold repair, by a reorder of
each chain's own flops along their leaf clock nets (flow/scan_reorder.tcl),
so that consecutive flops share a leaf net wherever they can and the links
across leaf nets run from later to earlier clock arrival. The placed
layout keeps the stitched order, which CI's floorplan check traces, and
the new order goes to reports/scan_chains_final.json, which the shift
simulation of the final netlist uses. In the release's layout:

.. code-block:: text

   links on one leaf net: 4320 before, 8228 after
   links to a later leaf net: 2363 before, 370 after, 0 of them over the window
   wire from scan_in through the flops to scan_out: 204386 um before, 216340 um after
   tails that the tail rule took from another leaf net: none
   flops taking D straight from another domain: 102, none at a chain's end

The window is 10 ps: leaf nets whose arrivals lie within it of the latest
one left count as equal, and the nearest is taken. The effect on the hold
buffers is in runs/hold_buffers.rst.
