# Every constraint as the timer holds it, in write_sdc's words, so that two sessions are
# compared line for line. Object lists are sorted by full name and options keep the writer's
# order. A line that is no known command, or that does not parse, is kept as unparsed.
set constraint_kinds {
  clock {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_propagated_clock
    set_clock_transition set_clock_groups set_clock_sense set_sense set_clock_gating_check
    set_ideal_latency set_ideal_transition set_ideal_network set_max_time_borrow}
  port {set_input_delay set_output_delay}
  environment {set_driving_cell set_drive set_load set_input_transition set_port_fanout_number set_fanout_load
    set_resistance set_operating_conditions set_wire_load_mode set_wire_load_model
    set_wire_load_selection_group set_wire_load_min_block_size set_voltage set_units current_design}
  case {set_case_analysis set_logic_zero set_logic_one set_logic_dc}
  exception {set_false_path set_multicycle_path set_max_delay set_min_delay group_path set_disable_timing
    set_data_check}
  derate {set_timing_derate}
  rule {set_max_transition set_max_capacitance set_min_capacitance set_max_fanout set_max_area
    set_min_pulse_width}
}
set constraint_commands {}
dict for {kind commands} $constraint_kinds {
  foreach command $commands {
    dict set constraint_commands $command $kind
  }
}

proc constraint_object {query args} {
  if {[llength $args] != 1} {
    error "$query with options"
  }
  lmap name [lindex $args 0] {
    lappend ::constraint_objects [format {[%s {%s}]} $query $name]
    format object:%d [expr {[llength $::constraint_objects] - 1}]
  }
}

proc is_object_list {word} {
  expr {[llength $word] > 0 && [llength [lsearch -all -inline -not -regexp $word {^object:[0-9]+$}]] == 0}
}

proc constraint_list {args} {
  set objects [concat {*}$args]
  if {![is_object_list $objects]} {
    error "list of other than objects"
  }
  return $objects
}

proc constraint_line {command args} {
  if {$command eq "current_design" && [llength $args] == 0} {
    lappend ::constraint_objects {[current_design]}
    return object:[expr {[llength $::constraint_objects] - 1}]
  }
  set words [list $command]
  foreach word $args {
    if {[is_object_list $word]} {
      set objects [lsort -unique [lmap object $word { lindex $::constraint_objects [string range $object 7 end] }]]
      if {[llength $objects] == 1} {
        lappend words [lindex $objects 0]
      } else {
        lappend words "\[list [join $objects]\]"
      }
    } elseif {[llength $word] == 1 && $word ne ""} {
      lappend words $word
    } else {
      lappend words "{$word}"
    }
  }
  lappend ::constraint_lines [list [dict get $::constraint_commands $command] [join $words]]
  return
}

# {kind line} pairs of one write_sdc file
proc read_constraint_lines {file} {
  set reader [interp create]
  foreach command [$reader eval info commands] {
    $reader hide $command
  }
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    interp alias $reader $query {} constraint_object $query
  }
  interp alias $reader list {} constraint_list
  foreach command [dict keys $::constraint_commands] {
    interp alias $reader $command {} constraint_line $command
  }

  set sdc [open $file]
  set text [read $sdc]
  close $sdc
  set found {}
  set command ""
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    set command [string trim $command]
    if {$command eq "" || [string index $command 0] eq "#"} {
      set command ""
      continue
    }
    set ::constraint_lines {}
    set ::constraint_objects {}
    if {[catch { $reader eval $command }] || [llength $::constraint_lines] != 1} {
      lappend found [list unparsed [regsub -all {\\\n\s*} $command " "]]
    } else {
      lappend found [lindex $::constraint_lines 0]
    }
    set command ""
  }
  if {[string trim $command] ne ""} {
    lappend found [list unparsed [string trim $command]]
  }
  interp delete $reader
  return $found
}

# The SDC commands that the constraints run, counted while they are read, so that a kind of
# command that the writer leaves out can be seen.
proc trace_constraint_commands {} {
  set ::constraint_calls {}
  foreach command [dict keys $::constraint_commands] {
    if {[info commands ::$command] ne ""} {
      trace add execution ::$command enter [list count_constraint_command $command]
    }
  }
}

proc count_constraint_command {command args} {
  dict incr ::constraint_calls $command
}

proc write_constraint_summary {file} {
  write_sdc $file.sdc
  set lines [read_constraint_lines $file.sdc]
  file delete $file.sdc

  set summary [open $file.part w]
  foreach pair [lsort $lines] {
    puts $summary [join $pair]
  }
  if {[info exists ::constraint_calls]} {
    foreach command [lsort [dict keys $::constraint_calls]] {
      puts $summary "read $command [dict get $::constraint_calls $command]"
    }
  }
  puts $summary [format "setup_slack_ns %.4f" [worst_slack -max]]
  puts $summary [format "hold_slack_ns %.4f" [worst_slack -min]]
  close $summary
  file rename -force $file.part $file
}
