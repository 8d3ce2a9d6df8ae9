Larache-RX specification
========================

Larache-RX (top module ``larache_rx``) is the burst receiver for one uplink
carrier of the satellite IoT gateway. Terminals send unscheduled bursts on one
shared spreading code at 96 kcps. The block takes complex samples at two
samples per chip (192 kS/s), searches a sliding window of 4,096 samples for
burst preambles, tracks each burst found with a phase-locked loop, cancels the
tracked burst from the window and sends its 80 soft QPSK symbols to the FEC
decoder. Configuration and counters are reached over APB3.

The block is one flat sky130hd level with eight SRAM macros. Its size is
counted as placed logic cells, buffers and clock cells included, without taps,
end caps, fill or decap. The parameter LANES (3 to 5) sets the number of
dechirp lanes and is fixed at 4.

Burst format
------------

A burst is 256 preamble chips followed by 80 data symbols of 16 chips, which
is 1,536 chips or 3,072 samples. Chips are real (+1 or -1) and multiply both
I and Q.

Preamble
   Chip ``c`` (0 to 255) is -1 where bit ``c`` of
   ``0xb1e87f90a7d57062b32fde6ee54a25a339e361175edf0d35b504ec9303a47101`` is
   1, and +1 otherwise. Bits 0 to 254 are the output of the 8-bit LFSR
   ``s = (s >> 1) | ((s ^ s>>2 ^ s>>3 ^ s>>4) & 1) << 7`` from ``s = 1``,
   taking ``s & 1`` before each step.

Data code
   Chip ``j`` (0 to 15) of every data symbol is -1 where bit ``j`` of
   ``0x066b`` is 1, and +1 otherwise. The symbol value (one of
   ``(+-1, +-1)``) multiplies all 16 chips.

For despreading, the preamble is read as 16 pilot symbols of 16 chips, so a
burst is 96 symbols of 32 samples: symbols 0 to 15 are pilots and 16 to 95
carry data. Sample ``n`` (0 to 3,071) of a burst belongs to symbol
``k = n / 32`` and chip ``j = (n % 32) / 2`` of that symbol. Its chip value is
``pilot(16k + j)`` for ``k < 16`` and ``code(j)`` otherwise.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - logic
   * - clk_fast
     - port
     - 10.1725 ns (98.304 MHz)
     - phase counter, read capture, segment correlator, dechirp lanes, peak unit
   * - clk_mem
     - clock gate on clk_fast, every second cycle
     - 20.345 ns
     - all SRAMs, sample writer, mover, residual ring, write stage of the
       peak unit, scheduler, tracker, canceller, symbol output, core side of
       the register file
   * - clk_sym
     - clock gate on clk_fast, every fourth cycle
     - 40.69 ns
     - sample port and symbol port registers
   * - pclk
     - port
     - 20 ns, asynchronous
     - APB register file

clk_mem and clk_sym are clk_fast high phases let through by two clock gates
(sdlclkp) whose enables come from a two-bit phase counter in clk_fast. Every
clk_sym rising edge is also a clk_mem and a clk_fast rising edge. The
counter has no reset. It advances by one at each clk_fast edge, clk_mem
pulses at the edges where it advances from 1 to 2 and from 3 to 0, and
clk_sym at the edges where it advances from 3 to 0.

div_sync
   When div_sync is high at clk_fast edge ``e``, the counter is 1 after that
   edge, so clk_mem rises at edges ``e + 1 + 2m`` and clk_sym at edges
   ``e + 3 + 4m``. The gates decode the counter as it stands before each
   edge, so the pulse that it calls for at edge ``e`` itself still passes
   (clk_mem when the counter was odd, clk_sym when it was 3), and a
   following pulse that would then come too soon is left out by the guard.
   A pulse of clk_mem or clk_sym that would come less than
   two (clk_mem) or four (clk_sym) clk_fast periods after the previous pulse
   of the same clock is left out, so realignment only ever lengthens a
   divided clock, by one to three clk_fast periods. A pulse that finds the
   counter at a value other than 0 before edge ``e`` sets the sticky status
   bit PHASE_SLIP. An aligned pulse changes nothing. rst_n clears
   PHASE_SLIP, and so does a counter clear (see Counters) at the first
   clk_fast edge after the clk_mem edge at which the receiver takes it.

The counter keeps its phase through rst_n. At least one div_sync pulse must
come after power-up while rst_n is low, no earlier than sixteen clk_fast
periods after rst_n falls and at least twelve before it rises, so that every
domain is already held in reset when the guard, which rst_n clears, lets a
realignment shorten a divided-clock pulse, and the divided clocks run in
phase with the neighbours' before either port opens. This sets the longer
minimum length of that reset in the table of the Resets section. The
guarded clk_mem enable (``mem_phase``, high ahead of each clk_fast edge at
which clk_mem pulses) serves the peak unit and the read capture as their
holding enable. A pulse that the guard leaves out is therefore no clk_mem
edge for them either, so the peak unit's transfer to its clk_mem stage
waits for the next clk_mem edge and the read capture still takes the edge
after every port-1 read.

In shift mode (scan_mode = 1) the divider gates and the SRAM gates are held
open, in shift and in capture, and a clock mux puts the pclk domain on
clk_fast, so every scan flop is clocked from the clk_fast pin through the
same tree as in func mode. The unit and group gates are opened by scan_en,
so they pass every shift edge and follow their enables at the capture edge.

Clock gates
~~~~~~~~~~~

Every register bank that is idle for most of the workload sits behind a
clock gate (sdlclkp behind the clock_gate wrapper). Each gate's CLK is the
clk_fast tree, never a gated clock. The test enable of every unit and group
gate, clones included, is scan_en. The divider gates and the SRAM gates
(u_cgm_rw and u_cgm_read in each RAM wrapper) take scan_mode. A
register is behind exactly one functional gate: its group gate, or else its
unit gate, or else the divider gate u_gate_mem for the clk_mem registers
that no other gate serves. A gate named ``u_cg_`` gives a clk_fast clock. A
gate named ``u_cgm_`` gives a clk_mem clock, because its enable is the
divider phase ``mem_phase`` (the enable of u_gate_mem, which clock_reset
exports) and the unit's own condition in one cell. No gate is stacked
behind another.

A unit gate serves the unit's control registers and every register that has
no group of its own, and it opens for every event that writes them. A group
gate serves registers that share one load enable, and its enable is that
load enable. Where every register of a group loads at each open edge, the
registers are plain flops (dfxtp), otherwise they keep their own load
enables behind the gate. The unit's condition is always part of a group's
enable and is never a second gate above it.

Every enable is a function of registers only, evaluated in the cycle before
the edge that it passes. Each register changes only at an edge that its
gate passes, so the gated design loads the same values at the same edges
as the ungated one, and it needs no wake-up cycle. The open share is the
fraction of clock edges that the gate passes in the testbench's workload
run (1,868,880 clk_fast and 934,450 clk_mem edges). Bit counts are those of
the RTL, per instance. Names are relative to larache_rx, and ``lane`` stands
for ``gen_lane[i].u_lane`` (i = 0 to LANES - 1), whose four instances run
in step.

.. list-table:: Clock gates of the search units (clk_fast)
   :header-rows: 1

   * - gate
     - enable
     - sinks
     - bits
     - open
   * - lane.u_cg_lane
     - ``seg_valid | busy | pick_valid | rotate_valid | multiply_valid |
       product_valid | pair_done | spectrum_low_due | spectrum_high_due |
       spectrum_valid | abs_valid | (low_count != 0) | (high_count != 0) |
       (spacing != 0) | bin_valid``
     - busy, step, hypothesis, the nine valid and due flags, low_count,
       high_count, emitted, spacing, bin_valid
     - 35
     - 87.9%
   * - lane.u_cg_pick
     - ``busy``
     - pick_odd, pick_first, pick_last, pick_re, pick_im, pick_ramp,
       pick_twiddle_re, pick_twiddle_im (plain)
     - 52
     - 70.3%
   * - lane.u_cg_rotate
     - ``pick_valid``
     - rotate_* data (plain)
     - 49
     - 70.3%
   * - lane.u_cg_multiply
     - ``rotate_valid``
     - multiply_* data (plain)
     - 91
     - 70.3%
   * - lane.u_cg_product
     - ``multiply_valid``
     - product_* data (plain)
     - 47
     - 70.3%
   * - lane.u_cg_odd
     - ``product_valid & product_odd``
     - odd_re, odd_im (plain)
     - 50
     - 35.1%
   * - lane.u_cg_even
     - ``product_valid & ~product_odd``
     - even_re, even_im (plain)
     - 50
     - 35.1%
   * - lane.u_cg_hold
     - ``pair_done``
     - hold_even_re, hold_even_im, hold_odd_re, hold_odd_im (plain)
     - 100
     - 4.4%
   * - lane.u_cg_spectrum
     - ``spectrum_low_due | spectrum_high_due``
     - spectrum_high, spectrum_re, spectrum_im (plain)
     - 35
     - 8.8%
   * - lane.u_cg_magnitude
     - ``spectrum_valid``
     - abs_high, abs_re, abs_im (plain)
     - 35
     - 8.8%
   * - lane.u_cg_low_queue
     - ``low_push | low_pop``
     - low_queue (own enables)
     - 30
     - 8.8%
   * - lane.u_cg_high_queue
     - ``high_push | high_pop``
     - high_queue (own enables)
     - 120
     - 7.7%
   * - lane.u_cg_bin
     - ``emit``
     - bin_index, bin_value (plain)
     - 19
     - 8.8%
   * - u_correlator.u_cg_correlator
     - ``row_valid | pick_valid | term_valid | sum_valid | seg_valid``
     - pick_valid, term_valid, sum_valid, seg_valid
     - 4
     - 73.0%
   * - u_correlator.u_cg_pick
     - ``row_valid``
     - pick_* data (plain)
     - 86
     - 35.7%
   * - u_correlator.u_cg_term
     - ``pick_valid``
     - term_* data (plain)
     - 90
     - 35.7%
   * - u_correlator.u_cg_sum
     - ``term_valid``
     - sum_* data (plain)
     - 60
     - 35.7%
   * - u_correlator.u_cg_accumulator
     - ``sum_valid``
     - acc_i, acc_q (plain)
     - 26
     - 35.7%
   * - u_correlator.u_cg_done_0 to _1
     - ``sum_valid & sum_close``
     - done_i, done_q (plain)
     - 390
     - 8.8%
   * - u_correlator.u_cg_segment_0 to _2
     - ``sum_valid & sum_last``
     - seg_i, seg_q, seg_offset, seg_sweep (plain)
     - 429
     - 0.55%
   * - u_read_capture.u_cg_capture
     - ``read_pending``
     - row_data, row_tag, row_offset (plain)
     - 155
     - 35.7%
   * - u_peak_unit.u_cg_peak
     - ``start | seg_valid | arrive | merge_start |
       merge_busy | merged | finalize | shift_due | shift_count[4] |
       decide_due | done_due | xfer_write | xfer_lost | xfer_done``
     - bank, span, sweeps, full_span, flags_ready, flags_use,
       merge_start, merge_busy, merge_lane, merged, finalize, shift_due,
       shift_count, decide_due, xfer_write, xfer_lost, xfer_done, count,
       done_due, claimed_next, claimed_previous
     - 75
     - 71.3%
   * - u_peak_unit.u_cg_offset
     - ``seg_valid | (arrive & bin == 15)``
     - pending_offset, pending_sweep, offset, sweep (own enables)
     - 26
     - 1.1%
   * - u_peak_unit.u_cg_history_0 to _5
     - ``arrive``
     - history and merge_last (plain), rise_current, qualified_before,
       over_current, best_value, best_bin (own enables); clone ``l`` (0 to
       3) holds lane ``l``'s sixteen positions and running best (259
       flops), clone 4 rise_current, qualified_before and merge_last,
       clone 5 over_current
     - 1,229
     - 8.8%
   * - u_peak_unit.u_cg_merge
     - ``arrive | merge_start | merge_busy``
     - maximum, maximum_value (plain, except the last lane's entry, which
       holds during the merge), merge_found, merge_value,
       merge_hypothesis, merged_last (own enables)
     - 84
     - 43.9%
   * - u_peak_unit.u_cg_finalize
     - ``finalize``
     - kept_previous, rise_previous (plain)
     - 128
     - 0.55%
   * - u_peak_unit.u_cg_boundary
     - ``arrive & record``
     - boundary_flags (own enables, asynchronous reset)
     - 128
     - 0.01%
   * - u_peak_unit.u_cg_window
     - ``shift``
     - window_left, window_middle, window_right, decide_bin (plain),
       saved_fifteen, saved_zero, window_last, window_offset (own enables)
     - 107
     - 9.9%
   * - u_peak_unit.u_cg_transfer
     - ``mem_edge & decide_due & write_kept``
     - xfer_addr, xfer_data (plain)
     - 40
     - 0.01%

.. list-table:: Clock gates of the clk_mem logic
   :header-rows: 1

   * - gate
     - enable (each AND ``mem_phase``)
     - sinks
     - bits
     - open
   * - u_tracker.u_cgm_tracker
     - ``slot_start | slot_busy | packet_active | bank_clear``
     - every tracker register outside u_cgm_flags
     - 834
     - 6.9%
   * - u_tracker.u_cgm_flags_0 to _1
     - ``cand_write | bank_clear | flag_clear |
       (bank_valid_count != valid_count[slot_bank])``
     - valid_flags, valid_count, bank_valid_count (asynchronous reset)
     - 280
     - 0.01%
   * - u_canceller.u_cgm_canceller
     - ``track_start | active | osc_load | symbol_done | cancel_read |
       read_issued | row_ready | cancel_write | high_load``
     - every canceller register
     - 799
     - 3.4%
   * - u_block_mover.u_cgm_row
     - ``read_last``
     - row_low, row_high (own enables)
     - 128
     - 0.11%
   * - u_residual_ring.u_cgm_slip, or _0 to _3
     - ``collide``
     - slip_row, slip_data (plain)
     - 137
     - 0.01%

The tracker and canceller counts are those of release 1.0's netlist.
Registers that only feed assertions (the checking and held flops) stay on
the ungated clock of their domain and are removed by synthesis. Each
unit's valid chain ahead of its data is behind the unit gate, except the
read capture's read_pending and row_valid and the peak unit's start, which
stay on the ungated clk_fast. read_pending takes ``mem_phase & p1_read`` at
every clk_fast edge, so it is high exactly in the cycle after each clk_mem
edge that reads port 1, and start takes the clk_mem register search_start
at the first clk_fast edge after each clk_mem edge, which a realignment
that lengthens the clk_mem cycle does not repeat.
Every enable is so built from registers of its gate's own domain and the
divider phase. The peak unit's clk_mem write stage (cand_write,
ev_cand_lost, search_done, cand_addr, cand_data) stays on the ungated
clk_mem, because its gate would save less than the clk_fast spoke that it
needs.

A tap drives at most 200 sinks within 400 um, and a group gate takes the
place of one tap. A group with more sinks, or with sinks spread wider, is
therefore built as clones that share one enable, numbered from ``_0``. The
clone counts in the tables are the least that the bit counts allow and are
set from the first placement. The slip gate gets one clone for each bank
if its flops are placed beside the banks.

Each SRAM wrapper gates its own two clock pins, with the port's own chip
select as the enable. The macro then sees a clock edge only when it is
selected, and it still reads at the rising edge and drives its data after
the falling edge of that same pulse.

.. list-table:: SRAM clock gates (clk_mem, each enable AND ``mem_phase``)
   :header-rows: 1

   * - gate
     - pin
     - enable
     - open
   * - u_residual_ring.u_bank0 to u_bank3, u_cgm_rw
     - clk0
     - ``p0_enable``
     - 1.4%
   * - u_residual_ring.u_bank0 to u_bank3, u_cgm_read
     - clk1
     - ``p1_read``
     - 71.4%
   * - u_raw_ram0.u_cgm_rw, u_raw_ram1.u_cgm_rw
     - clk0
     - ``raw0_enable0``, ``raw1_enable0``
     - 0.33%
   * - u_raw_ram0.u_cgm_read, u_raw_ram1.u_cgm_read
     - clk1
     - ``raw0_enable1``, ``raw1_enable1``
     - 0.11%
   * - u_candidate_ram.u_cgm_rw
     - clk0
     - ``cand_write``
     - 0.002%
   * - u_candidate_ram.u_cgm_read
     - clk1
     - ``cand_read``
     - 0.19%
   * - u_packet_ram.u_cgm_rw
     - clk0
     - ``symbol_write``
     - 0.09%
   * - u_packet_ram.u_cgm_read
     - clk1
     - ``~packet_csb1``
     - 0.09%

Unit gates sit at the hub in place of the root buffer that drives the
unit's own spokes, so a closed unit gate stops its whole subtree. The read
capture's flops lie along all four residual macros, so u_cg_capture sits at
the hub as the read capture's unit gate. Group gates sit at leaf level
beside their flops in place of the tap that drives them, and are fed by
ungated clk_fast spokes, so that no sink is behind two gates. Only the leaf
nets below a group gate stop when it closes. The SRAM gates are placed
like group gates, each beside its macro's clock pin, and fed the same way.
The remaining clk_mem logic (sample writer, mover control, residual ring,
scheduler, symbol output and the core side of the register file), the
phase counter and the clk_sym and pclk registers are not gated.

Every enable is timed by the clock gating check at the gate's CLK pin,
which the tree reaches before the flops, with setup at ss and hold at ff
in both modes and no exception. An enable launched by a clk_mem register
is checked at the next clk_fast edge, one clk_fast period after its
launch, although the gate uses it only at the clk_mem edge after that.
clk_mem is defined in one command on the GCLK pins of u_gate_mem and of
every ``u_cgm_`` gate, so that the flops behind these gates are timed and
chained as clk_mem.


Resets
------

rst_n resets the receiver. It is sampled by a two-flop synchronizer in
clk_sym, on assertion and on release. The synchronized reset clears the
clk_sym port registers at once and is passed on through one clk_mem register
to the clk_mem domain and through one more clk_fast register to the clk_fast
domain, so the ports close before the logic behind them is reset. The
clk_mem domain therefore runs for one clk_mem cycle after the port
registers are cleared. In that cycle it reads clk_sym registers that are
already cleared (queue_read and sent_packets in symbol_out, sample_toggle
in sample_in), so the symbol queue count and the sample handshake that it
computes are stale. The next clk_mem edge resets the clk_mem domain, and
nothing computed in that cycle reaches a port, a counter or a status bit.
The RTL checks on these values (queue_within_depth, sample_has_room) are
off while rst_sym_n is low. In the same way the clk_fast domain runs for
one clk_fast cycle after the clk_mem domain is reset. On release the same
order holds, and each port opens only when the clk_mem logic behind it
reports that it is ready. With scan_mode = 1 every domain's reset comes
straight from the rst_n pin.

presetn resets the register file. It clears a two-flop reset synchronizer
in pclk at once and is released through it, so no raw reset reaches a flop
other than a synchronizer's.

The divider's guard registers take rst_n through a two-flop clk_fast
synchronizer of their own and are held clear while its output is low, so a
realigning div_sync pulse given while rst_n is low may shorten one pulse of
clk_mem or clk_sym. The guard is cleared two or three clk_fast edges after
rst_n falls, while the domain resets follow rst_n only through the clk_sym
synchronizer and the clk_mem and clk_fast stages behind it, up to about four
clk_sym periods after rst_n falls. A realigning pulse in that interval can
therefore shorten a pulse that still reaches running clk_sym and clk_mem
logic. The guard is active again two or three clk_fast edges after rst_n
rises, before any domain reset ends.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - cleared
     - kept
   * - rst_n
     - 16 clk_fast periods (4 clk_sym periods, 162.8 ns), and 28 clk_fast
       periods (284.8 ns) for the reset that carries the first div_sync
       pulse after power-up
     - port registers, raw and residual ring pointers, moves, search,
       boundary flags, candidate and packet valid flags, tracker, canceller,
       symbol queue, counters, cfg_clear, PHASE_SLIP, divider guard. The core's copy of
       the configuration returns to the register reset values and is marked
       not loaded
     - phase counter, register file with its counter snapshot, SRAM
       contents (never trusted)
   * - presetn
     - 3 pclk periods (60 ns)
     - every APB register to its reset value, the counter snapshot, a clear
       not yet sent (dropped). The clear wait is set to wait for a snapshot
       requested after the release
     - the receiver, which goes on running

rst_n is asynchronous to clk_sym, so the first and the last clk_sym edge
within a reset may see either level. Four clk_sym periods give at least three
edges that see rst_n low, which hold the port registers, and one register
later the clk_mem and clk_fast domains, in reset for at least three clk_sym
periods. The reset that carries the first div_sync pulse must also give
that pulse 16 clk_fast periods after its fall and 12 before its rise.
presetn clears the register file and its synchronizer at once, and the
release always takes two pclk edges, so any length clears them. The 3 pclk
periods are set for the APB master, which then sees apb_pready low at two
pclk edges at least.

Either reset may be asserted alone at any time. From the second clk_sym
edge after rst_n falls, smp_ready and sym_valid are low, and while presetn
is low, apb_pready is low. Each stays low until its reset has ended.
When rst_n ends, the core requests the whole register set once, and when
presetn ends, the register file sends its reset values once, so after either
reset the receiver runs on the register file's current contents. The request
is the core's cfg_loaded flag, which rst_n clears. The scheduler does not wait
for the transfer, which arrives long before the fourth move starts the first
search.

After rst_n the scheduler clears the residual ring (512 row writes of zero)
before the first move. The search starts only after four blocks have been
moved, and the tracker starts on the bank of the first search. A packet that
rst_n cuts short has sent sym_first but never sym_last.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - instances
     - contents
   * - raw ring
     - two ram_512x32
     - one block of 1,024 samples each, word ``a`` holding samples ``2a``
       (bits 15:0) and ``2a + 1`` (bits 31:16)
   * - residual ring
     - four ram_512x32 (banks 0 to 3)
     - 4,096 samples in 512 rows of 8. Ring sample ``8r + 2b + h`` is in bank
       ``b``, word ``r``, half ``h`` (bits 15:0 for ``h = 0``)
   * - candidate table
     - one ram_256x32
     - bank 0 at addresses 0 to 127, bank 1 at 128 to 255
   * - packet state
     - one ram_256x32
     - three symbol buffers at 0, 80 and 160, each holding the 80 soft
       symbols of one packet in bits 15:0. Addresses 240 to 255 are unused

Every sample in a memory keeps the port format, I in bits 15:8 and Q in bits
7:0 of its half word. Each raw and residual ring row is written in one cycle
on port 0, and port 1 is read only.

A candidate word holds the magnitude in bits 31:17 (15 bits), the rate
hypothesis in bits 16:14, the frequency bin in bits 13:10 and the start offset
minus 1,024 in bits 9:0.

Window
------

The residual ring holds four quarters of 1,024 samples. Move ``m`` (1, 2, ...
after rst_n) writes its block into quarter ``(m - 1) % 4``, after which the
window base quarter is ``m % 4``. Window offset ``w`` (0 to 4,095) is ring
sample ``(1024 * base + w) % 4096``, and window row ``R`` (0 to 511) is ring
row ``(128 * base + R) % 512``. The oldest samples are at window offset 0 and
the block just moved is at 3,072 to 4,095.

Loop schedule
-------------

All times in this section are clk_mem cycles, counted from the cycle ``M`` in
which a move starts.

Move
   A move is due when a complete raw block waits, the ring has been cleared
   after rst_n, the previous move has ended and the previous search has
   finished. A raw block is complete from the second clk_mem edge after the
   clk_sym edge that accepts its last sample. A move ends in cycle
   ``M + 257``, so a following move can be due from ``M + 258`` and start
   in ``M + 259`` at the earliest. The search counts as finished
   in cycle ``M + 256 + 80 * (span + 2) * sweeps + 256`` of its own advance,
   and its last candidate write comes before that cycle. The move starts
   (move_start high, cycle ``M``) in the cycle after the first cycle in
   which it is due and no slot is in progress. A slot in progress holds it
   until the slot ends, so it then starts in cycle ``S(j) + 6,401``, or in
   ``S(j) + 257`` after a scan that chose nothing, before any new slot.

   In cycle ``M + p`` (``p`` = 0 to 255) the mover reads words ``2p`` and
   ``2p + 1`` of its raw macro on ports 0 and 1. It writes residual row
   ``R`` of the oldest quarter in cycle ``M + 2i + 3`` for the ``i``-th row
   of the block (``i`` = 0 to 127). move_done is high in cycle ``M + 255``,
   so the window base changes and the raw macro is free for new samples from
   ``M + 256``. The block's last row is written in ``M + 257``, after the
   base change, and still lands in the quarter that the move fills.

Search
   After move ``m >= 4`` the search runs over window ``m`` when ENABLE is
   set in cycle ``M + 255``. It computes start offsets 1,023 to
   ``1,024 + span`` in ``ceil(8 / LANES)`` sweeps, with ``span`` from
   SEARCH_SPAN (normally 1,024) as the core holds it in cycle ``M + 255``.
   Offset index ``i`` (offset ``1,023 + i``) of sweep ``s`` reads window
   rows ``(1,023 + i) / 8 + q`` for ``q`` = 0 to 64 on port 1, row ``q`` in
   cycle ``M + 256 + 80 * ((span + 2) * s + i) + q``.

Slots
   The tracker works on the bank written by the search over the previous
   window, from move 5 on. Slot ``j`` starts (slot_start high) in cycle
   ``S(j)``, with ``S(0) = M + 256`` and ``S(j + 1) = S(j) + 6,400``, so
   ``S(j) = M + 256 + 6,400 j`` while symbol buffers are free. A slot starts
   only when, in the cycle before, a symbol buffer is free, ENABLE is set and
   no move is due. A slot that is held waits and starts in the cycle after
   the first cycle in which these hold, and a move that becomes due cancels
   it. A slot occupies cycles ``S(j)`` to ``S(j) + 6,399``. In a slot the
   tracker first scans the bank, then tracks and cancels the chosen packet.
   A slot in which the scan chooses nothing ends after ``S(j) + 255``, and
   the tracker is idle until the next move.

At the next move, candidates still valid in the tracker's bank are dropped
and counted (CAND_DROPPED), and the bank becomes the next search's. With
4 lanes and nominal input, about 40 slots fit in one advance of 262,144
cycles.

Search
------

The read capture registers each 128-bit port-1 row in clk_fast at the edge
midway between two clk_mem edges, together with the row's offset index,
sweep and row number, which travel with the read request.

Segment correlator
   For start offset ``o``, segment ``s`` (0 to 15) is
   ``C(s) = sum over j = 0..15 of pilot(16s + j) * x(o + 32s + 2j)``, with
   ``x(w)`` the window sample, and I and Q summed separately (13-bit signed
   results). Only the on-time sample of each chip is used. The chip's
   second sample is the on-time sample of offset ``o + 1``, which the peak
   rule compares.

Dechirp lane
   Lane ``l`` in sweep ``s`` holds hypothesis ``h = LANES * s + l`` (a lane
   whose ``h`` exceeds 7 is idle). It rotates segment ``s`` by the
   hypothesis' rate ramp ``D(s) = (C(s) * R(h, s)) >>> 9`` (complex, each
   product summed before the shift), with ``R(h, s) = round(511 *
   exp(-i * pi * rate(h) * t(s)^2))``, ``t(s) = (s - 7.5) / 6,000`` seconds
   and ``rate(h) = (2h - 7) * 1,000 / 7`` Hz/s. It then computes the 16-point
   transform ``X(k) = (sum over s of D(s) * W(k * s % 16)) >>> 9`` with
   ``W(m) = round(511 * exp(-2 * pi * i * m / 16))``, and the magnitude
   ``v(k) = min(32,767, (max(|XI|, |XQ|) + min(|XI|, |XQ|) / 2) >> 1)``.
   Rounding is to the nearest integer, halves away from zero, and ``>>>`` is
   an arithmetic shift (floor). Bin ``k`` is a frequency of
   ``375 * kk`` Hz with ``kk = k`` for ``k < 8`` and ``k - 16`` otherwise.

Peak rule
   For each lane and offset, the best bin ``b`` is the one with the largest
   value (the lowest ``k`` on a tie). The bins kept are ``b`` and every bin
   at least two bins from ``b`` (circularly, modulo 16), provided their
   value is over THRESHOLD (strictly). For one hypothesis, a chip starts
   at offset ``o`` in bin ``k`` when ``v(o, k) > v(o - 1, k)``,
   ``4 * v(o, k) >= 3 * v(o + 1, k)``, and either ``v(o, k)`` is over
   THRESHOLD or ``8 * v(o, k) >= 7 * v(o + 1, k)``. Offset ``o`` (1,024 to
   ``1,023 + span``) is a peak in bin ``k`` when ``k`` is kept at ``o``, a
   chip starts there, and no chip starts at ``o - 1`` in bin ``k``. At
   offset 1,023, whose ``v(1022, k)`` is not computed, a chip starts when
   the other two conditions hold. The peak unit compares each magnitude
   with THRESHOLD as it arrives, so a new THRESHOLD applies from the next
   magnitude and can meet an offset in mid-course, and because a peak
   also looks at the offset before, such a change can decide the peaks of
   two offsets.

   A chip lasts two samples, so the offsets of a burst's first and second
   sample read the same chips and give magnitudes that differ only by
   rounding, and the second is often the larger. The tracker despreads both
   samples of a chip from the candidate's offset, so the peak must be the
   first. The rule takes an offset that holds at least three quarters of
   the next one's value, which lies between a rectangular chip (equal
   values) and a chip shaped over two chip periods (half the value at the
   second sample), and then leaves out the offset after it. The chip start
   is judged apart from the kept bins, so a first sample whose bin lies
   next to the best bin, or under THRESHOLD, still leaves out the second.
   Under THRESHOLD it needs seven eighths, so that interference on a weak
   offset before a burst does not take the burst's own peak. A burst whose
   first sample is under THRESHOLD and whose second is over it is then not
   found by that search.

Boundary flags
   When span is 1,024, the search keeps for each hypothesis and bin the
   flags ``v(2048, k) > v(2047, k)`` and "a chip starts at 2,047", and for
   each bin whether it wrote a candidate at offset 2,047. The next search,
   when it directly follows over the next window, uses the first flag in
   place of the comparison ``v(1024, k) > v(1023, k)`` and the second in
   place of the chip start at 1,023, and writes no candidate at offset
   1,024 within one bin (modulo 16) of a bin in which the previous search
   wrote one at 2,047. The hypotheses of one burst can disagree at the
   boundary, one peaking at 2,047 and another at 2,048, and the bin flags
   keep such a burst to the window that wrote it first, so a burst at the
   boundary is claimed by exactly one window whatever the canceller changes
   between the two searches. A candidate left out at offset 1,024 is
   neither written nor counted. The flags are cleared by rst_n and by a
   search with span below 1,024, and the first search after either
   compares afresh.

Merge
   At each offset, the peaks of all lanes are merged across hypotheses.
   ``M(k)`` is the largest value among the lanes' peaks in bin ``k`` (the
   lowest hypothesis on a tie), or none. Bin ``k`` is written as a
   candidate, with that hypothesis, when ``M(k)`` exists and, for each
   neighbour ``n`` of ``k - 1`` and ``k + 1`` (modulo 16) where ``M(n)``
   exists, ``M(k) > M(n)``, or ``M(k) = M(n)`` and ``k < n``. So the eight
   hypotheses of one burst give one candidate per sweep.

Candidate writes
   Candidates go to the bank in the order offset, then bin. A bank holds 128
   candidates. A candidate that finds its bank full is lost and counted
   (CAND_LOST). The bank's valid flags are cleared when its search starts.
   An offset's magnitudes are compared with THRESHOLD after the read of its
   last row, and its candidates are written within 272 clk_mem cycles after
   the read of the last row of the next offset. In an offset that a new
   THRESHOLD meets in mid-course, which magnitudes are compared with the
   old value and which with the new is free.

Tracking
--------

Scan
   The tracker reads entry ``a`` of its bank in cycle ``S(j) + 1 + a``
   (``a`` = 0 to 127) and makes its choice in cycle ``S(j) + 131``. An
   entry that is still valid is dropped (and counted in DUP_COUNT) when it
   lies within two samples of the packet chosen in the previous slot on the
   same bank and either within one bin of it, modulo 16 (a duplicate), or
   at a magnitude of at most half of that packet's (transform leakage).
   Among the entries left, the one with the largest magnitude is chosen
   (the lowest address on a tie) and marked not valid. Tracking starts at
   ``S(j) + 256``.

Start offset
   The packet's first sample is window offset ``p = offset - 1,024``
   (0 to 1,023), so the packet lies wholly within window offsets 0 to
   4,094 and its rows never wrap from the window's end to its start. No
   clamp is built for samples outside the window, which cannot occur, and
   RTL assertions check that none is addressed. Sample ``n`` is processed in
   cycle ``S(j) + 256 + n``. The loop gains and SOFT_SHIFT are taken at the
   choice and hold for the whole packet.

Oscillator
   A 32-bit phase accumulator ``acc`` (2^32 is a full turn), a 32-bit signed
   frequency ``freq`` (added to ``acc`` after every sample) and a 32-bit
   signed rate ``rate``. At the start of a packet ``acc = 0``,
   ``freq = kk * 2^23`` and ``rate = RATE(h)`` with ``RATE`` =
   -3,728, -2,663, -1,598, -533, 533, 1,598, 2,663 and 3,728 for ``h`` = 0
   to 7. The phase of sample ``n`` is ``acc[31:24]``, used as an index into
   ``COS(m) = round(127 * cos(2 * pi * m / 256))`` and
   ``SIN(m) = round(127 * sin(2 * pi * m / 256))``.

Despreading
   ``yI = (xI * COS + xQ * SIN) >>> 7`` and ``yQ = (xQ * COS - xI * SIN) >>> 7``.
   Each symbol sums ``chip * y`` over its 32 samples into ``SI`` and ``SQ``.

Phase detector
   At the end of symbol ``k``, the angle ``a`` of ``(SI, SQ)`` is computed
   by 12 vectoring CORDIC steps in 16-bit phase units. If ``SI < 0`` the
   vector is negated and ``a`` starts at 32,768, else at 0. Step ``t`` (0
   to 11) sets ``x, y = x + (y >>> t), y - (x >>> t)`` and adds ``A(t)`` to
   ``a`` when ``y > 0``, and otherwise ``x, y = x - (y >>> t), y + (x >>> t)``
   and subtracts ``A(t)``, with ``A`` = 8,192, 4,836, 2,555, 1,297, 651, 326,
   163, 81, 41, 20, 10 and 5. ``a`` is taken modulo 65,536. For a pilot the
   error ``e`` is ``a`` read as a signed 16-bit number. For a data symbol
   ``e = (a % 16,384) - 8,192``.

Loop update
   For every sample, ``acc(n + 1) = acc(n) + freq(n) + P(n)`` and
   ``freq(n + 1) = freq(n) + F(n)``, where ``P`` and ``F`` are zero except
   at ``n = 32k + 36`` (the fifth sample of the next symbol). There, with
   ``E = e * 2^16`` from symbol ``k``, the rate first becomes
   ``rate + (E >>> KR)``, then ``F = rate + (E >>> KF)`` with the new rate
   and ``P = E >>> KP`` (KP, KF and KR from LOOP_GAINS). All sums wrap at 32
   bits. The update of the last symbol is not applied.

Soft symbols
   Data symbol ``k`` (16 to 95) gives the soft symbol
   ``(sat8(SI >>> SOFT_SHIFT), sat8(SQ >>> SOFT_SHIFT))``, where ``sat8``
   limits to -128..127. It is written in cycle ``S(j) + 290 + 32k`` to
   entry ``k - 16`` of the packet's symbol buffer.

Pilot check
   A candidate need not come from a preamble of its own. The search also
   finds a strong burst's time sidelobes, up to 511 samples before it and
   within its first 512 samples, and the correlation of its data symbols
   with the preamble, at up to about half of the burst's magnitude and in
   any bin. A following search that reads the burst before the canceller
   has reached it finds them as well. The pilots of such a candidate are
   partial correlations with chips of another alignment, so their phases
   do not follow the loop, whether or not the stronger burst has been
   cancelled.

   The tracker checks a packet that could be such a candidate. A
   candidate whose magnitude is at most ``(R >> 1) + (R >> 3)``, about 5/8
   of a reference ``R``, is checked, and any other is free. ``R`` is 0
   after rst_n. A packet that goes on free of the check sets ``R`` to its
   magnitude, unless a packet whose pilots pass the score below has
   gone on from the same bank since its search started, and a
   packet whose pilots pass the score sets ``R`` to the larger of ``R`` and
   its own magnitude. A burst's sidelobes and data reach its own search
   and the three after it, so each setting holds through the advance in
   which it was made and the three after it, and ``R`` counts as 0 from
   the fourth search start after the last one. Candidates are tracked
   strongest first, so a burst's sidelobes and data come after it and stay
   under 5/8 of it, while a series of candidates over noise, each close to
   the one before, stays free.

   The pilot score measures whether a packet's pilots follow the loop, and
   they pass it at 25 or more of 30. For pilot ``k`` (0 to 15),
   ``c(k) = e >>> 8`` is the top byte of its phase error. The loop update of
   pilot ``k - 1`` predicts ``p(k) = c(k - 1) - (c(k - 1) >>> KP)``, and the
   miss ``d(k) = c(k) - p(k)``, taken modulo 256 as -128 to 127, is folded to
   ``m = d`` for ``d >= 0`` and ``m = -d - 1`` otherwise. Pilots 1 to 15 each
   add 2, 1, -1 or -2 to the score for ``m`` under 32, 64, 96 and 128, which
   is a miss within 45, 90, 135 and 180 degrees. In cycle ``S(j) + 773``, the
   cycle after pilot 15's phase detector has ended, a packet goes on when it
   is free or its pilots pass the score. Otherwise it is dropped: it writes
   no soft symbol and is not counted in PKT_COUNT, its symbol buffer is free
   again from ``S(j) + 775``, DUP_COUNT counts it in ``S(j) + 774``, and the
   canceller writes its rows ``q`` = 0 to 56 (the last in ``S(j) + 773``, or
   in ``S(j) + 774`` when port 1 delays it) and none after them. The slot
   runs to its end as any other, and the dropped packet is the previous
   packet for the next scan.

   A clean burst scores 28 to 30 with rectangular or shaped chips, from
   any start within a sample, at any frequency and rate that the
   hypotheses cover, so it goes on whether or not it is checked, however
   close to THRESHOLD. A rectangular burst tracked one sample late scores
   30 as well. For a candidate whose pilots take random phases, a score of
   25 or more has a probability of 6e-6, but some false candidates hold
   stretches of pilots in phase and reach the bound more often. These real
   bursts can be checked and dropped although their data would decode:

   - a burst on the residual of a stronger shaped burst, because the
     canceller's replica, held over each chip's two samples, leaves about
     0.43 of a shaped burst's amplitude (0.59 for a start 0.75 of a sample
     after a sample), which near full scale is as large as a burst 6 dB
     weaker;
   - a burst under 5/8 of the reference, in noise that leaves its pilots
     under about 10 dB each;
   - a shaped burst tracked about a whole sample after the centre of its
     chips, whose pilots mix two chips (it scores about 12). The peak rule
     tracks a shaped burst that late only where something else cuts its
     first sample's magnitude by 40% or more.

   These false candidates are free of the check and go on:

   - the sidelobes of a burst up to 511 samples before it, found by the
     search before the burst's own and tracked before the burst;
   - the sidelobes and data of a burst that was never tracked, because it
     was lost to a full bank, left at a move or started before the first
     search's offsets;
   - the data of a burst that a following search found, where a packet
     over 5/8 of the reference went on from a later bank before them and
     lowered the reference.

   The reference model's figures, from ``make pilot-trials``, are in the
   table. Bursts start in the second to fourth block, where every start
   is searched.

   .. list-table:: pilot check on the reference model, reset registers
      :header-rows: 1

      * - runs
        - bursts found
        - found bursts dropped
        - false candidates
        - false packets
      * - 570 lone bursts of amplitude 75 to 126, shaped and rectangular,
          and 40 trains of five shaped bursts of amplitude 75 to 89
        - 770
        - 0
        - 24,496
        - 9
      * - 600 pairs of overlapping shaped bursts, the stronger of amplitude
          40 to 85, the weaker 4 to 7 dB under it and 1 to 2,900 samples
          later
        - 1,153
        - 6 of the 553 weaker ones found
        - 3,664
        - 10
      * - 300 such pairs with the stronger of amplitude 90 to 126
        - 600
        - 4 of the 300 weaker ones
        - 7,357
        - 0
      * - 100 runs of three shaped bursts of amplitude 15 to 24 in noise of
          sigma 15 to 35
        - 130
        - 0
        - 0
        - 0

Canceller
   For each sample ``n`` of symbol ``k``, the replica is the symbol's
   average ``A = (SI >>> 5, SQ >>> 5)`` times the chip, rotated by the
   sample's own oscillator phase: ``rI = (vI * COS - vQ * SIN) >>> 7`` and
   ``rQ = (vQ * COS + vI * SIN) >>> 7``, with ``v = chip * A``. The residual
   sample becomes ``sat8(x - r)`` in I and Q. Every sample of the packet,
   pilots included, is cancelled. Of a packet dropped at its pilots only
   rows ``q`` = 0 to 56 are written.

   Window row ``R`` of the packet (the ``q``-th row from the first, ``q`` = 0
   to 384) is read on port 0 in cycle ``S(j) + 322 + 8q``, its data arrives
   in ``S(j) + 324 + 8q``, and it is written back whole in cycle
   ``S(j) + 325 + 8q``. Samples of the row outside the packet are written
   back unchanged. When port 1 reads the same row in that cycle, the write
   is delayed by one cycle. A search read in cycle ``t`` sees a write made
   in a cycle before ``t``. The tracker reads row ``q`` of its packet in
   cycle ``S(j) + 240 + 8q``, so port 0 is never asked for twice in one
   cycle.

Symbol output
-------------

A symbol buffer is filled during its packet's slot and becomes full when
the packet's last symbol is written. Full buffers are sent in the order in
which they were filled, one symbol per accepted transfer, with sym_first on
the first symbol and sym_last on the 80th. A buffer is free again once its
80th symbol has been accepted, and buffer_free shows it from the second
clk_mem cycle after that clk_sym edge. The buffer of a packet dropped at
its pilots is never full and is not sent. A packet is counted in PKT_COUNT
when its buffer becomes full. With three buffers, up to three packets can wait
for the port, or two while a third is being tracked.

Counters
--------

The counters (PKT_COUNT, CAND_COUNT, CAND_LOST, CAND_DROPPED, DUP_COUNT and
MOVE_COUNT) are 16 bits wide, count in clk_mem, stop at 65,535 and are
cleared by rst_n and by CLEAR_COUNTS. PKT_COUNT counts at packet_done, in
cycle ``S(j) + 3,330`` with the write of the packet's last symbol.
CAND_COUNT and CAND_LOST count at each candidate written or lost, DUP_COUNT
in cycle ``S(j) + 4 + a`` for each entry ``a`` that the scan drops (so from
``S(j) + 4`` to ``S(j) + 131``) and in ``S(j) + 774`` for a packet dropped
at its pilots, and MOVE_COUNT and CAND_DROPPED in the
cycle before ``M``. A counter shows an event from the cycle after the one
in which it counts. The
register file reads them through a snapshot that it requests again as soon
as the previous one has arrived. A round of the four-phase handshake takes
about eleven pclk cycles, so a read returns a consistent set that is less
than 25 pclk cycles old while the receiver is out of reset.

A write of 1 to CTRL bit 1 (CLEAR_COUNTS) sets a clear flag in the pclk
register file, which the next configuration transfer copies with the other
registers and then drops. A clear written while the transfer copies the
registers stays set for the next one. The receiver takes the copied flag
with the configuration into a clk_mem register (cfg_clear), which is high
for exactly one cycle after the load. In that cycle each of the six
counters takes its increment from zero instead of from its value
(``count' = sat(clear ? inc : count + inc)``, with ``inc`` zero in a cycle
without an event, and for MOVE_COUNT and CAND_DROPPED in every cycle
without a move), so an event in the clear cycle is counted and a saturated
counter returns to counting.

In the register file, a clear wait keeps CONFIG_BUSY high through three
steps: until the register file has seen the receiver take the transfer
that carries the clear (sent), then until the next snapshot request is
raised (seen), and then until that snapshot has been copied (requested). A
snapshot requested after the acknowledge has been seen is loaded at least
two clk_mem cycles after the clear, so the first copy that CONFIG_BUSY lets
through shows the counts from the clear on. Each transfer that carries a
clear restarts the wait at sent, whatever step it is in. presetn sets the
wait to seen, so that after presetn too CONFIG_BUSY stays high until a
snapshot requested after the release has arrived. With both sides out of
reset the wait lasts about 30 pclk cycles after the write.

The clear also clears PHASE_SLIP. Call ``T`` the clk_mem edge at which
cfg_clear rises. clock_reset clears phase_slip at the clk_fast edge ``T + 1``,
the only clk_fast edge at which both cfg_clear and mem_recent (the guard's
record of a clk_mem pulse at the edge before) are high: mem_recent is high
before a clk_fast edge exactly when clk_mem rose at the previous one, and
cfg_clear is high from ``T`` to the next clk_mem edge, which comes two or,
after a realignment at ``T``, three clk_fast periods later. A realigning
pulse at ``T + 1`` takes precedence and keeps the bit set, as does any later
one; a pulse before ``T + 1``, at ``T`` included, is cleared with the older
ones. Stated as the edge after ``T``, the rule holds whether the cycle that
``T`` starts is two or three clk_fast periods long.

A STATUS read made after CONFIG_BUSY has been seen low shows the cleared
PHASE_SLIP unless a realigning pulse was taken at ``T + 1`` or later. The
order rests on the two synchronizers into pclk. The snapshot that ends the
clear wait is requested at a pclk edge after the acknowledge of the transfer
has been seen, so after ``T``. The clk_mem synchronizer of snap_req takes it
at the first clk_mem edge after ``T`` at the earliest, and snap_ack rises one
clk_mem edge after its second stage, so at least three clk_mem edges after
``T`` and well after ``T + 1``. In pclk, snap_ack passes a two-flop
synchronizer. Count pclk edges from ``P``, the first pclk edge after
``T + 1``. The first stage of the phase_slip synchronizer holds the cleared
value from ``P``, or from ``P + 1`` when ``P`` comes too close to ``T + 1``
for its setup, so the second stage shows it from ``P + 2`` at the latest.
snap_ack rises after ``T + 1``, so the first stage of its synchronizer takes
it high at ``P`` at the earliest, the second at ``P + 1``, the wait steps to
idle at ``P + 2``, and CONFIG_BUSY is low first in the read data taken at
``P + 3``. A read that returns CONFIG_BUSY low therefore returns the cleared
PHASE_SLIP, whatever the phase and rate of pclk. The testbench
asserts this order at every clear.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - derivation
   * - window advance
     - 262,144 clk_mem cycles
     - 1,024 samples at 192 kS/s, 256 clk_mem cycles a sample
   * - one sweep
     - 82,080 clk_mem cycles (164,160 clk_fast)
     - 1,026 offsets of 80 cycles
   * - search with 4 lanes
     - 2 sweeps, finished 164,672 clk_mem cycles after the move starts
     - 256 + 2 x 82,080 + 256, the last 256 for the lanes and peak unit.
       This leaves 97,472 cycles of the advance. With 3 lanes the search
       takes 3 sweeps and finishes at 246,752.
   * - slot
     - 6,400 clk_mem cycles
     - scan and set-up 256, tracking 3,072, last canceller write at 3,397
       (3,398 when delayed)
   * - slots per advance
     - 40
     - 262,144 / 6,400
   * - candidate bank
     - 128 entries
     - 40 bursts at one entry per sweep, 2 sweeps, is 80
   * - slots of one strong burst
     - up to 124
     - A burst whose magnitude is over about three times THRESHOLD gives
       candidates from its sidelobes and data (18 to 20 in the lone_strong
       and full_scale cases, 105 to 124 near full scale with corner data),
       each dropped at its pilots after a whole slot. Near full scale they
       can fill its bank, so that a later, weaker burst in the same search
       is lost.

Floorplan
---------

The outline is a rectangle whose width is set by the residual row and whose
height is set by a starting utilization of 46%, counting cells and SRAMs.
The row holds the four residual macros side by side, unrotated, so that
port 1 (dout1) faces north and port 0 faces south. Four macros of 683.1 um
and five channels of at least 45 um make 2,957 um, and with the core inset
the die is about 3,000 um wide. About 0.46 mm2 of cells and 2.09 mm2 of
SRAM at 46% then give a height near 1,850 um, an aspect ratio of about
1.62:1. The exact outline was set from the first synthesis and is kept from
RTL freeze on as a number in the flow's settings, so the logic's area no
longer moves it. It is 3,057.62 x 1,841.44 um (1.66:1), with a core of
3,032.78 x 1,814.24 um.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - middle row
     - the four residual macros, with channels of at least 45 um between
       them and at both ends
   * - north band
     - read capture along the row's north edge, correlator above the
       row's centre with the lanes to its west and east, peak unit and
       candidate table north of the centre, register file at the north edge
       by the APB pins
   * - south band
     - raw macros in the south-west by the sample pins, sample writer and
       mover between them and the row, scheduler, tracker and canceller
       below the row's centre with the packet state memory beside them,
       symbol output towards the east pins
   * - centre
     - phase counter and divider gates in the channel between the second
       and third residual macros, fed by a clk_fast trunk from the pin

Macros sit on the placement grid with a 10 um halo, with their clock pins
turned towards the centre where an orientation allows. A channel narrower
than 14 um of rows is fully blocked, since its rows would get no taps.
Samples enter on the west edge and soft symbols leave on the east. APB is on
the north edge, and clk_fast and div_sync enter in the middle of the south
edge.

Signals route on met1 to met4. The power grid is met1 rails with met4 and
met5 straps. The met5 straps run the full width at a pitch and offset that
the SoC top continues and are the block's VPWR and VGND pins. The SRAMs'
vccd1 and vssd1 join the same nets through met4 and met5 over each macro.
The grid is sized for 3% static drop per rail with 6 mW per SRAM at clk_mem.

Spare cells
-----------

Spare cells for metal-only changes stand in clusters on a grid of tiles of
about 250 um over the core, one cluster in each tile whose middle half has
free rows clear of the macros, their halos and the channels' blockages. A
cluster holds one each of nand2_2, nor2_2, inv_2, a21oi_2, o21ai_2, mux2_2,
buf_4 and sdfrtp_1, with a conb_1 of its own, in one row. Every input is on
that tie cell, low except the flop's RESET_B, and every output is open. The
clusters are placed and fixed before the logic, and every name begins with
``spare_``. Each flop is a sink of the tree on its band's clock, ahead of
any unit gate: clk_fast north of the residual row's centre line, where the
search units lie, and clk_mem south of it. The spares are left out of the
area that sets the outline.

Clock tree
----------

Every sink of every domain, the phase counter, the two divider gates and
all sixteen SRAM clock pins included, must lie within 3.5 ns of the clk_fast
pin, with at most 0.6 ns of skew within a domain, at every corner. A trunk
carries clk_fast from the pin to the centre, where the divider gates sit at
the level of the clk_fast branches. A divided sink then differs from a
clk_fast sink by one gate in place of one buffer, so the three domains end
near one insertion delay of about 2.5 ns at ss and cross-ratio hold at ff
needs few buffers. Shift mode uses the same tree. The SRAM clock pins at the
row's ends are the longest branches, so logic is kept near the centre and
the read capture flops sit along the macros that they serve.

The distribution above the leaves is drawn from the floorplan. A pair of
inverters carries clk_fast up the open column south of the centre channel
to a hub 60 um below the residual row, in line with the channel between
the second and third residual macros. The divider gates, the unit clock
gates (those whose sinks do not fit one leaf group) and the phase counter
sit there, with their roots: the channel itself is 40 um wide between the
macros' halos, too narrow for the hub's hundred cells and the spokes that
leave it, and a hub just below the row blocked the signals that run along
it. The trunk's end drives the gates and the clk_fast root buffers
directly, so a gate at the hub stands in the place of a root buffer. The
roots (one for every six spokes) drive spokes, one buffer at the hub and
one tap at the centroid of a group of at most 200 sinks within 400 um; a
group of fewer than four sinks joins the nearest group within 400 um. A
spoke runs up or down first and then across, or across first where that
path lies less over the macros, whose layers the clock cannot cross.
Spokes longer than 1,000 um are repeated and those longer than 1,400 um
are routed wide. A register-group gate takes the place of a tap: its clock
pin is on the end of a clk_fast spoke within 250 um, or, where none ends
near it, on a spoke that it shares with the other gates within 300 um,
whose last cell drives their clock pins; the shared spokes have roots of
their own at the hub. The tree builder adds only the leaves under the taps
and the group gates. Where it gives the latest tap's net a single root cell
beside the tap, that root takes the tap's place, one stage fewer at the
spoke's end, and so on while the latest tap is such a tap. Early taps and
gates are then slowed in shift mode at ss, first by smaller spoke cells
and then by delay cells, to within 0.3 ns of the latest; the launching tap
of a direct register link is slowed further where the link's capturing
flops come later, except at a tap that took its root's place. After
routing, a sink later than 3.3 ns at ss on extracted wires loses balancing
delay cells on its path. Every sink thus lies behind exactly one gate or
root buffer, and the three domains' sinks come at about 3.0 ns at ss on
average. The integration notes give the figures of each domain.

Scan
----

Eight chains are stitched by location after a first global placement, each
within one clock domain, so no lockup latch is needed. Every flop is
scanned, the phase counter included, except the reset synchronizers, which
scan_mode bypasses. Each domain gets one chain, and each further chain goes
to the domain whose chains are then the longest. With the flop counts of
the design this gives four chains in clk_fast (scan_in[0] to [3]), two in
clk_mem ([4] and [5]), one in pclk ([6]) and one in clk_sym ([7]). Chains
are balanced within 10% in each domain's share, and no chain ends on a
synchronizer's first stage. The integration notes list the chains' lengths. The scan ports stand in
the RTL, with scan_out tied low until insertion.

The counter clear's five flops (cfg_clear in clk_mem; clear_request,
send_clear and the two clear_wait flops in pclk) are scan flops like any
other and follow the same rule.

With scan_mode high the divider gates and the SRAM gates are open in shift
and in capture, so every domain captures on clk_fast through the same tree.
The unit and group gates take scan_en as their test enable. While the
chains shift (scan_en = 1) they are open, and for the capture pulse
(scan_en = 0) each follows its own enable, so the enable logic is observed
through the flops behind the gate. The project's capture check shows a
scan pattern for every such gate whose unloaded bits differ between the
enable stuck at 0 and stuck at 1. The 16 SRAM gates stay on scan_mode,
since a single capture pulse cannot observe them: the macro's read data is
taken at the next edge, the first unload shift, where scan_en selects the
scan data. Their enables are not observed by the scan patterns.

scan_en is a timed input in shift mode. It carries the scan budget of
16 ns against the shift clock to every SCE pin, of the scan flops and of
the gates, and setup and hold there are met at every corner. With scan_en
free, the functional paths are timed at the shift clock as well, which is
the capture cycle. scan_en drives about 9,400 pins through a buffer tree
built after global placement, one buffer for each group of at most 40 pins
within 250 um and buffers above those.

The spare flops stay off the chains. With D, SCD and SCE tied low and the
reset tied inactive, each holds zero, so on a chain it would test only its
own scan path, while it would pull chains that are stitched by location
within one domain out to sites up to a tile apart. The chain lengths and
the shift simulation therefore stay those of the logic. A change that puts a
spare flop to use links its SCD and SCE into the nearest chain of its
domain in the same metal change, or the flop is listed as unscanned.

Unit interfaces
---------------

The units exchange the signals below. Widths are in bits. A signal is
registered in its source unless its meaning says otherwise, and a time in
clk_mem cycles refers to the loop schedule (``M`` for a move, ``S(j)`` for a
slot). Every SRAM is clocked by clk_mem, and the read data of either port is
valid from the falling edge of the cycle after the read.

.. list-table:: memory ports
   :header-rows: 1

   * - memory
     - port 0
     - port 1
   * - raw ring (u_raw_ram0, u_raw_ram1)
     - sample writes from sample_in and the mover's even-word reads, both
       through block_mover
     - the mover's odd-word reads
   * - residual ring (u_bank0 to u_bank3)
     - one row address for all four banks, used by the ring clear, the mover,
       the tracker and the canceller through residual_ring
     - search reads, dout1 of the four banks forming port1_data
   * - candidate table (u_candidate_ram)
     - candidate writes from the peak unit, read data unused
     - the tracker's scan reads
   * - packet state (u_packet_ram)
     - soft symbol writes from the tracker, bits 31:16 written as zero, read
       data unused
     - symbol_out reads

.. list-table:: clock_reset
   :header-rows: 1

   * - signal
     - dir
     - width
     - clock
     - meaning
   * - clk_fast, div_sync, rst_n, pclk, presetn, scan_mode
     - in
     - 1
     -
     - block ports
   * - clk_mem, clk_sym
     - out
     - 1
     -
     - outputs of the two divider clock gates
   * - pclk_core
     - out
     - 1
     -
     - pclk, or clk_fast in shift mode
   * - rst_sym_n
     - out
     - 1
     - clk_sym
     - rst_n after the two-flop clk_sym synchronizer
   * - rst_mem_n
     - out
     - 1
     - clk_mem
     - rst_sym_n one clk_mem register later
   * - rst_fast_n
     - out
     - 1
     - clk_fast
     - rst_mem_n one clk_fast register later
   * - rst_apb_n
     - out
     - 1
     - pclk
     - presetn, asserted at once and released at the second pclk edge
   * - mem_phase, sym_phase
     - out
     - 1, 1
     - clk_fast
     - the enables of the two divider gates, the phase decode with the
       guard. The next clk_fast edge is a clk_mem (clk_sym) edge exactly
       when mem_phase (sym_phase) is high
   * - cfg_clear
     - in
     - 1
     - clk_mem
     - counter clear from apb_regs; with mem_recent it clears phase_slip at
       the first clk_fast edge after the clk_mem edge at which it rises
   * - phase_slip
     - out
     - 1
     - clk_fast
     - sticky PHASE_SLIP, set by a realigning div_sync pulse, cleared by
       rst_fast_n and by a counter clear

The four domain resets are active low and clear their flops
asynchronously. In shift mode each of them is the rst_n pin.

.. list-table:: sample_in
   :header-rows: 1

   * - signal
     - dir
     - width
     - clock
     - meaning
   * - smp_valid, smp_data, smp_ready
     - port
     - 1, 16, 1
     - clk_sym
     - sample port
   * - raw_write, raw_write_block, raw_write_address, raw_write_data
     - out
     - 1, 1, 9, 32
     - clk_mem
     - write of one raw word (samples ``2a`` and ``2a + 1``) to word
       ``raw_write_address`` of raw macro ``raw_write_block``, passed to
       port 0 by the mover
   * - block_full
     - out
     - 2
     - clk_mem
     - bit ``b`` is set from the cycle after the write of word 511 of raw
       macro ``b``
   * - block_next
     - out
     - 1
     - clk_mem
     - the raw macro to move next (the older full one)
   * - block_free
     - in
     - 1
     - clk_mem
     - move_done. It clears ``block_full[block_next]`` and toggles
       block_next
   * - ready_mem
     - in
     - 1
     - clk_mem
     - the scheduler has cleared the ring after rst_n. smp_ready stays low
       until then

.. list-table:: block_mover
   :header-rows: 1

   * - signal
     - dir
     - width
     - clock
     - meaning
   * - move_start
     - in
     - 1
     - clk_mem
     - pulse in cycle ``M`` from the scheduler
   * - move_block
     - in
     - 1
     - clk_mem
     - raw macro to move, held during the move
   * - raw_write, raw_write_block, raw_write_address, raw_write_data
     - in
     - 1, 1, 9, 32
     - clk_mem
     - sample writes, passed to port 0 of the macro that is not being moved
   * - raw0_enable0, raw0_write0, raw0_address0, raw0_write_data0,
       raw0_read_data0, raw0_enable1, raw0_address1, raw0_read_data1, and
       the same for raw1
     - out, in
     - 1, 1, 9, 32, 32, 1, 9, 32
     - clk_mem
     - ports of the two raw macros, not registered. In cycle ``M + p``
       (``p`` = 0 to 255) port 0 reads word ``2p`` and port 1 word
       ``2p + 1`` of the moved macro
   * - mover_write, mover_row, mover_data
     - out
     - 1, 9, 128
     - clk_mem
     - residual port-0 write of window row ``384 + i`` in cycle
       ``M + 2i + 3`` (``i`` = 0 to 127). mover_row is a window row of the
       base after the move
   * - move_done
     - out
     - 1
     - clk_mem
     - pulse in cycle ``M + 255``, used as block_free and base_advance

.. list-table:: residual_ring
   :header-rows: 1

   * - signal
     - dir
     - width
     - clock
     - meaning
   * - base_advance
     - in
     - 1
     - clk_mem
     - move_done. The window base quarter is one higher from the next cycle
       (``M + 256``)
   * - clear_write, clear_row
     - in
     - 1, 9
     - clk_mem
     - ring clear after rst_n, zero written to ring row clear_row
   * - mover_write, mover_row, mover_data
     - in
     - 1, 9, 128
     - clk_mem
     - mover writes. The base that maps mover_row is taken at its first row
       and kept for the move
   * - tracker_read, tracker_row
     - in
     - 1, 9
     - clk_mem
     - tracker port-0 read of a window row
   * - cancel_read, cancel_row
     - in
     - 1, 9
     - clk_mem
     - canceller port-0 read of a window row
   * - cancel_write, cancel_wrow, cancel_data
     - in
     - 1, 9, 128
     - clk_mem
     - canceller write-back of a window row, held for one cycle when port 1
       reads the same ring row in that cycle
   * - port0_data
     - out
     - 128
     - clk_mem
     - port-0 read data, valid in cycle ``t + 2`` for a read request in
       cycle ``t``, registered at the clk_mem edge after the falling edge
   * - search_start
     - in
     - 1
     - clk_mem
     - pulse in cycle ``M + 256``. The first port-1 read (window row 127)
       is made in the same cycle
   * - search_span, search_sweeps
     - in
     - 11, 2
     - clk_mem
     - taken with search_start. Offsets 1,023 to ``1,024 + search_span``
       are read in search_sweeps sweeps
   * - read_valid
     - out
     - 1
     - clk_mem
     - high in the cycle after each port-1 read, together with read_tag,
       read_offset and the row's port1_data
   * - read_tag
     - out
     - 16
     - clk_mem
     - bit 15 first row of an offset, bit 14 last row of the search, bits
       13:12 sweep, bits 11:7 zero, bits 6:0 row number ``q`` within the
       offset
   * - read_offset
     - out
     - 11
     - clk_mem
     - offset index ``i`` (start offset ``1,023 + i``)
   * - port1_data
     - out
     - 128
     -
     - dout1 of the four banks, not registered

The port-0 clients take the row address in the order delayed canceller
write, ring clear, mover, tracker read, canceller read and canceller write.
The loop schedule gives port 0 to at most one of them in any cycle.

.. list-table:: read_capture, segment_correlator, dechirp_lane, peak_unit
   :header-rows: 1

   * - signal
     - path
     - width
     - clock
     - meaning
   * - mem_phase
     - clock_reset to capture and peak unit
     - 1
     - clk_fast
     - holding enable
   * - read_valid, read_tag, read_offset, port1_data
     - ring to capture
     - 1, 16, 11, 128
     - clk_mem
     - port-1 row and its sideband
   * - row_valid, row_data, row_tag, row_offset
     - capture to correlator
     - 1, 128, 16, 11
     - clk_fast
     - the row taken at the clk_fast edge midway through the clk_mem cycle
       in which read_valid is high. row_valid is high for one clk_fast cycle
       per row, so every second cycle within an offset
   * - seg_valid
     - correlator to lanes and peak unit
     - 1
     - clk_fast
     - one-cycle pulse per offset, four clk_fast cycles after row_valid of
       the offset's row 64, so every 160 clk_fast cycles within a search
   * - seg_i, seg_q
     - correlator to lanes
     - 16 x 13, 16 x 13
     - clk_fast
     - ``C(s)`` for ``s`` = 0 to 15 in bits ``13s + 12`` to ``13s``, held
       until the next seg_valid
   * - seg_offset
     - correlator to peak unit
     - 11
     - clk_fast
     - offset index ``i`` of the segments, held like them
   * - seg_sweep
     - correlator to lanes and peak unit
     - 2
     - clk_fast
     - sweep of the segments, which sets each lane's hypothesis
   * - bin_valid, bin_index, bin_value
     - each lane to peak unit
     - 1, 4, 15
     - clk_fast
     - one magnitude per bin_valid pulse, all lanes in step, bins in the
       order 15, 0, 1, ..., 14 and pulses at least 8 cycles apart
   * - search_start, search_bank, search_consecutive, search_span,
       search_sweeps
     - scheduler to peak unit
     - 1, 1, 1, 11, 2
     - clk_mem
     - search set-up, taken at the clk_fast edge midway through the
       search_start cycle. search_consecutive is high when the previous
       window was searched, which allows the boundary flags
   * - cfg_threshold
     - apb_regs to peak unit
     - 16
     - clk_mem
     - compared with each magnitude as it arrives
   * - cand_write, cand_addr, cand_data
     - peak unit to candidate table port 0 and tracker
     - 1, 8, 32
     - clk_mem
     - candidate word written to address ``128 * bank + entry`` by the
       peak unit's own clk_mem stage
   * - ev_candidate, ev_cand_lost
     - peak unit to scheduler
     - 1, 1
     - clk_mem
     - one pulse per candidate written (ev_candidate is cand_write) and per
       candidate that found its bank full
   * - search_done
     - peak unit to scheduler
     - 1
     - clk_mem
     - pulse in the clk_mem cycle after the search's last candidate write
       cycle. The scheduler only checks that it comes before the search's
       finishing cycle

The lanes deliver an offset's bins while the correlator already works on
the next offset. The table gives the clk_fast cycle of each bin_valid pulse
for a seg_valid in cycle ``T``. Bin 15 therefore always comes before the next
seg_valid and bins 9 to 14 after it, and the peak unit keeps the next
offset's index until bin 15 arrives.

.. list-table::
   :header-rows: 1

   * - bins
     - after an idle lane
     - within a sweep
   * - 15
     - ``T + 26``
     - ``T + 50``
   * - 0, 1
     - ``T + 42``, ``T + 58``
     - ``T + 58``, ``T + 66``
   * - 2 to 6
     - ``T + 74`` to ``T + 138``, every 16 cycles
     - the same
   * - 7 to 14
     - ``T + 146`` to ``T + 202``, every 8 cycles
     - the same

.. list-table:: scheduler, tracker, canceller, symbol_out, apb_regs
   :header-rows: 1

   * - signal
     - path
     - width
     - clock
     - meaning
   * - move_start, move_block
     - scheduler to mover
     - 1, 1
     - clk_mem
     - pulse in cycle ``M``, and the raw macro to move (block_next)
   * - ready_mem
     - scheduler to sample_in
     - 1
     - clk_mem
     - the ring clear after rst_n has finished
   * - clear_write, clear_row
     - scheduler to ring
     - 1, 9
     - clk_mem
     - ring rows 0 to 511 in consecutive cycles after rst_n
   * - search_start, search_bank, search_consecutive, search_span,
       search_sweeps
     - scheduler to ring and peak unit
     - 1, 1, 1, 11, 2
     - clk_mem
     - pulse in ``M + 256`` after move 4 and later moves while ENABLE is
       set. search_span is cfg_span as held in ``M + 255``, search_sweeps
       is ``ceil(8 / LANES)``
   * - slot_start, slot_bank
     - scheduler to tracker
     - 1, 1
     - clk_mem
     - pulse in cycle ``S(j)``, and the bank to scan, which changes in
       ``M + 256``
   * - bank_clear, bank_clear_index
     - scheduler to tracker
     - 1, 1
     - clk_mem
     - pulse in ``M + 256`` that clears every valid flag of the bank that
       the new search writes
   * - slot_busy
     - tracker to scheduler
     - 1
     - clk_mem
     - high from ``S(j) + 1`` to ``S(j) + 6,399``, or to ``S(j) + 131``
       when the scan chooses nothing
   * - bank_exhausted
     - tracker to scheduler
     - 1
     - clk_mem
     - set in ``S(j) + 132`` when the scan chose nothing and cleared by
       slot_start. The scheduler reads it from ``S(j) + 256``
   * - bank_valid_count
     - tracker to scheduler
     - 8
     - clk_mem
     - valid entries of bank slot_bank, one cycle old, added to
       CAND_DROPPED when the move starts
   * - ev_duplicate
     - tracker to scheduler
     - 1
     - clk_mem
     - one pulse per entry dropped as a duplicate or as leakage, and one in
       ``S(j) + 774`` for a packet dropped at its pilots
   * - cand_read, cand_read_addr, cand_read_data
     - tracker and candidate table port 1
     - 1, 8, 32
     - clk_mem
     - scan read of entry ``a`` of the bank in ``S(j) + 1 + a``, data in
       the next cycle
   * - buffer_free, free_buffer
     - symbol_out to scheduler and tracker
     - 1, 2
     - clk_mem
     - at least one symbol buffer is free, and the lowest free buffer
   * - buffer_claim, buffer_claim_index
     - tracker to symbol_out
     - 1, 2
     - clk_mem
     - pulse in ``S(j) + 132`` when the scan chose a packet, with the
       buffer taken
   * - symbol_write, symbol_addr, symbol_value
     - tracker to packet state port 0
     - 1, 8, 16
     - clk_mem
     - soft symbol ``k`` of a packet in buffer ``b`` to address
       ``80b + k - 16`` in cycle ``S(j) + 290 + 32k``
   * - packet_done, packet_buffer
     - tracker to symbol_out and scheduler
     - 1, 2
     - clk_mem
     - pulse with the write of the 80th symbol (``S(j) + 3,330``), and the
       buffer that is now full
   * - packet_drop
     - tracker to symbol_out
     - 1
     - clk_mem
     - pulse in ``S(j) + 774`` for a packet dropped at its pilots, whose
       buffer (packet_buffer) is free again
   * - track_drop
     - tracker to canceller
     - 1
     - clk_mem
     - high from ``S(j) + 774`` to the next choice for a packet dropped at
       its pilots. The canceller starts no row write while it is high
   * - track_start, track_offset
     - tracker to canceller
     - 1, 10
     - clk_mem
     - pulse in ``S(j) + 256``, and the packet start ``p``
   * - symbol_done, symbol_si, symbol_sq
     - tracker to canceller
     - 1, 14, 14
     - clk_mem
     - pulse in ``S(j) + 289 + 32k`` with ``SI`` and ``SQ`` of symbol
       ``k``
   * - osc_load, osc_acc, osc_freq
     - tracker to canceller
     - 1, 32, 32
     - clk_mem
     - pulse in ``S(j) + 256 + n`` with ``acc(n)`` and ``freq(n)``, for
       ``n = 0`` and for ``n = 32k + 37`` after each applied loop update
       (``k`` = 0 to 94)
   * - tracker_read
     - tracker to canceller
     - 1
     - clk_mem
     - for the canceller's port-0 check only
   * - packet_csb1, packet_addr1, packet_dout1
     - symbol_out and packet state port 1
     - 1, 8, 32
     - clk_mem
     - read select (active low), address and data for the symbol queue
   * - cfg_enable, cfg_threshold, cfg_kp, cfg_kf, cfg_kr, cfg_soft_shift,
       cfg_span
     - apb_regs to core (cfg_threshold to the peak unit and the tracker)
     - 1, 16, 4, 4, 4, 4, 11
     - clk_mem
     - configuration, changed only by the configuration handshake and set
       to the register reset values by rst_n. cfg_span is 1,024 for a
       SEARCH_SPAN of 0 or above 1,024
   * - cfg_loaded
     - apb_regs to scheduler
     - 1
     - clk_mem
     - a transfer has been taken since rst_n. While it is low the register
       file starts a transfer
   * - cfg_clear
     - apb_regs to scheduler and clock_reset
     - 1
     - clk_mem
     - high for the one cycle after the receiver takes a transfer that
       carries a clear
   * - running
     - scheduler to apb_regs
     - 1
     - clk_mem
     - ring cleared and cfg_loaded (RUNNING)
   * - pkt_count, cand_count, cand_lost, cand_dropped, dup_count,
       move_count
     - scheduler to apb_regs
     - 6 x 16
     - clk_mem
     - counter values
   * - phase_slip
     - clock_reset to apb_regs
     - 1
     - clk_fast
     - PHASE_SLIP, synchronized in pclk. A counter clear clears it at the
       clk_fast edge after the clk_mem edge of the take
