source $::env(FLOW_SCRIPTS)/settings.tcl
source $::env(FLOW_SCRIPTS)/layout_reports.tcl
set_thread_count $layout_threads
read_scene_libraries
read_db $flow_dir/eco_1_patch.odb
set ::clock_tree_built 1
define_layout_scenes
add_shift_scene
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

# Hold is repaired on the new paths alone: every net that the patch neither made nor rewired
# is held, so the frozen paths keep their buffers.
set open_nets {}
foreach net [$block getNets] {
  if {[string match eco_cc_* [$net getName]]} {
    lappend open_nets [$net getName]
  }
}
set listing [open $flow_dir/reports/rerouted_nets.txt]
while {[gets $listing name] >= 0} {
  lappend open_nets $name
}
close $listing
estimate_parasitics -placement
report_hold_endpoints "ECO placement"
set open_cells {}
set listing [open $flow_dir/reports/added_cells.txt]
while {[gets $listing line] >= 0} {
  lappend open_cells [lindex $line 0]
}
close $listing
set_dont_touch [get_nets *]
unset_dont_touch [get_nets $open_nets]
set_dont_touch [get_cells *]
unset_dont_touch [get_cells $open_cells]
utl::report "nets open to hold repair: [llength [lsort -unique $open_nets]]"
set existing {}
foreach inst [$block getInsts] {
  dict set existing $inst 1
}
repair_timing -hold -hold_margin $hold_repair_margin
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $existing $inst]} {
    lappend added $inst
  }
}
utl::report "hold buffers added: [llength $added]"
report_hold_endpoints "ECO hold repair"

# the new buffers are legalized with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED" && [dict exists $existing $inst]} {
    lappend locked $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set listing [open $flow_dir/reports/hold_cells.txt w]
foreach inst $added {
  puts $listing "[$inst getName] [[$inst getMaster] getName]"
}
close $listing
write_slack_report $flow_dir/reports/hold_timing.rpt "ECO placement parasitics after hold repair"
save_stage eco_2_hold
