# rising-edge arrival of a clock at a pin, early and late, from report_arrival
proc clock_arrival {clock pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  list $early $late
}

# Insertion delay from the clk_fast pin and skew of each clock, late arrivals at every register,
# latch and macro clock pin, with the clock gates counted as clk_fast sinks.
proc write_clock_report {file scene} {
  set_mode [scene_mode $scene]
  set report [open $file w]
  puts $report "scene $scene, late arrivals from the clock port, propagated clocks"
  puts $report [format "%-9s %6s %10s %10s %10s %9s" clock sinks min_ns max_ns mean_ns skew_ns]
  set details {}
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set times [clock_arrival $clock $pin $scene]
      if {$times ne {}} {
        lappend arrivals [list [lindex $times 1] [get_full_name $pin]]
      }
    }
    if {[llength $arrivals] == 0} {
      error "clock $clock reaches no register clock pin"
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set low [lindex $arrivals 0 0]
    set high [lindex $arrivals end 0]
    set sum 0.0
    foreach entry $arrivals {
      set sum [expr {$sum + [lindex $entry 0]}]
    }
    set line [format "%-9s %6d %10.3f %10.3f %10.3f %9.3f" $clock [llength $arrivals] $low $high \
      [expr {$sum / [llength $arrivals]}] [expr {$high - $low}]]
    puts $report $line
    utl::report "clock $line"
    lappend details "$clock earliest" {*}[lrange $arrivals 0 4] "$clock latest" {*}[lrange $arrivals end-4 end]
  }
  foreach pin $::divider_clock_pins {
    set times [clock_arrival clk_fast [get_pins $pin] $scene]
    if {$times eq {}} {
      error "clk_fast does not reach $pin"
    }
    set line [format "%-9s %-40s %10.3f" clk_fast $pin [lindex $times 1]]
    lappend details "divider gate" [list [lindex $times 1] $pin]
    utl::report "gate $line"
  }
  puts $report ""
  foreach entry $details {
    if {[llength $entry] == 2 && [string is double [lindex $entry 0]]} {
      puts $report [format "  %8.3f  %s" {*}$entry]
    } else {
      puts $report $entry
    }
  }
  close $report
}

# worst and total slack per clock, setup and hold, in each scene
proc slack_line {clock scene delay} {
  set worst ""
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay $delay -to [get_clocks $clock] -scenes $scene \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
    set slack [get_property $path slack]
    set total [expr {$total + $slack}]
    incr failing
  }
  foreach path [find_timing_paths -path_delay $delay -to [get_clocks $clock] -scenes $scene \
      -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return [format "%-9s %-5s %-9s %10s %12s %8s" $scene $delay $clock - - -]
  }
  format "%-9s %-5s %-9s %10.3f %12.3f %8d" $scene $delay $clock $worst $total $failing
}

proc scene_mode {scene} {
  lindex [split $scene _] 0
}

proc write_slack_report {file note {checks {func_ss max func_ss min func_ff min shift_ff min}}} {
  set report [open $file.part w]
  puts $report $note
  puts $report [format "%-9s %-5s %-9s %10s %12s %8s" scene check clock wns_ns tns_ns failing]
  foreach {scene delay} $checks {
    set_mode [scene_mode $scene]
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
      set line [slack_line $clock $scene $delay]
      puts $report $line
      utl::report "slack $line"
    }
  }
  set_mode [scene_mode [lindex $checks 0]]
  puts $report ""
  close $report
  foreach {scene delay} $checks {
    set_mode [scene_mode $scene]
    report_checks -path_delay $delay -scenes $scene -group_path_count [dict get {max 10 min 5} $delay] \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $file.part
  }
  set_mode [scene_mode [lindex $checks 0]]
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file.part
  file rename -force $file.part $file
}

# hold endpoints below zero and below the repair margin, ahead of hold repair
proc report_hold_endpoints {stage file} {
  set listing [open $file w]
  foreach scene {func_ff shift_ff} {
    set below_zero 0
    set below_margin 0
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $::hold_repair_margin] {
      incr below_margin
      set slack [get_property $path slack]
      if {$slack < 0} {
        incr below_zero
      }
      puts $listing [format "%s %s %.4f" $scene [get_full_name [get_property $path endpoint]] $slack]
    }
    utl::report "hold endpoints at $stage, $scene: $below_zero below 0 ns, $below_margin below the $::hold_repair_margin ns margin"
  }
  close $listing
}
