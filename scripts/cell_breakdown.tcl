source $::env(FLOW_SCRIPTS)/settings.tcl
read_db $::env(BREAKDOWN_DB)
set block [ord::get_db_block]

# kinds by the name that the step which made a cell gives it, and by master
set physical_masters [concat $decap_masters $fill_masters $tap_master $endcap_master]
proc cell_kind {name master} {
  if {[$master isBlock]} {
    return sram
  }
  set cell [$master getName]
  if {$cell in $::physical_masters || [$master getType] eq "CORE_WELLTAP"} {
    return physical
  }
  if {[string match *__diode_* $cell]} {
    return antenna
  }
  switch -glob -- $name {
    clkbuf_* - clkload* - clock_* { return clock }
    hold* { return hold }
    input* - output* { return port }
    antbuf* - antload* { return antenna }
    rebuffer* - load_slew* - max_cap* - split* - wire* - max_length* { return repair }
  }
  if {[regexp {__(s?e?df|dfb|dfr|dfs|dlx|dlr|dlg|edf)} $cell]} {
    return flop
  }
  return logic
}

proc value_of {values key default} {
  if {[dict exists $values $key]} {
    return [dict get $values $key]
  }
  return $default
}

set counts [dict create]
set areas [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [cell_kind [$inst getName] $master]
  dict incr counts $kind
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  dict set areas $kind [expr {[value_of $areas $kind 0.0] + $area}]
}

set kinds {logic flop clock hold repair port antenna}
set names {
  logic "functional logic, repair's rebuilt cones and tie cells included"
  flop "flip-flops and latches"
  clock "clock tree: drawn trunk, spokes, taps and delay cells, and the tree builder's leaves"
  hold "hold buffers"
  repair "other repair buffers"
  port "port buffers"
  antenna "antenna diodes and buffers"
}
set report [open $::env(BREAKDOWN_REPORT).part w]
puts $report "cells of [file tail $::env(BREAKDOWN_DB)] by kind, taps, end caps, decap, fill and SRAMs left out"
puts $report [format "%-8s %8s %12s  %s" kind cells area_um2 meaning]
set total 0
set total_area 0.0
foreach kind $kinds {
  set count [value_of $counts $kind 0]
  set area [value_of $areas $kind 0.0]
  incr total $count
  set total_area [expr {$total_area + $area}]
  puts $report [format "%-8s %8d %12.0f  %s" $kind $count $area [dict get $names $kind]]
}
puts $report [format "%-8s %8d %12.0f  %s" placed $total $total_area "placed cells"]
puts $report [format "%-8s %8d %12s  %s" sram [value_of $counts sram 0] - "SRAM macros"]
puts $report [format "%-8s %8d %12s  %s" physical [value_of $counts physical 0] - "taps, end caps, decap and fill"]
close $report
file rename -force $::env(BREAKDOWN_REPORT).part $::env(BREAKDOWN_REPORT)
utl::report "placed cells in [file tail $::env(BREAKDOWN_DB)]: $total"
