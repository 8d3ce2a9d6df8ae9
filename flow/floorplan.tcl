source $::env(FLOW_SCRIPTS)/settings.tcl
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macros by master and instance name
proc find_macros {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "no instance of $master matches $pattern"
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  string compare -nocase [$a getName] [$b getName]
}

set residual_macros [find_macros sky130_sram_2kbyte_1rw1r_32x512_8 {u_residual_ring?u_bank[0-3]?u_macro}]
set raw_macros [find_macros sky130_sram_2kbyte_1rw1r_32x512_8 {u_raw_ram[01]?u_macro}]
set candidate_macro [find_macros sky130_sram_1kbyte_1rw1r_32x256_8 {u_candidate_ram?u_macro}]
set packet_macro [find_macros sky130_sram_1kbyte_1rw1r_32x256_8 {u_packet_ram?u_macro}]
if {[llength $residual_macros] != 4 || [llength $raw_macros] != 2} {
  error "expected four residual and two raw macros"
}

# The outline is that of release 1.0, kept as a number: its width is set by the residual row,
# and its height was set from the first synthesis at 46% starting utilization and frozen with
# the RTL, so later changes of the logic's area do not move the outline, the pins or the straps.
proc master_size {inst} {
  set master [$inst getMaster]
  list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  lassign [master_size $inst] width height
  if {[string match spare_* [$inst getName]]} {
    continue
  } elseif {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

lassign [master_size [lindex $residual_macros 0]] residual_width residual_height
set site_width 0.46
set row_height 2.72
set core_width [expr {4 * $residual_width + 5 * $macro_channel}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_x0 [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($core_margin / $row_height) * $row_height}]
set core_height [expr {$die_height_fixed - 2 * $core_y0}]
set die_width [expr {$core_width + 2 * $core_x0}]
set die_height [expr {$core_height + 2 * $core_y0}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]
source $platform_dir/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set centre_y [expr {($core_y0 + $core_y1) / 2}]
utl::report [format "core %.2f x %.2f um, die %.2f x %.2f um, aspect %.2f" \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $die_width $die_height [expr {$die_width / $die_height}]]
utl::report [format "cells %.0f um2, macros %.0f um2, starting utilization %.1f%%" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]]

# snapping
proc snap_x {x} {
  expr {$::core_x0 + round(($x - $::core_x0) / $::site_width) * $::site_width}
}

# Move the macro to the nearby row whose top edge lies 0.8 um above a multiple of 6.9 um,
# because such top edges routed cleanly on this kit where other offsets overflowed.
proc snap_y {y height} {
  set best {}
  set base [expr {round(($y - $::core_y0) / $::row_height)}]
  for {set step -5} {$step <= 5} {incr step} {
    set candidate [expr {$::core_y0 + ($base + $step) * $::row_height}]
    set top [expr {$candidate + $height - $::sram_top_offset}]
    set error [expr {abs($top - round($top / $::sram_track_pitch) * $::sram_track_pitch)}]
    set cost [expr {$error + 0.001 * abs($step)}]
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost $candidate]
    }
  }
  lindex $best 1
}

# A gap to the core edge too narrow for tapped rows is closed, so the macro sits flush.
proc flush_to_core {x y width height} {
  set limit [expr {$::min_row_height + $::macro_halo}]
  if {$x - $::core_x0 < $limit} { set x $::core_x0 }
  if {$::core_x1 - ($x + $width) < $limit} { set x [expr {$::core_x1 - $width}] }
  if {$y - $::core_y0 < $limit} { set y $::core_y0 }
  if {$::core_y1 - ($y + $height) < $limit} { set y [expr {$::core_y1 - $height}] }
  list $x $y
}

# Of the orientations that keep the read port on the required side, take the one
# with its clock pins closest to the centre, where the divider gates sit.
proc clock_pin_distance {inst x y orient} {
  lassign [master_size $inst] width height
  set total 0.0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {![string match clk* [$mterm getName]]} { continue }
    set box [$mterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    switch $orient {
      MY { set px [expr {$width - $px}] }
      MX { set py [expr {$height - $py}] }
      R180 { set px [expr {$width - $px}]; set py [expr {$height - $py}] }
    }
    set total [expr {$total + abs($x + $px - $::centre_x) + abs($y + $py - $::centre_y)}]
  }
  return $total
}

proc place_sram {inst x y orients} {
  lassign [master_size $inst] width height
  set x [snap_x $x]
  set y [snap_y $y $height]
  lassign [flush_to_core $x $y $width $height] x y
  set best [lindex $orients 0]
  foreach orient $orients {
    if {[clock_pin_distance $inst $x $y $orient] < [clock_pin_distance $inst $x $y $best]} {
      set best $orient
    }
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $best -exact
  utl::report [format "%-32s %-4s %9.2f %9.2f" [$inst getName] $best $x $y]
}

# residual row across the middle, read port north
set row_y [expr {$centre_y - $residual_height / 2}]
set index 0
foreach inst $residual_macros {
  set x [expr {$core_x0 + $macro_channel + $index * ($residual_width + $macro_channel)}]
  place_sram $inst $x $row_y {R0 MY}
  incr index
}

# raw ring in the south-west, under the first two residual banks
set index 0
foreach inst $raw_macros {
  set x [expr {$core_x0 + $macro_channel + $index * ($residual_width + $macro_channel)}]
  place_sram $inst $x [expr {$core_y0 + $macro_channel}] {R0 MY}
  incr index
}

# candidate table north of the centre, read port facing the row
lassign [master_size $candidate_macro] table_width table_height
place_sram $candidate_macro [expr {$centre_x - $table_width / 2}] \
  [expr {$core_y1 - $macro_channel - $table_height}] {MX R180}

# packet state south of the row, east of the clock trunk
place_sram $packet_macro [expr {$centre_x + 3 * $macro_channel}] \
  [expr {$core_y0 + $macro_channel}] {R0 MY}

foreach inst [concat $residual_macros $raw_macros $candidate_macro $packet_macro] {
  $inst setPlacementStatus FIRM
}

# rows around the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_height $min_row_height

# The placer fills the channels between SRAMs, and global routing then overflows at their mouths.
# Soft blockages keep bulk logic out but let repair buffers in. The centre channel stays open
# for the phase counter and divider gates.
proc soft_blockage {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create $::block \
    [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]]
  $blockage setSoft
}

proc inst_box {inst} {
  set box [$inst getBBox]
  list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
    [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]
}

foreach {west east} [list {*}[lrange $residual_macros 0 1] {*}[lrange $residual_macros 2 3]] {
  lassign [inst_box $west] - y0 x0 y1
  lassign [inst_box $east] x1
  soft_blockage $x0 $y0 $x1 $y1
}
lassign [inst_box [lindex $raw_macros 0]] - y0 x0 y1
lassign [inst_box [lindex $raw_macros 1]] x1
soft_blockage $x0 $y0 $x1 $y1

# pins by edge
proc edge_range {low high} {
  format "%.2f-%.2f" $low $high
}
# Pins stand where an earlier release put them, when the settings name that release's positions:
# each gets that release's own shape, in database units, and is fixed.
proc fixed_pin {name layer_name x0 y0 x1 y1} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name for a fixed pin"
  }
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "no layer $layer_name for pin $name"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
}
if {$pin_positions ne ""} {
  if {[$block getDefUnits] != 1000} {
    error "the pin positions are in units of 1000 per um, the database has [$block getDefUnits]"
  }
  source $pin_positions
} else {
set_io_pin_constraint -region left:* -pin_names [get_ports $west_pins]
set_io_pin_constraint -region right:* -pin_names [get_ports $east_pins]
set_io_pin_constraint -region top:* -pin_names [get_ports $north_pins]
set_io_pin_constraint -region bottom:[edge_range [expr {$centre_x - $centre_pin_window}] [expr {$centre_x + $centre_pin_window}]] \
  -pin_names [get_ports $south_centre_pins]
set_io_pin_constraint -region bottom:[edge_range [expr {$centre_x + $centre_pin_window + 20}] [expr {$centre_x + 600}]] \
  -pin_names [get_ports $south_pins]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

save_stage 1_floorplan
