source $::env(FLOW_SCRIPTS)/settings.tcl
source $::env(FLOW_SCRIPTS)/layout_reports.tcl
set_thread_count $layout_threads
read_scene_libraries
read_db $flow_dir/5_detail_place.odb
define_layout_scenes
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# a buffer at every switching port, slews within the limit on every net
estimate_parasitics -placement
buffer_ports
repair_design_with_test_ports
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# trunk, gates and spokes by script, leaves by the tree builder
source $::env(FLOW_SCRIPTS)/clock_tree.tcl
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tap_nets -max_skew $clock_max_skew \
  -sink_clustering_max_diameter $clock_cluster_diameter -sink_clustering_size $clock_cluster_size
set ::clock_tree_built 1
reread_constraints
add_shift_scene
define_shift_ss_scene
balance_taps

# chains along the leaf nets, from later to earlier arrival, before hold repair
source $::env(FLOW_SCRIPTS)/scan_reorder.tcl
reorder_scan_chains
estimate_parasitics -placement
repair_design
estimate_parasitics -placement

file mkdir $flow_dir/reports
write_clock_report $flow_dir/reports/cts_clock.rpt func_ss

# setup at ss where the tree's placement wires break the margin (with every end met, a setup repair
# still sizes thousands of cells), then hold at ff with margin, chains included
set_opt_config -spend_slack 0
if {[worst_slack -max] < $post_cts_setup_margin} {
  repair_timing -setup -setup_margin $post_cts_setup_margin
}
report_hold_endpoints "clock tree" $flow_dir/reports/hold_endpoints_cts.txt
repair_timing -hold -hold_margin $hold_repair_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_slack_report $flow_dir/reports/cts_timing.rpt "placement parasitics, propagated clocks"

save_stage 6_cts
write_verilog $flow_dir/6_cts.v
