source $::env(FLOW_SCRIPTS)/settings.tcl
set_thread_count $::env(CHECK_THREADS)
set corner $::env(CHECK_CORNER)
set report_file $::env(CHECK_REPORT)

# the hand-off netlist and one corner's parasitics
read_liberty $cell_lib_dir/lib/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_TT_1p8V_25C.lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
read_spef $::env(HANDOFF_SPEF)

# Unannotated drivers are listed by the timer. A driver whose net has no load (a spare tie
# output or an unread SRAM bit) has no wire, so only those that drive a pin or port count.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  error "no annotation count in the report: $text"
}
set listed 0
set faults {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "unparsed line in the annotation report: $line"
  }
  incr listed
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $outputs] > 0} {
    lappend faults "net [get_full_name $net] from $name is not annotated"
  }
}
if {$listed != $unannotated} {
  error "$unannotated unannotated drivers counted and $listed listed"
}
set nets [llength [get_nets *]]

set report [open $report_file.part w]
puts $report "[file tail $::env(HANDOFF_SPEF)] on [file tail $::env(HANDOFF_NETLIST)]: $nets nets, $unannotated drivers without parasitics, of which [llength $faults] drive a load"
puts $report ""
if {[llength $faults] == 0} {
  puts $report "PARASITICS CHECK PASS"
} else {
  foreach text $faults {
    puts $report "FAULT $text"
  }
  puts $report "PARASITICS CHECK FAIL ([llength $faults] faults)"
}
close $report
file rename -force $report_file.part $report_file
utl::report "parasitics check $corner: [llength $faults] faults"
if {[llength $faults] > 0} {
  exit 1
}
