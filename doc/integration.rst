Integration notes
=================

Larache-RX is delivered as one hard block, ``larache_rx``, for each of the
SoC's four uplink carriers. Each instance needs clk_fast from the SoC clock
generator, the same div_sync pulse as its channelizer and FEC decoder
neighbours, pclk and the two resets. Unless a figure names another run, the
layout figures below are those of the routed layout of release 1.0 (commit
1716522) and its sign-off run, and the section on release 1.1 gives what
the counter clear changed.

Release 1.1
-----------

Release 1.1 is release 1.0 with the counter clear (CTRL bit 1,
CLEAR_COUNTS, described in the interface document), made as a functional
ECO on release 1.0's routed database. For the top:

- Pins, pin order, outline, the met5 supply straps and via4 are those of
  release 1.0, unchanged as the sign-off's frozen check shows. The LEF's
  pins and outline are the same.
- Every start cell of release 1.0 keeps its place. The ECO added 473 cells
  (5 flops, 402 gates of the new cones and 66 buffers) and removed 301
  gates of the old counter cones, all north-west of the candidate table.
- Clock latency is that of release 1.0 within the latency report's
  figures: no clk_fast, clk_mem or clk_sym row moved by more than 5 ps.
  pclk has 237 sinks (233 before), at 1.183 / 1.207 ns mean / max at ss,
  0.638 / 0.652 at tt and 0.433 / 0.443 at ff, at most 24 ps later than in
  release 1.0.
- Timing: worst setup +0.800 ns (func, ss) and hold +0.132 ns (ff). Power
  144.2 mW and the static drop of 1.65 mV on VGND are as before.
- Chains 5 and 6 are one and four flops longer (1,483 and 235), 9,041 scan
  flops in all, and the test patterns must be generated again from the
  release 1.1 netlist.
- Every view (GDS, LEF, Liberty, SPEF, netlist, constraints and the latency
  report) is written from the ECO database by ``make handoff`` into
  build/handoff, with the same read-back checks. ``make handoff-1.0``
  still writes release 1.0's views into build/handoff_1.0.

The ECO's record is runs/eco_counter_clear.rst.

Spare cells
-----------

From release 1.2 the block holds 54 clusters of spare cells on a grid of
about 250 um (runs/spare_cells.rst lists their sites), so that a fault
found after hand-off can be mended by a change of the metal and via layers
alone, with the base layers and the top's floorplan untouched. They add 486
cells and 4,730 um2 and leave the outline, pins and straps as they are. The
54 spare flops are sinks of the clock tree (32 on clk_fast, 22 on clk_mem)
and are counted in the latency report's sink counts. They lie off the scan
chains, so the chain lengths and test patterns are those of the logic, and
they draw about 0.2 mW of clock power in operation (an estimate from the
per-flop figures).

Hand-off views
--------------

``make handoff`` writes every view of release 1.1 from the routed database
into build/handoff.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - layout
     - larache_rx.gds
     - the block's GDS, with pin shapes as in the LEF
   * - abstract
     - larache_rx.lef
     - outline of 3,057.62 x 1,841.44 um, pins, and obstructions on li1
       to met5
   * - netlist
     - larache_rx.v
     - the final netlist with scan
   * - timing
     - larache_rx_CORNER.lib
     - one Liberty view of func mode for each of ss_100C_1v60,
       tt_025C_1v80 and ff_n40C_1v95, each written in a session of its own
   * - parasitics
     - larache_rx_CORNER.spef
     - extracted from the routed layout, one file for each corner
   * - constraints
     - MODE_CORNER.sdc
     - one file for each of the modes func and shift at each corner, written
       from a timing session on the routed database with every port delay
       resolved against its reference pin, so that none needs a file from
       outside the hand-off
   * - clock latency
     - clock_latency.rpt
     - insertion delay for each corner, mode and domain, with each SRAM
       clock pin and divider gate, measured on the routed database

The constraints come in one file for each mode and corner because two of
their values follow the corner: the derate of the SRAM arcs and the
register whose clock arrival is nearest the mean, against which the port
delays are written.

Each view is read back before ``make handoff`` passes. Each SDC file is
read in a fresh session that has only the hand-off netlist and SPEF and
the Liberty views of the kit and the SRAMs. Written out again by the timer,
it must hold every command of the project's own constraints on the same
database, line for line: clocks and generated clocks, latencies and
uncertainties, port delays, driving cells and loads, case analysis, false
paths, multicycles and max delays, clock groups, derates (the SRAM derate
of the corner included) and design rules. The worst setup and hold slack
must also be the same. The latency report names the database and
the SPEF that it was measured on by their sha256 checksums, and every row is
checked again on the routed database in a fresh session.

The SRAMs have a typical Liberty view only, and the flow derates their arcs
by 1.9 late at ss and 0.65 early at ff. Every figure that passes through an
SRAM arc or its power is therefore an estimate: the Liberty views, the setup
and hold slack, the power and the static IR drop below. The clock latency
report rests on the standard cells and the extracted wires, with the SRAM
clock pins' input capacitance taken from the typical view.

Pins and power
--------------

Signal pins are on met2 on the north and south edges and on met3 on the
west and east edges. The block routes its own signals on met1 to met4 only.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
   * - west
     - met3
     - smp_valid, smp_data, smp_ready
   * - east
     - met3
     - sym_valid, sym_data, sym_first, sym_last, sym_ready
   * - north
     - met2
     - apb_*, pclk, presetn
   * - south
     - met2
     - clk_fast and div_sync near the middle, rst_n, scan_mode, scan_en,
       scan_in, scan_out

The supply pins VPWR and VGND are the block's horizontal met5 straps. Each
strap is 3.2 um wide and runs the full width of the block, from x = 0 to
x = 3,057.62 um. Straps of one net repeat every 54.4 um, and VPWR and VGND
alternate at 27.2 um. In the block's own coordinates the strap centre lines
are:

.. list-table::
   :header-rows: 1

   * - net
     - first centre line
     - pitch
     - last centre line
     - straps
   * - VPWR
     - y = 27.2 um
     - 54.4 um
     - y = 1,822.4 um
     - 34
   * - VGND
     - y = 54.4 um
     - 54.4 um
     - y = 1,795.2 um
     - 33

The top continues these straps at the same width, pitch and offset and
connects every one of them at the block's west and east edges. VGND also
has one short met5 strap at y = 18.7 um, from x = 59.92 to 1,524.32 um,
below the raw ring macros. It reaches neither edge and is joined to the
block's grid inside the block, so it needs no connection from the top. Below
met5 the block has met4 straps (1.6 um wide, 27.6 um pitch) and met1 rails,
which are not pins. These figures are set by the flow's power grid settings
and were checked against the routed DEF.

The static IR-drop limit of 3% of the supply applies to each rail from the
top's supply pads to every cell, and the drops of the top and the block add,
so the limit is shared between them. The sign-off run of commit 1716522
gives the block's own static drop on its workload run (tt_025C_1v80, func
mode), with the supplies taken as ideal at every met5 pin shape. Those
shapes are the whole straps, so the drop along the met5 straps themselves
falls in the top's share.

.. list-table::
   :header-rows: 1

   * - rail
     - block's drop
     - left to the top at the block's straps
   * - VPWR
     - 1.09 mV (0.060%)
     - 52.9 mV (2.94%)
   * - VGND
     - 1.65 mV (0.092%)
     - 52.4 mV (2.91%)

The same run gives 144.1 mW for the block, with each SRAM taken at 6 mW at
clk_mem in addition to what its typical Liberty view states. The SRAMs then
account for 68.2 mW of the total, 48.0 mW of it from the 6 mW figure. Both
the power and the drop are estimates.

Clocks
------

clk_fast enters in the middle of the south edge and feeds one tree that
reaches every sink of the block, the divider gates and all sixteen SRAM clock
pins included. clk_mem and clk_sym are made inside the block and are not
ports. pclk has its own tree from the north edge and is asynchronous to
clk_fast. Every crossing between pclk and the other clocks goes through a
synchronizer or a handshake inside the block.

The insertion delay from the clk_fast pin is at most 3.5 ns to every sink at
every corner. For the routed layout of commit 1716522 the latency report
gives:

.. list-table:: late rising arrival from the clock's pin, func mode (ns)
   :header-rows: 1

   * - clock
     - sinks
     - ss mean / max
     - tt mean / max
     - ff mean / max
   * - clk_fast
     - 5,802
     - 2.989 / 3.112
     - 1.670 / 1.732
     - 1.128 / 1.175
   * - clk_mem
     - 2,981
     - 3.019 / 3.124
     - 1.663 / 1.712
     - 1.117 / 1.147
   * - clk_sym
     - 44
     - 2.921 / 3.023
     - 1.590 / 1.644
     - 1.056 / 1.091
   * - pclk
     - 233
     - 1.173 / 1.183
     - 0.632 / 0.639
     - 0.429 / 0.434

In shift mode all 9,060 sinks are on clk_fast, at 2.999 ns mean and 3.124 ns
latest at ss. Both divider gates' clock pins are reached at 0.615 ns at ss. The Liberty views time every arc from the block's clock pins
through the block's own propagated tree, so their arcs already contain this
insertion delay. The top must not add the report's figures to them as clock
latency. The report is for the top's clock tree, which balances the
neighbours' sinks against the block's clk_fast pin as a sink that is already
this late.

The sample port and the symbol port are timed against clk_sym, the block's
own divide-by-4 of clk_fast. The neighbours must use the same divide-by-4
phase, which all of them take from div_sync. When div_sync is high at
clk_fast edge ``e``, clk_sym rises at edges ``e + 3 + 4m``. After power-up
div_sync must pulse at least once while rst_n is low, no earlier than 16
clk_fast periods after rst_n falls and at least 12 before it rises. It may
pulse again at any time, except that a pulse in a different phase must not
come within the first 16 clk_fast periods of rst_n. Outside reset, a pulse
in a different phase realigns the block by lengthening its divided clocks
and sets the PHASE_SLIP status bit. In that case one candidate transfer of
the search can be lost, which PHASE_SLIP reports.

Resets
------

rst_n and presetn are independent and may be asserted at any time.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - ports while asserted
   * - rst_n
     - 16 clk_fast periods (162.8 ns), and 28 clk_fast periods (284.8 ns)
       for the reset that carries the first div_sync pulse after power-up
     - smp_ready and sym_valid low from the second clk_sym edge after rst_n
       falls
   * - presetn
     - 3 pclk periods (60 ns)
     - apb_pready low and apb_prdata zero

The block samples rst_n in a two-flop clk_sym synchronizer, so 16 clk_fast
periods (four clk_sym periods) hold every domain in reset for at least three
clk_sym periods, whatever the phase at which rst_n falls. The reset that
carries the first div_sync pulse is longer because the pulse must come 16
clk_fast periods after its fall and 12 before its rise.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - interface
     - mode
     - clock
     - input delay
     - output delay
   * - smp_valid, smp_data, smp_ready
     - func
     - clk_sym
     - 16 ns
     - 16 ns
   * - sym_valid, sym_data, sym_first, sym_last, sym_ready
     - func
     - clk_sym
     - 20 ns
     - 20 ns
   * - apb_*
     - func
     - pclk
     - 9 ns
     - 9 ns
   * - div_sync
     - func
     - clk_fast
     - 5.0 ns
     -
   * - scan_in
     - func
     - clk_fast
     - 4.07 ns
     -
   * - scan_in, scan_out, and every functional data port
     - shift
     - clk_fast at 40 ns
     - 16 ns
     - 16 ns

The budgets count from the mean clock arrival at the port registers.
Minimum delays are 0 ns. Each port is taken as driven by a
sky130_fd_sc_hd__buf_4 and loaded with 10 fF. In func mode the chain heads
still see scan_in, so it keeps 40% of the clk_fast period, while scan_out
is not timed because the top does not read it outside test.

Test
----

Every flop of the block is on one of eight scan chains, except the eight
flops of the reset synchronizers, which scan_mode bypasses, and the spare
flops. Each chain lies
within one clock domain, so no lockup latch is needed. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``.

.. list-table::
   :header-rows: 1

   * - chain
     - domain
     - flops
   * - 0
     - clk_fast
     - 1,449
   * - 1 to 3
     - clk_fast
     - 1,450 each
   * - 4 and 5
     - clk_mem
     - 1,482 and 1,483 (1,482 each in release 1.0)
   * - 6
     - pclk
     - 235 (231 in release 1.0)
   * - 7
     - clk_sym
     - 42

These lengths are those of the scan stitching in the build of commit
1716522, 9,036 flops in all, with the five flops of the counter clear ECO
linked in for release 1.1 (9,041).

In shift mode every chain shifts on the clk_fast pin at up to 25 MHz
(40 ns). The divider gates are held open and the pclk domain is switched to
clk_fast, so pclk and div_sync take no part in the shift. While the chains
shift the tester must hold these inputs:

.. list-table::
   :header-rows: 1

   * - input
     - level
     - reason
   * - scan_mode
     - 1
     - opens the divider gates, moves the pclk domain to clk_fast and takes
       every domain reset straight from rst_n
   * - scan_en
     - 1
     - every scan flop takes its chain neighbour
   * - rst_n, presetn
     - 1
     - in scan_mode they reach the flops' asynchronous clears directly

In operation scan_mode and scan_en must both be held at 0, and scan_out
then carries no meaning.
