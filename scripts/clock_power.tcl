source $::env(FLOW_SCRIPTS)/settings.tcl
source $::env(CHECK_SCRIPTS)/clock_levels.tcl
set_thread_count $::env(CHECK_THREADS)
set report_file $::env(POWER_REPORT)
set corner tt_025C_1v80

# typical corner, as the sign-off's power
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_lef_dir/$master.lef
}
read_liberty $cell_lib_dir/lib/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_TT_1p8V_25C.lib
}
read_db $::env(CHECK_DB)
set ::env(SIGNOFF_ROLE) typical
set ::clock_tree_built 1
read_sdc -mode func $::env(CHECK_SDC)
define_scene func_tt -mode func -liberty [list sky130_fd_sc_hd__$corner {*}[lmap master $sram_masters { format %s_TT_1p8V_25C_lib $master }]]
source $platform_dir/setRC.tcl
estimate_parasitics -placement
walk_clock_tree

proc clock_names_of {pin} {
  lsort [lmap clock [get_property $pin clocks] { get_name $clock }]
}

# With no workload yet, data toggles at a default rate and each clock at its own. The timer
# gives a gated clock its clock's full rate, so the share of the time that a gate is open,
# given as pattern and share pairs, scales the power of every tree cell behind it.
set_power_activity -global -activity $::env(POWER_DATA_ACTIVITY)
set open_shares $::env(POWER_OPEN_SHARES)
set gate_share [dict create]
foreach name [clock_gate_cells] {
  set share 1.0
  foreach {pattern value} $open_shares {
    if {[string match $pattern $name]} {
      set share $value
    }
  }
  dict set gate_share $name $share
}

with_output_to_variable groups {report_power -scene func_tt -digits 4}
set clock_power ""
set total_power ""
foreach line [split $groups \n] {
  if {[regexp {^Clock\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
    set clock_power $value
  } elseif {[regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
    set total_power $value
  }
}
if {$clock_power eq "" || $total_power eq ""} {
  error "no clock or total row in the power report"
}

# each tree cell's power, open and at its gate's share
set cell_power [dict create]
with_output_to_variable text {report_power -instances [get_cells [dict keys $tree_cells]] -scene func_tt -digits 6}
foreach line [split $text \n] {
  if {[regexp {^\s*\S+\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s*$} $line -> value name]} {
    set name [string map {\\ {}} $name]
    if {[dict exists $tree_cells $name]} {
      dict set cell_power $name $value
    }
  }
}
if {[dict size $cell_power] != [dict size $tree_cells]} {
  set missing [lmap name [dict keys $tree_cells] { expr {[dict exists $cell_power $name] ? [continue] : $name} }]
  error "the power report gives [dict size $cell_power] of the [dict size $tree_cells] tree cells, not [lrange $missing 0 4]"
}
set level_rows {}
set open_sum 0.0
set gated_sum 0.0
foreach level {trunk hub spoke leaf} {
  set count 0
  set power 0.0
  set gated 0.0
  set length 0.0
  set masters [dict create]
  dict for {name cell_level_name} $cell_level {
    if {$cell_level_name ne $level} {
      continue
    }
    incr count
    set value [dict get $cell_power $name]
    set gate [dict get $cell_gate $name]
    set share [expr {$gate eq "" ? 1.0 : [dict get $gate_share $gate]}]
    set power [expr {$power + $value}]
    set gated [expr {$gated + $value * $share}]
    foreach output [clock_output_pins [get_cells $name]] {
      set net [get_nets -quiet -of_objects $output]
      if {$net ne ""} {
        set length [expr {$length + [spanning_length $net]}]
      }
    }
    dict incr masters [string map {sky130_fd_sc_hd__ {}} [dict get $tree_cells $name]]
  }
  set open_sum [expr {$open_sum + $power}]
  set gated_sum [expr {$gated_sum + $gated}]
  lappend level_rows [list $level $count [expr {$power * 1e3}] [expr {$gated * 1e3}] $length \
    [join [lmap {master number} [dict get $masters] { format %s:%d $master $number }] " "]]
}
set gate_rows {}
foreach name [clock_gate_cells] {
  set cells 0
  set power 0.0
  dict for {cell gate} $cell_gate {
    if {$gate eq $name} {
      incr cells
      set power [expr {$power + [dict get $cell_power $cell]}]
    }
  }
  lappend gate_rows [list $name [join [clock_names_of [get_pins $name/GCLK]]] [dict get $gate_share $name] $cells [expr {$power * 1e3}]]
}
set trunk_length 0.0
foreach port {clk_fast pclk} {
  set trunk_length [expr {$trunk_length + [spanning_length [get_nets -of_objects [get_ports $port]]]}]
}

set report [open $report_file.part w]
puts $report "clock power estimate: [file tail $::env(CHECK_DB)], corner $corner, placement parasitics"
puts $report "data activity $::env(POWER_DATA_ACTIVITY) per clk_fast period, clocks at their own rates"
puts $report ""
puts $report [format "clock power %.3f mW with every gate open, %.3f mW at the open shares; total %.3f mW" \
  [expr {$clock_power * 1e3}] [expr {($clock_power - $open_sum + $gated_sum) * 1e3}] [expr {$total_power * 1e3}]]
puts $report ""
puts $report [format "%-6s %6s %9s %9s %11s  %s" level cells open_mw gated_mw wire_um masters]
foreach row $level_rows {
  puts $report [format "%-6s %6d %9.3f %9.3f %11.0f  %s" {*}$row]
}
puts $report [format "%-6s %6s %9s %9s %11.0f" ports - - - $trunk_length]
puts $report ""
puts $report "clock gates, open share and the tree cells behind each"
puts $report [format "  %-44s %-9s %5s %6s %9s" gate clock share cells open_mw]
foreach row $gate_rows {
  puts $report [format "  %-44s %-9s %5.2f %6d %9.3f" {*}$row]
}
puts $report ""
puts $report $groups
close $report
file rename -force $report_file.part $report_file
