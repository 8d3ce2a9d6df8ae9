source $::env(FLOW_SCRIPTS)/settings.tcl
source $::env(FLOW_SCRIPTS)/layout_reports.tcl
set_thread_count $layout_threads
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set role [dict get {ss slow ff fast} $corner]
set cell_lib [dict get [list ss $slow_lib ff $fast_lib] $corner]
set sdc [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]

# One mode and one corner a session, as in sign-off. With several, a divided clock mixes the
# corners' latencies, and the port budgets' reference pin may be taken from the other mode.
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_lef_dir/$master.lef
}
read_liberty $cell_lib
foreach lib [glob $flow_dir/lib/*.lib] {
  read_liberty $lib
}
read_db $flow_dir/$design.odb

# the constraints derate the SRAM arcs by the corner's role
set ::env(SIGNOFF_ROLE) $role
set ::clock_tree_built 1
read_sdc -mode $mode $sdc
set libraries [list [file rootname [file tail $cell_lib]] {*}[lmap master $sram_masters { format %s_TT_1p8V_25C_lib $master }]]
define_scene ${mode}_$corner -mode $mode -liberty $libraries

# extracted wires, then the port budgets again against the extracted tree
extract_parasitics -ext_model_file $rc_rules($corner) -for_timing
read_sdc -mode $mode $sdc

file mkdir $flow_dir/reports
write_clock_report $flow_dir/reports/route_clock_${mode}_$corner.rpt ${mode}_$corner
write_slack_report $flow_dir/reports/route_timing_${mode}_$corner.rpt \
  "mode $mode, corner $corner, extracted with [file tail $rc_rules($corner)], propagated clocks, SRAM derate of role $role" \
  [list ${mode}_$corner max ${mode}_$corner min]
