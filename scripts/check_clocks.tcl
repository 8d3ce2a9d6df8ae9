source $::env(FLOW_SCRIPTS)/settings.tcl
source $::env(CHECK_SCRIPTS)/clock_levels.tcl
set_thread_count $::env(CHECK_THREADS)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set report_file $::env(CHECK_REPORT)
set insertion_limit $::env(CHECK_INSERTION_LIMIT)
set insertion_aim $::env(CHECK_INSERTION_AIM)
set skew_limit $::env(CHECK_SKEW_LIMIT)
set pclk_mux u_clock_reset.u_pclk_mux.u_cell
set sram_clock_pin_count 16
set faults {}

proc fault {text} {
  lappend ::faults $text
  utl::report "fault: $text"
}

# one corner: the kit's cells and the SRAMs' typical view
set role [dict get {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast} $corner]
set cell_lib $cell_lib_dir/lib/sky130_fd_sc_hd__$corner.lib
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_lef_dir/$master.lef
}
read_liberty $cell_lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_TT_1p8V_25C.lib
}
read_db $::env(CHECK_DB)

# one mode, propagated clocks on the extracted tree
set ::env(SIGNOFF_ROLE) $role
set ::clock_tree_built 1
read_sdc -mode $mode $::env(CHECK_SDC)
set libraries [list sky130_fd_sc_hd__$corner {*}[lmap master $sram_masters { format %s_TT_1p8V_25C_lib $master }]]
define_scene ${mode}_$corner -mode $mode -liberty $libraries
# A tree is judged before routing with placement parasitics, asked for by name.
if {$::env(CHECK_SPEF) eq "placement"} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
} elseif {[file readable $::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
} else {
  error "no parasitics file $::env(CHECK_SPEF)"
}
read_sdc -mode $mode $::env(CHECK_SDC)

# Slew limits are read back from the timer, so that a limit set anywhere in the constraints
# counts. A -clock_path limit on a clock replaces the design's limit on that clock's pins.
set written_sdc [file rootname $report_file].sdc
write_sdc $written_sdc
set design_slew_limit ""
set clock_slew_limit [dict create]
set sdc [open $written_sdc]
foreach line [split [read $sdc] \n] {
  if {![string match set_max_transition* $line]} {
    continue
  }
  if {[regexp {^set_max_transition ([0-9.]+) \[current_design\]$} $line -> value]} {
    set design_slew_limit $value
  } elseif {[regexp {^set_max_transition -clock_path ([0-9.]+) \[get_clocks \{?([^\]\}]+)\}?\]$} $line -> value names]} {
    foreach name $names {
      dict set clock_slew_limit $name $value
    }
  } elseif {![regexp {^set_max_transition -data_path } $line]} {
    error "unparsed slew limit in the constraints: $line"
  }
}
close $sdc
if {$design_slew_limit eq "" && [dict size $clock_slew_limit] == 0} {
  error "the constraints set no max transition"
}

proc slew_limit {clocks} {
  set limit $::design_slew_limit
  foreach clock $clocks {
    if {[dict exists $::clock_slew_limit $clock]} {
      set limit [dict get $::clock_slew_limit $clock]
    }
  }
  if {$limit eq ""} {
    error "no max transition applies to clock [join $clocks]"
  }
  return $limit
}

proc clock_names {pin} {
  lsort [lmap clock [get_property $pin clocks] { get_name $clock }]
}

proc late_arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || $time < -1e6 || $time > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $time
}

# Behind an odd number of inverters the clock's rising edge falls, so a tree pin's arrival is
# the earlier of its latest rise and fall, which the half period keeps apart.
proc edge_arrival {pin} {
  set times {}
  foreach time [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]] {
    if {[string is double -strict $time] && abs($time) < 1e6} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    error "no clock arrival at [get_full_name $pin]"
  }
  tcl::mathfunc::min {*}$times
}

# clock tree from each source port, with the level of each cell
walk_clock_tree
set sinks $tree_sinks
foreach name $unconnected_clock_pins {
  fault "clock pin $name drives no net"
}

# every register and macro clock pin must be a sink of exactly one clock
set domain_sinks [dict create]
set sink_names [dict create]
foreach pin $sinks {
  set clocks [clock_names $pin]
  if {[llength $clocks] != 1} {
    fault "[get_full_name $pin] is reached by [llength $clocks] clocks ([join $clocks])"
    continue
  }
  dict lappend domain_sinks [lindex $clocks 0] [list [late_arrival $pin] [get_full_name $pin]]
  dict set sink_names [get_full_name $pin] [lindex $clocks 0]
}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $sink_names [get_full_name $pin]]} {
    fault "register clock pin [get_full_name $pin] is reached by no clock"
  }
}
foreach clock [all_clocks] {
  if {![dict exists $domain_sinks [get_name $clock]]} {
    fault "clock [get_name $clock] reaches no sink"
  }
}

# Every clock gate and the pclk mux are tree pins with their own insertion delay. Their clk_fast
# inputs are held to the insertion limit like the sinks but kept out of the skew.
set gates [clock_gate_cells]
set divider_count 0
foreach name $gates {
  if {[string match $divider_gate_pattern $name]} {
    incr divider_count
  }
}
if {$divider_count != 2} {
  fault "$divider_count divider gates in the tree, 2 expected"
}
set branch_points {}
foreach pin [concat [lmap name $gates { format %s/CLK $name }] [lmap name {A0 A1} { format %s/%s $pclk_mux $name }]] {
  set object [get_pins -quiet $pin]
  if {$object eq ""} {
    error "no pin $pin in the design"
  }
  if {[clock_names $object] eq "clk_fast"} {
    lappend branch_points [list [late_arrival $object] $pin]
  }
}
if {[llength $branch_points] != [llength $gates] + 1} {
  fault "clk_fast reaches [llength $branch_points] of the [llength $gates] clock gates and the pclk mux"
}

# each gate's output, its level and the sinks behind it
set gate_rows {}
foreach name $gates {
  set output [get_pins $name/GCLK]
  set below {}
  foreach entry [dict get $sinks_below $name] {
    lappend below [late_arrival $entry]
  }
  set below [lsort -real $below]
  lappend gate_rows [list $name [dict get $cell_level $name] [join [clock_names $output]] \
    [late_arrival [get_pins $name/CLK]] [edge_arrival $output] [llength $below] \
    [expr {[llength $below] ? [lindex $below 0] : "-"}] [expr {[llength $below] ? [lindex $below end] : "-"}]]
}

# Each level has a budget at each corner: the latest arrival at the outputs of its cells, and for
# the leaves at the sinks, whose budget is the insertion limit.
if {![dict exists $clock_level_budgets $corner]} {
  error "no clock level budgets for $corner"
}
set budgets [dict get $clock_level_budgets $corner]
dict set budgets leaf $insertion_limit
set level_latest [dict create]
dict for {name level} $cell_level {
  foreach output [clock_output_pins [get_cells $name]] {
    set time [edge_arrival $output]
    if {![dict exists $level_latest $level] || $time > [lindex [dict get $level_latest $level] 0]} {
      dict set level_latest $level [list $time [get_full_name $output]]
    }
  }
}
set level_rows {}
foreach level {trunk hub spoke leaf} {
  set count 0
  dict for {name cell_level_name} $cell_level {
    if {$cell_level_name eq $level} {
      incr count
    }
  }
  if {$level eq "leaf"} {
    set latest {}
    foreach pin $sinks {
      if {[dict exists $sink_names [get_full_name $pin]]} {
        set time [late_arrival $pin]
        if {$latest eq {} || $time > [lindex $latest 0]} {
          set latest [list $time [get_full_name $pin]]
        }
      }
    }
  } elseif {[dict exists $level_latest $level]} {
    set latest [dict get $level_latest $level]
  } else {
    set latest {}
  }
  set budget [dict get $budgets $level]
  if {$latest eq {}} {
    lappend level_rows [list $level $count - $budget -]
    continue
  }
  lappend level_rows [list $level $count [format %.3f [lindex $latest 0]] $budget [lindex $latest 1]]
  if {$level ne "leaf" && [lindex $latest 0] > $budget} {
    fault [format "level %s %.3f ns over its budget %.3f ns at %s" $level [lindex $latest 0] $budget [lindex $latest 1]]
  }
}

set sram_pins {}
foreach master $sram_masters {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    foreach name {clk0 clk1} {
      set pin [get_full_name $cell]/$name
      if {![dict exists $sink_names $pin]} {
        fault "SRAM clock pin $pin is reached by no clock"
        continue
      }
      lappend sram_pins [list [dict get $sink_names $pin] $pin [late_arrival [get_pins $pin]]]
    }
  }
}
if {[llength $sram_pins] != $sram_clock_pin_count} {
  fault "[llength $sram_pins] SRAM clock pins are clocked, $sram_clock_pin_count expected"
}

# insertion and skew by domain
set domain_rows {}
foreach clock [lsort [dict keys $domain_sinks]] {
  set arrivals [lsort -real -index 0 [dict get $domain_sinks $clock]]
  set low [lindex $arrivals 0 0]
  set high [lindex $arrivals end 0]
  set sum 0.0
  foreach entry $arrivals {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  set skew [expr {$high - $low}]
  set reference [expr {$clock eq "pclk" ? "pclk" : "clk_fast"}]
  lappend domain_rows [list $clock $reference [llength $arrivals] $low [expr {$sum / [llength $arrivals]}] $high $skew \
    [lindex $arrivals end 1]]
  if {$high > $insertion_limit} {
    fault [format "insertion %.3f ns over %.3f ns at %s (%s)" $high $insertion_limit [lindex $arrivals end 1] $clock]
  }
  if {$skew > $skew_limit} {
    fault [format "skew %.3f ns over %.3f ns in %s" $skew $skew_limit $clock]
  }
}
foreach entry $branch_points {
  lassign $entry time pin
  if {$time > $insertion_limit} {
    fault [format "insertion %.3f ns over %.3f ns at %s" $time $insertion_limit $pin]
  }
}

# slew at every pin of the tree
set slew_rows [dict create]
set slew_checked 0
foreach name [lsort [dict keys $tree_pins]] {
  set pin [dict get $tree_pins $name]
  set clocks [clock_names $pin]
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    fault "no slew at $name"
    continue
  }
  set limit [slew_limit $clocks]
  incr slew_checked
  foreach clock $clocks {
    if {![dict exists $slew_rows $clock] || $slew > [lindex [dict get $slew_rows $clock] 0]} {
      dict set slew_rows $clock [list $slew $limit $name]
    }
  }
  if {$slew > $limit} {
    fault [format "clock slew %.3f ns over %.3f ns at %s" $slew $limit $name]
  }
}

# utilization from the floorplan's log and the final database
set log [open $::env(CHECK_FLOORPLAN_LOG)]
set found [regexp {starting utilization ([0-9.]+)%} [read $log] -> start_utilization]
close $log
if {!$found} {
  error "no starting utilization in $::env(CHECK_FLOORPLAN_LOG)"
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set physical_masters [concat $decap_masters $fill_masters $tap_master $endcap_master]
set netlist_area 0.0
set physical_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[lsearch -exact $physical_masters [$master getName]] >= 0} {
    set physical_area [expr {$physical_area + $area}]
  } else {
    set netlist_area [expr {$netlist_area + $area}]
  }
}
set final_utilization [expr {100.0 * $netlist_area / $core_area}]

# report
set report [open $report_file.part w]
puts $report "mode $mode, corner $corner, parasitics [file tail $::env(CHECK_SPEF)], late rising arrivals"
puts $report [format "limits: insertion %.3f ns, skew %.3f ns, clock slew %s ns" $insertion_limit $skew_limit \
  [expr {$design_slew_limit eq "" ? "-" : $design_slew_limit}]]
dict for {clock value} $clock_slew_limit {
  puts $report "  clock path slew limit of $clock: $value ns"
}
# The aim for the top's margin is reported beside the limit and judged at ss only; it is no
# pass mark.
if {$corner eq "ss_100C_1v60"} {
  set latest {0 -}
  foreach row $domain_rows {
    if {[lindex $row 0] ne "pclk" && [lindex $row 5] > [lindex $latest 0]} {
      set latest [list [lindex $row 5] [lindex $row 7]]
    }
  }
  foreach entry $branch_points {
    if {[lindex $entry 0] > [lindex $latest 0]} {
      set latest $entry
    }
  }
  lassign $latest time pin
  puts $report [format "insertion aim %.3f ns: latest %.3f ns at %s, %s by %.3f ns" $insertion_aim $time $pin \
    [expr {$time <= $insertion_aim ? "met" : "missed"}] [expr {abs($time - $insertion_aim)}]]
}
puts $report ""
puts $report [format "utilization: starting %.1f%%, final %.1f%% (%.0f um2 of %.0f um2 core)" $start_utilization \
  $final_utilization $netlist_area $core_area]
puts $report [format "  taps, end caps, decaps and fill: %.0f um2" $physical_area]
puts $report ""
puts $report [format "%-9s %-9s %6s %8s %8s %8s %8s  %s" clock from sinks min_ns mean_ns max_ns skew_ns latest]
foreach row $domain_rows {
  puts $report [format "%-9s %-9s %6d %8.3f %8.3f %8.3f %8.3f  %s" {*}$row]
}
puts $report ""
puts $report "levels, latest arrival at their outputs against the budget at $corner"
puts $report [format "  %-6s %6s %8s %9s  %s" level cells latest budget at]
foreach row $level_rows {
  puts $report [format "  %-6s %6s %8s %9.3f  %s" {*}$row]
}
puts $report ""
puts $report "clock gates, clk_fast at CLK, the gated clock at GCLK and the sinks behind each"
puts $report [format "  %-44s %-5s %-9s %7s %7s %6s %8s %8s" gate level clock clk_ns gclk_ns sinks first_ns last_ns]
foreach row $gate_rows {
  lassign $row name level clock clk gclk count first last
  puts $report [format "  %-44s %-5s %-9s %7.3f %7.3f %6d %8s %8s" $name $level $clock $clk $gclk $count \
    [expr {$first eq "-" ? "-" : [format %.3f $first]}] [expr {$last eq "-" ? "-" : [format %.3f $last]}]]
}
puts $report ""
puts $report "clk_fast branch points"
foreach entry $branch_points {
  puts $report [format "  %8.3f  %s" {*}$entry]
}
puts $report ""
puts $report "SRAM clock pins"
foreach entry [lsort -index 1 $sram_pins] {
  lassign $entry clock pin time
  puts $report [format "  %8.3f  %-9s %s" $time $clock $pin]
}
puts $report ""
puts $report "clock tree: [dict size $tree_pins] pins, [llength $sinks] sinks, [dict size $tree_cells] cells"
set masters [dict create]
dict for {cell master} $tree_cells {
  dict incr masters "[dict get $cell_level $cell] $master"
}
foreach key [lsort [dict keys $masters]] {
  puts $report [format "  %6d  %-5s %s" [dict get $masters $key] {*}$key]
}
puts $report ""
puts $report "worst slew by clock over $slew_checked pins"
dict for {clock row} $slew_rows {
  puts $report [format "  %-9s %8.3f ns, limit %.3f ns, at %s" $clock {*}$row]
}
puts $report ""
if {[llength $faults] == 0} {
  puts $report "CLOCK CHECK PASS"
} else {
  foreach text $faults {
    puts $report "FAULT $text"
  }
  puts $report "CLOCK CHECK FAIL ([llength $faults] faults)"
}
close $report
file rename -force $report_file.part $report_file

# rows for the latency report of the top, with the files they were measured on
set latency [open $::env(CHECK_LATENCY).part w]
puts $latency "database [file tail $::env(CHECK_DB)] sha256 [lindex [exec sha256sum $::env(CHECK_DB)] 0]"
if {$::env(CHECK_SPEF) eq "placement"} {
  puts $latency "parasitics $corner estimated from placement"
} else {
  puts $latency "parasitics $corner [file tail $::env(CHECK_SPEF)] sha256 [lindex [exec sha256sum $::env(CHECK_SPEF)] 0]"
}
foreach row $domain_rows {
  lassign $row clock reference count low mean high
  puts $latency [format "%-13s %-6s %-9s %-9s %6d %8.3f %8.3f %8.3f" $corner $mode $clock $reference $count $low $mean $high]
}
foreach entry [lsort -index 1 $sram_pins] {
  lassign $entry clock pin time
  puts $latency [format "%-13s %-6s %-9s %-9s %6s %8s %8s %8.3f  %s" $corner $mode $clock clk_fast 1 - - $time $pin]
}
foreach entry $branch_points {
  lassign $entry time pin
  if {[string match $divider_gate_pattern/CLK $pin]} {
    puts $latency [format "%-13s %-6s %-9s %-9s %6s %8s %8s %8.3f  %s" $corner $mode clk_fast clk_fast 1 - - $time $pin]
  }
}
close $latency
file rename -force $::env(CHECK_LATENCY).part $::env(CHECK_LATENCY)

utl::report "clock check $mode $corner: [llength $faults] faults"
if {[llength $faults] > 0} {
  exit 1
}
