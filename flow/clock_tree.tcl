# clock distribution drawn from the floorplan
# A trunk carries clk_fast from its pin up the centre channel. At its end the divider gates, the
# unit gates, the clk_fast roots and the scan branch to the pclk mux start together. Spokes from
# there reach a tap in each region that holds sinks, and the tree builder adds only the leaves
# under the taps and under the register-group gates.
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

# A point inside a macro's halo is moved to the nearest edge of the halo, so that a repeater
# is legalized beside the macro and not across it.
proc off_macros {point} {
  lassign $point x y
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  list $x $y
}

# A spoke runs up or down first and then across, or across first and then up or down, whichever
# of the two paths lies less over the macros, whose layers the clock cannot cross; up or down
# first where both are clear. A spoke longer than the repeat distance gets evenly spaced
# repeaters on that path, so no wire nears the slew limit.
proc span_over_macros {x0 y0 x1 y1} {
  set covered 0.0
  foreach box $::macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$y0 == $y1} {
      if {$y0 > $by0 && $y0 < $by1} {
        set low [expr {max(min($x0, $x1), $bx0)}]
        set high [expr {min(max($x0, $x1), $bx1)}]
        set covered [expr {$covered + max(0.0, $high - $low)}]
      }
    } elseif {$x0 > $bx0 && $x0 < $bx1} {
      set low [expr {max(min($y0, $y1), $by0)}]
      set high [expr {min(max($y0, $y1), $by1)}]
      set covered [expr {$covered + max(0.0, $high - $low)}]
    }
  }
  return $covered
}

proc spoke_path_points {start end} {
  lassign $start x0 y0
  lassign $end x1 y1
  set rise [expr {abs($y1 - $y0)}]
  set run [expr {abs($x1 - $x0)}]
  set length [expr {$rise + $run}]
  set upright [expr {[span_over_macros $x0 $y0 $x0 $y1] + [span_over_macros $x0 $y1 $x1 $y1]}]
  set level [expr {[span_over_macros $x0 $y0 $x1 $y0] + [span_over_macros $x1 $y0 $x1 $y1]}]
  set across_first [expr {$level < $upright}]
  set count [expr {int(ceil($length / $::spoke_repeat_distance)) - 1}]
  set points {}
  for {set index $count} {$index >= 1} {incr index -1} {
    set along [expr {$length * $index / ($count + 1)}]
    if {$across_first} {
      if {$along <= $run} {
        set point [list [expr {$x0 + ($x1 > $x0 ? $along : -$along)}] $y0]
      } else {
        set point [list $x1 [expr {$y0 + ($y1 > $y0 ? $along - $run : $run - $along)}]]
      }
    } elseif {$along <= $rise} {
      set point [list $x0 [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]]
    } else {
      set across [expr {$along - $rise}]
      set point [list [expr {$x0 + ($x1 > $x0 ? $across : -$across)}] $y1]
    }
    lappend points [off_macros $point]
  }
  return $points
}

proc manhattan {start end} {
  expr {abs([lindex $start 0] - [lindex $end 0]) + abs([lindex $start 1] - [lindex $end 1])}
}

# the tap's cell by the number of sinks it drives
proc tap_cell {count} {
  foreach {limit cell} $::tap_cells {
    if {$limit eq "*" || $count <= $limit} {
      return $cell
    }
  }
}

proc draw_spoke {name pins start end} {
  set far [drive_pins ${name}_far [tap_cell [llength $pins]] $pins $end]
  spoke_to $name $far $start
  return $far
}

# repeaters and a buffer at the start, from the start to a cell that stands at the spoke's end
proc spoke_to {name end_cell start {spared 0}} {
  set box [$end_cell getBBox]
  set end [list [microns [$box xMin]] [microns [$box yMin]]]
  set driven $end_cell
  set index 0
  foreach point [lrange [spoke_path_points $start $end] $spared end] {
    set driven [drive_pins ${name}_repeat_[incr index] $::spoke_repeater [list [$driven findITerm A]] $point]
    lappend ::drawn_nets [output_net $driven]
  }
  set near_cell [expr {[manhattan $start $end] > $::spoke_short ? $::clock_buffer : $::spoke_short_buffer}]
  set near [drive_pins ${name}_near $near_cell [list [$driven findITerm A]] $start]
  if {[manhattan $start $end] > $::spoke_wide_length} {
    for {set cell $near} {$cell ne $end_cell} {set cell [[lindex [clock_loads [output_net $cell]] 0] getInst]} {
      lappend ::wide_nets [output_net $cell]
    }
  }
  return $near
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
# The hub stands at hub_rise above the channel's south end, where the cells that do not fit the
# 40 um channel spill into the open rows below the macros; empty puts it at the channel's middle.
if {$hub_rise eq ""} {
  set hub_y [microns [expr {([$west_bank yMin] + [$west_bank yMax]) / 2}]]
} else {
  set hub_y [expr {[microns [$west_bank yMin]] + $hub_rise}]
}
set hub [list $hub_x $hub_y]
set drawn_cells {}
set drawn_nets {}
set tap_nets {}
set tap_sinks [dict create]
set label_taps [dict create]

# Clock gates are found by their kit cell. A gate whose sinks fit one leaf group is a
# register-group gate and stands among its flops, with the builder's leaves under it. Any other
# gate is a unit gate, placed at the hub like the divider gates and driving its own spokes.
proc sink_box {pins} {
  set xs {}
  set ys {}
  foreach iterm $pins {
    lassign [pin_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]
}

proc centroid {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $pins {
    lassign [pin_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
}

proc place_at {inst point} {
  lassign $point x y
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

set divider_gates {}
set unit_gates {}
set group_gates {}
foreach inst [$block getInsts] {
  if {![string match $clock_gate_masters [[$inst getMaster] getName]]} {
    continue
  }
  set loads [clock_loads [output_net $inst]]
  lassign [sink_box $loads] x0 y0 x1 y1
  if {[string match $divider_gate_pattern [$inst getName]]} {
    lappend divider_gates $inst
  } elseif {[llength $loads] > $group_gate_sinks || max($x1 - $x0, $y1 - $y0) > $tap_group_extent} {
    lappend unit_gates $inst
  } else {
    lappend group_gates $inst
    place_at $inst [centroid $loads]
  }
}
utl::report "clock gates: [llength $divider_gates] divider, [llength $unit_gates] unit, [llength $group_gates] register-group"

# divider gates with their enables, unit gates and the phase counter at the trunk end
foreach inst [$block getInsts] {
  if {[string match {u_clock_reset.count*} [$inst getName]]} {
    place_at $inst $hub
  }
}
foreach gate $divider_gates {
  place_at $gate $hub
  place_at [[[[$gate findITerm GATE] getNet] getFirstOutput] getInst] $hub
}
foreach gate $unit_gates {
  place_at $gate $hub
}
set gates [concat $divider_gates $unit_gates]
set pclk_mux [$block findInst u_clock_reset.u_pclk_mux.u_cell]

# macro outlines with their halo, which repeaters keep clear of
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
      [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
  }
}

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
proc split_sinks {pins {size {}} {extent {}}} {
  if {$size eq {}} {
    set size $::tap_group_size
    set extent $::tap_group_extent
  }
  set points {}
  foreach iterm $pins {
    lappend points [list {*}[pin_location $iterm] $iterm]
  }
  set xs [lsort -real [lmap point $points { lindex $point 0 }]]
  set ys [lsort -real [lmap point $points { lindex $point 1 }]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set large [expr {[llength $pins] > $size}]
  if {[llength $pins] < 2 || (!$large && max($width, $height) <= $extent)} {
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
  concat [split_sinks $low $size $extent] [split_sinks $high $size $extent]
}

# spokes: a tap at the centroid of each group of sinks. Taps that lie together far from the
# hub share one spoke to a sub-hub buffer at their centroid, which reaches them over short wires
# and takes the place of the spoke's last repeater; the others get a spoke each. Each hub driver (a gate, or the clk_fast hub buffer in place of a
# gate) drives its spokes, through root buffers where they are many.
# A group of fewer than tap_min_sinks sinks (a lone spare flop far from the logic, for example)
# joins the group whose centroid lies nearest, within tap_merge_reach, rather than taking a long
# spoke of its own. One out of that reach keeps its own spoke and tap.
# A group of spare flops alone spans the spare grid's pitch, and the builder's clusters take each
# of its flops apart and stack four levels above them, which made it the latest tap. Its flops
# join the nearest groups one by one, like the small groups.
proc spares_only {group} {
  foreach iterm $group {
    if {![string match spare_grid.* [[$iterm getInst] getName]]} {
      return 0
    }
  }
  return 1
}

proc merge_small_groups {groups} {
  set large {}
  set small {}
  foreach group $groups {
    if {[spares_only $group]} {
      foreach iterm $group {
        lappend small [list $iterm]
      }
    } elseif {[llength $group] < $::tap_min_sinks} {
      lappend small $group
    } else {
      lappend large $group
    }
  }
  if {[llength $large] == 0} {
    return $groups
  }
  set centres [lmap group $large { centroid $group }]
  set kept {}
  foreach group $small {
    set point [centroid $group]
    set best 0
    for {set index 1} {$index < [llength $large]} {incr index} {
      if {[manhattan $point [lindex $centres $index]] < [manhattan $point [lindex $centres $best]]} {
        set best $index
      }
    }
    set distance [manhattan $point [lindex $centres $best]]
    set reach [expr {[spares_only $group] ? $::spare_merge_reach : $::tap_merge_reach}]
    if {$distance > $reach} {
      lappend kept {*}$group
      continue
    }
    lset large $best [concat [lindex $large $best] $group]
    utl::report "clock sinks: [llength $group] joined a tap group [format %.0f $distance] um away"
  }
  # the sinks out of reach keep taps of their own, grouped as before
  if {[llength $kept] > 0} {
    set large [concat $large [split_sinks $kept]]
  }
  return $large
}

proc draw_spokes {label pins} {
  set taps {}
  set index 0
  foreach group [merge_small_groups [split_sinks $pins]] {
    set point [centroid $group]
    set tap [drive_pins ${label}_${index}_far [tap_cell [llength $group]] $group $point]
    incr index
    lappend taps $tap
    dict lappend ::label_taps $label $tap
    lappend ::tap_nets [[output_net $tap] getName]
    dict set ::tap_sinks [$tap getName] [sample_pins $group]
  }
  set starts {}
  set region 0
  foreach group [split_sinks [lmap tap $taps { $tap findITerm A }] $::subhub_taps $::subhub_extent] {
    set point [centroid $group]
    if {[llength $group] > 1 && [manhattan $::hub $point] > $::subhub_reach} {
      set name ${label}_sub_$region
      incr region
      set sub [drive_pins $name $::clock_buffer $group $point]
      lappend ::drawn_nets [output_net $sub]
      set near [spoke_to $name $sub $::hub 1]
      lappend ::drawn_nets [[$sub findITerm A] getNet]
      utl::report "clock sub-hub $name: [llength $group] taps at ([format %.0f [lindex $point 0]], [format %.0f [lindex $point 1]]),\
        [format %.0f [manhattan $::hub $point]] um"
      lappend starts [list [lindex $point 0] $near]
      continue
    }
    foreach iterm $group {
      set tap [$iterm getInst]
      set name [regsub {_far$} [$tap getName] {}]
      set near [spoke_to $name $tap $::hub]
      lappend ::drawn_nets [$iterm getNet]
      set box [$tap getBBox]
      set point [list [microns [$box xMin]] [microns [$box yMin]]]
      utl::report "clock spoke $name: [llength [clock_loads [output_net $tap]]] loads, tap [[$tap getMaster] getName],\
        [format %.0f [manhattan $::hub $point]] um, [llength [spoke_path_points $::hub $point]] repeaters"
      lappend starts [list [lindex $point 0] $near]
    }
  }
  set starts [lsort -real -index 0 $starts]
  set roots [expr {[llength $starts] > $::root_spokes ? int(ceil(double([llength $starts]) / $::root_spokes)) : 0}]
  for {set root 0} {$root < $roots} {incr root} {
    set first [expr {$root * [llength $starts] / $roots}]
    set last [expr {($root + 1) * [llength $starts] / $roots - 1}]
    set inputs [lmap start [lrange $starts $first $last] { [lindex $start 1] findITerm A }]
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

# the divided clocks and the units' clocks from their gates at the hub
set index 0
foreach gate $gates {
  if {[lsearch -exact $divider_gates $gate] >= 0} {
    regsub {^.*u_gate_([a-z]+)\.u_cell$} [$gate getName] {clock_\1} label
  } else {
    set label clock_unit_[incr index]
  }
  utl::report "clock gate [$gate getName] at the hub: spokes $label"
  draw_spokes $label [clock_loads [output_net $gate]]
  lappend drawn_nets [output_net $gate]
}

# the register-group gates' own nets get leaves
foreach gate $group_gates {
  lappend tap_nets [[output_net $gate] getName]
}

# the scan branch to the pclk mux, whose own net gets leaves
set mux_input [$pclk_mux findITerm A1]
lassign [pin_location $mux_input] mux_x mux_y
set scan_spoke [draw_spoke clock_scan [list $mux_input] $hub [list $mux_x $mux_y]]
lappend drawn_nets [[$scan_spoke findITerm A] getNet] [output_net $scan_spoke]
lappend tap_nets [[output_net $pclk_mux] getName]
dict set tap_sinks [$scan_spoke getName] [sample_pins [clock_loads [output_net $pclk_mux]]]

# clk_fast registers, from the trunk end
set fast_pins {}
foreach iterm [clock_loads $trunk_net] {
  if {[$iterm getInst] ni [concat $gates $group_gates] && [$iterm getInst] ne [$block findInst clock_scan_near]} {
    lappend fast_pins $iterm
  }
}
# The clk_fast spokes start from the trunk's end through their root buffers, one level like the
# gates at the hub, so a gated and an ungated sink differ by a gate in place of a buffer.
draw_spokes clock_fast $fast_pins

# A register-group gate takes the place of a tap: its clock comes from the end of the nearest
# clk_fast spoke, or from a spoke of its own where none ends near it, so that its flops lie one
# gate behind the spoke like the others lie one tap behind it.
set orphans {}
foreach gate $group_gates {
  set clock_pin [$gate findITerm CLK]
  set point [pin_location $clock_pin]
  set nearest ""
  foreach tap [dict get $label_taps clock_fast] {
    set distance [manhattan $point [pin_location [$tap findITerm A]]]
    if {$distance <= $group_gate_reach && ($nearest eq "" || $distance < [lindex $nearest 0])} {
      set nearest [list $distance $tap]
    }
  }
  if {$nearest ne ""} {
    set spoke_end [[lindex $nearest 1] findITerm A]
    $clock_pin disconnect
    $clock_pin connect [$spoke_end getNet]
    dict set tap_sinks [$gate getName] [sample_pins [clock_loads [output_net $gate]]]
    utl::report "clock gate [$gate getName]: on spoke [[lindex $nearest 1] getName], [format %.0f [lindex $nearest 0]] um away"
    continue
  }
  lappend orphans $clock_pin
}

# Gates that no clk_fast spoke reaches share spokes: those that lie together (most of the
# clk_fast flops now stand behind gates, so few clk_fast spokes are left to reach them) take one
# spoke whose end cell drives their clock pins, rather than one spoke each from the crowded hub.
set index 0
set group_starts {}
foreach group [split_sinks $orphans $group_gate_spoke_size $group_gate_spoke_extent] {
  set name clock_group_[incr index]
  set tap [drive_pins ${name}_far $::group_spoke_end $group [centroid $group]]
  spoke_to $name $tap $hub
  set near [$block findInst ${name}_near]
  # With no end cell the spoke's last cell drives the gates' clock pins over its own wire, as a
  # spoke's last cell drives its tap; the end cell only stood where the wire ends.
  if {!$group_spoke_end_kept} {
    set spoke_net [[$tap findITerm A] getNet]
    set end_net [output_net $tap]
    foreach clock_pin $group {
      $clock_pin disconnect
      $clock_pin connect $spoke_net
    }
    set drawn_cells [lsearch -all -inline -not -exact $drawn_cells $tap]
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $end_net
    set tap [[lindex $group 0] getInst]
    lappend drawn_nets $spoke_net
  }
  lappend group_starts [list [lindex [pin_location [$near findITerm A]] 0] $near]
  if {$group_spoke_end_kept} {
    lappend drawn_nets [[$tap findITerm A] getNet] [output_net $tap]
  }
  foreach clock_pin $group {
    set gate [$clock_pin getInst]
    dict set tap_sinks [$gate getName] [sample_pins [clock_loads [output_net $gate]]]
  }
  utl::report "clock gates [lmap pin $group { [$pin getInst] getName }]: spoke $name of their own"
}
# The shared spokes start from roots of their own at the hub, one for every root_spokes of them,
# so that the trunk's end drives the same few loads however the flops fall into groups.
set group_starts [lsort -real -index 0 $group_starts]
set group_roots [expr {[llength $group_starts] > $root_spokes ? int(ceil(double([llength $group_starts]) / $root_spokes)) : 0}]
for {set root 0} {$root < $group_roots} {incr root} {
  set first [expr {$root * [llength $group_starts] / $group_roots}]
  set last [expr {($root + 1) * [llength $group_starts] / $group_roots - 1}]
  set inputs [lmap start [lrange $group_starts $first $last] { [lindex $start 1] findITerm A }]
  set cell [drive_pins clock_group_root_$root $clock_buffer $inputs $hub]
  lappend drawn_nets [output_net $cell]
  utl::report "clock group root $root: [llength $inputs] shared spokes"
}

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

# Where the tree builder gave a tap's net a single root cell, the tap and that root are two
# stages in series at the end of the spoke. For the latest tap, the root takes the tap's place: a
# cell of the root's kind, under the tap's name, stands where the root stood and drives the root's
# net from the spoke's end, so its leaves come one stage sooner. A buffer tap with an inverter
# root becomes an inverter, and the leaves below keep their polarity. Returns 1 if merged.
proc merge_tap_root {tap} {
  if {![string match *_far $tap]} {
    return 0
  }
  set inst [$::block findInst $tap]
  set tap_net [output_net $inst]
  set loads [clock_loads $tap_net]
  if {[llength $loads] != 1} {
    return 0
  }
  set root [[lindex $loads 0] getInst]
  set root_master [$root getMaster]
  if {![string match clkbuf_0_* [$root getName]] || ![regexp {__(clk)?(buf|inv)_[0-9]+$} [$root_master getName]]} {
    return 0
  }
  set spoke_net [[$inst findITerm A] getNet]
  set leaf_net [output_net $root]
  set location [$root getLocation]
  set orient [$root getOrient]
  unset_dont_touch [get_cells $tap]
  unset_dont_touch [get_nets [$spoke_net getName]]
  set at [lsearch -exact $::drawn_cells $inst]
  odb::dbInst_destroy $inst
  odb::dbInst_destroy $root
  odb::dbNet_destroy $tap_net
  set cell [odb::dbInst_create $::block $root_master $tap]
  foreach iterm [$cell getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      $iterm connect $spoke_net
    } else {
      $iterm connect $leaf_net
    }
  }
  $cell setOrient $orient
  $cell setLocation {*}$location
  $cell setPlacementStatus FIRM
  set_dont_touch [get_cells $tap]
  set_dont_touch [get_nets [$spoke_net getName]]
  if {$at >= 0} {
    set ::drawn_cells [lreplace $::drawn_cells $at $at $cell]
  } else {
    lappend ::drawn_cells $cell
  }
  return 1
}

# The latest tap sets the insertion delay that every other tap is balanced to: while it is a tap
# whose root can take its place, that is done and the arrivals are taken again.
set merged_taps {}
proc merge_latest_taps {} {
  set merged {}
  while {1} {
    estimate_parasitics -placement
    set latest ""
    set latest_time 0.0
    foreach tap [dict keys $::tap_sinks] {
      set time [tap_arrival $tap]
      if {$latest eq "" || $time > $latest_time} {
        set latest $tap
        set latest_time $time
      }
    }
    if {$latest in $merged || ![merge_tap_root $latest]} {
      break
    }
    lappend merged $latest
    lappend ::merged_taps $latest
    utl::report [format "clock tap %s: the tree builder's root takes its place, latest before it %.3f ns" $latest $latest_time]
  }
  utl::report [format "clock taps: %d latest taps merged with their roots, latest tap now %s at %.3f ns" \
    [llength $merged] $latest $latest_time]
}

# Taps are balanced once their leaves are built, in shift mode at ss, where every sink is clocked
# from the clk_fast pin. A tap whose sinks come earlier than the balance window before the latest
# is slowed a step at a time.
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

# An early tap is first slowed by a smaller cell at the spoke's start, as far as the spoke's length
# allows, and then by a smaller tap. Both save power. Delay cells come only after that.
proc size_floor {floors length} {
  foreach {limit cell} $floors {
    if {$limit eq "*" || $length <= $limit} {
      return $cell
    }
  }
}

proc swap_cell {inst master} {
  unset_dont_touch [get_cells [$inst getName]]
  $inst swapMaster [[ord::get_db] findMaster $master]
  set_dont_touch [get_cells [$inst getName]]
}

proc step_down {inst floor} {
  set master [[$inst getMaster] getName]
  set at [lsearch -exact $::balance_ladder $master]
  if {$at < 0 || $at >= [lsearch -exact $::balance_ladder $floor] || [dict exists $::size_held [$inst getName]]} {
    return 0
  }
  swap_cell $inst [lindex $::balance_ladder [expr {$at + 1}]]
  dict set ::size_stepped [$inst getName] $master
  return 1
}

# A smaller cell whose output slew passes the limit goes back to its former size and stays there.
proc hold_sizes {} {
  dict for {name master} $::size_stepped {
    if {[get_property [get_pins $name/X] slew_max] > $::balance_slew_limit} {
      swap_cell [$::block findInst $name] $master
      dict set ::size_held $name 1
    }
  }
  set ::size_stepped [dict create]
}

# delay cells ahead of a tap's input, or of a register-group gate's clock pin
proc delay_tap {tap count} {
  set inst [$::block findInst $tap]
  set input [expr {[string match *_far $tap] ? [$inst findITerm A] : [$inst findITerm CLK]}]
  set label [expr {[string match *_far $tap] ? $tap : "clock_group"}]
  set spoke_net [[$input getNet] getName]
  unset_dont_touch [get_cells $tap]
  unset_dont_touch [get_nets $spoke_net]
  set box [$inst getBBox]
  set location [list [microns [$box xMin]] [microns [$box yMin]]]
  for {set index 0} {$index < $count} {incr index} {
    # a tap that took its root's place is an inverter with a large input, which a delay cell of
    # the smallest size would drive slowly and far past the step the balancing counts on
    set cell_master $::tap_delay_cell
    if {$index == 0 && [regexp {__(clk)?inv_} [[$inst getMaster] getName]]} {
      set cell_master $::tap_delay_driver
    }
    set cell [drive_pins ${label}_delay_[incr ::delay_cells_added] $cell_master [list $input] $location]
    set input [$cell findITerm A]
    $cell setPlacementStatus PLACED
  }
  set_dont_touch [get_nets $spoke_net]
}

# flops behind each tap or register-group gate, through the builder's cells
proc tap_flops {} {
  set owners [dict create]
  foreach tap [dict keys $::tap_sinks] {
    set frontier [list [output_net [$::block findInst $tap]]]
    while {[llength $frontier] > 0} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach iterm [clock_loads $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$inst findITerm Q] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
          dict set owners [$inst getName] $tap
        } elseif {[regexp {__(clk)?(buf|inv)_} $master] || $inst eq $::pclk_mux} {
          lappend frontier [output_net $inst]
        }
      }
    }
  }
  return $owners
}

# Direct links from a flop behind one tap or gate to a flop behind another, through buffers
# only, by the pair of taps. Each holds launching and capturing flops.
proc tap_links {owners} {
  set links [dict create]
  dict for {name tap} $owners {
    set inst [$::block findInst $name]
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        break
      }
      set source [$driver getInst]
      if {[dict exists $owners [$source getName]]} {
        set from [dict get $owners [$source getName]]
        if {$from ne $tap} {
          dict lappend links [list $from $tap] [list [$source getName] $name]
        }
        break
      }
      if {![regexp {__buf_[0-9]+$} [[$source getMaster] getName]]} {
        break
      }
      set net [[$source findITerm A] getNet]
    }
  }
  return $links
}

# worst setup slack of the paths that a tap's flops launch
proc launch_slack {tap owners} {
  set worst ""
  dict for {name owner} $owners {
    if {$owner ne $tap} {
      continue
    }
    set slack [get_property [get_pins "$name/Q"] slack_max]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no flop behind $tap"
  }
  return $worst
}

proc mean_arrival {names} {
  set step [expr {max(1, [llength $names] / $::tap_samples)}]
  set sum 0.0
  set count 0
  for {set index 0} {$index < [llength $names]} {incr index $step} {
    set times [clock_arrival clk_fast [get_pins "[lindex $names $index]/CLK"] shift_ss]
    if {$times eq {}} {
      error "no clk_fast arrival at [lindex $names $index]/CLK"
    }
    set sum [expr {$sum + [lindex $times 1]}]
    incr count
  }
  expr {$sum / $count}
}

# A direct link needs only a small skew to miss hold with margin, and on one tap's leaves it
# never did. Where the capturing flops of a link between two taps or gates come later than
# link_lead before the launching ones, the launching tap is slowed, as far as the latest tap
# allows.
proc balance_links {latest} {
  set owners [tap_flops]
  set links [tap_links $owners]
  set counted [dict create]
  dict for {pair flops} $links {
    if {[llength $flops] >= $::link_min_ends} {
      dict set counted $pair $flops
    }
  }
  utl::report "register links between taps or gates: [dict size $links] pairs, [dict size $counted] with at least $::link_min_ends ends"
  for {set round 1} {$round <= $::link_balance_rounds} {incr round} {
    estimate_parasitics -placement
    set needs [dict create]
    set capped 0
    set held 0
    dict for {pair flops} $counted {
      lassign $pair from to
      set launch [mean_arrival [lsort -unique [lmap link $flops { lindex $link 0 }]]]
      set capture [mean_arrival [lsort -unique [lmap link $flops { lindex $link 1 }]]]
      set lag [expr {$capture - $launch + $::link_lead}]
      if {$lag <= 0} {
        continue
      }
      set count [expr {max(1, int(ceil($lag / $::link_delay)))}]
      set room [expr {int(($latest - [tap_arrival $from]) / $::link_delay)}]
      if {$room < 1} {
        incr capped
        if {$round == $::link_balance_rounds} {
          utl::report [format "link %s -> %s: %d ends, capture %.3f ns after launch, launch at the latest" \
            $from $to [llength $flops] [expr {$capture - $launch}]]
        }
        continue
      }
      # A tap that took its root's place is an inverter, whose first delay cell is larger and
      # slower than the step counted here; it was among the latest taps and is left to hold repair.
      if {$from in $::merged_taps} {
        incr held
        continue
      }
      set count [expr {min($count, $room)}]
      # A later launch takes its delay from every path that the tap launches, and the tree
      # stage's wires read those paths up to 0.8 ns better than the routed ones.
      set spare [expr {int(([launch_slack $from $owners] - $::link_setup_reserve) / $::link_delay)}]
      if {$spare < 1} {
        incr held
        continue
      }
      set count [expr {min($count, $spare)}]
      if {![dict exists $needs $from] || [dict get $needs $from] < $count} {
        dict set needs $from $count
      }
    }
    set inserted 0
    dict for {tap count} $needs {
      delay_tap $tap $count
      incr inserted $count
    }
    utl::report "link balance round $round: [dict size $needs] taps slowed by $inserted delay cells, $capped links at the latest,\
      $held held by setup"
    if {$inserted == 0} {
      break
    }
  }
}

proc balance_taps {} {
  merge_latest_taps
  set ::delay_cells_added 0
  set ::size_stepped [dict create]
  set ::size_held [dict create]
  for {set round 1} {$round <= $::tap_balance_rounds} {incr round} {
    estimate_parasitics -placement
    hold_sizes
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
    set resized 0
    foreach tap [dict keys $arrivals] {
      set lag [expr {$latest - [dict get $arrivals $tap]}]
      if {$lag < $::tap_balance_window} {
        continue
      }
      set inst [$::block findInst $tap]
      set near [expr {[string match *_far $tap] ? [$::block findInst [regsub {_far$} $tap _near]] : "NULL"}]
      if {$near ne "NULL"} {
        set length [manhattan [list [microns [[$near getBBox] xMin]] [microns [[$near getBBox] yMin]]] \
          [list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] yMin]]]]
        if {[step_down $near [size_floor $::near_floors $length]]} {
          incr resized
          continue
        }
      }
      if {[string match *_far $tap] && [step_down $inst [lindex $::balance_ladder end]]} {
        incr resized
        continue
      }
      set count [expr {max(1, int(($lag - $::tap_balance_window) / $::tap_delay / 2 + 0.5))}]
      delay_tap $tap $count
      incr inserted $count
    }
    utl::report "tap balance round $round: latest [format %.3f $latest] ns, [llength [dict keys $arrivals]] taps,\
      $resized spoke cells made smaller, $inserted delay cells added"
    if {$inserted + $resized == 0} {
      break
    }
  }
  estimate_parasitics -placement
  hold_sizes
  foreach tap [lsort [dict keys $arrivals]] {
    utl::report [format "tap %-28s %7.3f ns" $tap [dict get $arrivals $tap]]
  }
  balance_links $latest
  detailed_placement
  foreach inst $::drawn_cells {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
  }
}

