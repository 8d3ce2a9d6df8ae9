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
     - all SRAMs, sample writer, mover, residual ring, scheduler, tracker,
       canceller, symbol output, core side of the register file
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
   ``e + 3 + 4m``. A pulse of clk_mem or clk_sym that would come less than
   two (clk_mem) or four (clk_sym) clk_fast periods after the previous pulse
   of the same clock is left out, so realignment only ever lengthens a
   divided clock, by one to three clk_fast periods. A pulse that finds the
   counter at a value other than 0 before edge ``e`` sets the sticky status
   bit PHASE_SLIP. An aligned pulse changes nothing.

The counter keeps its phase through rst_n. At least one div_sync pulse must
come after power-up while rst_n is low, and at least twelve clk_fast periods
before rst_n rises, so that the divided clocks run in phase with the
neighbours' before either port opens. The clk_fast domain keeps a copy of the
phase (the count after each edge), which the read capture and the peak
unit's candidate transfer use as their holding enables.

In shift mode (scan_mode = 1) the gates' test enable holds clk_mem and
clk_sym on and a clock mux puts the pclk domain on clk_fast, so every scan
flop shifts from the clk_fast pin.

Resets
------

rst_n resets the receiver. It is sampled by a two-flop synchronizer in
clk_sym, on assertion and on release. The synchronized reset clears the
clk_sym port registers at once and is passed on through one clk_mem register
to the clk_mem domain and through one more clk_fast register to the clk_fast
domain, so the ports close before the logic behind them is reset and no
asynchronously cleared flop feeds a running one. On release the same order
holds, and each port opens only when the clk_mem logic behind it reports that
it is ready. With scan_mode = 1 every domain's reset comes straight from the
rst_n pin.

presetn resets the register file. It clears a two-flop reset synchronizer
in pclk at once and is released through it, so no raw reset reaches a flop
other than a synchronizer's. The divider's guard registers take rst_n through a
clk_fast synchronizer of their own and are held clear while it is low, so a
realigning div_sync pulse given during rst_n may shorten one divided-clock
pulse while the receiver is held in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - cleared
     - kept
   * - rst_n
     - 4 clk_sym periods (16 clk_fast periods, 162.8 ns)
     - port registers, raw and residual ring pointers, moves, search,
       candidate and packet valid flags, tracker, canceller, symbol queue,
       counters, PHASE_SLIP, the core's copy of the configuration
     - phase counter, register file, SRAM contents (never trusted)
   * - presetn
     - 3 pclk periods (60 ns)
     - every APB register to its reset value, the counter snapshot
     - the receiver, which goes on running

Either reset may be asserted alone at any time. From the second clk_sym
edge after rst_n falls, smp_ready and sym_valid are low, and while presetn
is low, apb_pready is low. Each stays low until its reset has ended.
When rst_n ends, the core requests the whole register set once, and when
presetn ends, the register file sends its reset values once, so after either
reset the receiver runs on the register file's current contents.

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
       symbols of one packet; addresses 240 to 255 are unused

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
   A move is due when a complete raw block waits, the previous search has
   finished and (after rst_n) the ring has been cleared. A due move starts at
   once when no slot is in progress, and otherwise in the cycle in which the
   slot ends, before any new slot. The search counts as finished in cycle
   ``M + 256 + 80 * (span + 2) * sweeps + 256`` of its own advance, and its
   last candidate write comes before that cycle. The mover reads the block's 512 words
   from both ports of its raw macro, two words a cycle, and writes residual
   row ``R`` of the oldest quarter in cycle ``M + 2i + 3`` for the ``i``-th
   row of the block (``i`` = 0 to 127). The window base changes at ``M +
   256``. The raw macro is free for new samples from ``M + 256``.

Search
   After move ``m >= 4`` the search runs over window ``m``. It computes start
   offsets 1,023 to ``1,024 + span`` (``span`` from SEARCH_SPAN, normally
   1,024), in ``ceil(8 / LANES)`` sweeps. Offset index ``i`` (offset
   ``1,023 + i``) of sweep ``s`` reads window rows ``(1,023 + i) / 8 + q`` for
   ``q`` = 0 to 64 on port 1, row ``q`` in cycle
   ``M + 256 + 80 * ((span + 2) * s + i) + q``.

Slots
   The tracker works on the bank written by the search over the previous
   window. Slot ``j`` starts at ``S(j) = M + 256 + 6,400 j``, or later if no
   symbol buffer is free at that time, in which case it starts in the first
   cycle in which one is. In a slot the tracker first scans the bank, then
   tracks and cancels the chosen packet, and the slot ends at ``S(j) +
   6,400``. A slot starts only while no move is due. A slot in which the
   scan chooses nothing ends at once and the tracker is idle until the next
   move.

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
   results). Only the on-time sample of each chip is used.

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
   value is over THRESHOLD (strictly). A kept bin ``k`` at offset ``o``
   (1,024 to ``1,023 + span``) is a local maximum when
   ``v(o, k) > v(o - 1, k)`` and ``v(o, k) >= v(o + 1, k)`` for the same
   hypothesis.

Boundary flags
   When span is 1,024, the search keeps for each hypothesis and bin the flag
   ``v(2048, k) > v(2047, k)``. The next search, when it directly follows
   over the next window, uses that flag in place of the comparison
   ``v(1024, k) > v(1023, k)``, so a burst at the boundary is claimed by
   exactly one window whatever the canceller changes between the two
   searches. The flags are cleared by rst_n and by a search with span below
   1,024, and the first search after either compares afresh.

Merge
   At each offset, the local maxima of all lanes are merged across
   hypotheses. ``M(k)`` is the largest value among the lanes' local maxima
   in bin ``k`` (the lowest hypothesis on a tie), or none. Bin ``k`` is
   written as a candidate, with that hypothesis, when ``M(k)`` exists and,
   for each neighbour ``n`` of ``k - 1`` and ``k + 1`` (modulo 16) where
   ``M(n)`` exists, ``M(k) > M(n)``, or ``M(k) = M(n)`` and ``k < n``. So
   the eight hypotheses of one burst give one candidate per sweep.

Candidate writes
   Candidates go to the bank in the order offset, then bin. A bank holds 128
   candidates. A candidate that finds its bank full is lost and counted
   (CAND_LOST). The bank's valid flags are cleared when its search starts.

Tracking
--------

Scan
   In the first 128 cycles of a slot the tracker reads every entry of its
   bank. An entry that is still valid is dropped (and counted in DUP_COUNT)
   when it lies within two samples of the packet chosen in the previous slot
   on the same bank and either within one bin of it (a duplicate) or at a magnitude of at
   most half of that packet's (transform leakage). Among the entries left,
   the one with the largest magnitude is chosen (the lowest address on a
   tie) and marked not valid. Tracking starts at ``S(j) + 256``.

Start offset
   The packet's first sample is window offset ``p = offset - 1,024``
   (0 to 1,023), so the packet lies wholly within window offsets 0 to
   4,094. A sample outside 0 to 4,095 would read as zero and is never
   written. Sample ``n`` is processed in cycle ``S(j) + 256 + n``.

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
   limits to -128..127. It is written to the packet's symbol buffer at
   address ``k - 16``.

Canceller
   For each sample ``n`` of symbol ``k``, the replica is the symbol's
   average ``A = (SI >>> 5, SQ >>> 5)`` times the chip, rotated by the
   sample's own oscillator phase: ``rI = (vI * COS - vQ * SIN) >>> 7`` and
   ``rQ = (vQ * COS + vI * SIN) >>> 7``, with ``v = chip * A``. The residual
   sample becomes ``sat8(x - r)`` in I and Q. Every sample of the packet,
   pilots included, is cancelled.

   Window row ``R`` of the packet (the ``q``-th row from the first, ``q`` = 0
   to 384) is read on port 0 in cycle ``S(j) + 322 + 8q`` and written back
   whole in cycle ``S(j) + 325 + 8q``. When port 1 reads the same row in
   that cycle, the write is delayed by one cycle. A search read in cycle
   ``t`` sees a write made in a cycle before ``t``. The tracker reads row
   ``q`` of its packet in cycle ``S(j) + 240 + 8q``, so port 0 is never
   asked for twice in one cycle.

Symbol output
-------------

A symbol buffer is filled during its packet's slot and becomes full when
the packet's last symbol is written. Full buffers are sent in the order in
which they were filled, one symbol per accepted transfer, with sym_first on
the first symbol and sym_last on the 80th. A buffer is free again once its
80th symbol has been accepted. A packet is counted in PKT_COUNT when its
buffer becomes full.

Counters
--------

The counters (PKT_COUNT, CAND_COUNT, CAND_LOST, CAND_DROPPED, DUP_COUNT and
MOVE_COUNT) are 16 bits wide, count in clk_mem, stop at 65,535 and are
cleared by rst_n. The register file reads them through a snapshot that the
core refreshes continuously by handshake, so a read returns a consistent
value that is at most a few microseconds old.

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
     - 2 sweeps, 164,416 clk_mem cycles from the move
     - leaves 97,728 cycles of the advance; 3 lanes would need 3 sweeps
       (246,496 cycles)
   * - slot
     - 6,400 clk_mem cycles
     - scan 256, tracking 3,072, last canceller write at 3,397
   * - slots per advance
     - 40
     - 262,144 / 6,400
   * - candidate bank
     - 128 entries
     - 40 bursts at one entry per sweep, 2 sweeps, is 80

Floorplan
---------

The outline is a rectangle whose width is set by the residual row and whose
height is set by a starting utilization of 46%, counting cells and SRAMs.
The row holds the four residual macros side by side, unrotated, so that
port 1 (dout1) faces north and port 0 faces south. Four macros of 683.1 um
and five channels of at least 45 um make 2,957 um, and with the core inset
the die is about 3,000 um wide. About 0.46 mm2 of cells and 2.09 mm2 of
SRAM at 46% then give a height near 1,850 um, an aspect ratio of about
1.62:1. The exact outline is set from the first synthesis and kept from RTL
freeze on.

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

Scan
----

Eight chains are stitched by location after a first global placement, each
within one clock domain, so no lockup latch is needed. Every flop is
scanned, the phase counter included, except the reset synchronizers, which
scan_mode bypasses. Chains are balanced within 10% in each domain's share,
and no chain ends on a synchronizer's first stage. The scan ports stand in
the RTL, with scan_out tied low until insertion.

Unit interfaces
---------------

The units exchange the signals below. Every signal is registered in its
source unless stated. Widths are in bits.

.. list-table:: clock_reset
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - clk_fast, div_sync, rst_n, pclk, presetn, scan_mode
     - in
     - 1
     - ports
   * - clk_mem, clk_sym, pclk_core
     - out
     - 1
     - divided clocks and the muxed pclk
   * - rst_fast_n, rst_mem_n, rst_sym_n, rst_apb_n
     - out
     - 1
     - domain resets, active low, asynchronous to their flops
   * - phase
     - out
     - 2
     - clk_fast: the counter value after the current edge; a clk_mem edge
       follows a cycle in which ``phase`` is 1 or 3
   * - phase_slip
     - out
     - 1
     - clk_fast: sticky status bit

.. list-table:: sample_in
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - smp_valid, smp_data, smp_ready
     - port
     -
     - clk_sym sample port
   * - raw ram ports (two sets)
     - out
     -
     - port 0 writes of raw words
   * - block_full
     - out
     - 2
     - clk_mem: raw macro ``b`` holds a complete block
   * - block_next
     - out
     - 1
     - clk_mem: the raw macro to move next (the older full one)
   * - block_free
     - in
     - 1
     - clk_mem pulse from the mover: block ``block_next`` has been read
   * - ready_mem
     - in
     - 1
     - clk_mem: the receiver is out of reset and the ring is cleared

.. list-table:: block_mover
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - move_start
     - in
     - 1
     - clk_mem pulse from the scheduler
   * - move_block
     - in
     - 1
     - raw macro to move, held during the move
   * - raw ram read ports
     - out/in
     -
     - port 0 and port 1 reads of the raw macro being moved
   * - mover_write, mover_row, mover_data
     - out
     - 1, 9, 128
     - residual port-0 write of window row ``384 + i`` (the newest quarter
       after the move; the residual ring maps it)
   * - move_done
     - out
     - 1
     - pulse in cycle ``M + 256``; also block_free

.. list-table:: residual_ring
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - base_advance
     - in
     - 1
     - clk_mem pulse (move_done): the window base quarter advances by one
   * - clear_write, clear_row
     - in
     - 1, 9
     - scheduler's ring clear (writes zero to ring row ``clear_row``)
   * - mover_write, mover_row, mover_data
     - in
     - 1, 9, 128
     - mover writes; ``mover_row`` is a window row after the advance
   * - tracker_read, tracker_row
     - in
     - 1, 9
     - tracker port-0 read of a window row
   * - cancel_read, cancel_row
     - in
     - 1, 9
     - canceller port-0 read of a window row
   * - cancel_write, cancel_wrow, cancel_data
     - in
     - 1, 9, 128
     - canceller write-back of a window row
   * - port0_data
     - out
     - 128
     - port-0 read data, valid in the cycle after the read (registered at
       the clk_mem edge after the falling edge)
   * - search_start, search_span, search_sweeps
     - in
     - 1, 11, 2
     - scheduler starts the port-1 read sequence of the loop schedule
   * - search_busy
     - out
     - 1
     - port-1 sequence running
   * - read_tag
     - out
     - 16
     - clk_mem, travels with each port-1 read: bit 15 first row of an offset,
       bit 14 last row of the search, 13:12 sweep, 11:7 unused, 6:0 row
       number ``q`` within the offset
   * - port1_data
     - out
     - 128
     - macro dout1 of the four banks (to the read capture)

.. list-table:: read_capture, segment_correlator, dechirp_lane, peak_unit
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - row_valid, row_data, row_tag, row_offset
     - capture to correlator
     - 1, 128, 16, 11
     - clk_fast: captured row, its tag and its offset index ``i``
   * - seg_valid, seg_i, seg_q, seg_offset, seg_sweep
     - correlator to lanes
     - 1, 16 x 13, 16 x 13, 11, 2
     - clk_fast: the 16 segment values of one offset, held until the next
       seg_valid (at least 160 clk_fast cycles)
   * - bin_valid, bin_index, bin_value
     - lane to peak unit
     - 1, 4, 15
     - clk_fast: one magnitude per cycle for bins 0 to 15 of the lane's
       current offset, all lanes in step
   * - cand_write, cand_addr, cand_data
     - peak unit to candidate table port 0
     - 1, 8, 32
     - clk_mem write stage inside the peak unit
   * - search_done
     - peak unit to scheduler
     - 1
     - clk_mem pulse after the search's last candidate write
   * - ev_candidate, ev_cand_lost
     - peak unit to scheduler
     - 1, 1
     - clk_mem count pulses

.. list-table:: scheduler, tracker, canceller, symbol_out, apb_regs
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - slot_start, slot_bank
     - scheduler to tracker
     - 1, 1
     - clk_mem pulse at ``S(j)``, and the bank to scan
   * - slot_busy
     - tracker to scheduler
     - 1
     - a packet is in progress (from the scan's choice to ``S(j) + 6,400``)
   * - bank_exhausted
     - tracker to scheduler
     - 1
     - the last scan chose nothing; no more slots until the next move
   * - bank_valid_count
     - tracker to scheduler
     - 8
     - valid entries left in the tracker's bank (dropped at the next move)
   * - bank_clear, bank_clear_index
     - scheduler to tracker
     - 1, 1
     - clear every valid flag of a bank (search start)
   * - buffer_free
     - symbol_out to scheduler
     - 1
     - at least one symbol buffer is free
   * - symbol_write, symbol_buffer, symbol_index, symbol_value
     - tracker to packet RAM port 0
     - 1, 2, 7, 16
     - soft symbol writes
   * - packet_done, packet_buffer
     - tracker to symbol_out
     - 1, 2
     - the buffer is full
   * - cancel parameters
     - tracker to canceller
     -
     - per symbol: ``SI``, ``SQ`` and the oscillator values needed to
       reproduce every sample's phase
   * - cfg_enable, cfg_threshold, cfg_kp, cfg_kf, cfg_kr, cfg_soft_shift,
       cfg_span
     - apb_regs to core
     - 1, 16, 4, 4, 4, 4, 11
     - clk_mem configuration, changed only by the configuration handshake
   * - counters
     - scheduler to apb_regs
     - 6 x 16
     - clk_mem counter values
   * - running
     - scheduler to apb_regs
     - 1
     - clk_mem: out of reset, configured and the ring cleared
