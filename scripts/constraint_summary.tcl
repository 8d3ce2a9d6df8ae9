# Clocks, port delays and worst slack as the timer holds them. The clock and port lines are
# taken from write_sdc, so that two sessions are compared in one writer's words.
proc write_constraint_summary {file} {
  write_sdc $file.sdc
  set sdc [open $file.sdc]
  set lines {}
  foreach line [split [read $sdc] \n] {
    if {[regexp {^(create_clock|create_generated_clock) } $line]} {
      lappend lines "clock $line"
    } elseif {[regexp {^set_(input|output)_delay } $line]} {
      lappend lines "port $line"
    }
  }
  close $sdc
  file delete $file.sdc

  set summary [open $file.part w]
  foreach line [lsort $lines] {
    puts $summary $line
  }
  puts $summary [format "setup_slack_ns %.4f" [worst_slack -max]]
  puts $summary [format "hold_slack_ns %.4f" [worst_slack -min]]
  close $summary
  file rename -force $file.part $file
}
