source $::env(FLOW_SCRIPTS)/settings.tcl
source $::env(FLOW_SCRIPTS)/layout_reports.tcl
set_thread_count $layout_threads
read_scene_libraries
read_db $::env(ECO_START)
set ::clock_tree_built 1
define_layout_scenes
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir/reports

set db [ord::get_db]
set block [ord::get_db_block]
set cone_lines {}
set source [open $::env(ECO_CONES)]
while {[gets $source line] >= 0} {
  lappend cone_lines [regexp -all -inline {\S+} $line]
}
close $source
set dbu [$block getDbUnitsPerMicron]

proc routed_inst {name} {
  set inst [$::block findInst $name]
  if {$inst == "NULL"} {
    utl::error ECO 1 "no instance $name in the routed database"
  }
  return $inst
}

proc routed_iterm {name pin} {
  set iterm [[routed_inst $name] findITerm $pin]
  if {$iterm == "NULL"} {
    utl::error ECO 2 "$name has no pin $pin"
  }
  return $iterm
}

proc pin_net {name pin} {
  set net [[routed_iterm $name $pin] getNet]
  if {$net == "NULL"} {
    utl::error ECO 3 "$name/$pin has no net"
  }
  return $net
}

# An input port drives a port buffer, whose output the new loads share.
proc port_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm == "NULL"} {
    utl::error ECO 4 "no port $port"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

# Clock leaf nets are held against repair, and take a new sink all the same.
proc connect_pin {iterm net} {
  set held [$net isDoNotTouch]
  if {$held} {
    $net setDoNotTouch 0
  }
  $iterm connect $net
  if {$held} {
    $net setDoNotTouch 1
  }
}

proc disconnect_pin {iterm} {
  set net [$iterm getNet]
  set held [$net isDoNotTouch]
  if {$held} {
    $net setDoNotTouch 0
  }
  $iterm disconnect
  if {$held} {
    $net setDoNotTouch 1
  }
}

proc iterm_xy {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_output {iterm} {
  expr {[$iterm getIoType] == "OUTPUT"}
}

# new nets and cells
set new_nets {}
set boundary {}
foreach line $cone_lines {
  if {[lindex $line 0] != "net"} {
    continue
  }
  lassign $line - id kind
  switch $kind {
    new {
      set created [odb::dbNet_create $block [lindex $line 3]]
      $created setSigType SIGNAL
      dict set new_nets $id $created
    }
    port {
      dict set boundary $id [list [port_net [lindex $line 3]]]
    }
    boundary {
      set candidates {}
      foreach {inst pin} [lrange $line 3 end] {
        lappend candidates [pin_net $inst $pin]
      }
      dict set boundary $id [lsort -unique $candidates]
    }
  }
}

set new_insts {}
set connections {}
foreach line $cone_lines {
  if {[lindex $line 0] != "cell"} {
    continue
  }
  lassign $line - name master_name
  set master [$db findMaster $master_name]
  if {$master == "NULL"} {
    utl::error ECO 5 "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_insts $inst
  foreach {pin id} [lrange $line 3 end] {
    lappend connections [list $inst $pin $id]
  }
}

# changed registers take the new cones at their data pins, added ones are created
set rewired {}
set old_nets {}
set added_registers {}
foreach line $cone_lines {
  if {[lindex $line 0] != "register"} {
    continue
  }
  lassign $line - name master_name kind
  if {$kind == "new"} {
    # an added register is the scan twin of its synthesized cell, as every other flop
    set master [$db findMaster [regsub {__} $master_name {__s}]]
    if {$master == "NULL"} {
      utl::error ECO 7 "no scan twin of $master_name"
    }
    # escaped bit selects, as the database's other register names have them
    set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
    lappend new_insts $inst
    lappend added_registers $inst
  } else {
    set inst [routed_inst $name]
    lappend rewired $inst
  }
  foreach {pin id} [lrange $line 4 end] {
    if {$kind == "old"} {
      set iterm [$inst findITerm $pin]
      set old [$iterm getNet]
      if {$old != "NULL"} {
        lappend old_nets $old
        disconnect_pin $iterm
      }
    }
    lappend connections [list $inst $pin $id]
  }
}

# first the nets with one choice, so that the new cells have places from which to pick the others
proc net_of {id} {
  if {[dict exists $::new_nets $id]} {
    return [dict get $::new_nets $id]
  }
  set candidates [dict get $::boundary $id]
  if {[llength $candidates] == 1} {
    return [lindex $candidates 0]
  }
  return ""
}

set pending {}
foreach connection $connections {
  lassign $connection inst pin id
  set net [net_of $id]
  if {$net == ""} {
    lappend pending $connection
  } else {
    connect_pin [$inst findITerm $pin] $net
  }
}

# New cells go to the mean of their connections, found by repeated averaging from the
# placed pins, and are legalized later.
# On a net of the routed database only its driver counts, since its loads may span the die.
set placed_xy {}
set is_new {}
foreach inst $new_insts {
  dict set is_new $inst 1
}
set is_new_net {}
dict for {id net} $new_nets {
  dict set is_new_net $net 1
}
proc connection_points {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
      continue
    }
    set whole [dict exists $::is_new_net $net]
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer == $inst || (!$whole && ![is_output $other])} {
        continue
      }
      if {[dict exists $::placed_xy $peer]} {
        lappend points [dict get $::placed_xy $peer]
      } elseif {[$peer isPlaced] && ![dict exists $::is_new $peer]} {
        lappend points [iterm_xy $other]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $points
}

for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_insts {
    set points [connection_points $inst]
    if {[llength $points] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set placed_xy $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}
foreach inst $new_insts {
  if {![dict exists $placed_xy $inst]} {
    utl::error ECO 6 "[$inst getName] has no placed connection"
  }
}

# Clock and reset pins of added registers take the leaf net of the nearest register that the
# routed database already drives from the same source.
foreach connection $pending {
  lassign $connection inst pin id
  lassign [dict get $placed_xy $inst] x y
  set best ""
  set best_distance 0
  foreach candidate [dict get $boundary $id] {
    foreach other [$candidate getITerms] {
      if {[is_output $other]} {
        continue
      }
      lassign [iterm_xy $other] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best == "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
  }
  connect_pin [$inst findITerm $pin] $best
  utl::report "[$inst getName]/$pin takes [$best getName], nearest sink [expr {$best_distance / double($dbu)}] um away"
}

# Added registers join a chain of their own domain in the link where they add the least wire.
proc inst_xy {name} {
  iterm_xy [lindex [[routed_inst $name] getITerms] 0]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set chains {}
set joins {}
foreach line $cone_lines {
  switch [lindex $line 0] {
    chain {
      dict set chains [lindex $line 1] [lrange $line 2 end]
    }
    join {
      lappend joins [lrange $line 1 end]
    }
  }
}
set scan_links {}
set link_nets {}
foreach join $joins {
  set name [lindex $join 0]
  set inst [routed_inst $name]
  set xy [dict get $placed_xy $inst]
  set best ""
  foreach index [lrange $join 1 end] {
    set flops [dict get $chains $index]
    set previous [inst_xy [lindex $flops 0]]
    for {set position 1} {$position < [llength $flops]} {incr position} {
      set next [inst_xy [lindex $flops $position]]
      set cost [expr {[distance $previous $xy] + [distance $xy $next] - [distance $previous $next]}]
      if {$best == "" || $cost < [lindex $best 0]} {
        set best [list $cost $index $position]
      }
      set previous $next
    }
  }
  lassign $best cost index position
  set flops [dict get $chains $index]
  set after [lindex $flops [expr {$position - 1}]]
  set before [lindex $flops $position]
  set before_scan [routed_iterm $before SCD]
  set link [$before_scan getNet]
  disconnect_pin $before_scan
  connect_pin [$inst findITerm SCD] $link
  connect_pin $before_scan [[$inst findITerm Q] getNet]
  connect_pin [$inst findITerm SCE] [pin_net $before SCE]
  lappend link_nets $link
  dict set chains $index [linsert $flops $position $name]
  lappend scan_links [list $name $index $after $before]
  utl::report "$name joins chain $index between $after and $before, [expr {$cost / double($dbu)}] um more wire"
}
set listing [open $eco_dir/reports/scan_links.txt w]
foreach link $scan_links {
  puts $listing [join $link " "]
}
close $listing

# gates left without loads go, and then their inputs' drivers if those are left without loads too
proc has_loads {inst} {
  foreach iterm [$inst getITerms] {
    if {![is_output $iterm]} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach other [$net getITerms] {
      if {![is_output $other]} {
        return 1
      }
    }
  }
  return 0
}

proc removable {inst} {
  set master [$inst getMaster]
  if {[$master getType] != "CORE" || [$inst isDoNotTouch]} {
    return 0
  }
  set name [$master getName]
  if {[regexp {__(s?e?df|dl|sdl|conb|tap|decap|fill|diode)} $name]} {
    return 0
  }
  return 1
}

set removed {}
set gone {}
set touched_nets [concat $old_nets $link_nets]
set work {}
foreach net $old_nets {
  foreach iterm [$net getITerms] {
    if {[is_output $iterm]} {
      lappend work [$iterm getInst]
    }
  }
}
while {[llength $work] > 0} {
  set inst [lindex $work 0]
  set work [lrange $work 1 end]
  if {[dict exists $gone $inst] || ![removable $inst] || [has_loads $inst]} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] == "SIGNAL"} {
      lappend inputs $net
    }
  }
  lappend removed [$inst getName]
  dict set gone $inst 1
  odb::dbInst_destroy $inst
  foreach net $inputs {
    lappend touched_nets $net
    foreach iterm [$net getITerms] {
      if {[is_output $iterm]} {
        lappend work [$iterm getInst]
      }
    }
  }
}

# nets that lost every pin go, and the others that changed are routed again
set destroyed 0
set rerouted {}
foreach net [lsort -unique $touched_nets] {
  if {[catch {$net getName}]} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr destroyed
    continue
  }
  lappend rerouted $net
}
foreach connection $connections {
  lassign $connection inst pin id
  set net [[$inst findITerm $pin] getNet]
  if {[dict exists $boundary $id]} {
    lappend rerouted $net
  }
}
set rerouted [lsort -unique $rerouted]
foreach net $rerouted {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set report [open $eco_dir/reports/patch.txt w]
puts $report "cells added [llength $new_insts] (registers [llength $added_registers])"
puts $report "registers rewired [llength $rewired]"
puts $report "cells removed [llength $removed]"
puts $report "nets removed $destroyed"
puts $report "nets with new pins, to be routed again [llength $rerouted]"
close $report
set listing [open $eco_dir/reports/removed_cells.txt w]
foreach name [lsort $removed] {
  puts $listing $name
}
close $listing
set listing [open $eco_dir/reports/added_cells.txt w]
foreach inst $new_insts {
  puts $listing "[$inst getName] [[$inst getMaster] getName]"
}
close $listing
set listing [open $eco_dir/reports/rerouted_nets.txt w]
foreach net $rerouted {
  puts $listing [$net getName]
}
close $listing
utl::report "cells added [llength $new_insts], removed [llength $removed], nets removed $destroyed, nets to route again [llength $rerouted]"

# Placement of the new cells, with every other cell locked. Fill and decap cells make room,
# and routing puts them back as the frozen flow does.
global_connect
remove_fillers
set cleared 0
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__decap_* [[$inst getMaster] getName]] && [$inst getPlacementStatus] == "PLACED"} {
    odb::dbInst_destroy $inst
    incr cleared
  }
}
utl::report "decap cells taken out: $cleared"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $is_new $inst]} {
    continue
  }
  set status [$inst getPlacementStatus]
  if {$status == "PLACED"} {
    lappend locked $inst
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $new_insts {
  lassign [dict get $placed_xy $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved [open $eco_dir/reports/placement.txt w]
foreach inst $new_insts {
  lassign [dict get $placed_xy $inst] x y
  set box [$inst getBBox]
  set dx [expr {([$box xMin] + [$box xMax]) / 2 - $x}]
  set dy [expr {([$box yMin] + [$box yMax]) / 2 - $y}]
  puts $moved [format "%s %s %.2f %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {(abs($dx) + abs($dy)) / double($dbu)}]]
}
close $moved

write_db $eco_dir/eco_1_patch.odb
write_def $eco_dir/eco_1_patch.def
