source $::env(FLOW_SCRIPTS)/settings.tcl
source $::env(FLOW_SCRIPTS)/layout_reports.tcl
set_thread_count $layout_threads
read_scene_libraries
read_db $flow_dir/6_cts.odb
set ::clock_tree_built 1
define_layout_scenes
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
file mkdir $flow_dir/reports

# global route
# met1 and met2 keep more in reserve than the stock 0.2, for the ways into the cell pins,
# and met3 and met4 take the long wires.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $flow_dir/reports/congestion.rpt -verbose
save_stage 7_global_route

# antennas, with the SRAM inputs counted from the copies of their LEFs
repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $flow_dir/reports/antenna_global_route.rpt

# repair on global-route parasitics
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_with_test_ports
add_shift_scene
# the shift scene joined after the estimate, and was timed with the placement's wires until now
estimate_parasitics -global_routing
# setup only where the global-route wires break it: with every end met, a setup repair still sizes
# thousands of cells for slack that nothing needs
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0
}
report_hold_endpoints "global route" $flow_dir/reports/hold_endpoints_global_route.txt
repair_timing -hold -hold_margin $hold_repair_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_slack_report $flow_dir/reports/global_route_timing.rpt "global-route parasitics, propagated clocks"

# Decap and fill go in before detailed routing, since cells added next to routed wires can
# break spacing.
filler_placement [concat $decap_masters $fill_masters]
global_connect

# detailed route
detailed_route -output_drc $flow_dir/reports/route_drc.rpt -verbose 1
check_antennas -report_file $flow_dir/reports/antenna.rpt
check_wiring

save_stage 7_route
