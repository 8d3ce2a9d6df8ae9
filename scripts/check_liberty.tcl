source $::env(FLOW_SCRIPTS)/settings.tcl
set_thread_count $::env(CHECK_THREADS)
set corner $::env(CHECK_CORNER)
set report_file $::env(CHECK_REPORT)
set view $::env(HANDOFF_LIBERTY)

# ports of the hand-off netlist
read_liberty $cell_lib_dir/lib/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_TT_1p8V_25C.lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
set ports [dict create]
foreach port [get_ports *] {
  dict set ports [get_name $port] [get_property $port direction]
}

# the corner's timing view, as the top reads it
read_liberty $view
set library ${design}_$corner
if {[get_lib_cells -quiet $library/$design] eq ""} {
  error "no cell $design in library $library of [file tail $view]"
}
set pins [dict create]
foreach pin [get_lib_pins $library/$design/*] {
  dict set pins [get_name $pin] [get_property $pin direction]
}

set faults {}
dict for {name direction} $ports {
  if {![dict exists $pins $name]} {
    lappend faults "port $name of the netlist is not in the view"
  } elseif {[dict get $pins $name] ne $direction} {
    lappend faults "port $name is $direction in the netlist and [dict get $pins $name] in the view"
  }
}
dict for {name direction} $pins {
  if {![dict exists $ports $name]} {
    lappend faults "pin $name of the view is not a port of the netlist"
  }
}

set report [open $report_file.part w]
puts $report "[file tail $view] against [file tail $::env(HANDOFF_NETLIST)]: [dict size $ports] ports, [dict size $pins] pins"
puts $report ""
if {[llength $faults] == 0} {
  puts $report "LIBERTY CHECK PASS"
} else {
  foreach text $faults {
    puts $report "FAULT $text"
  }
  puts $report "LIBERTY CHECK FAIL ([llength $faults] faults)"
}
close $report
file rename -force $report_file.part $report_file
utl::report "liberty check $corner: [llength $faults] faults"
if {[llength $faults] > 0} {
  exit 1
}
