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
  set read {}
  set values [dict create]
  set summary [open $file]
  foreach line [split [read $summary] \n] {
    if {[regexp {^(setup|hold)_slack_ns (\S+)$} $line -> check value]} {
      dict set values $check $value
    } elseif {[regexp {^read (\S+) ([0-9]+)$} $line -> command count]} {
      dict set read $command $count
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
  list $lines $read $values
}

proc count_lines {lines} {
  set counts [dict create]
  foreach line $lines {
    dict incr counts $line
  }
  return $counts
}

proc line_command {line} {
  lindex [split $line " "] 1
}

lassign [read_summary $::env(CHECK_SUMMARY)] expected_lines expected_read expected_slack
lassign [read_summary [file rootname $report_file].summary] found_lines found_read found_slack
set expected_counts [count_lines $expected_lines]
set found_counts [count_lines $found_lines]

# every line, in both directions and as often as it stands
set faults {}
foreach {side lines} [list "of the hand-off constraints" $found_lines "written from the project's constraints" $expected_lines] {
  foreach line [lsearch -all -inline $lines "unparsed *"] {
    lappend faults "unparsed line $side: [string range $line 9 end]"
  }
}
dict for {line count} $expected_counts {
  set found [expr {[dict exists $found_counts $line] ? [dict get $found_counts $line] : 0}]
  for {set copy $found} {$copy < $count} {incr copy} {
    lappend faults "missing $line"
  }
}
dict for {line count} $found_counts {
  set expected [expr {[dict exists $expected_counts $line] ? [dict get $expected_counts $line] : 0}]
  for {set copy $expected} {$copy < $count} {incr copy} {
    lappend faults "extra $line"
  }
}

# A command that the project's constraints ran but that left no line was dropped by the writer.
set written_commands [lsort -unique [lmap line $expected_lines { line_command $line }]]
if {[dict size $expected_read] == 0} {
  lappend faults "no command was seen while the project's constraints were read"
}
dict for {command count} $expected_read {
  if {$command ni $written_commands} {
    lappend faults "$command ran $count times in the project's constraints and left no line"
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
puts $report "mode $mode, corner $corner: [file tail $::env(HANDOFF_SDC)] on [file tail $::env(HANDOFF_NETLIST)] and [file tail $::env(HANDOFF_SPEF)],"
puts $report "against the project's constraints as read on the routed database"
puts $report ""
puts $report "lines written back from each session, and the commands run by the project's constraints"
puts $report [format "%-12s %-24s %8s %8s %8s" kind command hand-off project run]
set kinds [lsort -unique [lmap line [concat $expected_lines $found_lines] { lrange [split $line " "] 0 1 }]]
foreach kind $kinds {
  lassign $kind group command
  set run [expr {[dict exists $expected_read $command] ? [dict get $expected_read $command] : 0}]
  puts $report [format "%-12s %-24s %8d %8d %8d" $group $command \
    [llength [lsearch -all $found_lines "$group $command *"]] [llength [lsearch -all $expected_lines "$group $command *"]] $run]
}
puts $report [format "%-37s %8d %8d %8d" total [llength $found_lines] [llength $expected_lines] \
  [tcl::mathop::+ 0 {*}[dict values $expected_read]]]
puts $report ""
foreach check {setup hold} {
  puts $report [format "%s slack %.4f ns, routed database %.4f ns" $check [dict get $found_slack $check] [dict get $expected_slack $check]]
}
puts $report ""
if {[llength $faults] == 0} {
  puts $report "CONSTRAINTS CHECK PASS"
} else {
  foreach text [lrange $faults 0 49] {
    puts $report "FAULT $text"
  }
  if {[llength $faults] > 50} {
    puts $report "([expr {[llength $faults] - 50}] more faults)"
  }
  puts $report "CONSTRAINTS CHECK FAIL ([llength $faults] faults)"
}
close $report
file rename -force $report_file.part $report_file
utl::report "constraints check $mode $corner: [llength $faults] faults"
if {[llength $faults] > 0} {
  exit 1
}
