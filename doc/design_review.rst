Design review
=============

The plan was reviewed twice by reading it against the requirements, and each later change once more. Each row
gives the failing case that was shown, its severity, the fix now in the
specification and the test or run that covers it. No requirement was eased.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - The search reads a residual row on port 1 in the cycle in which the
       canceller writes it on port 0, which the macros leave undefined, and
       the search result depended on the tracker's progress.
     - serious
     - The residual ring delays such a write by one cycle. Slots have a
       fixed length, so the order of reads and writes on every row follows
       from the move time and the model reproduces it.
     - RTL assertion on the two ports; bench run ``case`` (case collision)
   * - DR-02
     - A burst one sample after a stronger one in another bin is not a
       local maximum and was dropped as its duplicate.
     - serious
     - The peak unit also keeps bins over threshold at least two bins from
       the best, and a duplicate must lie within two samples and one bin.
     - bench run ``case`` (case near_pair)
   * - DR-03
     - A burst at offset 2,047 of one window and 1,024 of the next was
       found twice, and one at 2,047.5 in neither.
     - serious
     - Offsets 1,023 and 2,048 are computed as neighbours only, with a
       strict comparison before and a non-strict one after.
     - bench run ``case`` (case window_edges)
   * - DR-04
     - With sym_ready low the tracker stalled the loop and then the sample
       port.
     - serious
     - A slot starts only when a symbol buffer is free, and candidates left
       at the next move are dropped and counted.
     - bench run ``backpressure``
   * - DR-05
     - After a reset of one side alone the configuration depended on the
       number of earlier writes.
     - serious
     - Four-phase handshakes, a reload requested by the core after rst_n
       and a push from the register file after presetn.
     - bench run ``resets``
   * - DR-06
     - After rst_n the dividers waited for a div_sync pulse that could be
       lost in the reset synchronizer.
     - serious
     - The phase counter has no reset and keeps its phase through rst_n.
     - bench run ``resets`` (rst_n without div_sync)
   * - DR-07
     - In shift mode the reset synchronizers drove the domain resets from
       chain data.
     - serious
     - With scan_mode = 1 every domain reset comes from the rst_n pin and
       the synchronizers are off the chains.
     - scan shift simulation (after scan insertion)
   * - DR-08
     - A flop divider could not meet 0.6 ns skew and 3.5 ns insertion at
       once.
     - serious
     - clk_mem and clk_sym are clock gates on clk_fast enabled by a phase
       counter, so the three domains form one tree.
     - clock measurement script at every corner and mode (after the tree)
   * - DR-09
     - The residual row of four macros did not fit the width derived from
       46% and 1.6:1.
     - serious
     - The width is set by the row and the height by the 46% area.
     - floorplan check in CI
   * - DR-10
     - A disagreeing div_sync pulse was ignored, leaving clk_sym one
       clk_fast period off the neighbours.
     - minor
     - Realign by lengthening the divided clocks and set PHASE_SLIP.
     - bench run ``phase``
   * - DR-11
     - rst_n dropped the port flags at any point of the neighbours' clk_sym
       cycle.
     - minor
     - rst_n is synchronized in clk_sym on both edges.
     - bench run ``resets``
   * - DR-12
     - A packet cut by rst_n had no end mark.
     - minor
     - sym_first marks each packet's first symbol.
     - bench run ``resets``
   * - DR-13
     - Ring addresses could wrap at the window's ends.
     - minor
     - A candidate starts at window offset 1,023 at most when it is
       tracked, so a packet ends at 4,094 at the latest. Assertions check
       that no tracker or canceller access leaves the window.
     - RTL assertion; bench run ``case`` (case window_edges)
   * - DR-14
     - search_cycles left out the move's own delay.
     - minor
     - The figure counts from the raw block's completion.
     - bench run ``workload``
   * - DR-15
     - The SRAM address and mask slew limit of 0.04 ns cannot be met.
     - minor
     - Strong drivers near the pins, a run-time view without the limit, and
       the pins listed as macro pins held to the SDC's limit.
     - signoff electrical check
   * - DR-16
     - A 10% derate understates the typical-only SRAM views.
     - minor
     - The SRAM arcs are derated by 1.9 late at ss and 0.65 early at ff.
     - signoff slack check in both modes
   * - DR-17
     - The planned cell count was undefined.
     - minor
     - The count is placed logic cells with buffers and clock cells,
       without taps, end caps, fill or decap.
     - run record of the LANES choice

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - Every burst gave one candidate per rate hypothesis, because the
       preamble's curvature is far too small to tell the hypotheses apart,
       so 32 bursts filled a bank of 128 and the rest were lost.
     - serious
     - Local maxima are merged across hypotheses at each offset, so a burst
       gives one candidate per sweep (80 entries for 40 bursts), and the
       tracker's duplicate rule removes the second. A candidate that finds
       its bank full is counted in CAND_LOST.
     - bench runs ``workload`` and ``overload``
   * - R2-2
     - Transform leakage of a strong burst half a bin off centre passed the
       threshold two bins away and took a slot of its own.
     - serious
     - After each packet the tracker also drops candidates within two
       samples of it, in any bin, at no more than half its magnitude.
     - bench run ``case`` (case leakage)
   * - R2-3
     - rst_n cleared the clk_mem logic while the clk_sym port registers,
       behind their synchronizer, still accepted samples, and cleared flops
       fed running ones.
     - serious
     - The synchronized reset clears the ports first and reaches clk_mem and
       clk_fast one register later, and each port opens only when its
       clk_mem logic is ready. The minimum length of rst_n is 16 clk_fast
       periods.
     - bench run ``resets``
   * - R2-4
     - A first div_sync pulse after rst_n had ended left the ports open on
       the wrong clk_sym phase.
     - serious
     - The interface requires the first pulse while rst_n is low, twelve or
       more clk_fast cycles before its release.
     - every bench run powers up by the rule, the four-state simulation
       gives the pulse at its shortest spacing, and bench run ``phase``
       checks realignment
   * - R2-5
     - A move did not wait for the search, so a source catching up after a
       pause moved the window in mid-search.
     - serious
     - A move waits until the previous search has written its last
       candidate, and smp_ready holds the source back meanwhile.
     - bench run ``backpressure`` (bursts of samples)
   * - R2-6
     - A burst between offsets 2,047 and 2,048 could be claimed by neither
       or both windows when the canceller changed the samples between the
       two searches.
     - serious
     - The search keeps the comparison of offsets 2,048 and 2,047 for each
       hypothesis and bin and uses it in place of the next search's
       comparison of 1,024 and 1,023.
     - bench run ``case`` (case window_edges)

Counter clear review
--------------------

Before the RTL of release 1.1 was written, the counter clear's text in the
interface and the specification and the patch plan were worked through by
concrete cases, edge by edge, against the configuration transfer, the
snapshot handshake and both resets.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CC-01
     - The plan left the five new flops out of the scan chains. In test
       mode cfg_clear would take pattern data and the unknown send_clear and
       feed all 96 counter flops, so the counters' capture would be unknown
       to pattern generation, and the rule that every flop outside the
       reset synchronizers is scanned would break.
     - serious
     - Each new flop is swapped for its scan twin and linked into a chain of
       its own domain (cfg_clear into a clk_mem chain, the four pclk flops
       into the pclk chain). Test patterns are generated again from the
       release 1.1 netlist.
     - the shift simulation through every chain of the ECO netlist and the
       chain check of the ECO layout
   * - CC-02
     - The plan's clear wait started only from idle. With a second clear
       written while the first was in transfer, CONFIG_BUSY could fall on
       a snapshot taken between the two clears.
     - moderate
     - A transfer that carries a clear restarts the wait at its first step
       from any step.
     - bench run ``apb`` (a clear written during a transfer, two clears
       during one transfer, each read right after CONFIG_BUSY falls)
   * - CC-03
     - The counters' assertion that no counter wraps fires at every clear,
       and the plan's wording left MOVE_COUNT and CAND_DROPPED uncleared in
       a clear cycle without a move.
     - minor
     - The assertion leaves out the clear cycle, and all six counters take
       ``sat(clear ? inc : count + inc)`` with ``inc`` zero without an
       event.
     - ``make eco-counter-proof`` (all six counters from any state); bench
       runs ``apb`` (clears without a move) and ``overload`` (a clear swept
       across a move)
   * - CC-04
     - After presetn, CONFIG_BUSY fell once the reset values had been
       taken, before any snapshot had arrived, so counters read 0 although
       the receiver had counted since the clear.
     - minor
     - presetn sets the clear wait to its second step, so CONFIG_BUSY also
       waits for a snapshot requested after the release.
     - bench run ``apb`` (a write given up during presetn, then the first
       counter read after CONFIG_BUSY falls)
   * - CC-05
     - The interface said that a clear written during presetn is never
       taken. A write that the master holds through the release is answered
       and taken.
     - minor
     - The row now gives both outcomes.
     - bench run ``apb`` (a CTRL write of 0x3 given up during presetn and
       one held through its release)
   * - CC-06
     - The unit interface table, the reset table, the integration notes and
       the shared-resources table had no entry for the clear, the clear
       state or rst_n during a clear's transfer.
     - minor
     - Entries added.
     - reading

Clock gate review
-----------------

Before the RTL of release 1.2 was written, the clock gate plan and the
draft gate table of the specification were worked through by concrete
cases, edge by edge, against the RTL of release 1.1. Each proposed enable
was compared with every condition under which the RTL writes a register
of its sinks. Edges are clk_fast edges, and ``k`` is a clk_mem edge.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CG-01
     - Three enables are not registered state of their gate's own domain.
       u_cg_capture takes ``read_valid`` and u_cg_peak ``search_start``,
       both clk_mem registers, and u_cgm_write takes the clk_fast flags
       ``xfer_write``, ``xfer_lost`` and ``xfer_done``. No register of the
       read capture knows of a read before the capture edge ``k + 1``, so
       the enable cannot simply be retimed there.
     - moderate
     - The read capture gets a clk_fast flop ``read_pending``, loaded at
       every edge with ``mem_phase & p1_read`` (the port-1 chip select
       that the residual ring exports). It is high exactly in the cycle
       after each clk_mem edge that reads port 1, so it replaces
       ``read_valid & ~phase[0]`` as the capture condition, as
       u_cg_capture's enable and as the D of row_valid. After a left-out
       clk_mem pulse it still captures at the edge after the read, one
       edge earlier than the phase decode. The peak unit's ``start`` stays
       on the ungated clk_fast, and u_cg_peak's enable takes ``start`` in
       place of ``search_start``. u_cgm_write is dropped and the write
       stage stays on clk_mem, because it saves 0.08 mW, less than the
       clk_fast spoke that it would need.
     - bench runs ``workload`` and ``phase`` (a slip in mid-search, where
       the capture edge moves); the capture assertions restated on
       ``read_pending`` (``read_pending |-> !mem_phase`` and the data
       hold); the gating check
   * - CG-02
     - A group gate takes the place of one tap, and a tap drives at most
       200 sinks within 400 um. u_peak_unit.u_cg_history has 1,165 sinks,
       u_correlator.u_cg_segment 429, u_correlator.u_cg_done 390 and
       u_tracker.u_cgm_flags 280. The read capture's 155 flops sit along
       all four residual macros, 2,957 um of row, and
       u_residual_ring.u_cgm_slip feeds the write data of all four banks.
       One gate cannot hold these sinks within 0.75 ns of clock slew, and
       a buffer tree below it adds a level that only those sinks carry.
     - moderate
     - A group gate whose sinks exceed one tap's group is built as clones
       with the same enable, one for each group of at most 200 sinks
       within 400 um, named ``_0``, ``_1`` and so on (at least 6 for
       history, 3 for segment, 2 for done and 2 for the flags). u_cgm_slip
       gets one clone for each bank if the first placement puts its sinks
       beside the banks. u_cg_capture sits at the hub in place of the root
       buffer of the read capture's spokes, where it serves as the read
       capture's unit gate.
     - the clock check at the first trial clock tree (clock slew at every
       tree pin, each gate's insertion delay, skew) and on the routed
       layout
   * - CG-03
     - The plan defines clk_mem on every u_cgm gate by a name pattern but
       not in which command. A second ``create_generated_clock -name
       clk_mem`` replaces the first, so the divider's clk_mem would lose
       its definition, its sinks would be timed and chained as clk_fast,
       and the scan domain walk would put clk_mem flops on clk_fast
       chains.
     - minor
     - One command defines clk_mem on u_gate_mem's GCLK and on every
       ``*u_cgm_*`` GCLK together, and the constraints check counts the
       pins that it matches against the gate table.
     - the constraints check; the scan domain report (flops behind
       u_cgm gates counted in clk_mem)
   * - CG-04
     - With scan_mode as the test enable every gate is open in capture as
       well as in shift, so the enable logic of the plain-flop groups
       drives no observed flop. A stuck-at fault in an enable cone escapes
       the patterns. In release 1.1 the same logic reached the flops'
       load-enable muxes and was observed.
     - minor
     - Closed in release 1.4. Every unit and group gate whose sinks are
       flops, clones included, takes scan_en as its test enable, so in
       capture (scan_mode 1, scan_en 0) it follows its enable. The divider
       gates, the pclk mux and the 16 SRAM gates stay on scan_mode, and the
       scan section of the specification lists the SRAM gates' enables as
       unobserved (AR-02). Until release 1.3 the escape stood as stated in
       the scan section and the integration notes.
     - the capture check on the final netlist (``make capture-check``),
       which names a telling pattern and flop for every gate on scan_en,
       and its failing case with those gates on scan_mode
   * - CG-05
     - The canceller row moves every always block behind u_cgm_canceller,
       and only the level checks are named as staying on clk_mem.
       check_enable, since_read and the level counters share one block
       with no clear owner, and the read capture's two assertions name
       ``capture``, which CG-01 removes.
     - minor
     - The canceller's check block (check_enable, since_read,
       average_level, snapshot_level and the assertions) and the
       tracker's check_enable and assertion block stay on the ungated
       clk_mem. The read capture's assertions are restated on
       ``read_pending``.
     - every bench run, with the assertions active
   * - CG-06
     - The spokes that feed group gates stay ungated, so for the lanes,
       the correlator and the peak unit only the leaf nets stop when the
       unit is idle. The leaf u_cgm gates of the tracker flags, mover and
       residual ring are fed by clk_fast spokes, which toggle twice as
       often as the clk_mem spokes that fed those flops. The plan's tree
       gain of up to 8 mW counts neither.
     - minor
     - The clock power estimate counts only the leaf nets and taps under
       group gates as gated and charges each leaf u_cgm gate its clk_fast
       spoke. The specification states which spokes stay ungated and why.
     - the clock power at the first trial clock tree; the gating check's
       power by unit

The cases below were worked through and found safe.

* A unit woken in the cycle that it must take data: every enable holds the
  signal that is high in the cycle before the unit's first load
  (``seg_valid``, ``row_valid``, ``bin_valid[0]``, ``start``, ``slot_start``,
  ``track_start``, ``cand_write``, ``read_pending``), and the gate's latch
  takes it in the low phase before that edge.
* The tracker's state written while no slot runs: u_cgm_flags opens for
  every write of valid_flags, valid_count and bank_valid_count in the RTL
  (candidate write, bank clear, flag clear and a count that differs from
  the selected bank's, which covers a change of slot_bank at the move),
  and previous_valid's clear at the bank clear is in u_cgm_tracker's
  enable. Every other tracker register changes only in a slot or at the
  edge that clears packet_active.
* A gate closing under an SRAM read in flight: the gate passes the whole
  clk_fast high phase, so the macro always sees the falling edge of a read
  or write, and after a closed edge dout holds. The read capture, port0_data,
  the tracker's evaluate_word, the mover's row registers and the symbol
  output take read data at the same edges as in release 1.1.
* A div_sync phase change while a gate is closed: every u_cgm gate and every
  SRAM gate folds ``mem_phase`` (``count[0] & ~mem_recent``) and so leaves
  out exactly the pulses that u_gate_mem leaves out. The clk_fast gates that
  decode ``phase`` (u_cg_window, u_cg_transfer) do so where the release 1.1
  load enables did, so the known limit of that decode is unchanged.
* The scheduler's four-cycle residual write interlock: the canceller's
  enable holds every stage from ``cancel_read`` to ``cancel_write``,
  slip_pending stays on clk_mem, and ``p0_enable`` holds ``slip_pending``, so
  a slipped write still lands within 4 clk_mem cycles.
* rst_n and presetn with gates closed: the resets are asynchronous, the
  synchronizers, the guard and the phase counter stay on ungated clocks,
  every enable is built from registers that rst_n clears, and before the
  first div_sync pulse each u_cgm enable is an unknown phase AND a known 0.
* Scan shift and capture: scan_mode opens every gate, so every flop shifts
  from the clk_fast pin, and the scan domain walk finds a gated flop's
  domain through the gate to the clock defined on it.
* A configuration transfer or a counter clear while the tracker is gated:
  the configuration registers and counters stay on the ungated clk_mem,
  the tracker takes its gains only at ``choose`` and the peak unit reads
  the threshold only at ``arrive``.
* The last row of a sweep and the last symbol of a slot: the valid chains,
  queue counts, ``spacing``, ``shift_count[4]``, ``decide_due``,
  ``done_due`` and ``xfer_done`` keep the gates open through the tail of a
  search, and a slot's last symbol and canceller write fall about 3,000
  clk_mem cycles before slot_cycle 6,399.
* Stacked gates: every gate's CLK is on the clk_fast tree, and group gates
  are fed by ungated spokes, so no sink is behind two functional gates.
* The SRAM models' first 16 port-1 edges, which they do not judge, are with
  gated clk1 the first 16 reads of the first search, before any packet is
  cancelled, and port_rows_differ keeps checking on the ungated clk_mem.
* The enable timing of a hub gate: an enable launched at a leaf about
  2 ns after the hub gate's clock pin still has about 8 ns at ss for an OR
  of registers and about 1 mm of route, which the gating check confirms.
* The gate cost of 5 uW in the estimate agrees with the kit's tt Liberty
  for sdlclkp_4 at 98.304 MHz (about 2.8 uW closed, 7.7 uW open), and the
  SRAM saving follows from 13.81 pJ per edge, twice a cycle at 49.152 MHz
  (1.357 mW per 512x32 pin).
* The correlator's unit gate serves only its four valid flops and saves
  about what it costs. It is kept, because every data group of the
  correlator already folds the unit's condition into its own enable, so
  the unit's clock stops whenever it is idle, as the read capture's now
  does through u_cg_capture at the hub.

Metal revision review
---------------------

Before release 1.3 was built, its plan (the PHASE_SLIP clear and the ID
revision as a metal-only ECO of release 1.2's routed layout) was worked
through against the guarded divider, the spare cells, the router and the
mask list.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - MR-01
     - The clear's edge could not be counted within its clk_mem cycle. With
       the phase count at 3 and div_sync high at the edge ``T`` at which
       clk_mem rises and cfg_clear goes high, the guard drops the clk_mem
       pulse at ``T + 1`` and the next clk_mem edge is ``T + 3``. A clear at
       the cycle's first edge and one at the counters' edge then drop
       different slips.
     - serious
     - The specification states the single edge, ``T + 1``, counted in
       clk_fast periods from the take. A realigning pulse at ``T + 1`` or
       later keeps PHASE_SLIP set. The RTL clears it where cfg_clear and
       mem_recent are both high, which is that edge alone.
     - the bench's sweep in ``phase`` (a realignment planned at ``T - 2`` to
       ``T + 3`` with the count at 1 and at 3), the model test of the same
       table, and the bench's PHASE_SLIP check at every clear
   * - MR-02
     - The mask check counted mcon as a base layer. Spare outputs are open
       and the cells' signal pins are on li1 while routing starts on met1,
       so joining any spare adds an mcon, and the check would fail on every
       correct ECO.
     - serious
     - nwell, diff, tap, poly, the implants, licon and li1 are the base
       layers. mcon, met1 to met5 and their vias may change.
     - the mask check, passing on a trial with one spare joined and
       failing on a GDS with one cell moved
   * - MR-03
     - Incremental routing moves neighbours, and the change lands at the
       clock hub, whose nearest spares are clusters 15 and 16. Release
       1.1's ECO rerouted 554 neighbours, the router moves nets whatever
       their wire type, and the latest clock sink has 87 ps left at ss,
       while the frozen clock tree item does not compare wires.
     - serious
     - Every net but the touched ones is held: the touched nets are routed
       in a session where all other wires are fixed shapes, and joined to
       the layout. The phase_slip register that the clear reaches stands
       north of the hub, by cluster 27.
     - the clock check on the ECO's routed layout before the sign-off, and
       the ECO record's rerouted nets
   * - MR-04
     - Two sets of source checks would take CI past 20 minutes: at release
       1.2 the mutant check alone took 15.5 minutes.
     - moderate
     - CI runs the source checks on release 1.3's configuration only, since
       release 1.2's were run at its commit.
     - a CI run from a clean clone, timed in the release record
   * - MR-05
     - The plan lifted a lock that could not be lifted: the testbench file
       was locked, and the bench must change for the ID value and the new
       clear rule.
     - moderate
     - The testbench file leaves the lock. The SRAM models, the case data,
       the pending list's row ``*`` and the limits stay locked, and the new
       tests were written apart from the RTL change.
     - the sign-off's lock check, passing with the changed testbench and
       failing with a changed case file

Release 1.4 review
------------------

Before release 1.4 was built, its plan (a new layout of release 1.3's
function, with the unit and group gates' test enable on scan_en, hold
buffers cut at their cause and an insertion aim of 3.30 ns at ss) was
read against the requirements, the scan and clock tree sections of the
specification, the clock gate plan, the clock tree, hold buffer and scan
insertion records, the constraints and the scan stitch, and concrete cases
were worked through it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - AR-01
     - A missed aim could stop the release. If hold repair still left
       1,400 buffers after three attempts, an area goal resting on the cut
       would miss and stand pending, and ``--release`` could not pass. A
       3.30 ns pass mark in the clock check would make ``make signoff``
       fail the same way. A first area goal of 540,000 um2 also needed
       more than the buffers' own area.
     - serious
     - The 3.30 ns and 1,000-buffer figures are aims, which the clock check
       and scripts/hold_chains.py report without failing. The area goal of
       548,000 um2 follows from the buffers' measured area in release
       1.2's rebuilt layout (3,547 buffers, 15,480 um2). A sign-off goal
       that three attempts miss stops the release, and release 1.3 then
       stays the released design.
     - the release record and the README's aims
   * - AR-02
     - The capture check cannot tell the SRAM clock gates apart. With one
       capture pulse a gated read returns its data only after the pulse,
       at the first unload shift, where scan_en selects the scan data, and
       a write changes only the macro. For all 16 SRAM gates the enable
       stuck at 0 and at 1 unload the same bits, so the check would fail
       on a correct netlist.
     - serious
     - The SRAM gates keep scan_mode as their test enable, the scan section
       states that their enables are unobserved, and the check covers the
       gates whose sinks are flops.
     - the capture check and its failing case
   * - AR-03
     - Stitching after the clock tree took the chains out of CI's placed
       check. CI runs the floorplan check on the detailed placement, which
       traces eight chains. With the stitch after the tree the placed
       layout has none and every CI run fails, and the tree stage would
       take CI past 20 minutes.
     - serious
     - The location stitch stays after global placement. After the tree,
       each chain's own flops are reordered along their leaf clock nets,
       with the flops, ports, count, balance and tail rule unchanged.
     - CI's floorplan check on the placed layout, and the shift simulation
       of the final netlist through every chain in the new order
   * - AR-04
     - Timing scan_en to the new test enables could not fail. Both modes
       held scan_en by case analysis, so no path from scan_en to an SCE pin
       was timed. A late rise after capture makes a closed group gate drop
       the first unload pulse, and a late fall opens it at the capture
       edge.
     - serious
     - In shift mode scan_en is free and carries the 16 ns scan input
       budget, so setup and hold at every SCE pin of the flops and the
       gates are signed off at ss and ff. The functional paths are then
       timed at the shift clock as well, which covers capture.
     - the sign-off's shift-mode timing at every corner
   * - AR-05
     - The insertion aim's methods undid the hold fixes and repeated
       measured trials. Letting the nearest taps and gates come up to
       0.6 ns early pulls apart the gate clones and direct links that the
       hold fixes balance, and the double-width trunk, wide spokes and a
       lower hub were already tried.
     - moderate
     - Early taps and gates stay within 0.3 ns of the latest, clones stay
       balanced, the cut comes from the parts of the latest path in the
       level report, measured trials are not repeated without a new reason,
       and each trial is judged by the clock check and hold_chains.py
       together.
     - the clock check and hold_chains.py on the routed layout

Search start review
-------------------

The search's peak rule and boundary flags were changed so that the tracker
starts a burst at its first sample and a burst at the window boundary is
claimed once. Before the RTL was written to it, the new text of the
specification's Search section was read against the requirements and
worked through the reference model, with rectangular and shaped chips,
fractional starts, bursts near offsets 1,023, 1,024, 2,047 and 2,048 over
consecutive windows, spans below 1,024, near pairs, noise-only candidates
at a low THRESHOLD, THRESHOLD changes within a search, and three to five
lanes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-01
     - A rectangular burst at offset 1,030 at 3.5 bins (1,312.5 Hz), rate
       0, amplitude 36: at 1,030 bin 3 lies next to the best bin 4 and was
       not kept, so it did not count as the chip's start, and 1,031 became
       a peak in bin 3 beside the peak at 1,030 in bin 4. The scan took
       the larger, 1,031, and the packet had soft symbols of 26.7 against
       50.6 from 1,030, with 1.4 dB cancelled. Seven of 36 bursts at half
       a bin did this.
     - serious
     - The chip start is judged apart from the kept bins, as a flag of
       its own for each lane and bin, so a first sample next to the best
       bin still leaves out the second.
     - the full_bank, overload_bank and second_bank cases, whose
       results change when the start is judged on kept bins only
   * - SR-02
     - With v(a) under THRESHOLD and v(a + 1) over it (amplitude 15, or a
       THRESHOLD lowered between the two offsets), the burst was taken at
       a + 1 with half-size soft symbols, and across the boundary the next
       window took 2,048. A chip start with no THRESHOLD term at 5/8 lost
       the workload case's burst at 1,776 of window 7, whose offset before
       rose to 0.655 of it under interference.
     - minor
     - Under THRESHOLD a chip start needs seven eighths of the next
       offset's value, over it three quarters. The chip start at 2,047 is
       kept for each hypothesis and bin beside the rising flags and stands
       in for the start at 1,023 of a directly following search. A burst
       whose first sample is under THRESHOLD and whose second is over it
       is not found by that search, and the specification says so, with
       the two offsets that a THRESHOLD change can decide.
     - the boundary_flags case (its weak burst), and the full_bank,
       overload_bank and second_bank cases, whose results change
       without either part of the THRESHOLD term
   * - SR-03
     - In a search that does not directly follow the previous one (the
       first after rst_n, or any with span below 1,024), offset 1,023
       counted as no chip start, so a burst starting there was written at
       1,024 and tracked one sample late with half-size symbols (13 of 30
       random bursts at span 512).
     - minor
     - Without flags a chip starts at 1,023 when it holds three quarters
       (seven eighths under THRESHOLD) of 1,024's value, with no rising
       test, since v(1,022) is not computed. A real burst at 1,024 gives a
       ratio of at most 0.51 (shaped chips) there.
     - the full_bank and overload_bank cases, whose results change
       when offset 1,023 never starts a chip

The cases below were worked through and found safe: rectangular chips at
integer starts (148 of 148 found at the first sample, against 12 of 20 at
the second under the former rule); shaped chips at starts of .0, .25 and
.5 of a sample; starts from 1,023 to 2,048.5 over consecutive full-span
windows with three, four and five lanes, each burst claimed once; a burst
at the last offset of a span of 512; near pairs at 1,500 and 1,501 in bins
3 and 10 or 3 and 5, and at 2,047 and 2,048 in either order; and the
noise-only overload case, with 453 candidates against 452. A shaped burst
at a start of .75 of a sample holds 0.72 of the next offset's value and is
taken one sample later, its first sample in the shaped sense, with soft
symbols of 33.2 against 42.4, which any fixed ratio leaves somewhere.

Pilot check review
------------------

The tracker's pilot check drops a packet whose pilots hold little once the
stronger bursts are cancelled, so that a candidate made from a strong
burst's sidelobes or data gives no packet. Its text in the specification's
Tracking section was read against the requirements and worked through the
reference model, against the model before the check, with rectangular and
shaped chips, fractional starts, bins 0 to 8, overlapping pairs 4 to 7 dB
apart in the same and the next search, bursts near THRESHOLD, bursts
tracked one sample late, THRESHOLD from 0x100 to 0x800, LOOP_GAINS with KP
1, 3 and 6, full banks, and near-full-scale bursts with and without corner
data.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - PC-01
     - With shaped chips the canceller's replica, held over each chip's two
       samples, leaves about 0.43 of a burst's amplitude (0.59 at a start
       0.75 of a sample after a sample). Candidates on that residual keep
       an E of up to 1.75 THRESHOLD, and no bound on E alone or on E
       against the magnitude tells them from real shaped bursts (down to
       0.99 of the magnitude). The report's burst with shaped chips at a
       start of 1,524.75 gives 4 packets, 3 of them false (16 before the
       check); 51 of 989 false shaped candidates pass, and 0 of 1,113
       rectangular ones.
     - serious
     - Superseded by the pilot score, which judges the pilots' phase
       against the loop instead of their strength (Pilot score review).
     - none
   * - PC-02
     - The text claimed that every burst whose candidate is over THRESHOLD
       goes on. A shaped burst starting 0.7 to 0.95 of a sample after a
       sample is tracked from the next sample, with E down to 0.956 of its
       magnitude near bin 0, and 3 of 152 such bursts placed 0 to 10% over
       THRESHOLD were dropped (0 of 116 at random fractions). A burst tracked
       one sample late gives E of about 104A (rectangular) or 54A (shaped).
     - serious
     - Superseded by the pilot score, which no longer takes THRESHOLD
       (Pilot score review).
     - the model tests of the pilot strength
   * - PC-03
     - A slot dropped at its pilots after an advance's last packet, starting
       after the search has finished, races the move: the bench offers the
       block's last sample once the gate's packets are out, the RTL's move
       is then due and cancels the slot, and the model runs it (a span of
       64 and one strong burst at 1,040).
     - moderate
     - The case generator refuses a case with such a slot, and the model
       says so. No case has one.
     - the generator's refusal, seen on that burst
   * - PC-04
     - At a low THRESHOLD the check does not serve: noise gives E of about
       47 sigma, and a burst's sidelobes before it fill its bank, so the
       burst is lost and its candidates pass (THRESHOLD 0x100 with
       amplitude 25: 904 packets, the burst's own lost in 3 of 3 runs).
     - moderate
     - Superseded: the pilot score drops candidates of noise at any
       THRESHOLD (Pilot score review). A full bank still loses the burst.
     - none
   * - PC-05
     - A dropped candidate still takes a whole slot, and the false
       candidates of a burst near full scale (105 to 124 with corner data)
       can fill its bank, so that a weaker burst later in the same search
       is lost, as before the check.
     - moderate
     - Stated in the specification's sizes and margins. The report's
       capacity cost remains.
     - none
   * - PC-06
     - The interface did not say that THRESHOLD also bounds the pilot check,
       nor what a THRESHOLD write during a slot does.
     - moderate
     - Superseded: the pilot score takes no THRESHOLD, and the interface
       says so.
     - none (the model cannot change THRESHOLD within a run)
   * - PC-07
     - Wording: the canceller paragraph called a dropped packet not
       cancelled although rows 0 to 56 are written; a row-56 write that
       port 1 delays lands in S(j) + 774, while track_drop is high; the
       magnitude range held for bin 0 only; the sidelobes reach 0.39 of the
       burst, not a third; the scan's previous packet after a drop was not
       named.
     - minor
     - Each sentence corrected.
     - none
   * - PC-08
     - Every new case has rectangular chips with corner data, and drops
       occur only in case runs: not with a shaped burst, a delayed row-56
       write, a drop before a slot that waits for a buffer, or a THRESHOLD
       near E.
     - minor
     - Open in part: the shaped_lone, weak_shaped and shaped_full_scale
       cases drop packets of shaped bursts at their pilots, and THRESHOLD
       no longer enters the check. A delayed row-56 write and a drop before
       a slot that waits for a buffer are still not run (README).
     - none

The cases below were worked through and found safe: the sizes of x(k)
(51.5A to 52.4A rectangular, 38.6A to 39.2A shaped) and E (205.9A to
209.4A, 154.4A to 156.6A); rectangular bursts just over THRESHOLD with
noise of 4 (60 of 60 kept, the lowest E 1.56 THRESHOLD); pairs 4 to 7 dB
apart in the same and the next search (96 runs, every weak burst tracked
and decoded as before the check, none dropped, and the 2 false packets
before it gone); random pairs of amplitude 50 to 110 (all 90 rectangular
and 92 shaped real packets kept); the report's bursts with rectangular
chips and corner data at amplitudes 70, 100 and 120 (47, 388 and 552
false candidates dropped, no false packet); rectangular and shaped bursts
of amplitude 125 without corner data (none of 111 and 122 false candidates
kept); KP of 1, 3 and 6 on a rectangular burst of amplitude 90 (no false
packet); and the 40-burst dense overlap of the model tests, where the 6
candidates dropped were undecodable before the check.

Pilot score review
------------------

The pilot score replaced the pilot strength after the strength was shown to
pass false candidates on the residual of shaped bursts (PC-01) and to drop
real bursts near THRESHOLD (PC-02). Its text in the specification's
Tracking section, its table, and the THRESHOLD row and configuration
transfer of the interface were read against the requirements and worked
through the reference model, and the tracker's pilot check was read against
the text. The cases were lone bursts of amplitude 75 to 126 (shaped,
rectangular, with and without corner data, in window 4 and starting up to
511 samples into window 5), trains of five, 900 overlapping pairs 4 to 7 dB
apart with the stronger burst up to amplitude 126, bursts in noise of sigma
15 to 35, bursts tracked a sample late, and LOOP_GAINS with KP 0 to 4, KF 7
to 11 and KR 12 and 14.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - PS-01
     - A weaker burst under a stronger shaped one is dropped although its
       data decode: burst A at 1,836.9286, 1,233.41 Hz, 315.92 Hz/s,
       amplitude 123.876, phase 4.646601, and burst B at 2,078.9728,
       1,426.12 Hz, -438.12 Hz/s, amplitude 64.989 (5.6 dB under), phase
       4.749598, no noise. B is found in bin 4 at magnitude 5,937, tracked
       on A's residual, scores 6 and is dropped, while all 80 of its data
       symbols come out right. Of 599 such weaker bursts found with the
       stronger one at amplitude 90 to 126, 6 were dropped, 5 of them
       decodable.
     - serious
     - Open. The residual of a shaped burst, about 0.43 of its amplitude,
       disturbs the weaker burst's pilots while the loop pulls in. Scoring
       only the later pilots dropped more real bursts (35 and 94 of 903,
       against 24). A replica that follows the chip shape would mend it,
       but it would change the packets of every case with overlapping
       shaped bursts. The specification lists the exception.
     - the table's pair rows (make pilot-trials)
   * - PS-02
     - A burst in noise is dropped although its data decode with 4 errors
       in 80: three bursts in noise of sigma 31.70, the one at 2,156.1264
       (649.78 Hz, 162.07 Hz/s, amplitude 20.399) scores 24. Over 120 such
       runs 20 of 154 bursts found were dropped.
     - serious
     - Mended in part: the gated check below leaves a burst free unless it
       is under 5/8 of a packet that went on before it, and the noise row
       of the table drops none. A checked burst in such noise can still be
       dropped (specification, Pilot check).
     - the table's noise row
   * - PS-03
     - The full_bank and second_bank folders no longer matched the model,
       and second_bank's clear after packet 2 had no packet 2 left, since
       its noise packets are now dropped.
     - serious
     - The gated check below keeps second_bank's noise packets, so that
       case, its clear after packet 2 included, stays as it was. full_bank
       is written again by the model.
     - the full_bank and second_bank runs
   * - PS-04
     - The table could not be rerun: it gave no seeds or ranges, and its
       count of bursts found did not match a run that found every burst.
     - minor
     - The table's rows name their ranges, and make pilot-trials runs them
       with fixed seeds. Bursts that start in the first block are never
       searched, which the text now says.
     - make pilot-trials
   * - PS-05
     - The integration notes, the README, rows PC-01 to PC-08 and a test
       comment still described the pilot strength.
     - minor
     - Rewritten for the score.
     - none
   * - PS-06
     - The text said that a burst's own pilots follow the loop whatever its
       chip shape, start and strength, and then that a shaped burst tracked
       a whole sample late scores about 12.
     - minor
     - The exceptions stand in one list.
     - none

The cases below were worked through and found safe: text, model and RTL
agree bit for bit on the prediction, wrap, fold, weights and bound; the
decision falls in ``S(j) + 773``, with pilot 15 taken in ``S(j) + 772``; a
score of 25 or more for random pilots has a probability of 6.29e-6; clean
bursts score 30 at the reset gains and at least 27 wherever they decode,
over KP 0 to 4, KF 7 to 11 and KR 12 and 14; a rectangular burst tracked a
sample late scores 30; no false packet came from a burst's sidelobes in the
search before it or from a following search; and every other case folder
is unchanged by the score. THRESHOLD and SEARCH_SPAN away from their reset
values, full banks and moves together with drops, and the RTL in
simulation were not part of this review.

Gated pilot check review
------------------------

The check then became gated: a packet is checked only when its magnitude
is at most 5/8 of a reference that follows the packets that go on
unchecked. The text, the model and the tracker were reviewed again as
above.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - PG-01
     - False packets still go on: one shaped burst at 1,971.735 of
       amplitude 85.94 (pilot trials, family lone, seed 204, run 136) sets
       the reference to 10,612; two advances later a candidate from its
       data on the canceller's residual, of magnitude 2,138, is checked,
       scores 25 and goes on. The table counts 9 and 10 such packets, and
       the text lists the candidates that the gate leaves free.
     - serious
     - Open. The score cannot tell these candidates from weak bursts on
       the same residual. Gating by the span of each stronger packet,
       a record of the stronger packets' offsets and magnitudes over two
       banks, would act on exactly the candidates within -511 to +3,071
       samples of a stronger burst; it was not built.
     - the table's rows (make pilot-trials)
   * - PG-02
     - The reference never lapsed: burst A at 1,500 (500 Hz, amplitude 110)
       and burst B at 5,396.4 (-900 Hz, 200 Hz/s, amplitude 24), 824
       samples after A's end, in noise of sigma 30. B is found at magnitude
       2,092, checked against A's 12,536, scores 24 and is dropped.
     - serious
     - The reference holds through its own advance and the three after
       it, which a burst's sidelobes and data can reach, and counts as 0
       after them. B now goes on, as without A.
     - the model at the review's seeds
   * - PG-03
     - A weaker burst overlapping a shaped one in the same bank is checked
       and dropped: a burst at 1,203.787 of amplitude 77.36 and one at
       1,844.653 of amplitude 36.58, 6.5 dB under (pilot trials, family
       pair, seed 206, run 59), which scores 13.
     - serious
     - Open, as PS-01: the canceller's residual of a shaped burst. The
       specification lists it.
     - the table's pair rows

The text, model and tracker agree bit for bit on the gate's arithmetic, the
score, the reference at reset, its update and the bank flag. The gate is
decided at the choice, from the reference that the previous slot left, and
the bank flag is cleared by the bank's clear at the search start, which
never meets a decision. Every case folder but full_bank regenerates byte
for byte. Data symbols chosen to correlate with the preamble reached 0.595
of their burst's magnitude, under 5/8 by a small margin. Not reviewed:
rst_n in mid-bank, the RTL in simulation, and slots held by a stalled
sym_ready.

Bench runs
----------

The testbench has twelve runs, each named by its test and case. Every run
that feeds a case checks the soft symbols and counters exactly against the
reference model's output for that case. The runs use the bench's own SRAM
models, which behave as the kit's except that they stop with an error when
one port reads a word that the other writes in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - run
     - case
     - what it checks
   * - ``workload``
     - workload
     - twelve bursts over four windows at full span, and the throughput
       figures search_cycles and track_cycles
   * - ``resets``
     - basic
     - rst_n alone in mid-packet at minimum length with no div_sync after
       it, rst_n during sampling with an access on both ports in the first
       cycle after it, each reset alone after an odd and an even number of
       configuration writes, minimum-length resets alone and together from
       each clk_fast phase and each pclk cycle of a configuration transfer,
       the port flags against clk_sym edges, and rst_n of 16 to 24 clk_fast
       periods at a random phase three times during one packet's output,
       with sym_ready high, toggling and low, after which the packet comes
       out again whole and no RTL assertion fails
   * - ``backpressure``
     - collision, then overload_bank
     - random gaps and bursts on both ports with the exact result, then
       sym_ready low for a whole window advance: the window still moves,
       no packet completes, CAND_DROPPED counts, and the waiting packets
       come out whole
   * - ``phase``
     - first_offset
     - an aligned div_sync pulse changes nothing, a pulse in each wrong
       phase sets PHASE_SLIP while both ports work, a slip early in the
       first search that lengthens clk_mem before a burst at the next
       search's first offset, a slip in mid-packet, rst_n clearing
       PHASE_SLIP, and four searches of span 16 with realigning pulses
       every 20 to 140 clk_mem cycles and at every third clk_fast edge
       from the last row read to the search's end, after which MOVE_COUNT
       has advanced by four and no RTL assertion fails
   * - ``overload``
     - overload_bank
     - candidates lost to a full bank are counted, and at full rate the
       candidates left at each move are dropped and counted while the
       packets that come are whole; then a counter clear swept across a
       move, once the case's burst, rotated five samples earlier into a
       search span of 2, has filled the symbol buffers
   * - ``apb``
     -
     - register map, reset values, field masks, apb_pslverr on unmapped
       addresses, CONFIG_BUSY, counters across presetn and rst_n, no
       response during presetn, THRESHOLD written twice back to back
       during a search with pclk slowed while the second transfer waits,
       and reads of LOOP_GAINS and STATUS held through presetn, which
       return the reset value and RUNNING 0 with CONFIG_BUSY 1
   * - ``case``
     - collision, strong_train, then shaped_lone
     - a search that reads rows while the canceller writes them, with
       same-cycle collisions on one row; then five strong bursts in a row
       at a span of 200, whose sidelobes and data give candidates that are
       dropped at their pilots, five packets without a symbol wrong; then a
       shaped burst of amplitude 75 with corner data at the reset
       configuration, whose 21 other candidates are dropped as duplicates
       or at their pilots, one packet
   * - ``case``
     - near_pair, chip_start, then weak_shaped
     - a burst one sample after a stronger one in another bin, both
       tracked; then a burst with rectangular chips, tracked from its first
       sample, and a weaker one inside it at the last searched offset,
       whose next offset holds the larger value; then a weak shaped burst
       1.5% over THRESHOLD, tracked from the sample after its start, one
       packet over 10 blocks at the reset configuration
   * - ``case``
     - window_edges, then boundary_split
     - bursts at window offsets 2,047.5, 1,024, 2,047 and 2,047.5, each
       tracked exactly once; then a burst with rectangular chips at 2,047
       over consecutive full-span searches, one packet
   * - ``case``
     - leakage, then boundary_flags
     - a strong burst half a bin off centre gives one packet; then a shaped
       burst at 2,047.7 whose hypotheses disagree at the boundary, one
       packet, and a weak one at 2,047.55 of the next window, under
       THRESHOLD at its first sample, no packet; then a shaped burst near
       full scale with corner data, whose other candidates are dropped as
       duplicates or at their pilots, one packet
   * - ``case``
     - full_bank, lone_strong, then reference_renewal
     - a bank of 128 filled over noise, the rest lost and counted, and the
       whole bank scanned strongest first, with every entry but the burst
       dropped as a duplicate or at its pilots; then one burst at somewhat
       over half of full scale at the reset configuration, whose 20
       candidates from its sidelobes and data are dropped at their pilots,
       one packet; then at a span of 200 a shaped burst that sets the
       reference and, three searches later, a weaker one that is checked,
       passes and renews it, so that the weaker one's candidate in the next
       search is checked and dropped, two packets
   * - ``case``
     - second_bank, full_scale, then checked_pair
     - a consecutive search fills the other bank, which is scanned to its
       last entry, and a counter clear written once DUP_COUNT shows the
       drop of slot 1 after move 6, before the next scan; then one burst
       near full scale at the reset configuration, one packet; then two
       overlapping shaped bursts, the second 4.6 dB under the first and
       under 5/8 of its magnitude, whose pilots pass the check, two packets
