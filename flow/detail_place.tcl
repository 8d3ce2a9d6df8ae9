source $::env(FLOW_SCRIPTS)/settings.tcl
read_libraries
read_db $flow_dir/4_global_place.odb

# conb_1 abutting some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the placed cells
global_connect
file mkdir $flow_dir/reports
check_power_grid -net $power_net -error_file $flow_dir/reports/$power_net.grid.rpt
check_power_grid -net $ground_net -error_file $flow_dir/reports/$ground_net.grid.rpt

save_stage 5_detail_place
