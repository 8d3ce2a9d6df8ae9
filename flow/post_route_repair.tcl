# Post-route repair on extracted wires, as a scripted ECO on the routed database. Repair at
# global route judges wires by their estimates; a net that the detailed router takes round a
# crowded area can come out several times longer. Each signal net with a pin over a share of
# the slew limit at ss on extracted wires gets its driver's next drive strength, or a buffer
# where the wire makes the slew (the one net over its capacitance limit in the first routed
# layout was also over the slew limit). A net behind a tie cell, which the timer leaves without
# an edge, gets a buffer where its routed wire is a detour or long. Clock sinks over a target lose
# balancing delay cells on their path. The resized and new cells alone are legalized, every
# other cell locked, and the changed nets are routed again, in further rounds where the first
# leaves slow nets or late sinks. Setup is judged last, and ends under a margin get sizes and
# buffers on their paths, routed the same way.
source $::env(FLOW_SCRIPTS)/settings.tcl
source $::env(FLOW_SCRIPTS)/layout_reports.tcl
set_thread_count $layout_threads
read_libraries
read_db $flow_dir/7_route.odb
set block [ord::get_db_block]
set db [ord::get_db]

# func mode at ss on extracted wires, as the sign-off judges slew
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1

# The sign-off judges the slew of every net as if it switched, those behind the test ports held by
# case analysis included, so the repair reads the func constraints with the test ports free.
proc judge_constraints {} {
  read_sdc -mode func $::env(FLOW_SDC)
  unset_case_analysis [get_ports $::test_ports]
}
judge_constraints
set libraries [list [file rootname [file tail $slow_lib]] {*}[lmap master $sram_masters { format %s_TT_1p8V_25C_lib $master }]]
define_scene func_ss -mode func -liberty $libraries
extract_parasitics -ext_model_file $rc_rules(ss) -for_timing
judge_constraints

proc net_slew {net} {
  set worst 0
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc barred {name} {
  foreach pattern $::dont_use {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# the next larger drive of the same function, or nothing
proc stronger {master} {
  if {![regexp {^(.*)_(\d+)$} $master - family size]} {
    return ""
  }
  set best ""
  foreach library [$::db getLibs] {
    foreach other [$library getMasters] {
      set name [$other getName]
      if {![regexp "^[string map {. \\.} $family]_(\\d+)\$" $name - other_size] || $other_size <= $size || [barred $name]} {
        continue
      }
      if {$best eq "" || $other_size < [lindex $best 1]} {
        set best [list $name $other_size]
      }
    }
  }
  lindex $best 0
}

# A wire that the router led round a crowded area is far longer than its pins' span, and its
# middle lies on the detour, not between the pins: the buffer then goes to the wire's point
# farthest from both ends.
proc split_location {net driver far} {
  set dbu_um [$::block getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $far {
    lassign [$iterm getAvgXY] - x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set far_x [expr {$sum_x / [llength $far]}]
  set far_y [expr {$sum_y / [llength $far]}]
  lassign [$driver getAvgXY] - dx dy
  set span [expr {abs($far_x - $dx) + abs($far_y - $dy)}]
  set wire [$net getWire]
  if {$wire ne "NULL" && [$wire getLength] > $::post_route_detour_ratio * max($span, 1.0)} {
    set shapes [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    $shapes begin $wire
    set best -1
    while {[$shapes next $shape]} {
      if {![$shape isSegment]} {
        continue
      }
      foreach {x y} [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
        set reach [expr {abs($x - $dx) + abs($y - $dy) + abs($x - $far_x) + abs($y - $far_y)}]
        if {$reach > $best} {
          set best $reach
          set apex [list [expr {$x / double($dbu_um)}] [expr {$y / double($dbu_um)}]]
        }
      }
    }
    odb::delete_dbShape $shape
    odb::delete_dbWireShapeItr $shapes
    return [list {*}$apex detour]
  }
  list [expr {($dx + $far_x) / 2.0 / $dbu_um}] [expr {($dy + $far_y) / 2.0 / $dbu_um}] halfway
}

# A net behind a tie cell, through buffers and inverters alone, is constant.
proc behind_tie {inst} {
  for {set step 0} {$step < 8} {incr step} {
    set master [[$inst getMaster] getName]
    if {[string match *__conb_* $master]} {
      return 1
    }
    if {![regexp {__(clk)?(buf|inv)_[0-9]+$} $master]} {
      return 0
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
      return 0
    }
    set inst [[[$input getNet] getFirstOutput] getInst]
  }
  return 0
}

# the load pins of a net behind a tie cell whose routed wire is over the detour ratio times the
# half perimeter of its pins' box, or over the constant length, or nothing
proc constant_detour {net sta_net driver} {
  set wire [$net getWire]
  if {$wire eq "NULL" || ![behind_tie [$driver getInst]]} {
    return {}
  }
  set loads {}
  foreach pin [get_pins -of_objects $sta_net] {
    if {[get_property $pin direction] ne "output"} {
      lappend loads $pin
    }
  }
  if {[llength $loads] == 0} {
    return {}
  }
  lassign [$driver getAvgXY] - x0 y0
  set x1 $x0
  set y1 $y0
  foreach pin $loads {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  set dbu [$::block getDbUnitsPerMicron]
  if {[$wire getLength] <= $::post_route_detour_ratio * max($x1 - $x0 + $y1 - $y0, $dbu)
      && [$wire getLength] <= $::post_route_constant_length * $dbu} {
    return {}
  }
  return $loads
}

# signal nets with a pin over the threshold, as {resized unmended split}
proc slow_nets {threshold} {
  set resized {}
  set unmended {}
  set split {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match clock_* [$inst getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} {
      continue
    }
    set slew [net_slew $sta_net]
    if {$slew <= $threshold} {
      # A net behind a tie cell is constant and has no edge for the timer, which reads only its
      # wire's share of the slew, while the sign-off judges its slew as if it switched. Where the
      # router led such a net round a crowded area, a buffer goes to the detour's farthest point.
      set constant_far [constant_detour $net $sta_net $driver]
      if {[llength $constant_far] > 0} {
        lappend split [list [$net getName] [lmap pin $constant_far { get_full_name $pin }] \
          [split_location $net $driver [lmap pin $constant_far { sta::sta_to_db_pin $pin }]] $slew]
      }
      continue
    }
    # Where the wire, not the driver, makes the slew (the driver's own output well under its far
    # pins), or the driver is at its largest, a buffer halfway to the slow pins halves the wire
    # that each drives; otherwise the driver takes its next drive strength.
    set driver_slew 0
    set far {}
    set far_names {}
    foreach pin [get_pins -of_objects $sta_net] {
      if {[get_property $pin direction] eq "output"} {
        set driver_slew [get_property $pin slew_max]
      } elseif {[get_property $pin slew_max] > $threshold} {
        lappend far [sta::sta_to_db_pin $pin]
        lappend far_names [get_full_name $pin]
      }
    }
    set larger [stronger [$master getName]]
    if {[llength $far] > 0 && ($larger eq "" || $driver_slew < $::post_route_wire_share * $slew)} {
      lappend split [list [$net getName] $far_names [split_location $net $driver $far] $slew]
      continue
    }
    if {$larger eq ""} {
      lappend unmended [list [$inst getName] [$master getName] $slew]
      continue
    }
    lappend resized [list $inst [$master getName] $larger $slew]
  }
  list $resized $unmended $split
}

set threshold [expr {$post_route_slew_share * $post_route_slew_limit}]
lassign [slow_nets $threshold] resized unmended split

# Clock sinks later than the target on extracted wires lose delay cells of the balancing that
# stand on their path: routing slows some leaf nets more than the placement estimates did, and
# a tap or gate that the balancing slowed can end among the latest. The delay cells nearest the
# sink go, one for every tap_delay_removed of lateness, as long as its path has them.
proc clock_driver_inst {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "NULL"
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return "NULL"
  }
  return [$driver getInst]
}

proc delay_cells_above {iterm} {
  set cells {}
  set inst [clock_driver_inst $iterm]
  while {$inst ne "NULL"} {
    if {[string match *_delay_* [$inst getName]]} {
      lappend cells $inst
    }
    # through a gate to the delay cells that the balancing put ahead of its clock pin
    set input [$inst findITerm [expr {[string match $::clock_gate_masters [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      break
    }
    set inst [clock_driver_inst $input]
  }
  return $cells
}

# the clock sinks after the target and the delay cells that they lose, as {count removals}
proc late_sink_removals {} {
  upvar #0 block block post_route_clock_target target tap_delay_removed step
  set late 0
  set removals [dict create]
  set sink_pins [all_registers -clock_pins]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach name {clk0 clk1} {
        lappend sink_pins [get_pins [$inst getName]/$name]
      }
    }
  }
  foreach pin $sink_pins {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6 || $time <= $target} {
      continue
    }
    incr late
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "no database pin for [get_full_name $pin]"
    }
    set cells [delay_cells_above $iterm]
    set wanted [expr {min([llength $cells], int(ceil(($time - $target) / $step)))}]
    foreach inst [lrange $cells 0 [expr {$wanted - 1}]] {
      dict set removals [$inst getName] $inst
    }
  }
  return [list $late $removals]
}
lassign [late_sink_removals] late_sinks removals
# A register clock pin over the sink limit at ss gets the next size of the clock cell that
# drives it. The sign-off holds those pins to 150 ps at tt, and a tap that the balancing made
# smaller can come out over it once routed.
set clock_resized [dict create]
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= $post_route_sink_slew} {
    continue
  }
  set inst [clock_driver_inst [sta::sta_to_db_pin $pin]]
  if {$inst eq "NULL" || [dict exists $clock_resized [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set larger [stronger $master]
  if {$larger eq ""} {
    lappend unmended [list [$inst getName] $master $slew]
    continue
  }
  # the drawn tree is fixed in place; the larger cell may have to move beside its old site
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
  dict set clock_resized [$inst getName] [list $inst $master $larger $slew]
}
dict for {name entry} $clock_resized {
  lappend resized $entry
}
utl::report "post-route repair: [dict size $clock_resized] clock cells a size up for register clock pins over\
  [format %.2f $post_route_sink_slew] ns at ss"

# A delay cell goes and its loads join the net ahead of it; the nets to route again are returned.
proc remove_delay_cells {removals} {
  upvar #0 block block
  set removed_nets {}
  set moved_pins {}
  dict for {name inst} $removals {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    # the drawn tree is dont_touch for the resizer; the ECO lifts that on what it edits
    $inst setDoNotTouch 0
    $input_net setDoNotTouch 0
    $output_net setDoNotTouch 0
    foreach iterm [$output_net getITerms] {
      set load [$iterm getInst]
      if {$load ne $inst} {
        set held [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $input_net
        $load setDoNotTouch $held
        lappend moved_pins [list [$load getName] [[$iterm getMTerm] getName]]
      }
    }
    odb::dbInst_destroy $inst
    $input_net setDoNotTouch 1
    odb::dbNet_destroy $output_net
  }
  # A chain can lose two cells in a row, so the nets to route again are read from the moved pins
  # once every removal is done.
  foreach entry $moved_pins {
    lassign $entry name term
    set load [$block findInst $name]
    if {$load ne "NULL"} {
      lappend removed_nets [[$load findITerm $term] getNet]
    }
  }
  return $removed_nets
}
set removed_nets [remove_delay_cells $removals]
utl::report "post-route repair: $late_sinks clock sinks after [format %.3f $post_route_clock_target] ns at ss,\
  [dict size $removals] delay cells removed"

file mkdir $flow_dir/reports
proc report_round {report round resized unmended split {action resized}} {
  puts $report [format "round %d, drivers of nets over %.2f ns of slew, func mode at ss, extracted" $round \
    [expr {$::post_route_slew_share * $::post_route_slew_limit}]]
  foreach entry $resized {
    lassign $entry inst master larger slew
    puts $report [format "%s  %-24s %-28s %-28s %.3f" $action [$inst getName] $master $larger $slew]
  }
  foreach entry $unmended {
    lassign $entry name master slew
    puts $report [format "no larger cell  %-24s %-28s %.3f" $name $master $slew]
  }
  foreach entry $split {
    lassign $entry net_name pin_names location slew
    lassign $location x y kind
    puts $report [format "buffered %-8s  %-24s %d pins  at (%.1f, %.1f)  %.3f" $kind $net_name [llength $pin_names] $x $y $slew]
  }
  utl::report "post-route repair, round $round: [llength $resized] drivers resized, [llength $split] wire-bound nets\
    buffered, [llength $unmended] without a larger cell"
}

file mkdir $flow_dir/reports
set report [open $flow_dir/reports/post_route_repair.rpt w]
report_round $report 1 $resized $unmended $split
foreach name [lsort [dict keys $removals]] {
  puts $report "delay cell removed  $name"
}

# The resized and new cells alone are legalized, every other cell locked, and the nets that they
# touch are routed again.
proc route_changes {resized split removed_nets {diodes {}} {setup_margin {}}} {
  upvar #0 db db block block flow_dir flow_dir post_route_buffer post_route_buffer decap_masters decap_masters \
    fill_masters fill_masters min_routing_layer min_routing_layer max_routing_layer max_routing_layer \
    min_clock_layer min_clock_layer layer_adjustments layer_adjustments antenna_diode antenna_diode \
    antenna_margin antenna_margin
  remove_fillers
  foreach inst [$block getInsts] {
    if {[lsearch -exact $decap_masters [[$inst getMaster] getName]] >= 0 && [$inst getPlacementStatus] eq "PLACED"} {
      odb::dbInst_destroy $inst
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  set touched {}
  foreach net $removed_nets {
    dict set touched $net 1
  }
  set moving {}
  foreach entry $resized {
    lassign $entry inst master larger
    $inst swapMaster [$db findMaster $larger]
    dict set moving $inst 1
    # a clock cell's own nets are routed again with it
    set kinds [expr {[dict exists $::clock_resized [$inst getName]] ? {SIGNAL CLOCK} : {SIGNAL}}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in $kinds} {
        dict set touched $net 1
      }
    }
  }
  # the buffers halfway along wire-bound nets, each driving the net's slow pins
  set index 0
  foreach entry $split {
    lassign $entry net_name pin_names location
    set buffer [insert_buffer -buffer_cell $post_route_buffer -load_pins [get_pins $pin_names] -location [lrange $location 0 1] \
      -buffer_name post_route_buffer -net_name post_route_net]
    if {[catch {sta::sta_to_db_inst $buffer} buffer_inst]} {
      set buffer_inst $buffer
    }
    dict set moving $buffer_inst 1
    foreach iterm [$buffer_inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched $net 1
      }
    }
    incr index
  }

  # diodes beside the macro input pins whose wire breaks the plain side-area ratio
  foreach entry $diodes {
    lassign $entry net_name inst_name term
    set net [$block findNet $net_name]
    set pin [[$block findInst $inst_name] findITerm $term]
    lassign [$pin getAvgXY] - x y
    set diode [odb::dbInst_create $block [$db findMaster $antenna_diode] antenna_diode_[incr ::diode_index]]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    dict set moving $diode 1
    dict set touched $net 1
  }

  # Setup on extracted wires: the failing ends get changes of a few cells at a time, sizes and
  # buffers alone, and no cell moves; the changed and new cells join the ones to legalize.
  if {$setup_margin ne ""} {
    set masters [dict create]
    foreach inst [$block getInsts] {
      dict set masters $inst [[$inst getMaster] getName]
    }
    repair_timing -setup -setup_margin $setup_margin -few_cells -skip_last_gasp -skip_cell_moves \
      -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    foreach inst [$block getInsts] {
      if {[dict exists $masters $inst] && [dict get $masters $inst] eq [[$inst getMaster] getName]} {
        continue
      }
      dict set moving $inst 1
      lappend ::setup_changed [list [$inst getName] [expr {[dict exists $masters $inst] ? [dict get $masters $inst] : "new"}] \
        [[$inst getMaster] getName]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set touched $net 1
        }
      }
    }
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving $inst]} {
      lappend locked $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  dict for {net -} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  # Antennas are repaired on the nets to be routed again alone; the other nets keep their wires,
  # which the router's own check passed, and are held while the repair runs.
  set held {}
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin
  foreach net $held {
    $net setDoNotTouch 0
  }
  filler_placement [concat $decap_masters $fill_masters]
  global_connect
  detailed_route -output_drc $flow_dir/reports/post_route_repair_drc.rpt -verbose 1
}

route_changes $resized $split $removed_nets

# A buffer's new nets can come out slow again where the router leads them round a crowded
# area, and the stage's own changes load the clock nets that they touch, so a sink can pass the
# target after them: the routed result is extracted and judged once more. What the last look
# finds is reported and left to the sign-off's checks.
proc report_late_sinks {report late_sinks removals {action removed}} {
  puts $report [format "clock sinks after %.3f ns at ss: %d" $::post_route_clock_target $late_sinks]
  foreach name [lsort [dict keys $removals]] {
    puts $report "delay cell $action  $name"
  }
}
for {set round 2} {$round <= $post_route_rounds} {incr round} {
  extract_parasitics -ext_model_file $rc_rules(ss) -for_timing
  judge_constraints
  lassign [slow_nets $threshold] resized unmended split
  lassign [late_sink_removals] late_sinks removals
  if {$round == $post_route_rounds} {
    report_round $report $round $resized $unmended $split left
    report_late_sinks $report $late_sinks $removals left
    break
  }
  report_round $report $round $resized $unmended $split
  report_late_sinks $report $late_sinks $removals
  if {[llength $resized] + [llength $split] + [dict size $removals] == 0} {
    break
  }
  route_changes $resized $split [remove_delay_cells $removals]
}

# Routing takes more setup slack than the global route's estimate on some paths, and the slew
# repairs above put buffers on some late ones, so setup is judged on extracted wires at ss, func
# mode as the sign-off reads it, and the ends under the margin are repaired.
extract_parasitics -ext_model_file $rc_rules(ss) -for_timing
read_sdc -mode func $::env(FUNC_SDC)
set setup_before [worst_slack -max]
set setup_after $setup_before
set ::setup_changed {}
for {set round 1} {$round <= $post_route_setup_rounds && $setup_after < $post_route_setup_margin} {incr round} {
  puts $report [format "setup round %d at ss, func mode, extracted: worst %.3f ns against the margin of %.3f" $round \
    $setup_after $post_route_setup_margin]
  set changed_before [llength $::setup_changed]
  route_changes {} {} {} {} $post_route_setup_margin
  foreach entry [lrange $::setup_changed $changed_before end] {
    puts $report [format "setup  %-24s %-28s %s" {*}$entry]
  }
  extract_parasitics -ext_model_file $rc_rules(ss) -for_timing
  read_sdc -mode func $::env(FUNC_SDC)
  set setup_after [worst_slack -max]
}
puts $report [format "setup at ss, func mode, extracted: worst %.3f ns" $setup_after]
utl::report "post-route repair: setup [format %.3f $setup_before] ns before and [format %.3f $setup_after] after,\
  [llength $::setup_changed] cells changed"
judge_constraints

# The router's antenna check credits a macro input with its driver's diffusion, while the
# sign-off's gives it none on the upper layers and holds it to the plain side-area ratio. A
# diode beside such a pin gives it diffusion of its own.
check_antennas -report_file $flow_dir/reports/antenna_ratios.rpt -verbose
set diodes {}
set ratios [open $flow_dir/reports/antenna_ratios.rpt]
set net_name ""
set pin_name ""
set partial 0
while {[gets $ratios line] >= 0} {
  if {[regexp {^Net: (\S+)} $line - net_name]} {
    set pin_name ""
  } elseif {[regexp {^  Pin: +(\S+)/(\S+) \(} $line - inst_name term]} {
    set inst [$block findInst $inst_name]
    set pin_name [expr {$inst ne "NULL" && [[$inst getMaster] isBlock] ? "$inst_name $term" : ""}]
  } elseif {[regexp {Partial area ratio: +([0-9.]+)} $line - partial]} {
  } elseif {$pin_name ne "" && [regexp {Required ratio: +[0-9.]+ \(Side area\)} $line]} {
    if {$partial > $antenna_plain_side_ratio * (1 - $antenna_margin / 100.0)
        && [[$block findNet $net_name] getSigType] eq "SIGNAL"} {
      lappend diodes [list $net_name {*}$pin_name]
      set pin_name ""
    }
  }
}
close $ratios
puts $report "antenna diodes beside macro inputs over [format %.0f [expr {$antenna_plain_side_ratio * (1 - $antenna_margin / 100.0)}]] of side area"
foreach entry $diodes {
  puts $report "diode  [join $entry {  }]"
}
if {[llength $diodes] > 0} {
  route_changes {} {} {} $diodes
}
close $report
check_antennas -report_file $flow_dir/reports/post_route_antenna.rpt
check_wiring
save_stage 8_repair
