Counter clear ECO
=================

Release 1.1 adds CLEAR_COUNTS (CTRL bit 1) to release 1.0 as a functional
ECO on the routed database of release 1.0. The function is given in the
interface document (Registers, Counter clear and Shared resources) and in
the specification (Counters). Release 1.0's RTL, constraints, flow scripts
and settings are left as they are, and make still builds its layout.

RTL change
----------

The change is one patch (``counter_clear.patch``, for ``patch -p1``) to the
RTL and the testbench, which make applies to a copy under the build folder.

.. list-table::
   :header-rows: 1

   * - unit
     - change
   * - apb_regs
     - ``clear_request`` (pclk, cleared by presetn) is set by a write of CTRL
       with bit 1 high and dropped when a transfer starts without such a
       write in the same cycle. ``send_clear`` (pclk, no reset, like the
       other ``send_*`` copies) takes it at the start of a transfer.
       ``cfg_clear`` (clk_mem, cleared by rst_n) is ``send_clear`` in the
       cycle after the receiver takes a transfer and low otherwise.
       ``clear_wait`` (two pclk flops, set to seen by presetn) steps to
       sent from any state at the start of a transfer that carries a clear,
       from sent to seen when the acknowledge has been seen, from seen to
       requested when the next snapshot request rises, and from requested
       to idle when that snapshot is copied. CONFIG_BUSY is also high while
       it is not idle. CTRL still reads ENABLE alone
   * - scheduler
     - all six counters take ``sat(cfg_clear ? inc : count + inc)``, with
       ``inc`` zero without an event (for MOVE_COUNT and CAND_DROPPED, in
       every cycle without ``move_go``). The assertion that no counter
       wraps leaves out the clear cycle
   * - larache_rx
     - ``cfg_clear`` from the register file to the scheduler
   * - testbench
     - the clear cases join the runs that already exist

No port of the block changes. The new pclk to clk_mem path is
``send_clear``, a held copy that the receiver loads only once the
synchronized request is seen, as the other ``send_*`` registers are.

Registers whose next state changes
----------------------------------

The six counters (96 flops), the STATUS read path (``read_data[2]``, which
reads CONFIG_BUSY) and the five new flops. The list that the ECO copies is
``registers.txt``. The equivalence check of the ECO netlist against the
patched RTL shows whether the list is complete.

Steps on the routed database
----------------------------

``make eco-layout`` runs the stages below in build/eco_counter_clear/flow,
each from the database of the one before.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - work
   * - cones
     - cones.py
     - reads the netlist synthesized from the patched RTL and the netlist of
       release 1.0's routed database. For each register in
       ``registers.txt`` and each added one it collects the fan-in cone,
       back to other registers, ports, SRAMs and the nets that already
       reach a clock, reset, data or enable pin of an unchanged register.
       Register names match. Clock nets are taken at a leaf of the routed
       tree
   * - eco_1_patch
     - patch.tcl
     - creates the copied gates and nets under new names, rewires the data
       pins of the changed registers, adds the new registers as scan twins,
       links each into the chain of its domain where it adds the least wire,
       removes the gates left without loads, places the new cells at the
       mean of their connections and legalizes them with every other cell
       locked
   * - eco_2_hold
     - hold.tcl
     - repairs slew and capacitance, then hold, on the new nets and cells
       and on the nets that gained or lost a pin, with all else held
   * - eco_3_route
     - route.tcl
     - incremental global routing, antenna repair on the nets still to be
       routed, decap and fill, detailed routing
   * - eco_4_repair
     - repair.tcl
     - on extracted wires at ss, gives each new driver above 0.6 ns of slew
       the next drive strength, and routes its nets again
   * - larache_rx
     - finish.tcl
     - fill, supplies and the netlists. The GDS is merged by the frozen
       flow's script

``frozen_except.py`` writes the removed gates and the added flops into the
``[frozen]`` table of signoff/larache_rx_counter_clear.toml. The record of
the runs is runs/eco_counter_clear.rst.

Scan
----

As every other flop outside the reset synchronizers, the five new flops are
scan flops on a chain of their own domain: each is swapped for its scan
twin and goes into the link of a chain of its domain where it adds the
least wire. The chains grow by five flops in all, and the test patterns
must be generated again from the release 1.1 netlist, since the counters'
cones have changed too.
