Integration notes
=================

Larache-RX is delivered as one hard block, ``larache_rx``, for each of the
SoC's four uplink carriers. Each instance needs clk_fast from the SoC clock
generator, the same div_sync pulse as its channelizer and FEC decoder
neighbours, pclk and the two resets. Unless a figure names another run, the
layout figures below are those of the routed layout of commit 7b9f988, the
pilot score on release 1.4 (runs/pilot_score.rst).

Pilot check
-----------

The head adds one correction to release 1.4, which a driver or the decoder
can see. A strong burst no longer gives further packets from its own
sidelobes or data symbols: a packet at most 5/8 as strong as the packet
before it that went on unchecked must show pilots that follow the
tracker's loop, or it is dropped in its slot, sends no symbol and subtracts
no data replica. DUP_COUNT counts such drops with the scan's duplicates,
and PKT_COUNT counts only the packets sent. THRESHOLD bounds the search
alone, and the check follows the loop gain KP of LOOP_GAINS. A weak burst
on the residual of a much stronger shaped burst, or in strong noise after
a stronger packet, can be dropped although its data would decode
(specification, Tracking, Pilot check). Register map, ID and ports are
release 1.4's.

For the top:

- Outline, signal pins, met5 straps and SRAM places: unchanged.
- Latency: the latest sink is 3.285 ns at ss from the clk_fast pin
  (release 1.4: 3.266 ns), and the domains' means are 3.04 to 3.13 ns at
  ss (release 1.4: 3.02 to 3.03). pclk's tree reaches its sinks at 1.26 to
  1.27 ns at ss (release 1.4: 1.22 ns). The top's tree takes each corner's
  figures from the new latency report.
- Timing views, SPEF and constraints are written again from the new
  layout.
- Scan: chains 4 and 5 (clk_mem) hold 1,502 and 1,503 flops, 20 and 21
  more than in release 1.4, and every chain is stitched and ordered again
  from the new placement, so the test patterns must be generated again from
  the new hand-off netlist.
- Hold buffers: 600 (release 1.4: 415).

Release 1.4
-----------

Release 1.4 is a new implementation at release 1.3's outline, pins, supply
straps and SRAM places. The register map and the ID value (0x4c525832) are
release 1.3's, and so is the function, except for these corrections, which
a driver or the decoder can see:

- The search takes a burst at its first sample. Where two offsets read the
  same chips (a chip lasts two samples), release 1.3 often took the second,
  and then tracked the burst with half-size soft symbols, cancelled it
  poorly and sent further packets from what was left of it. A burst at the
  window boundary is now claimed by one window only, even when the rate
  hypotheses disagree. Packets, soft symbols and the candidate counters
  therefore differ from release 1.3's for the same samples.
- An APB read held through presetn returns the register's content when it
  is answered, the reset value, where release 1.3 returned the value from
  before presetn.
- A realigning div_sync pulse no longer loses a candidate or the end of a
  search.

For the top:

- Outline, signal pins and met5 supply straps: unchanged. The flow places
  every signal pin at release 1.0's shape from flow/pin_positions.tcl, so
  the LEF's pins are those of release 1.3, which the hand-off's LEF check
  reads back. The SRAMs stand where release 1.3 has them.
- Latency: the clock distribution keeps its structure, its taps are
  balanced again on the new placement, and the latest taps drive their
  leaves one stage sooner. The latest sink is 3.266 ns at ss from the
  clk_fast pin (release 1.3: 3.411 ns), 234 ps inside the 3.5 ns limit,
  and the domains' means are 3.03 ns (clk_fast), 3.02 (clk_mem) and 3.02
  (clk_sym) at ss (release 1.3: 3.25, 3.27 and 3.19). The top's tree
  takes the figures of each corner from the new latency report.
- Timing views: the Liberty views, SPEF and constraints are written again
  from release 1.4's layout, each corner in a session of its own. In shift
  mode the constraints leave scan_en free with the 16 ns scan budget, so
  the shift-mode views time scan_en to every SCE pin, and the functional
  paths at the shift clock.
- scan_en also drives the test enables of the 82 unit and group clock
  gates, through a buffer tree; see the scan section below for the test
  team's part.
- Scan: the eight chains keep release 1.3's ports and domains, with 289
  more flops in the clk_fast chains, and they are stitched again by
  location from the new placement, and within each chain the flops are
  reordered along the leaf clock nets after the clock tree, so the scan
  order differs from release 1.3's. The test patterns must be generated
  again from release 1.4's hand-off netlist, whose links from scan_in[i]
  to scan_out[i] give the new order.
- Hold buffers fell from 3,547 to 415 (runs/hold_buffers.rst).

Release 1.3
-----------

Release 1.3 is release 1.2 with a metal-only change: the base layers are
release 1.2's, and only mcon, met1 to met4 and their vias change
(runs/eco_slip_clear.rst). For the top:

- Function: a CTRL write with CLEAR_COUNTS also clears PHASE_SLIP, at the
  clk_fast edge after the clk_mem edge at which the receiver takes the
  clear, so software can acknowledge a realignment and watch for the next
  one while the receiver runs (the interface document, Counter clear). ID
  reads 0x4c525832 ("LRX2"); its last character is the block's revision,
  "1" in releases 1.0 to 1.2. Every other register, field and reset value
  is as in release 1.2.
- Masks: the hand-off's mask list (build/handoff/mask_list.rpt) names the
  layers that differ from release 1.2's GDS: mcon, met1, via, met2, via2,
  met3, via3 and met4. No base layer differs.
- Pins and outline: unchanged. The 144 signal pins of the LEF have release
  1.2's shapes, and the LEF's obstructions are the same in number.
- Timing views: the Liberty views and SPEF are written again from the
  ECO's layout. The latency report's 123 rows moved by at most 9 ps
  (u_raw_ram0's port 1 clock at ss, 3.207 to 3.216 ns), since the clock
  nets keep their wires but the new wires beside some of them add
  coupling. The latest sink at ss is 3.411 ns (release 1.2: 3.413).
- Scan: the chains, their lengths and the scan flops are release 1.2's.
  The test patterns must be generated again from release 1.3's netlist,
  since the read data and phase_slip cones changed.

Release 1.2
-----------

Release 1.2 is a new implementation of the block, built from the RTL with
the counter clear of release 1.1 and 98 clock gates, at release 1.1's
outline, pins and supply straps. For the top:

- Outline (3,057.62 x 1,841.44 um), signal pins and the met5 supply straps
  are those of release 1.0 and 1.1. Every signal pin has release 1.0's
  shape and place: the flow reads them from flow/pin_positions.tcl, which
  scripts/pin_positions.py wrote from release 1.0's routed DEF. The LEF's
  pins therefore match release 1.1's LEF, and the pin table below holds.
- The clock distribution is new (runs/clock_tree.rst). The insertion delay
  from the clk_fast pin is now 3.19 to 3.27 ns on average and at most
  3.413 ns at ss (release 1.1: 2.92 to 3.02 and 3.125), so the top's tree
  must take the block's clk_fast pin as a sink about 0.25 ns later than
  before. The latency report and the table in the clock section give every
  corner. pclk's tree is unchanged in kind, at 1.15 ns at ss (1.18 in
  release 1.1).
- Power on the workload run falls from 144.2 mW to about 88 mW, and the
  block's static IR drop with it (see below and runs/power.rst).
- Clock gates: every gate is a kit sdlclkp behind the clock_gate wrapper,
  and its test enable is scan_mode. While scan_mode is high every gate is
  open, in capture as well as in shift, so each domain captures on clk_fast
  through the same tree as before, and the tester's conditions for shift
  are unchanged. The enable logic of a gate whose flops have no load
  enable of their own is then not observed by the scan patterns, so its
  stuck-at faults are not covered (the scan section of the specification).
  In operation scan_mode must be held at 0 as before, since a high
  scan_mode opens every gate and moves the pclk domain to clk_fast.
- Spare cells: 54 clusters, described below, for metal-only ECOs.
- Scan: the chains are stitched again from the new placement: chains 0 to 3
  have 1,451 flops each, 4 and 5 have 1,482, chain 6 (pclk) 235 and chain 7
  (clk_sym) 42, 9,045 in all. The test patterns must be generated again from
  release 1.2's netlist.
- Views: ``make handoff`` writes every view of release 1.2 from its routed
  database into build/handoff, with the same read-back checks, and the
  constraints check now compares every command of the hand-off constraints
  with the project's own, exceptions and derates included.

Release 1.1 (commit 6504575) was release 1.0 with the counter clear as a
functional ECO, at release 1.0's placement; runs/eco_counter_clear.rst is
its record.

Spare cells
-----------

Release 1.2 holds 54 clusters of spare cells on a grid of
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

``make handoff`` writes every view of release 1.2 from the routed database
into build/handoff. In a checkout of commit 6504575 it writes release 1.1's
views, and ``make handoff-1.0`` there writes release 1.0's.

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
so the limit is shared between them. The sign-off of release 1.2's layout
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
     - 0.75 mV (0.04%)
     - 53.3 mV (2.96%)
   * - VGND
     - 0.76 mV (0.04%)
     - 53.2 mV (2.96%)

Release 1.1's drops were 1.09 mV (VPWR) and 1.65 mV (VGND). The same run
gives 88.4 mW for the block (release 1.1: 144.2 mW), with each SRAM taken
at 6 mW at clk_mem in addition to what its typical Liberty view states. The
SRAMs then account for 52.1 mW of the total, 48.0 mW of it from the 6 mW
figure. Both the power and the drop are estimates.

Clocks
------

clk_fast enters in the middle of the south edge and feeds one tree that
reaches every sink of the block, the divider gates and all sixteen SRAM clock
pins included. clk_mem and clk_sym are made inside the block and are not
ports. pclk has its own tree from the north edge and is asynchronous to
clk_fast. Every crossing between pclk and the other clocks goes through a
synchronizer or a handshake inside the block.

The insertion delay from the clk_fast pin is at most 3.5 ns to every sink at
every corner. For the routed layout of commit 7b9f988 the clock check gives:

.. list-table:: late rising arrival from the clock's pin, func mode (ns)
   :header-rows: 1

   * - clock
     - sinks
     - ss mean / max
     - tt mean / max
     - ff mean / max
   * - clk_fast
     - 6,128
     - 3.127 / 3.276
     - 1.728 / 1.816
     - 1.153 / 1.223
   * - clk_mem
     - 3,044
     - 3.085 / 3.285
     - 1.682 / 1.780
     - 1.119 / 1.197
   * - clk_sym
     - 44
     - 3.042 / 3.209
     - 1.647 / 1.736
     - 1.091 / 1.151
   * - pclk
     - 237
     - 1.264 / 1.272
     - 0.675 / 0.681
     - 0.444 / 0.448

The sink counts include the 54 spare flops (32 on clk_fast, 22 on clk_mem).
In shift mode all 9,453 sinks are on clk_fast, at 3.112 ns mean and
3.285 ns latest at ss. Both divider gates' clock pins are reached at
0.64 ns at ss. Release 1.4 gave 3.02 to 3.03 ns mean and 3.266 ns latest
at ss, release 1.3 3.19 to 3.27 ns and 3.411 ns. The Liberty views time every arc from the block's clock pins
through the block's own propagated tree, so their arcs already contain this
insertion delay. The top must not add the report's figures to them as
clock latency. The report is for the top's clock tree, which balances the
neighbours' sinks against the block's clk_fast pin as a sink that is
already this late.

The sample port and the symbol port are timed against clk_sym, the block's
own divide-by-4 of clk_fast. The neighbours must use the same divide-by-4
phase, which all of them take from div_sync. When div_sync is high at
clk_fast edge ``e``, clk_sym rises at edges ``e + 3 + 4m``. After power-up
div_sync must pulse at least once while rst_n is low, no earlier than 16
clk_fast periods after rst_n falls and at least 12 before it rises. It may
pulse again at any time, except that a pulse in a different phase must not
come within the first 16 clk_fast periods of rst_n. Outside reset, a pulse
in a different phase realigns the block by lengthening its divided clocks
and sets the PHASE_SLIP status bit.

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
   * - 0 to 2
     - clk_fast
     - 1,523 each
   * - 3
     - clk_fast
     - 1,524
   * - 4 and 5
     - clk_mem
     - 1,502 and 1,503
   * - 6
     - pclk
     - 235
   * - 7
     - clk_sym
     - 42

These lengths are those of the hand-off netlist of commit 7b9f988, 9,375
flops in all (release 1.4: 9,334, with 1,482 in each of chains 4 and 5;
release 1.2 and 1.3: 9,045, with 1,451 in each of chains 0 to 3; release
1.1: 9,041, in chains of 1,449 to 1,483 flops).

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
     - every scan flop takes its chain neighbour, and the unit and group
       clock gates pass every shift edge
   * - rst_n, presetn
     - 1
     - in scan_mode they reach the flops' asynchronous clears directly

In operation scan_mode and scan_en must both be held at 0, and scan_out
then carries no meaning.

From release 1.4, scan_en is also the test enable of the unit and group
clock gates (82 gates, clones included). For the capture pulse the tester
drives scan_en low with scan_mode still high. Each of those gates then
passes the capture edge only if its own enable, computed from the loaded
state, is high, so the pattern generator must model the gates (sdlclkp:
GCLK follows CLK while GATE or SCE was high when CLK was low) rather than
treat every flop as clocked. The enable logic is observed in this way. The
divider gates, the pclk mux and the 16 SRAM gates stay on scan_mode: the
SRAMs are clocked at every edge in shift and capture, and their gates'
enables are not observed by scan. scan_en is timed in shift mode with the
16 ns scan budget against the shift clock, like scan_in, at every corner,
so its edges must meet that budget at the pin for the capture edge and the
first shift edge after it. Inside the block it drives about 9,400 pins
through a buffer tree of three levels.
