source $::env(FLOW_SCRIPTS)/settings.tcl
source $::env(FLOW_SCRIPTS)/layout_reports.tcl
set_thread_count $layout_threads
read_scene_libraries
read_db $flow_dir/eco_1_patch.odb
set ::clock_tree_built 1
define_layout_scenes
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

# Repair works on the new paths alone: every net and cell that the patch neither made nor
# rewired is held, so the frozen paths keep their cells and buffers.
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
set open_cells {}
set listing [open $flow_dir/reports/added_cells.txt]
while {[gets $listing line] >= 0} {
  lappend open_cells [lindex [split $line " "] 0]
}
close $listing
set open {}
foreach name [concat $open_nets $open_cells] {
  dict set open $name 1
}
set held {}
foreach object [concat [$block getNets] [$block getInsts]] {
  if {![dict exists $open [$object getName]] && ![$object isDoNotTouch]} {
    $object setDoNotTouch 1
    lappend held $object
  }
}
utl::report "nets open to repair: [llength [lsort -unique $open_nets]], cells [llength $open_cells]"

# slew, capacitance and fanout of the new nets, with the test ports free as in the frozen flow
set existing {}
foreach inst [$block getInsts] {
  dict set existing $inst 1
}
# Routed slews of the new nets came out up to half again above the placement estimates, so
# they are repaired with a wide margin.
unset_case_analysis [get_ports $test_ports]
repair_design -slew_margin 40 -cap_margin 20
reread_constraints
set design_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $existing $inst]} {
    lappend design_buffers $inst
  }
}
utl::report "buffers added for slew and capacitance: [llength $design_buffers]"

# shift mode joins after the last reading of the func constraints, as in the frozen flow
add_shift_scene
foreach inst $design_buffers {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] == "SIGNAL"} {
      $net setDoNotTouch 0
    }
  }
}
report_hold_endpoints "ECO placement"
repair_timing -hold -hold_margin $hold_repair_margin
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $existing $inst]} {
    lappend added $inst
  }
}
utl::report "buffers added for hold: [expr {[llength $added] - [llength $design_buffers]}]"
report_hold_endpoints "ECO hold repair"

foreach object $held {
  $object setDoNotTouch 0
}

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
