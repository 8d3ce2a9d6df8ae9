source $::env(FLOW_SCRIPTS)/settings.tcl
source $::env(FLOW_SCRIPTS)/layout_reports.tcl
set_thread_count $layout_threads
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_lef_dir/$master.lef
}
read_liberty $slow_lib
foreach lib [glob $flow_dir/lib/*.lib] {
  read_liberty $lib
}
read_db $flow_dir/eco_3_route.odb
set block [ord::get_db_block]
set db [ord::get_db]

# func mode at ss on extracted wires, as the sign-off judges slew
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
set libraries [list [file rootname [file tail $slow_lib]] {*}[lmap master $sram_masters { format %s_TT_1p8V_25C_lib $master }]]
define_scene func_ss -mode func -liberty $libraries
extract_parasitics -ext_model_file $rc_rules(ss) -for_timing
read_sdc -mode func $::env(FUNC_SDC)

# the ECO's own cells, which alone may change here
set new_cells {}
foreach file {added_cells.txt hold_cells.txt} {
  set listing [open $flow_dir/reports/$file]
  while {[gets $listing line] >= 0} {
    dict set new_cells [lindex [split $line " "] 0] 1
  }
  close $listing
}

proc net_slew {net} {
  set worst 0
  foreach pin [get_pins -of_objects $net] {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew != "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

proc stronger {master} {
  regexp {^(.*)_(\d+)$} $master - family size
  set best ""
  foreach candidate [$::db getLibs] {
    foreach other [$candidate getMasters] {
      set name [$other getName]
      if {![regexp "^[string map {. \\.} $family]_(\\d+)\$" $name - other_size] || $other_size <= $size} {
        continue
      }
      set barred 0
      foreach pattern $::dont_use {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {!$barred && ($best == "" || $other_size < [lindex $best 1])} {
        set best [list $name $other_size]
      }
    }
  }
  lindex $best 0
}

# A new driver whose net comes within a fifth of the slew limit takes the next drive strength.
set slew_limit 0.75
set resized {}
dict for {name -} $new_cells {
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] != "OUTPUT" || [$iterm getNet] == "NULL"} {
      continue
    }
    set net [get_nets [[$iterm getNet] getName]]
    set slew [net_slew $net]
    if {$slew > 0.8 * $slew_limit} {
      set master [[$inst getMaster] getName]
      set larger [stronger $master]
      if {$larger == ""} {
        utl::warn ECO 20 "$name ($master) has $slew ns and no stronger cell"
        continue
      }
      lappend resized [list $inst $master $larger $slew]
    }
  }
}

set report [open $flow_dir/reports/repair.txt w]
puts $report [format "new drivers at more than %.2f ns of slew, func mode at ss, extracted" [expr {0.8 * $slew_limit}]]
foreach entry $resized {
  lassign $entry inst master larger slew
  puts $report [format "%-14s %-28s %-28s %.3f" [$inst getName] $master $larger $slew]
}
close $report
utl::report "new drivers to resize: [llength $resized]"

# Resized cells are legalized with every other cell locked, and their nets routed again.
remove_fillers
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__decap_* [[$inst getMaster] getName]] && [$inst getPlacementStatus] == "PLACED"} {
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
foreach entry $resized {
  lassign $entry inst master larger
  $inst swapMaster [$db findMaster $larger]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] == "SIGNAL"} {
      dict set touched $net 1
    }
  }
}
set moving {}
foreach entry $resized {
  dict set moving [lindex $entry 0] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED" && ![dict exists $moving $inst]} {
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
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
# Antennas are repaired on the nets still to be routed alone: the routed nets of the database
# keep their wires, which its own check passed, and are held while the repair runs.
set held {}
foreach net [$block getNets] {
  if {[$net getWire] != "NULL" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin -spare_given
foreach net $held {
  $net setDoNotTouch 0
}
filler_placement [concat $decap_masters $fill_masters]
global_connect
detailed_route -output_drc $flow_dir/reports/repair_drc.rpt -verbose 1
check_antennas -report_file $flow_dir/reports/repair_antenna.rpt
check_wiring
save_stage eco_4_repair
