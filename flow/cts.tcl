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

# divider gates and phase counter in the centre channel
# The placer pulls them towards their data loads, but the tree needs them at the end of the
# clk_fast trunk so that the divided branches start level with the clk_fast ones.
set west_bank [[$block findInst u_residual_ring.u_bank1.u_macro] getBBox]
set east_bank [[$block findInst u_residual_ring.u_bank2.u_macro] getBBox]
set channel_x [expr {([$west_bank xMax] + [$east_bank xMin]) / 2}]
set channel_y [expr {([$west_bank yMin] + [$west_bank yMax]) / 2}]
set divider_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_clock_reset.count*} $name]} {
    lappend divider_cells $inst
  } elseif {[string match {u_clock_reset.u_gate_*.u_cell} $name]} {
    lappend divider_cells $inst [[[[$inst findITerm GATE] getNet] getFirstOutput] getInst]
  }
}
foreach inst $divider_cells {
  $inst setLocation $channel_x $channel_y
  $inst setPlacementStatus PLACED
  utl::report "centre channel: [$inst getName]"
}

# a buffer at every switching port, slews within the limit on every net
estimate_parasitics -placement
buffer_ports
repair_design_with_test_ports
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# one tree from the clk_fast pin, divided branches balanced with it
estimate_parasitics -placement
# Small sink clusters keep the leaves short; with the default ones the tree balanced every sink
# near 4.2 ns at ss, over the 3.5 ns insertion limit.
clock_tree_synthesis -max_skew $clock_max_skew -sink_clustering_enable \
  -sink_clustering_max_diameter $clock_cluster_diameter -sink_clustering_size $clock_cluster_size
set ::clock_tree_built 1
reread_constraints
add_shift_scene
estimate_parasitics -placement

file mkdir $flow_dir/reports
write_clock_report $flow_dir/reports/cts_clock.rpt func_ss

# setup at ss, then hold at ff with margin, chains included
repair_timing -setup -setup_margin $post_cts_setup_margin
repair_timing -hold -hold_margin $hold_repair_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_slack_report $flow_dir/reports/cts_timing.rpt "placement parasitics, propagated clocks"

save_stage 6_cts
