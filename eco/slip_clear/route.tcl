source $::env(FLOW_SCRIPTS)/settings.tcl
set_thread_count $layout_threads
read_libraries
read_def $::env(ECO_DIR)/eco_1_connect.def
set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)

set touched {}
set names [open $eco_dir/touched_nets.txt]
while {[gets $names line] >= 0} {
  lassign $line name kind
  if {$kind ne "removed"} {
    dict set touched $name 1
  }
}
close $names

# Every other net is held: its wires and vias become special shapes, which the router takes
# as fixed, and only the touched nets are routed.
set held {}
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set walk [odb::dbWireShapeItr]
  $walk begin $wire
  while {[$walk next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net
}
utl::report "[llength $held] nets held as $shapes special shapes, [dict size $touched] nets to route"

# the touched nets alone
set cells_before [llength [$block getInsts]]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_route -verbose
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -bridge_antennas \
  -no_timing -output_drc $eco_dir/reports/route_drc.rpt
if {[llength [$block getInsts]] != $cells_before} {
  error "routing changed the cell count"
}
# Only the touched nets' wires leave this session, to be joined to the held wiring, so the
# special copies are dropped before the DEF is written.
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $eco_dir/eco_2_scratch.def
