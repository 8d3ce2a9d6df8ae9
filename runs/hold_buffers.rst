Hold buffers
============

Release 1.2's routed layout holds 3,547 hold buffers (release 1.0: 478).
``scripts/hold_chains.py`` follows each chain of hold buffers in a netlist
from the cell that drives it to the pins that it reaches, and sorts the
ends by what launches and what captures. The figures below are from the
final netlist of the release build (commit 140caea, database sha256
ad8531fbaef9f948):

.. code-block:: text

   python3 scripts/hold_chains.py build/flow/larache_rx.v

.. list-table:: ends of the 2,541 chains (1,624 of one buffer, 829 of two, 88 longer)
   :header-rows: 1

   * - launched by
     - captured at
     - ends
   * - a flop, on another leaf clock net than the capturing flop
     - SCD (scan data)
     - 1,448
   * - a flop, on another leaf clock net
     - D
     - 1,149
   * - logic
     - D
     - 144
   * - a flop
     - another logic input
     - 97
   * - other
     - any
     - 53

Nine in ten chains end on a direct link from one flop to another, with no
logic between them, and in all but two of those the two flops hang on
different leaf clock nets. A direct link has only the launching flop's
clock-to-output delay against the capturing flop's hold time, the 50 ps
hold uncertainty and the flow's hold repair margin of 0.15 ns, so a small
clock skew between two leaf nets is enough to need a buffer.

The scan links are the scan chains' own wiring, timed in shift mode, where
every gate is open. Chains are stitched by location, so consecutive flops
often belong to different group gates or taps. The functional links are
registers loaded straight from another register behind another gate. The
largest are the peak unit's history (303 ends), a shift register whose
sixteen positions of a lane are spread over the six clones of
u_cg_history, and the correlator's segment registers seg_i and seg_q
(267), loaded from done_i and done_q, which stand behind u_cg_done_0 and
_1 while the segment registers stand behind u_cg_segment_0 to _2. The
lanes' hold_odd, hold_even and rotate_twiddle registers follow (about 255
in all). Release 1.0 had none of these group gates. Its netlist was not
read by the script, so how its 478 buffers divide is not known.

Not done: stitching each chain along the leaf clock nets first, giving the
stages of one lane's history a single clone, or a smaller repair margin for
direct links. Each would cut hold buffers and part of the 10.5 mW of
combinational power, and each moves the layout.
