First synthesis and placement
=============================

The first full-size netlist (commit a6c0719, LANES = 4) came to 35,103
cells and 8,269 registers in synthesis. Its estimate under ideal clocks,
before any repair, was -6.48 ns on clk_fast, all of it on nets that later
buffering splits (a nor2_1 driving 41 loads took 6.1 ns of the worst path).

Placed on the designed floorplan, with repair of slew and capacitance but
without scan flops or a clock tree, the worst paths were a dechirp lane's
complex multiplier and the canceller's oscillator replay:

.. code-block:: text

   gen_lane[3].u_lane.rotate_twiddle_re[5] -> gen_lane[3].u_lane.product_im[15]
       9.329 arrival, 9.269 required, -0.060 slack (edfxtp, two fa_2 levels)
   u_canceller.acc[0] -> u_canceller.acc[30]
       18.398 arrival, 32-bit ripple adder, +0.769 slack on clk_mem

The multiplier was given its own pipeline stage, with two clk_fast cycles
more of lane latency inside the 160 cycles an offset, and the oscillator
replay was split into two 16-bit halves with a registered carry, the upper
half one sample behind. The unit benches and the reference model showed
every output unchanged. Synthesis was then set to aim 5% later than the
layout's timing, because it spends any slack on area and left no room for
the scan flops and the clock tree.

.. list-table:: placed timing at ss_100C_1v60, 5% OCV, placement parasitics, ideal clocks
   :header-rows: 1

   * - run
     - synthesis cells
     - clk_fast WNS (ns)
     - clk_mem WNS (ns)
     - clk_sym WNS (ns)
     - pclk WNS (ns)
   * - first netlist
     - 35,103
     - -0.060 (TNS -0.070)
     - +0.769
     - +7.903
     - +5.539
   * - multiplier and replay pipelined
     - 35,331
     - +0.058
     - +1.088
     - +8.488
     - +4.835
   * - synthesis aiming 5% later
     - 35,788
     - +0.388
     - +1.383
     - +7.606
     - +4.874

Size and LANES
--------------

With four lanes the placed design holds 38,289 logic cells (buffers
included, without taps, end caps, fill or decap), against the planned
38,000. Three lanes would remove about 4,100 cells and need three sweeps,
which with the lanes' final 256 cycles end 246,752 clk_mem cycles after the
move starts, of the 262,144 in an advance. Five would add as many cells.
LANES stays at 4. Utilization after placement is 47.8% against the starting
46.0%.

Not yet in these runs: scan flops, the clock tree and routing.
