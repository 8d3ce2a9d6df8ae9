Integration notes
=================

Larache-RX is delivered as one hard block, ``larache_rx``, for each of the
SoC's four uplink carriers. Each instance needs clk_fast from the SoC clock
generator, the same div_sync pulse as its channelizer and FEC decoder
neighbours, pclk and the two resets. The views handed over are built by
``make handoff`` and listed below.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - layout
     - build/handoff/larache_rx.gds
     - the block's GDS, pins on met4 and met5 as in the LEF
   * - abstract
     - build/handoff/larache_rx.lef
     - outline, pins, obstructions
   * - timing
     - build/handoff/larache_rx_CORNER.lib
     - one Liberty view for each corner, each written in a run of its own
   * - netlist
     - build/handoff/larache_rx.v
     - the final netlist with scan
   * - parasitics
     - build/handoff/larache_rx_CORNER.spef
     - extracted from the final layout
   * - constraints
     - constraints/func.sdc, constraints/shift.sdc
     - one file for each mode
   * - clock latency
     - build/handoff/clock_latency.rpt
     - insertion delay for each domain and corner, read from the routed
       database

Clocks
------

clk_fast enters in the middle of the south edge and feeds one tree that
reaches every sink of the block, the divider gates and all SRAM clock pins
included. The block's insertion delay from the clk_fast pin is at most
3.5 ns at every corner, and the clock latency report gives the figure for
each domain. The top balances the block against its neighbours with these
figures.

clk_mem and clk_sym are made inside the block and are not ports. The sample
port and the symbol port are timed against clk_sym, which is the block's own
divide-by-4 of clk_fast. The neighbours must use the same divide-by-4 phase,
which all of them take from div_sync. After power-up div_sync must pulse
at least once while rst_n is low, sixteen or more clk_fast cycles after rst_n
falls and twelve or more before it rises, so the power-up reset lasts at
least 32 clk_fast cycles. It may pulse again at any time. A pulse in a
different phase realigns the block by lengthening its divided clocks and
sets the PHASE_SLIP status bit. In that case one candidate transfer of the
search can be lost, which PHASE_SLIP reports.

pclk is asynchronous to clk_fast. Every crossing between them goes through a
synchronizer or a handshake inside the block.

Resets
------

rst_n and presetn are independent and may be asserted at any time. rst_n
must stay low for at least 16 clk_fast periods and presetn for at least
3 pclk periods. The block's ports are closed while the logic behind them is
in reset (smp_ready and sym_valid low during rst_n, apb_pready low during
presetn).

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input delay
     - output delay
   * - smp_valid, smp_data, smp_ready
     - clk_sym
     - 16 ns
     - 16 ns
   * - sym_valid, sym_data, sym_first, sym_last, sym_ready
     - clk_sym
     - 20 ns
     - 20 ns
   * - apb_*
     - pclk
     - 9 ns
     - 9 ns
   * - div_sync
     - clk_fast
     - 5.0 ns
     -
   * - scan_in, scan_out (shift mode)
     - clk_fast at 40 ns
     - 16 ns
     - 16 ns

The budgets count from the mean clock arrival at the port registers. Minimum
delays are 0 ns. Each port is taken as driven by a sky130_fd_sc_hd__buf_4 and
loaded with 10 fF.

Power
-----

The block's VPWR and VGND pins are its met5 straps, which run the full width
of the block at a pitch and offset that the top continues. The top must
connect every strap. The block's own static drop at its workload is reported
in the sign-off figures, and the top's drop adds to it.

Test
----

In scan shift mode (scan_mode = 1, scan_en = 1) every flop shifts on
clk_fast at up to 25 MHz through eight chains from scan_in to scan_out. The
reset synchronizers are bypassed and every domain reset follows rst_n, which
must be held high while shifting. scan_mode must be 0 in operation, when
scan_out carries no meaning.
