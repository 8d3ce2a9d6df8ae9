source $::env(FLOW_SCRIPTS)/settings.tcl
source $::env(CHECK_SCRIPTS)/constraint_summary.tcl
set_thread_count $::env(CHECK_THREADS)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set report_file $::env(CHECK_REPORT)
set slack_tolerance 0.001

# the hand-off views alone, as the SoC top reads them
read_liberty $cell_lib_dir/lib/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_TT_1p8V_25C.lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
read_sdc -mode $mode $::env(HANDOFF_SDC)
set libraries [list sky130_fd_sc_hd__$corner {*}[lmap master $sram_masters { format %s_TT_1p8V_25C_lib $master }]]
define_scene ${mode}_$corner -mode $mode -liberty $libraries
read_spef $::env(HANDOFF_SPEF)
write_constraint_summary [file rootname $report_file].summary

proc read_summary {file} {
  set lines {}
  set values [dict create]
  set summary [open $file]
  foreach line [split [read $summary] \n] {
    if {[regexp {^(setup|hold)_slack_ns (\S+)$} $line -> check value]} {
      dict set values $check $value
    } elseif {$line ne ""} {
      lappend lines $line
    }
  }
  close $summary
  foreach check {setup hold} {
    if {![dict exists $values $check]} {
      error "no $check slack in $file"
    }
  }
  list $lines $values
}

lassign [read_summary $::env(CHECK_SUMMARY)] expected_lines expected_slack
lassign [read_summary [file rootname $report_file].summary] found_lines found_slack

# clocks and port delays, line by line, then worst slack
set faults {}
foreach line $expected_lines {
  if {[lsearch -exact $found_lines $line] < 0} {
    lappend faults "missing $line"
  }
}
foreach line $found_lines {
  if {[lsearch -exact $expected_lines $line] < 0} {
    lappend faults "extra $line"
  }
}
foreach check {setup hold} {
  set expected [dict get $expected_slack $check]
  set found [dict get $found_slack $check]
  if {abs($found - $expected) > $slack_tolerance} {
    lappend faults [format "%s slack %.4f ns, %.4f ns on the routed database" $check $found $expected]
  }
}

set report [open $report_file.part w]
puts $report "mode $mode, corner $corner: [file tail $::env(HANDOFF_SDC)] on [file tail $::env(HANDOFF_NETLIST)] and [file tail $::env(HANDOFF_SPEF)]"
set ports [lsort -unique [lmap line [lsearch -all -inline $found_lines "port *"] { lindex [regexp -inline {get_ports \{([^\}]*)\}\]$} $line] 1 }]]
puts $report [format "clocks %d, constrained ports %d, port delays %d" [llength [lsearch -all $found_lines "clock *"]] \
  [llength $ports] [llength [lsearch -all $found_lines "port *"]]]
foreach check {setup hold} {
  puts $report [format "%s slack %.4f ns, routed database %.4f ns" $check [dict get $found_slack $check] [dict get $expected_slack $check]]
}
puts $report ""
if {[llength $faults] == 0} {
  puts $report "CONSTRAINTS CHECK PASS"
} else {
  foreach text $faults {
    puts $report "FAULT $text"
  }
  puts $report "CONSTRAINTS CHECK FAIL ([llength $faults] faults)"
}
close $report
file rename -force $report_file.part $report_file
utl::report "constraints check $mode $corner: [llength $faults] faults"
if {[llength $faults] > 0} {
  exit 1
}
