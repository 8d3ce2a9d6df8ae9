Clock gates of release 1.2
==========================

Release 1.2 adds at least 98 clock gates to the block: 52 in the four
dechirp lanes, 10 in the segment correlator, one in the read capture, 13 in
the peak unit, 3 in the tracker, one each in the canceller and the mover,
one to four in the residual ring, and 16 on the SRAM clock pins. A group
gate with more sinks than one tap drives (200 within 400 um) is built as
clones with the same enable, so the counts of the history, segment, done
and flag gates, and of the slip gate, are set from the first placement
(CG-02). The peak unit's clk_mem write stage is not gated (CG-01). The Clocks section of the
specification lists each gate with its enable, its sinks and its open
share. This note gives the figures behind that choice, how the design's
hazards are handled, and what changes in the RTL.

Open shares
-----------

The open shares were measured on the RTL in the testbench's workload run
(1,868,880 clk_fast edges, BENCH PASS). A monitor module compiled beside
the unchanged testbench counted, at every edge, the edges that each
proposed enable passes. It also recorded every edge at which a register of
a gate's sinks changed while that gate's enable was low. That count was 0
for every gate, so each enable covers every write of its sinks in that run.

.. list-table::
   :header-rows: 1

   * - enable
     - open
   * - lane unit (``busy`` and the pipeline flags)
     - 87.9%
   * - ``busy``, ``pick_valid``, ``rotate_valid``, ``multiply_valid``
     - 70.3%
   * - correlator unit, peak unit
     - 73.0%, 71.3%
   * - ``row_valid``, capture, ``p1_read``
     - 35.7%, 35.7%, 71.4%
   * - ``arrive``, ``emit``, ``shift``
     - 8.8%, 8.8%, 9.9%
   * - ``seg_valid``, ``finalize``
     - 0.55%
   * - tracker unit, canceller unit
     - 6.9%, 3.4%
   * - ``p0_enable``
     - 1.4%

The search runs for 87.9% of the run (10,260 offsets of about 160 clk_fast
cycles). Within an offset a lane is busy for 128 cycles, the correlator
takes a row every second cycle, and the peak unit takes one bin every eight
cycles, so the wide registers that load once a bin, once a segment or once
an offset are closed for more than 90% of the run.

Estimated saving
----------------

The estimate takes each register's power from release 1.1's power by
instance at tt on the workload run, scales it by its gate's open share,
and by 4.0/4.9 where a load-enable flop (sedfxtp) becomes a plain flop
(dfxtp). Each gate is charged 5 uW. Each SRAM clock pin costs its Liberty
energy per edge (13.81 pJ per rising and falling edge for the 512x32
macro, 9.59 pJ for the 256x32) at 49.152 MHz, which is 1.357 mW or
0.943 mW, whether the macro is selected or not, so a gate saves that
power in the share of edges that it closes. All figures are estimates, and
the SRAM figures rest on a typical-only Liberty view.

.. list-table::
   :header-rows: 1

   * - gates
     - flops
     - before (mW)
     - after (mW)
     - saving (mW)
   * - lanes, unit gates (4)
     - 137
     - 0.72
     - 0.63
     - 0.07
   * - lanes, group gates (48)
     - 2,700
     - 15.63
     - 4.80
     - 10.60
   * - correlator (7)
     - 1,085
     - 5.81
     - 0.65
     - 5.12
   * - read capture (1)
     - 148
     - 0.96
     - 0.28
     - 0.67
   * - peak unit, clk_fast (8)
     - 1,721
     - 8.59
     - 0.80
     - 7.75
   * - peak unit, clk_mem write stage (none, CG-01)
     - 42
     - 0.08
     - 0.08
     - 0.00
   * - tracker (2)
     - 1,114
     - 2.61
     - 0.14
     - 2.47
   * - canceller (1)
     - 799
     - 1.88
     - 0.06
     - 1.81
   * - mover and residual slip (2)
     - 265
     - 0.64
     - 0.00
     - 0.63
   * - SRAM clock pins (16)
     -
     - 20.06
     - 3.97
     - 16.01

The flop gates save about 29.1 mW and the SRAM gates about 16.0 mW, 45 mW
in all against the 24.2 mW that the goal of 120 mW needs. The largest
single gates are the peak unit's history (5.4 mW), the four residual clk0
pins (5.3 mW together) and the lanes' high queues (2.2 mW together). The
unit gates alone (the lanes, correlator, peak unit and read capture closed
outside the search, the tracker and canceller outside their slots) would
give about 8 mW. The flop figures assume that every dfxtp and every
remaining sedfxtp keeps its release 1.1 drive and activity.

The clock tree gains too, since the leaf nets and buffers under a closed
gate stop. About 4,400 clk_fast and 2,100 clk_mem sink-equivalents are
closed on average. At the tree's average of about 1.5 uW per clk_fast sink
and 0.75 uW per clk_mem sink that is up to 8 mW. Only the leaf nets and
taps under a group gate count as gated, because the spokes that feed group
gates stay ungated to keep one gate level per sink. The spokes to the leaf
u_cgm gates (tracker flags, mover, residual slip) carry clk_fast, twice the
rate of the clk_mem spokes that fed those flops, and are charged against
the gain (CG-06). This part, with the cheaper distribution, decides the
clock_power_mw goal of 18 mW and is measured at the first trial clock tree.

Cases
-----

A unit woken in the cycle that it must take data
   Every enable is the union of the load conditions of its sinks, and
   those conditions are registers or logic of registers of the cycle before
   the edge. The gate's latch takes the enable in the low phase before that
   edge, so the first edge that loads data is the first edge that the gate
   passes. The lane's enable holds ``seg_valid``, the correlator's
   ``row_valid``, the read capture's ``read_pending`` (CG-01), the peak
   unit's ``start`` (CG-01), the tracker's ``slot_start`` and the
   canceller's ``track_start``, each of which is high in exactly the cycle
   before the unit's first load.

The tracker's state written while no slot runs
   The candidate valid flags, their counts and bank_valid_count sit behind
   u_tracker.u_cgm_flags, which opens for ``cand_write`` (the peak unit's
   write stage, a clk_mem register), ``bank_clear`` at the move,
   ``flag_clear`` in a slot, and whenever bank_valid_count differs from
   the count of the bank that slot_bank selects, which covers a change of
   slot_bank at the move. previous_valid, which the bank clear also clears,
   is behind u_cgm_tracker, whose enable therefore holds ``bank_clear``.
   The flags keep their asynchronous reset.

A gate closing under an SRAM read in flight
   An SRAM gate passes exactly the clk_mem pulses at which its port is
   selected, and it passes the whole pulse, so the macro takes the address
   at the rising edge and drives dout after the falling edge of the same
   pulse. The read capture takes dout at the next clk_fast edge (phase odd
   after it) and the residual ring takes port-0 data at the next clk_mem
   edge. At that edge the macro either reads again, in which case its data
   changes only after the next falling edge, or sees no edge, in which case
   dout holds. The macro model's X on dout after every rising edge now
   comes only after a selected edge, so the half-cycle read and the read
   capture's holding window are unchanged. Closing the read capture's own
   gate cannot cut a capture short, because its enable is the capture
   condition itself.

A div_sync phase change while a gate is closed
   Every ``u_cgm_`` gate folds ``mem_phase``, which is the enable of
   u_gate_mem (``count[0] & ~mem_recent``), never ``count[0]``. A clk_mem
   pulse that the guard leaves out after a realignment is therefore left
   out at every ``u_cgm_`` gate too, and all clk_mem sinks see the same edges.
   A closed gate only removes edges, so a realignment cannot shorten a
   pulse at any gate. The peak unit's clk_fast enables decode
   ``mem_phase`` as well, so a left-out pulse is no clk_mem edge for its
   transfer to the write stage either. The read capture follows the
   guarded phase through ``read_pending`` (CG-01), so after a left-out
   pulse it captures at the edge after the read rather than one edge later.

The scheduler's four-cycle residual write interlock
   The canceller's enable holds every stage of a row's read-to-write
   pipeline (``cancel_read``, ``read_issued``, ``row_ready``,
   ``cancel_write``), so its gate cannot close between a read and its
   write. The slipped write is loaded into slip_row and slip_data by
   u_residual_ring.u_cgm_slip on ``collide`` and written on the next edge
   under ``slip_pending``, which is part of ``p0_enable`` and so opens the
   residual clk0 gates. The write still lands within 4 clk_mem cycles of
   its read, and the interlock and its assertions are unchanged.

rst_n and presetn with gates closed
   Every enable is built from registers that rst_n resets (valid and due
   flags, counters and the scheduler's pulses), so every gate closes while
   its domain is in reset. Data registers without a reset keep their value,
   as they do today under a low load enable. Asynchronous resets need no
   clock, the reset synchronizers stay on the ungated divider clocks, and
   the phase counter and the divider gates are not gated, so every domain
   leaves reset as in release 1.1. Before the first div_sync pulse
   ``mem_phase`` is unknown, but every ``u_cgm_`` gate's other input is low in
   reset, so its output stays low. presetn resets only the pclk side of
   the register file, which has no gate.

Scan shift and capture through the gates
   In release 1.2 the test enable of every gate was scan_mode, so with
   scan_mode = 1 every gate passed clk_fast in shift and in capture, and
   the enable logic was not observed in capture (CG-04). From release 1.4
   the unit and group gates, clones included, take scan_en. They pass
   every shift edge and follow their enables at the capture edge, so the
   enable logic is observed. The divider gates, the pclk mux and the 16
   SRAM gates stay on scan_mode, which keeps every domain on the clk_fast
   pin, and the SRAM gates' enables stay unobserved (AR-02). Chains stay
   within one domain, and a gated flop is on the chain of its domain as
   before.

A configuration transfer or a counter clear while the tracker is gated
   The configuration registers and the counters are in the register file's
   core side and the scheduler, which stay on the ungated clk_mem. The
   tracker takes the loop gains only at ``choose``, inside a slot, and the
   peak unit takes the threshold only at ``arrive``, so a transfer or a
   counter clear while either gate is closed is seen exactly as in release
   1.1.

The last row of a sweep and the last symbol of a slot
   After the last row, the correlator's valid chain keeps its gate open
   until ``seg_valid`` has left, the lanes' gates stay open while any
   pipeline flag, queue count or ``spacing`` is non-zero, and the peak
   unit's gate stays open through the last merge, the two circular shifts
   of bins 15 and 0 (``shift_count[4]``), the decisions and ``xfer_done``.
   The ungated clk_mem write stage then moves ``search_done`` to the
   scheduler (CG-01). In a slot the last symbol and the last canceller write
   fall about 3,000 clk_mem cycles before slot_cycle 6,399. After the slot
   ends ``packet_active`` still keeps u_cgm_tracker open for the one edge
   that clears it, and a slot ended by give_up at cycle 131 closes the same
   way.

RTL changes
-----------

clock_gate.sv
   A parameter for the drive (1, 2 or 4), default 4. The cell instance
   stays u_cell.

clock_reset.sv
   New output ``mem_phase`` (the existing mem_enable) and ``sym_phase``
   (sym_enable), unregistered, from the same logic that drives u_gate_mem
   and u_gate_sym.

larache_rx.sv
   scan_mode goes to every unit that holds a gate. mem_phase goes to the
   read capture (in place of the peak unit, CG-01), tracker, canceller,
   block mover, residual ring and the four SRAM wrapper instances at the
   top, and the residual ring's ``p1_read`` to the read capture. The
   tracker and canceller get clk_fast in place of clk_mem for their gates,
   and keep clk_mem for their check blocks (CG-05).

ram_512x32.sv, ram_256x32.sv
   New inputs clk_fast, mem_phase and scan_mode in place of clk. u_cgm_rw
   drives clk0 with ``mem_phase & enable0`` and u_cgm_read drives clk1
   with ``mem_phase & enable1``.

dechirp_lane.sv
   New input scan_mode. The busy and step block, the hypothesis register,
   every valid and due flag, the queue counts, emitted, spacing and
   bin_valid move to the clock of u_cg_lane. Each of the twelve data blocks
   (pick, rotate, multiply, product, odd, even, hold, spectrum, magnitude,
   low queue, high queue, bin) gets its own gate and drops its
   ``if (enable)`` where the table marks it plain. The odd and even sums
   are split into two always blocks. The checking flop and the assertion
   block stay on clk_fast.

segment_correlator.sv
   New input scan_mode. The four valid flops move to u_cg_correlator's
   clock. The pick, term and sum blocks, the accumulator, the done shift
   registers and the hand-over register each get their own gate, the last
   two as clones (CG-02), and the
   accumulator and done registers are split into two always blocks. The
   row order checks stay on clk_fast.

read_capture.sv
   New inputs scan_mode, mem_phase and ``read_request`` (the residual
   ring's ``p1_read``). A new clk_fast flop ``read_pending`` takes
   ``mem_phase & read_request`` at every edge and replaces
   ``read_valid & ~phase[0]`` as the capture condition. row_data, row_tag
   and row_offset move behind u_cg_capture, enabled by ``read_pending``,
   with no load enable. u_cg_capture sits at the hub in place of the root
   buffer of the read capture's spokes. row_valid and read_pending stay on
   clk_fast. capture_midway becomes ``read_pending |-> !mem_phase``, and
   capture_data_stable is triggered by ``read_pending`` (CG-01, CG-05).

peak_unit.sv
   New input scan_mode. ``start`` stays on clk_fast, and the rest of the
   set-up block, the merge control, shift control and transfer control
   blocks move to u_cg_peak's clock, whose enable takes ``start`` in place
   of ``search_start`` (CG-01). The
   arrive block is split by group (history, merge, finalize), and the
   offset, boundary, window and transfer data blocks each move behind
   their gate, the history gate as clones (CG-02). The clk_mem write
   stage stays on clk_mem, ungated (CG-01). The held flops,
   offset_waiting and the checks stay on clk_fast.

tracker.sv
   New inputs clk_fast, mem_phase and scan_mode. The valid flag block and
   bank_valid_count move behind the u_cgm_flags clones (CG-02), and every
   other block behind u_cgm_tracker. The assertion block and check_enable use the ungated
   clk_mem, since a candidate write comes while the slot gate is closed.

canceller.sv
   New inputs clk_fast, mem_phase and scan_mode. Every always block moves
   behind u_cgm_canceller except the check block (check_enable,
   since_read, average_level, snapshot_level and the assertions), which
   stays on clk_mem (CG-05).

block_mover.sv
   New inputs clk_fast, mem_phase and scan_mode. The row_low and row_high
   block moves behind u_cgm_row.

residual_ring.sv
   New inputs clk_fast, mem_phase and scan_mode for u_cgm_slip and the
   four bank wrappers. The slip_row and slip_data block moves behind
   u_cgm_slip with no load enable, one clone for each bank if the first
   placement puts the slip flops beside their banks (CG-02). ``p1_read``
   becomes an output for the read capture (CG-01).

Constraints
   clk_mem is defined in one command on the GCLK pins of u_gate_mem and of
   every ``u_cgm_`` gate, the latter by name pattern, since a second
   command of the same name would replace the divider's definition. The
   constraints check compares the pins matched with the gate table
   (CG-03). The clock gating check needs no command of its own, because
   the sdlclkp cells carry their setup and hold arcs.

Settled questions
-----------------

1. The correlator keeps its unit gate for its four valid flops. Its data
   groups fold the unit's condition into their own enables, so its clock
   stops whenever it is idle. u_cg_capture is the read capture's unit gate
   at the hub (CG-02).
2. The enables from the other domain are replaced: ``read_pending`` in the
   read capture, ``start`` in the peak unit, and the write stage is not
   gated (CG-01).
3. scan_mode stays the test enable, and the unobserved enable logic in
   capture is stated in the specification (CG-04).
4. The residual ring's port0_data stays ungated.
5. The 52 lane gates stay. Sharing one gate for the pick to product stages
   of a lane remains the fallback if the tree cannot place them within the
   skew budget.
