PHASE_SLIP clear ECO
====================

Release 1.3 adds two changes to release 1.2 as a metal-only ECO on its
routed database: a counter clear also clears PHASE_SLIP, at the first
clk_fast edge after the clk_mem edge at which the receiver takes it, and
ID reads 0x4c525832 ("LRX2"). The function is in the interface document
(Registers, Counter clear) and the specification (Counters). Every cell of
release 1.2 keeps its master, place and orientation, the fill, taps,
decaps, end caps and tie cells included, and only metal and via shapes
change. The stages are in eco/slip_clear/eco.mk and run under ``make
checks`` and ``make signoff``.

Figures below are from the working build, whose ECO stages (those of
commit d36ff9c, unchanged in effect since) gave the layout that the release
run rebuilds (DEF sha256 2921f9a7185ef894), and from its sign-off
(SIGNOFF FAIL only on the record check, which had no row yet for this
configuration: 30 checks passed).

Logic
-----

The RTL change is eco/slip_clear/rtl.patch, which make applies to a copy of
release 1.2's RTL. The ECO builds the same function from spare cells:

- PHASE_SLIP. The phase_slip register's next state is an a21o, ``(set) or
  hold``, whose hold input is the register's own output through a buffer.
  That input now takes ``hold and not (cfg_clear and mem_recent)``.
- ID bit 0. The read data register's next state is a nand2 of its load
  input (low when a read of 1 is loaded) and its hold input. The load
  input is raised at word 0.
- ID bit 1. The read data register's next state is an a22o whose first
  pair is the read value and the read strobe. The read value is raised at
  word 0.

eco/slip_clear/resolve.py finds every net and pin from register and port
names and from the functions of the nets, never from a number that a tool
gave out: the a21o input that carries phase_slip, the read data gates'
inputs whose replacement gives the new next state, and the nets in the
read path that decode word 0 and its complement. It simulates each new
next state on 65,536 random vectors against the rule (the old next state
with phase_slip seen as cleared, bit 0 cleared and bit 1 set on an ID
read), and stops on any difference. It writes the edits that the layout
stage applies by name.

.. list-table:: Spare cells used
   :header-rows: 1

   * - cluster
     - role
     - function
     - nets (inputs, output)
   * - 48
     - buffer (buf_4)
     - cfg_clear repeater
     - A u_apb_regs.cfg_clear, X eco_slip_clear_request
   * - 27
     - nand2 (nand2_2)
     - not (cfg_clear and mem_recent)
     - A eco_slip_clear_request, B u_clock_reset.mem_recent,
       Y eco_slip_clear_keep
   * - 27
     - mux2 (mux2_2)
     - phase_slip and not (cfg_clear and mem_recent), into the a21o's B1
     - A0 the cluster's tie low, A1 phase_slip's buffered copy (net749),
       S eco_slip_clear_keep, X eco_slip_clear_hold
   * - 48
     - inv (inv_2)
     - read data bit 0 loads 1
     - A bit 0's load input (net2399), Y eco_id_bit0_load
   * - 48
     - nand2 (nand2_2)
     - bit 0 load input, or word 0, into the nand2's A
     - A eco_id_bit0_load, B not word 0 (_00783_), Y eco_id_bit0
   * - 48
     - mux2 (mux2_2)
     - bit 1 read value, or word 0, into the a22o's A1
     - A0 bit 1's read value (net2400), A1 the cluster's tie high,
       S word 0 (_00784_), X eco_id_bit1

The clusters were chosen from the placed positions. Cluster 27 (1,386 x
1,180 um) gives the least wire to the phase_slip register's buffered
output, its a21o and mem_recent, which stand at y = 1,330 to 1,341 um,
north of the hub at (1,504, 642) where the phase counter is. No cluster is
nearer: the residual row's tile row has none. Cluster 48 (1,133 x 1,697 um)
gives the least wire to the read data gates and the two decodes, about
40 um away. The cfg_clear register stands 703 um from cluster 27, over the
300 um that resolve.py lets one sdfrtp_1 output drive, so cluster 48's
buffer repeats it.

The same edits, found again by name and function in release 1.2's
synthesized netlist, give build/eco_slip_clear/netlist/larache_rx.v, the
sign-off's synthesized netlist for this configuration.

.. list-table:: Spares left, by row of the spare grid
   :header-rows: 1

   * - grid row
     - band
     - clusters
     - nand2
     - nor2
     - inv
     - a21oi
     - o21ai
     - mux2
     - buffer
     - flop
   * - 0
     - clk_mem
     - 5
     - 5
     - 5
     - 5
     - 5
     - 5
     - 5
     - 5
     - 5
   * - 1
     - clk_mem
     - 5
     - 5
     - 5
     - 5
     - 5
     - 5
     - 5
     - 5
     - 5
   * - 2
     - clk_mem
     - 12
     - 12
     - 12
     - 12
     - 12
     - 12
     - 12
     - 12
     - 12
   * - 4
     - clk_fast
     - 12
     - 11
     - 12
     - 12
     - 12
     - 12
     - 11
     - 12
     - 12
   * - 5
     - clk_fast
     - 10
     - 10
     - 10
     - 10
     - 10
     - 10
     - 10
     - 10
     - 10
   * - 6
     - clk_fast
     - 10
     - 9
     - 10
     - 9
     - 10
     - 10
     - 9
     - 9
     - 10

The table is printed by eco/slip_clear/spares_left.py from the ECO's DEF
(480 of the 486 spares are free).

Layout stages
-------------

Each stage writes a database or DEF and starts from the one before.

#. start.pass: release 1.2's routed database, rebuilt by the flow, must
   have the sha256 that release 1.2 was signed off with (ad8531fbaef9f948,
   eco/slip_clear/start.sha256); a mismatch stops make here.
#. edits.txt: resolve.py on the start DEF.
#. eco_1_connect: the edits applied by name. The used spares lose
   dont_touch for the edit and get it back. The six open output nets of
   the used spares are left without pins and removed. The 16 touched nets
   lose their wires. The stage stops if any cell's master, place or
   orientation changed.
#. eco_2_scratch: a session that reads that DEF and turns every other
   net's wires and vias into fixed special shapes (48,938 nets, 849,746
   shapes), so that the router takes them as obstacles, then routes the 16
   touched nets alone on met1 to met4, with antenna violations cured by
   metal alone (no cell may be added).
#. eco_2_route: eco/slip_clear/splice.py puts the touched nets' new wires
   into the connected DEF. It stops if the components differ from the
   start, if a touched net has other pins, or if a held net was routed.
#. finish: the joined DEF read into a database, the wiring and the rules
   checked over the whole layout (no open, no marker), the netlists
   written; then the GDS.

The route took 2,184 um of wire (met1 300, met2 449, met3 655, met4 779)
and 164 vias. The DEF of the ECO differs from release 1.2's only in the
nets below. ``make eco-repeat`` builds the ECO a second time from the same
start in a folder of its own and compares the database, DEF and netlist:
all three are equal (sha256 f204659572f7bd29 for the database).
``make eco-repeat-bad`` passes only when the trial's database differs.

Nets rerouted
-------------

.. list-table::
   :header-rows: 1

   * - group
     - nets
     - cause
   * - new nets
     - 6 (eco_slip_clear_request, eco_slip_clear_keep, eco_slip_clear_hold,
       eco_id_bit0_load, eco_id_bit0, eco_id_bit1)
     - outputs of the used spares
   * - signal nets with a pin added or moved
     - 7 (u_apb_regs.cfg_clear, u_clock_reset.mem_recent, net749,
       net2399, net2400, _00783_, _00784_)
     - a spare input joined, or a gate input moved to a new net
   * - tie nets
     - 3 (cluster 27's tie low, cluster 48's tie low and tie high)
     - spare inputs left the tie, and the bit 1 mux took the tie high
   * - neighbours
     - 0
     - every other net was held as fixed shapes in the routing session
   * - removed
     - 6
     - the used spares' open output nets, left without pins

Every clock net is among the held nets. The clock check on the ECO's routed
layout passes in both modes at every corner: the latest sink at ss is
3.411 ns (release 1.2: 3.413 ns), skew at most 0.341 ns, clock slew at most
0.517 ns.

New paths
---------

Worst slack through each used spare, from eco/slip_clear/new_paths.tcl
(one session a mode and corner, extracted wires), in ns:

.. list-table::
   :header-rows: 1

   * - path
     - func ss setup
     - func ff hold
     - shift ss setup
     - shift ff hold
   * - cfg_clear buffer, nand2 and mux2 to phase_slip
     - +5.379
     - +0.739
     - +34.312
     - +0.739
   * - bit 0 inv and nand2 to read_data[0]
     - +5.938
     - +0.471
     - +18.125
     - +0.403
   * - bit 1 mux2 to read_data[1]
     - +5.471
     - +0.581
     - +17.658
     - +0.523

The whole layout's worst slacks did not move: setup +0.474 ns at func ss
(release 1.2: +0.472), hold +0.112 ns at func ff (+0.102) and +0.117 ns
in shift (+0.117). Slew of the touched nets at ss against the 0.75 ns
limit: mem_recent 0.712 ns, eco_slip_clear_request 0.613, eco_slip_clear_hold
0.589, the rest under 0.4. No hold buffer was needed.

Antenna
-------

The global route of the touched nets found no antenna violation, and the
detailed route, which may cure one with metal alone, had none to cure. The
sign-off's antenna check of the whole routed layout passes (1 of 1), with
the SRAM inputs' gate area from the flow's LEF copies. No diode or other
cell was added.

Masks
-----

scripts/mask_diff.py compares release 1.2's GDS with the ECO's layer by
layer (runs/mask_check.rst). No base layer differs. The masks that change
are mcon, met1, via, met2, via2, met3, via3 and met4; met5 and via4 do not.

.. list-table::
   :header-rows: 1

   * - layer
     - changed area (um2)
   * - mcon
     - 0.867
   * - met1
     - 40.501
   * - via
     - 0.833
   * - met2
     - 65.605
   * - via2
     - 1.400
   * - met3
     - 263.633
   * - via3
     - 1.280
   * - met4
     - 278.153

``make mask-check-trial`` runs the ECO's stages with one spare joined
(cluster 48's buffer input on cfg_clear, output open) and passes with met1,
via, met2, via2 and met3 changed; ``make mask-check-bad`` fails on 18 base
layers with one cell moved by 5 sites.

What was tried and failed
-------------------------

- The first version built the PHASE_SLIP term with an inv and an a21oi in
  cluster 27. Routed, the a21oi_2 drove the 353 um back to the a21o at
  1.346 ns of slew at ss, and mem_recent reached 0.766 ns, both over the
  0.75 ns limit. A nand2 and a mux2, whose output is buffered, now build
  it: 0.589 and 0.712 ns.
- The routing session's DEF could not be written while the held nets were
  special: a held net's 15 nm patch is odd in both directions, which a
  special wire cannot hold. The special copies are dropped before the DEF
  is written, since only the touched nets leave that session.
- The sign-off's equivalence check of the ECO's netlist against a fresh
  synthesis of the patched RTL left 20 of 9,123 registers undecided (the
  tracker's mix_y_i), because that synthesis differs from release 1.2's
  throughout. Against release 1.2's synthesized netlist with the same
  spares wired in, it passes.
- The equivalence checker named in tools/ gave no verdict within its
  600 s budget on the ECO's final netlist against the patched RTL (20
  tracker registers undecided with the fresh synthesis's stages as hints)
  and on the patched synthesized netlist (no register relation found with
  release 1.2's stages, which belong to release 1.2's RTL). Both stage
  folders together, and the reset named as its message advises, gave no
  verdict either (1,800 s each). See below for what passed.
- The hand-off's parasitics check had taken the SPEF's first net as its
  failing case. After the ECO's DEF read, that net drives nothing, and the
  check rightly passed it; the failing case now leaves out cfg_clear's
  parasitics.

Equivalence
-----------

The final netlist is proved equal to the patched synthesized netlist by the
sign-off's equiv check, and matched to the patched RTL by its rtl check:
576 of 27,697 compare points (arithmetic registers of the lanes, the
canceller, the correlator and the tracker) rest on random cycles as in
release 1.2, and every other point is proved, phase_slip and read_data
among them.

The project's own proofs (``make eco-equiv``, from commit be8bbb8) prove
the patched synthesized netlist and the ECO's final routed netlist (scan_out
taken off both sides, scan_en and scan_mode at 0) equal to the patched RTL,
all compare points included. The checker walks from the RTL to the netlist
through the synthesis run's intermediate netlists, and proves each step;
release 1.2's netlists lack the change at both ends, which is why the first
set-ups above gave no verdict (the checker reported three compare points
undecided along that path: phase_slip and read_data bits 0 and 1).
scripts/stage_overlay.py writes a copy of each intermediate netlist in
which those three register bits take release 1.3's next state, from the
rules in eco/slip_clear/equiv_rules.txt: the register is found by its RTL
name, or by the net that the first netlist assigns to that name, and its
enable and synchronous reset are folded into D. The rules guide the proof
and are not believed by it: a wrong rule can only make the check give no
verdict.

.. list-table:: Equivalence with the patched RTL (working build at be8bbb8,
   the release run's ECO database)
   :header-rows: 1

   * - netlist
     - result
     - time
   * - patched synthesized netlist (the sign-off's synthesized netlist)
     - equivalent
     - about 2 min
   * - ECO's final routed netlist, scan_out off
     - equivalent
     - about 2 min
   * - release 1.2's synthesized netlist (failing case)
     - not equivalent at apb_prdata[0]
     - about 1 min
   * - patched netlist, cluster 27's NAND on the buffered cfg_clear in
       place of mem_recent, so the clear acts at every clk_fast edge of the
       clear's cycle (failing case)
     - not equivalent at apb_prdata[1]
     - about 1 min

The four ran in 3.5 minutes with three jobs of four threads
(tools/excerpts/eco_equivalence.txt). resolve.py's simulation of each
changed next state and the testbench on the final netlist in the sign-off's
gate-level simulation (24 of 24 runs) stand beside them.
