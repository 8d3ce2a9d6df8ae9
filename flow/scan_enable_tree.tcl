# scan_en buffer tree
# scan_en reaches every SCE pin and the unit and group gates' test enables, over 9,000 pins. Left
# to repair_design it became 13 levels of small cells; here each group of pins nearby gets a
# buffer at its centre, and the group buffers are grouped again until one level fits the port's
# buffer.
proc enable_points {pins} {
  lmap iterm $pins {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
  }
}

# halved across the longer side of the box until each group is small enough and near enough
proc enable_groups {points size extent} {
  set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
  set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $points] <= $size && max($width, $height) <= $extent} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  concat [enable_groups [lrange $points 0 [expr {$half - 1}]] $size $extent] \
    [enable_groups [lrange $points $half end] $size $extent]
}

proc build_enable_tree {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port [$block findBTerm scan_en]
  set root_net [$port getNet]
  # the port's buffer, if buffer_ports placed one, drives the tree
  foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "A" && [string match input* [$inst getName]]} {
      set root_net [[$inst findITerm X] getNet]
    }
  }
  set pins [lmap iterm [$root_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
  set sinks [llength $pins]
  set level 0
  set cells 0
  while {[llength $pins] > $::enable_root_fanout} {
    incr level
    set size [expr {$level == 1 ? $::enable_leaf_size : $::enable_branch_size}]
    set extent [expr {round(($level == 1 ? $::enable_leaf_extent : $::enable_branch_extent) * $dbu)}]
    set master [[ord::get_db] findMaster [expr {$level == 1 ? $::enable_leaf_buffer : $::enable_branch_buffer}]]
    set inputs {}
    set index 0
    foreach group [enable_groups [enable_points $pins] $size $extent] {
      set sum_x 0
      set sum_y 0
      foreach point $group {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      set name scan_enable_${level}_[incr index]
      set inst [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      foreach point $group {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
      }
      [$inst findITerm A] connect $root_net
      [$inst findITerm X] connect $net
      $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $inst setPlacementStatus PLACED
      lappend inputs [$inst findITerm A]
      incr cells
    }
    set pins $inputs
    utl::report "scan_en tree level $level: $index buffers"
  }
  utl::report "scan_en tree: $sinks pins, $level levels, $cells buffers"
}

build_enable_tree
