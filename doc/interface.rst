Larache-RX interface
====================

This document gives everything that can be seen at the ports and registers
of ``larache_rx``. The receiver's internal behaviour, which decides the
values of the soft symbols and counters, is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - clk_fast
     - in
     - 1
     -
     - south
     - 98.304 MHz, source of clk_mem and clk_sym
   * - div_sync
     - in
     - 1
     - clk_fast
     - south
     - divider phase, one clk_fast cycle high
   * - rst_n
     - in
     - 1
     - asynchronous
     - south
     - receiver reset, active low
   * - smp_valid, smp_data
     - in
     - 1, 16
     - clk_sym
     - west
     - sample, I in bits 15:8, Q in bits 7:0, two's complement
   * - smp_ready
     - out
     - 1
     - clk_sym
     - west
     - the receiver takes a sample
   * - sym_valid, sym_data, sym_first, sym_last
     - out
     - 1, 16, 1, 1
     - clk_sym
     - east
     - soft symbol (I in 15:8, Q in 7:0), first and 80th of a packet
   * - sym_ready
     - in
     - 1
     - clk_sym
     - east
     - the decoder takes a symbol
   * - pclk, presetn
     - in
     - 1, 1
     -
     - north
     - APB clock (50 MHz) and reset, active low
   * - apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata
     - in
     - 12, 1, 1, 1, 32
     - pclk
     - north
     - APB3 request
   * - apb_prdata, apb_pready, apb_pslverr
     - out
     - 32, 1, 1
     - pclk
     - north
     - APB3 response
   * - scan_mode
     - in
     - 1
     - static
     - south
     - 1 in scan shift, 0 in operation
   * - scan_en
     - in
     - 1
     - clk_fast in shift
     - south
     - scan enable, 0 in operation. In shift mode it is low for the capture
       pulse and high to shift, and it switches at the shift clock within
       the scan budget
   * - scan_in, scan_out
     - in, out
     - 8, 8
     - clk_fast in shift
     - south
     - eight scan chains

Data ports
----------

Both data ports are valid/ready interfaces in clk_sym, which is the
neighbours' own divide-by-4 of clk_fast once div_sync has aligned it. A
transfer takes place at a clk_sym rising edge at which valid and ready are
both high. valid must stay high, with its data unchanged, until the transfer.
smp_ready and sym_valid change only at clk_sym edges.

smp_ready is high whenever the raw ring has room for a sample, rst_n has
ended and the receiver has cleared its residual ring, which takes 512 clk_mem
cycles after rst_n. At the nominal rate of 192 kS/s the port never holds the
source back. It goes low when both raw blocks are full, which happens only
when the source runs faster than the receiver's loop, for example after a
pause, and samples are then held back rather than lost. It rises again
within 8 clk_mem cycles after a window move frees a raw block (cycle
``M + 256`` in the Loop schedule section of the specification).

sym_valid is high while a finished packet's symbols wait. It rises within 16
clk_mem cycles after a packet's buffer becomes full (its 80th symbol
written) while the port is idle. A packet whose buffer became full at least
4 clk_mem cycles before the clk_sym edge at which the previous packet's
80th symbol is accepted follows without a gap, so its first symbol can be
accepted at the next clk_sym edge. A packet is always
sent whole, 80 symbols in order, sym_first on the first and sym_last on the
80th. The port may pause between symbols whenever sym_ready is low. The
receiver holds up to three packets, finished or being tracked, so up to three
finished packets can wait for the port. When the decoder holds sym_ready low
longer, no new packet is started while no buffer is free, the candidates that
are left are dropped at the next window move and counted in CAND_DROPPED, and
the sample port is not affected.

div_sync marks the phase of the neighbours' divided clocks. When div_sync is
high at clk_fast edge ``e``, clk_sym rises at edges ``e + 3 + 4m``. A pulse
that disagrees with the running phase realigns the clocks by lengthening
them, and sets PHASE_SLIP. A clk_sym pulse that the running phase calls for
at edge ``e`` itself still comes, and then the one at ``e + 3`` is left out,
so clk_sym next rises at ``e + 7``. After power-up, div_sync must pulse at least
once while rst_n is low, sixteen or more clk_fast cycles after rst_n falls
and twelve or more before it rises. A realigning pulse from the sixteenth
clk_fast cycle of rst_n on, when every domain is held in reset, leaves
PHASE_SLIP clear and may shorten one pulse of the divided clocks instead of
lengthening it. Within the first sixteen cycles of rst_n the shortened pulse
can still reach running logic, so no realigning pulse may come there.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - ports while asserted
     - after release
   * - rst_n
     - 16 clk_fast periods (162.8 ns), and 28 clk_fast periods (284.8 ns)
       for the reset that carries the first div_sync pulse after power-up
     - smp_ready and sym_valid low from the second clk_sym edge after rst_n
       falls. APB works normally
     - the receiver starts empty and takes the register file's
       configuration. smp_ready rises once the ring is cleared, and the
       first packet can come after five window moves
   * - presetn
     - 3 pclk periods
     - apb_pready low and apb_prdata zero
     - registers hold their reset values, which the receiver takes within
       a microsecond. Counters read their current value once the next
       snapshot has arrived

A transfer that is not complete when rst_n falls is lost: a sample accepted
at or after the clk_sym edge where smp_ready goes low is not processed, and a
packet whose last symbol has not been sent ends without sym_last. The next
packet starts with sym_first. rst_n does not change the divider phase.

While presetn is low, apb_pready is low and no access is answered.
apb_pready rises at the second pclk edge after presetn's release, through
the reset synchronizer. An access that the master has held since before the
release is answered at the next pclk edge. One started in the first pclk
cycle after the release is answered after one or two wait states, and every
later access in its first access phase. A write answered after presetn is
taken. A read returns the register's content when it is answered, which is
its reset value. For STATUS that is RUNNING and PHASE_SLIP as the receiver
is, and CONFIG_BUSY high, because the reset values have not yet been taken.
An access that the master gives up while apb_pready is low has no effect.

APB
---

The register file is an APB3 slave with no wait states outside reset.
apb_pready is high in every access phase from the second pclk edge after
presetn's release. Addresses are byte addresses of 32-bit words, and bits
1:0 of apb_paddr are ignored. An access to an address not listed below
returns zero, writes nothing and asserts apb_pslverr. A write to a
read-only register is ignored without an error.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4c525832
     - block identifier, "LRX2" in ASCII from bit 31 down. Bits 7:0 are
       the block's revision: "1" (0x4c525831) in releases 1.0 to 1.2, "2"
       from release 1.3, the metal revision of release 1.2
   * - 0x004
     - CTRL
     - RW
     - 0x00000001
     - bit 0 ENABLE. With 1 the search and tracking run, and with 0 blocks
       are still moved but no search or slot starts. Bit 1 CLEAR_COUNTS
       (write only, reads 0). Writing 1 clears the six counters and
       PHASE_SLIP. ENABLE is written too, so 0x3 clears the counters of a
       running receiver
   * - 0x008
     - THRESHOLD
     - RW
     - 0x00000800
     - bits 15:0, detection threshold on the transform magnitude
   * - 0x00c
     - LOOP_GAINS
     - RW
     - 0x040e0901
     - KP bits 3:0, KF bits 11:8, KR bits 19:16, SOFT_SHIFT bits 27:24
   * - 0x010
     - SEARCH_SPAN
     - RW
     - 0x00000400
     - bits 10:0, number of start offsets searched from 1,024. The
       receiver uses 1,024 for a value of 0 or above 1,024
   * - 0x014
     - STATUS
     - RO
     - 0x00000004
     - bit 0 RUNNING, bit 1 PHASE_SLIP, bit 2 CONFIG_BUSY
   * - 0x020
     - PKT_COUNT
     - RO
     - 0
     - bits 15:0, packets whose 80 symbols have been written
   * - 0x024
     - CAND_COUNT
     - RO
     - 0
     - bits 15:0, candidates written to a bank
   * - 0x028
     - CAND_LOST
     - RO
     - 0
     - bits 15:0, candidates lost to a full bank
   * - 0x02c
     - CAND_DROPPED
     - RO
     - 0
     - bits 15:0, candidates left untracked at a window move
   * - 0x030
     - DUP_COUNT
     - RO
     - 0
     - bits 15:0, candidates dropped as duplicates or leakage, and packets
       dropped at their pilots
   * - 0x034
     - MOVE_COUNT
     - RO
     - 0
     - bits 15:0, blocks moved into the residual ring

Fields not listed read as zero and ignore writes. presetn does not change
RUNNING and PHASE_SLIP, which always show the receiver's state, so the
STATUS reset value gives CONFIG_BUSY only.

RUNNING is high when the receiver is out of reset, holds a configuration
and has cleared its ring. PHASE_SLIP is set by a realigning div_sync pulse
and cleared by rst_n and by a write of CLEAR_COUNTS (see Counter clear). CONFIG_BUSY is high from a write to CTRL,
THRESHOLD, LOOP_GAINS or SEARCH_SPAN until the register file has seen the
receiver take the new values, from presetn until the reset values have been
taken, and from rst_n until the first transfer after it has been taken.
After a write of CLEAR_COUNTS, and after presetn, it also stays high until
the register file holds a counter snapshot requested after the receiver
took the transfer (see below). With both sides out of reset, CONFIG_BUSY
falls within 100 pclk cycles after the last write, and a change of RUNNING
or PHASE_SLIP shows in STATUS within 5 pclk cycles.

Configuration transfer
   The register file sends CTRL, THRESHOLD, LOOP_GAINS and SEARCH_SPAN to
   the receiver together by a four-phase handshake. A write during a
   transfer is sent by a second transfer when the first ends, so the
   receiver always holds one complete register set and ends with the last
   values written. With both sides out of reset, the receiver takes a write
   within 250 clk_mem cycles. The receiver requests a transfer when rst_n
   ends, and the register file starts one when presetn ends. A new
   THRESHOLD applies from the next magnitude that the search compares,
   which can fall within an offset. SEARCH_SPAN and ENABLE are taken for a
   search when the window moves, so a change applies from the next search.
   ENABLE also gates every slot start, and a search or slot already started
   runs to its end. Loop gains and SOFT_SHIFT apply from the next packet.

Counters
   The counters count up to 65,535 and stay there until rst_n or a clear.
   Each read returns the snapshot that the receiver last sent, and all six
   registers in one snapshot belong to the same cycle. A new snapshot
   arrives about every 11 pclk cycles while both sides are out of reset,
   so a read returns counts less than 25 pclk cycles old.
   During rst_n the registers keep the last snapshot, and the first
   snapshot after rst_n shows the counts since its release.

Counter clear
   A write of CTRL with bit 1 set marks a clear, which travels with the
   next configuration transfer, together with ENABLE and the other
   registers of that transfer. The receiver clears all six counters in the
   clk_mem cycle after it takes the transfer. An event in that cycle is
   counted from zero, so each counter then shows the events from the clear
   cycle on. CONFIG_BUSY stays high until a snapshot that the register file
   requested after the receiver took the transfer has arrived, so a counter
   read after CONFIG_BUSY has been seen low returns counts from the clear
   cycle on (plus the events since). A write with bit 1 at 0 clears
   nothing and does not cancel a clear already written, though it starts a
   transfer as every CTRL write does. The clear cycle cannot be seen at the
   ports.

   The same clear also clears PHASE_SLIP, so that software can acknowledge
   a realignment and watch for the next one while the receiver runs. Call
   ``T`` the clk_mem edge at which the receiver takes the transfer that
   carries the clear. PHASE_SLIP is cleared at one clk_fast edge, ``T + 1``,
   the first clk_fast edge after ``T``, which lies in the clk_mem cycle in
   which the counters are cleared. A realigning div_sync pulse taken at
   ``T + 1`` or later leaves PHASE_SLIP set. One taken earlier, at ``T``
   itself included, is cleared with it. The edge is counted in clk_fast
   periods from ``T``, not within the clk_mem cycle: a realignment taken at
   ``T`` stretches that cycle to three clk_fast periods, and the clear still
   acts at ``T + 1``. A STATUS read made after CONFIG_BUSY has been seen low,
   following the clear, shows PHASE_SLIP at 0 unless a realigning pulse was
   taken at ``T + 1`` or later. rst_n still clears PHASE_SLIP, and presetn
   does not change it.

Shared resources
----------------

The following requests can meet on one address or resource. Each row gives
the outcome.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - search read (port 1) and canceller write (port 0) of one residual row
       in one cycle
     - the write is delayed by one cycle and the search sees the row before
       cancellation
   * - search read of a row and a canceller write in an earlier cycle
     - the search sees the cancelled row
   * - tracker read, canceller read and write of port 0
     - never in one cycle, by their fixed frame of 8 cycles
   * - move and tracking or search
     - a move waits until the slot in progress has ended and the previous
       search has finished. The next search and slot start while the mover
       writes its last row, which neither of them reads at that time
   * - sample writes and a move of the raw ring
     - different raw macros, as samples fill one block while the other is
       moved
   * - candidate writes and the tracker's scan
     - different banks, as the search writes one bank while the tracker
       scans the other, and the banks swap at each move
   * - soft symbol writes and symbol output
     - different symbol buffers, as a buffer is sent only when full and
       written again only when sent
   * - APB write and configuration transfer
     - the receiver takes complete sets in write order (see above)
   * - APB read of a counter and its increment
     - the read returns the last snapshot, and the increment shows in a
       later one
   * - APB access during presetn
     - not answered while presetn is low. An access still held after the
       release is answered as given under Resets
   * - APB access during rst_n
     - answered normally. Counters show the last snapshot, and writes to
       the configuration are sent once rst_n ends
   * - THRESHOLD write during a search
     - the new value applies from the next magnitude compared, possibly
       within an offset
   * - a counter at 65,535 and a further event
     - the counter stays at 65,535
   * - a counter event in the clk_mem cycle of a clear
     - the event is counted, so the counter holds 1 (CAND_DROPPED the
       candidates dropped at that move) after the clear
   * - a clear of a counter at 65,535
     - the counter returns to 0, or to the count of an event in the clear
       cycle, and counts again
   * - a CLEAR_COUNTS write while a transfer is in progress
     - the clear is sent by the second transfer when the first ends, as a
       configuration write is, and CONFIG_BUSY stays high until its snapshot
       has arrived
   * - two CLEAR_COUNTS writes back to back
     - with no transfer in progress, each write starts its own transfer and
       the counters are cleared twice. Two writes while an earlier transfer
       is in progress give one clear, carried by the next transfer
   * - a CLEAR_COUNTS write during rst_n
     - taken by the register file. The transfer that carries it is taken
       when rst_n ends, before the receiver counts anything, so the counters
       read 0 once CONFIG_BUSY is low
   * - rst_n while a transfer that carries a clear is in progress
     - the transfer is taken when rst_n ends, once or, if rst_n came between
       the receiver taking it and the register file seeing the acknowledge,
       twice. Either way the counters read the counts since the release once
       CONFIG_BUSY is low
   * - a CLEAR_COUNTS write during presetn
     - a write that the master gives up while apb_pready is low is not
       taken. A write still held when presetn ends is answered once
       apb_pready rises and taken, clear included
   * - presetn while a clear waits for its transfer or is in transfer
     - a clear not yet sent is dropped. One in transfer is applied if the
       receiver has already seen the request, and dropped otherwise, so
       software writes it again. CONFIG_BUSY is high from presetn until the
       reset values have been taken and a snapshot requested after the
       release has arrived
   * - candidate for a full bank
     - lost and counted in CAND_LOST
