source $::env(FLOW_SCRIPTS)/settings.tcl
set_thread_count $layout_threads
read_libraries
read_db $flow_dir/eco_4_repair.odb

# fill what routing left open, supplies of every cell
filler_placement $fill_masters
global_connect
check_placement -verbose
check_power_grid -net $power_net -error_file $flow_dir/reports/$power_net.final_grid.rpt
check_power_grid -net $ground_net -error_file $flow_dir/reports/$ground_net.final_grid.rpt

save_stage $design
set physical_masters [concat $decap_masters $fill_masters $tap_master $endcap_master]
write_verilog -remove_cells $physical_masters $flow_dir/$design.v
write_verilog -include_pwr_gnd $flow_dir/$design.power.v
