Hand-off views and their read-back
==================================

The views for the SoC top are built by ``make handoff`` from the final
routed database, and each is read back by what would consume it at the
top. The run recorded here was made on the routed database with sha256
``8bd2202586c177e3`` (larache_rx.odb, the layout of commit 017fe9d),
with its GDS and netlist, through ``make -j3`` with four threads a session.

Constraints
-----------

The constraints of the project place each port budget at the mean clock
arrival through a helper of the sign-off installation, which the SoC team
does not have. The hand-off constraints are therefore written by the timer
(write_sdc) in a session on the routed database, once the extracted wires
are read, so that every port delay stands against its reference pin. Two
things follow the corner: the SRAM derate (0.9 and 1.9 at ss, 0.65 and 1.1
at ff) and the reference pin nearest the mean arrival (u_apb_regs.gain_kr[3]
at ss and u_apb_regs.threshold[0] at ff for pclk, for example). One file
per mode and corner is written (func_ss_100C_1v60.sdc and so on), because a
single file per mode gave either corner's derate to the other.

Each written file is read in a fresh session that has only the hand-off
netlist, the corner's hand-off SPEF and the Liberty of the kit and the
SRAMs. Its clocks and port delays, as the timer writes them back, and its
worst setup and hold slack must equal those of the project's constraints on
the routed database, the slack within 1 ps. They were equal to 0.1 ps on the layout of commit 017fe9d:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - clocks
     - constrained ports
     - setup slack (ns)
     - hold slack (ns)
   * - func
     - ss_100C_1v60
     - 4
     - 138
     - 0.5388
     - 0.5493
   * - func
     - tt_025C_1v80
     - 4
     - 138
     - 2.8179
     - 0.2697
   * - func
     - ff_n40C_1v95
     - 4
     - 138
     - 3.5738
     - 0.1459
   * - shift
     - ss_100C_1v60
     - 1
     - 136
     - 13.9797
     - 0.5535
   * - shift
     - tt_025C_1v80
     - 1
     - 136
     - 16.2820
     - 0.2539
   * - shift
     - ff_n40C_1v95
     - 1
     - 136
     - 17.1077
     - 0.1420

Every command compared
----------------------

The check now compares every command, not only the clocks and port delays.
Both sessions write their constraints out with write_sdc, and each command
is read back into one line with its object lists sorted by full name, so a
clock defined on a list of pins compares as one line whatever the order of
its pins. The two sets must be equal line for line and as often as each
line stands. A line that is no known SDC command, or does not parse, is a
fault, and so is a command that the project's constraints ran (counted
while they are read) but that left no line. Worst setup and hold slack are
compared as before.

On release 1.1's views (the layout of commit 2629c8f, from a clean build of
commit 6504575), every mode and corner passed with these lines in both
sets, the same at ss, tt and ff:

.. list-table::
   :header-rows: 1

   * - kind
     - command
     - func
     - shift
   * - clock
     - create_clock
     - 2
     - 1
   * - clock
     - create_generated_clock
     - 2
     - 0
   * - clock
     - set_clock_uncertainty
     - 8
     - 2
   * - clock
     - set_propagated_clock
     - 4
     - 1
   * - port
     - set_input_delay
     - 150
     - 148
   * - port
     - set_output_delay
     - 124
     - 124
   * - environment
     - set_driving_cell
     - 80
     - 80
   * - environment
     - set_load
     - 62
     - 62
   * - environment
     - current_design
     - 1
     - 1
   * - case
     - set_case_analysis
     - 2
     - 4
   * - exception
     - set_false_path
     - 4
     - 0
   * - exception
     - set_max_delay
     - 3
     - 0
   * - derate
     - set_timing_derate
     - 6
     - 6
   * - rule
     - set_max_transition
     - 1
     - 1
   * - total
     - every command
     - 449
     - 430

The writer joins the equal cell and net derates of each side into one line,
so the eight set_timing_derate commands of each mode become six lines. A
generated clock defined by a name pattern on three pins of the clk_mem tree
was also written and checked on the same layout: it compared as one line,
and the same file with one of the three pins taken out failed on that line
and on setup slack.

Clock latency report
--------------------

clock_latency.rpt now names the database and each corner's SPEF by sha256,
and lists the two divider gates beside the domains and the sixteen SRAM
clock pins. Its rows come from the clock check's sessions as before. The
latency check reads the routed database again in a session of each mode and
corner, extracts the wires itself, finds the clock pins through
all_registers and reads arrivals through report_arrival, which the clock
check does not use. All 123 rows agreed within 1 ps:

.. code-block:: text

   mode func, corner ss_100C_1v60: clock_latency.rpt against larache_rx.odb, wires extracted with rules.openrcx.sky130A.max.calibre
   22 rows in the report, 22 measured, tolerance 0.001 ns
   LATENCY CHECK PASS

Liberty views and insertion delay
---------------------------------

The Liberty views already contain the block's insertion delay. They are
written with propagated clocks on the extracted tree, so every arc counts
from the clk_fast or pclk pin. At ss, the clk_fast to sym_valid arc of the
layout of commit 017fe9d starts at 4.00 ns, of which about 3.0 ns is the
tree to the launching register. The input setup arcs are reduced by the
same amount and the hold arcs raised by it. Each view also carries
min_clock_tree_path and max_clock_tree_path arcs on clk_fast and pclk with
the tree's delay alone. A top that times the block by its Liberty view must
therefore not add the latency report's figures as latency on the block's
clock pins. The report serves the top's clock tree, which balances the
block's clk_fast pin as a sink that already has that much delay behind it.

Other views
-----------

.. list-table::
   :header-rows: 1

   * - view
     - read back by
     - result
   * - LEF against GDS
     - KLayout: pin shapes (datatype 16) and labels (datatype 5) of each
       metal against the LEF pins of the same name and layer
     - 144 pins, 144 labels, no difference
   * - Liberty, each corner
     - the timer, with the hand-off netlist linked first
     - 142 ports, 142 pins, directions equal
   * - netlist and SPEF, each corner
     - the timer, report_parasitic_annotation
     - 46,776 nets; the 140 drivers without parasitics drive nothing
       (spare tie outputs, unread SRAM outputs and adder carries)

Failing cases
-------------

``make handoff-bad`` writes one fault into a copy of each view and requires
the check to fail with a verdict and that fault, as listed in
tests/cases/handoff_bad or in the target itself. ``constraints-check-bad``
runs the three cases of the constraints:

.. list-table::
   :header-rows: 1

   * - target
     - fault written
     - check's answer
   * - constraints-port-bad
     - the -max input delay of sym_ready left out of func_ss_100C_1v60.sdc
     - the line missing, and the -min delay written back split into -rise
       and -fall, 4 faults, all on sym_ready
   * - constraints-exception-bad
     - the set_max_delay of 10 ns from rst_n and presetn left out of
       func_ss_100C_1v60.sdc
     - that line missing, the only fault
   * - constraints-derate-bad
     - the late derate of the 512-word SRAM changed from 1.9 to 1.8 in
       func_ss_100C_1v60.sdc
     - the 1.9 line missing and the 1.8 line extra, 2 faults; the worst
       setup path at ss does not pass through that SRAM, so the slack is
       unchanged
   * - latency-check-bad
     - the func clk_mem mean at ss raised by 2 ps
     - ``FAULT clk_mem: mean_ns 3.021 in the report, 3.0195 measured``,
       the only fault
   * - latency-check-bad
     - the report read against 6_cts.odb
     - the database checksum and 30 rows, clk_fast mean 2.989 ns against
       2.186 ns without routed wires
   * - views-check-bad
     - pin("sym_last") renamed sym_lost in the ss view
     - the port missing and the pin extra, 2 faults
   * - views-check-bad
     - the first net of the ss SPEF left out
     - ``FAULT net _00033_ from u_packet_ram.u_macro/dout1[0] is not
       annotated``, the only fault
   * - views-check-bad
     - the LEF pin of sym_last moved 5 um south
     - the pin shape and the label on met3 against the LEF, 4 faults

Every check fails when its session ends without a verdict, so a missing
view, an unread file or a crash is never a pass.

Run times
---------

On the layout of commit 4f682e3, from an empty hand-off folder,
``make -j3 handoff`` took 38 s (37
sessions: extraction, the LEF and Liberty views, the clock checks, the
constraints and every read-back), ``make -j3 handoff-bad`` 11 s and a
``make handoff`` with nothing to do 0.3 s. On release 1.1's views, with
the comparison of every command, the six constraint files and their checks
took 16 s through ``make -j2`` with four threads a session, and the three
cases of ``make constraints-check-bad`` 1.5 s.

Not covered
-----------

Both sets of constraints are written by the same writer, so a setting that
it leaves out of both is seen only where its whole command left no line.
The Liberty check compares names and
directions only; the arcs are judged by the statement above, not by a
check. ``make signoff`` runs the failing cases too.
