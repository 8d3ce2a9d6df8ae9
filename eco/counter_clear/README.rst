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

#. The patched RTL is synthesized with the frozen design's synthesis script
   and constraints.
#. For each listed register, its fan-in cone in the new netlist is copied
   into a copy of the routed release 1.0 database, back to the outputs of
   other registers, ports and SRAMs, and to the nets that already reach a
   clock or reset pin. Register names match. Copied gates and nets get new
   names. A listed register that exists already keeps its cell, and only
   its data pin moves to the new cone.
#. Gates that are left without loads are removed, repeatedly.
#. New cells are placed at the centre of their connections and legalized
   with every other cell locked. New flops take their clock from the leaf
   net of the nearest flop of their own domain.
#. Hold is repaired on the new paths only. Then incremental global and
   detailed routing, antenna repair, fill and the GDS, each stage saving a
   database.

Scan
----

As every other flop outside the reset synchronizers, the five new flops are
scan flops on a chain of their own domain: each is swapped for its scan
twin and goes into the link of a chain of its domain where it adds the
least wire. The chains grow by five flops in all, and the test patterns
must be generated again from the release 1.1 netlist, since the counters'
cones have changed too.
