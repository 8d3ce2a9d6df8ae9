# The clock tree from each source port, cell by cell, to the pins that pass no clock on, with
# the sinks behind each clock gate. Each tree cell gets a level: the trunk's cells by name; the
# hub for every cell that the trunk's end drives (divider and unit gates, the clk_fast hub
# buffer, the scan branch) and the roots below them; the spoke for the other drawn cells below
# those up to the taps; the leaf for the taps and the rest (the builder's buffers, the
# register-group gates, the pclk mux).
proc clock_output_pins {cell} {
  set outputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      lappend outputs $pin
    }
  }
  return $outputs
}

proc walk_clock_tree {} {
  set ::tree_pins [dict create]
  set ::tree_cells [dict create]
  set ::cell_level [dict create]
  set ::tree_sinks {}
  set ::unconnected_clock_pins {}
  set ::sinks_below [dict create]
  set ::cell_gate [dict create]
  set frontier {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      foreach source [get_property $clock sources] {
        lappend frontier [list $source port {}]
      }
    }
  }
  while {[llength $frontier] > 0} {
    lassign [lindex $frontier 0] driver parent_level gate
    set frontier [lrange $frontier 1 end]
    dict set ::tree_pins [get_full_name $driver] $driver
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} {
      lappend ::unconnected_clock_pins [get_full_name $driver]
      continue
    }
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if {![sta::is_clock $load] || [dict exists $::tree_pins [get_full_name $load]]} {
        continue
      }
      dict set ::tree_pins [get_full_name $load] $load
      set cell [get_cells -of_objects $load]
      set outputs [clock_output_pins $cell]
      if {[llength $outputs] == 0} {
        # An antenna diode on a clock net is a tree pin, not a sink: it has no clock to arrive.
        if {[string match *__diode_* [get_property [get_lib_cells -of_objects $cell] name]]} {
          continue
        }
        lappend ::tree_sinks $load
        if {$gate ne ""} {
          dict lappend ::sinks_below $gate $load
        }
        continue
      }
      set name [get_full_name $cell]
      if {[dict exists $::tree_cells $name]} {
        continue
      }
      if {[string match clock_trunk* $name]} {
        set level trunk
      } elseif {$parent_level eq "trunk" || ($parent_level eq "hub" && [string match clock_*_root_* $name])} {
        set level hub
      } elseif {[string match clock_* $name] && ![string match clock_*_far $name] && $parent_level in {hub spoke}} {
        set level spoke
      } else {
        set level leaf
      }
      set master [get_property [get_lib_cells -of_objects $cell] name]
      dict set ::tree_cells $name $master
      dict set ::cell_level $name $level
      dict set ::cell_gate $name $gate
      set below $gate
      if {[string match $::clock_gate_masters $master]} {
        set below $name
        dict set ::sinks_below $name {}
      }
      foreach output $outputs {
        lappend frontier [list $output $level $below]
      }
    }
  }
}

# clock gates, found by their kit cell
proc clock_gate_cells {} {
  set gates {}
  dict for {name master} $::tree_cells {
    if {[string match $::clock_gate_masters $master]} {
      lappend gates $name
    }
  }
  lsort $gates
}

# length of a net's spanning tree over its pins, in um, as a stand-in for its routed length
proc spanning_length {net} {
  set points {}
  foreach pin [get_pins -of_objects $net] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend points [list $x $y]
  }
  foreach port [get_ports -quiet -of_objects $net] {
    set box [[[ord::get_db_block] findBTerm [get_full_name $port]] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $points] < 2} {
    return 0.0
  }
  set count [llength $points]
  set distance [lrepeat $count Inf]
  set joined [lrepeat $count 0]
  lset distance 0 0
  set total 0.0
  for {set step 0} {$step < $count} {incr step} {
    set best -1
    for {set index 0} {$index < $count} {incr index} {
      if {![lindex $joined $index] && ($best < 0 || [lindex $distance $index] < [lindex $distance $best])} {
        set best $index
      }
    }
    lset joined $best 1
    set total [expr {$total + [lindex $distance $best]}]
    lassign [lindex $points $best] bx by
    for {set index 0} {$index < $count} {incr index} {
      if {![lindex $joined $index]} {
        lassign [lindex $points $index] x y
        set length [expr {abs($x - $bx) + abs($y - $by)}]
        if {$length < [lindex $distance $index]} {
          lset distance $index $length
        }
      }
    }
  }
  expr {$total / [[ord::get_db_block] getDbUnitsPerMicron]}
}
