source $::env(FLOW_SCRIPTS)/settings.tcl
source $::env(FLOW_SCRIPTS)/layout_reports.tcl
set_thread_count $layout_threads
read_scene_libraries
read_db $flow_dir/eco_2_hold.odb
set ::clock_tree_built 1
define_layout_scenes
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

# global route, the same layers and reserves as the frozen flow
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion.rpt
save_stage eco_3_global_route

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
check_placement -verbose

# decap and fill back before detailed routing, as in the frozen flow
filler_placement [concat $decap_masters $fill_masters]
global_connect

detailed_route -output_drc $flow_dir/reports/route_drc.rpt -verbose 1
check_antennas -report_file $flow_dir/reports/antenna.rpt
check_wiring
save_stage eco_3_route
