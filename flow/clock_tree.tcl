# clock distribution drawn from the floorplan
# A trunk carries clk_fast from its pin up the centre channel. At its end the two divider gates,
# the clk_fast branch and the scan branch to the pclk mux start together. Spokes from there
# reach a tap in each region that holds sinks, and the tree builder adds only the leaves under
# the taps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [microns $x] [microns $y]
}

proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A cell at the given place takes over the pins from their net. Inverters come in pairs, so
# odb makes them: the resizer's insert_buffer takes buffers alone.
proc drive_pins {name cell pins location} {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "no master $cell"
  }
  set source [[lindex $pins 0] getNet]
  set inst [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      $iterm connect $source
    } else {
      $iterm connect $net
    }
  }
  lassign $location x y
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::drawn_cells $inst
  return $inst
}

# a cell at each end of a long wire
proc drive_pins_far {name pins start end cell} {
  set far [drive_pins ${name}_far $cell $pins $end]
  drive_pins ${name}_near $cell [list [$far findITerm A]] $start
  return $far
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives no net"
}

# trunk end in the centre channel of the residual row
set west_bank [[$block findInst u_residual_ring.u_bank1.u_macro] getBBox]
set east_bank [[$block findInst u_residual_ring.u_bank2.u_macro] getBBox]
set hub_x [microns [expr {([$west_bank xMax] + [$east_bank xMin]) / 2}]]
set hub_y [microns [expr {([$west_bank yMin] + [$west_bank yMax]) / 2}]]
set hub [list $hub_x $hub_y]
set drawn_cells {}
set drawn_nets {}
set tap_nets {}
set tap_sinks [dict create]

# divider gates, their enables and the phase counter at the trunk end
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_clock_reset.count*} $name]} {
    set moved [list $inst]
  } elseif {[string match {u_clock_reset.u_gate_*.u_cell} $name]} {
    set moved [list $inst [[[[$inst findITerm GATE] getNet] getFirstOutput] getInst]]
  } else {
    continue
  }
  foreach cell $moved {
    $cell setLocation [expr {round($hub_x * $dbu)}] [expr {round($hub_y * $dbu)}]
    $cell setPlacementStatus PLACED
  }
}
set gates [lmap name {u_clock_reset.u_gate_mem.u_cell u_clock_reset.u_gate_sym.u_cell} { $block findInst $name }]
set pclk_mux [$block findInst u_clock_reset.u_pclk_mux.u_cell]

# trunk from the pin to the hub
set port [$block findBTerm clk_fast]
set port_box [$port getBBox]
set pin_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set pin_y [microns [$port_box yMax]]
set trunk_start [list $pin_x [expr {$pin_y + $trunk_first_offset}]]
set trunk_end [drive_pins_far clock_trunk [clock_loads [$port getNet]] $trunk_start $hub $clock_inverter]
set wide_nets [list [[[$block findInst clock_trunk_near] findITerm Y] getNet]]
lappend drawn_nets {*}$wide_nets
set trunk_net [output_net $trunk_end]
lappend drawn_nets $trunk_net
lappend wide_nets $trunk_net
utl::report "clock trunk: from ([format %.1f $pin_x], [format %.1f $pin_y]) to ([format %.1f $hub_x], [format %.1f $hub_y])"

# A group of sinks is halved across the longer side of its box, at the median while it is too
# large and at the middle while it is too wide, until each group suits a shallow tree of leaves.
proc split_sinks {pins} {
  set points {}
  foreach iterm $pins {
    lappend points [list {*}[pin_location $iterm] $iterm]
  }
  set xs [lsort -real [lmap point $points { lindex $point 0 }]]
  set ys [lsort -real [lmap point $points { lindex $point 1 }]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set large [expr {[llength $pins] > $::tap_group_size}]
  if {[llength $pins] < 2 || (!$large && max($width, $height) <= $::tap_group_extent)} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set points [lsort -real -index $axis $points]
  if {$large} {
    set cut [lindex $points [expr {[llength $points] / 2}] $axis]
  } else {
    set values [expr {$axis == 0 ? $xs : $ys}]
    set cut [expr {([lindex $values 0] + [lindex $values end]) / 2}]
  }
  set low {}
  set high {}
  foreach point $points {
    if {[lindex $point $axis] < $cut} {
      lappend low [lindex $point 2]
    } else {
      lappend high [lindex $point 2]
    }
  }
  if {[llength $low] == 0 || [llength $high] == 0} {
    return [list $pins]
  }
  concat [split_sinks $low] [split_sinks $high]
}

# spokes: a buffer at the hub and one at the group's centroid for each group of sinks, with the
# spokes split from west to east among a few root buffers at the hub
proc draw_spokes {label pins} {
  set spokes {}
  set index 0
  foreach group [split_sinks $pins] {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $group {
      lassign [pin_location $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centroid [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    set name ${label}_$index
    incr index
    set tap [drive_pins_far $name $group $::hub $centroid $::clock_buffer]
    lappend ::drawn_nets [[$tap findITerm A] getNet]
    lappend ::tap_nets [[output_net $tap] getName]
    dict set ::tap_sinks [$tap getName] [sample_pins $group]
    lappend spokes [list [lindex $centroid 0] [$::block findInst ${name}_near]]
    utl::report "clock spoke $name: [llength $group] sinks, tap at ([format %.0f [lindex $centroid 0]], [format %.0f [lindex $centroid 1]])"
  }
  set spokes [lsort -real -index 0 $spokes]
  set roots [expr {min($::spoke_roots, [llength $spokes])}]
  for {set root 0} {$root < $roots} {incr root} {
    set first [expr {$root * [llength $spokes] / $roots}]
    set last [expr {($root + 1) * [llength $spokes] / $roots - 1}]
    set inputs [lmap spoke [lrange $spokes $first $last] { [lindex $spoke 1] findITerm A }]
    set cell [drive_pins ${label}_root_$root $::clock_buffer $inputs $::hub]
    lappend ::drawn_nets [output_net $cell]
  }
}

# pins whose arrival stands for a tap: an even sample, and every macro clock pin
proc sample_pins {pins} {
  set step [expr {max(1, [llength $pins] / $::tap_samples)}]
  set names {}
  set index 0
  foreach iterm $pins {
    if {$index % $step == 0 || [[[$iterm getInst] getMaster] isBlock]} {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    incr index
  }
  return $names
}

# the divided clocks from their gates
foreach gate $gates label {clock_mem clock_sym} {
  draw_spokes $label [clock_loads [output_net $gate]]
  lappend drawn_nets [output_net $gate]
}

# the scan branch to the pclk mux, whose own net gets leaves
set mux_input [$pclk_mux findITerm A1]
lassign [pin_location $mux_input] mux_x mux_y
set scan_spoke [drive_pins_far clock_scan [list $mux_input] $hub [list $mux_x $mux_y] $clock_buffer]
lappend drawn_nets [[$scan_spoke findITerm A] getNet] [output_net $scan_spoke]
lappend tap_nets [[output_net $pclk_mux] getName]
dict set tap_sinks [$scan_spoke getName] [sample_pins [clock_loads [output_net $pclk_mux]]]

# clk_fast registers, from the trunk end
set fast_pins {}
foreach iterm [clock_loads $trunk_net] {
  if {[$iterm getInst] ni $gates && [$iterm getInst] ne [$block findInst clock_scan_near]} {
    lappend fast_pins $iterm
  }
}
draw_spokes clock_fast $fast_pins

# drawn cells stay where they are, the trunk gets wide wires with double spacing
detailed_placement
foreach inst $drawn_cells {
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
}
create_ndr -name clock_trunk -width [list $min_clock_layer:$max_routing_layer *2] \
  -spacing [list $min_clock_layer:$max_routing_layer *2]
foreach net $wide_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
foreach net [lsort -unique $drawn_nets] {
  set_dont_touch [get_nets [$net getName]]
}
utl::report "clock distribution: [llength $drawn_cells] cells drawn, [llength $tap_nets] taps for the leaves"

# Taps are balanced once their leaves are built, in shift mode at ss, where every sink is clocked
# from the clk_fast pin. A tap whose sinks come early gets delay cells ahead of it, a few at a
# time, until it lies within half a cell's delay of the latest.
proc tap_arrival {tap} {
  set sum 0.0
  set count 0
  foreach name [dict get $::tap_sinks $tap] {
    set times [clock_arrival clk_fast [get_pins $name] shift_ss]
    if {$times eq {}} {
      error "no clk_fast arrival at $name"
    }
    set sum [expr {$sum + [lindex $times 1]}]
    incr count
  }
  expr {$sum / $count}
}

proc balance_taps {} {
  set added 0
  for {set round 1} {$round <= $::tap_balance_rounds} {incr round} {
    estimate_parasitics -placement
    set arrivals [dict create]
    foreach tap [dict keys $::tap_sinks] {
      dict set arrivals $tap [tap_arrival $tap]
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    if {$round == 1} {
      foreach tap [lsort [dict keys $arrivals]] {
        utl::report [format "tap %-28s %7.3f ns before balancing" $tap [dict get $arrivals $tap]]
      }
    }
    set inserted 0
    foreach tap [dict keys $arrivals] {
      set lag [expr {$latest - [dict get $arrivals $tap]}]
      if {$lag < $::tap_delay * 0.6} {
        continue
      }
      set count [expr {max(1, int($lag / $::tap_delay / 2))}]
      set inst [$::block findInst $tap]
      set spoke_net [[[$inst findITerm A] getNet] getName]
      unset_dont_touch [get_cells $tap]
      unset_dont_touch [get_nets $spoke_net]
      set box [$inst getBBox]
      set location [list [microns [$box xMin]] [microns [$box yMin]]]
      for {set index 0} {$index < $count} {incr index} {
        set cell [drive_pins ${tap}_delay_[incr added] $::tap_delay_cell [list [$inst findITerm A]] $location]
        $cell setPlacementStatus PLACED
        set inst $cell
        incr inserted
      }
      set_dont_touch [get_nets $spoke_net]
    }
    utl::report "tap balance round $round: latest [format %.3f $latest] ns, [llength [dict keys $arrivals]] taps, $inserted delay cells added"
    if {$inserted == 0} {
      break
    }
  }
  foreach tap [lsort [dict keys $arrivals]] {
    utl::report [format "tap %-28s %7.3f ns" $tap [dict get $arrivals $tap]]
  }
  detailed_placement
  foreach inst $::drawn_cells {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
  }
}
