source $::env(FLOW_SCRIPTS)/settings.tcl
read_libraries
read_db $flow_dir/5_detail_place.odb

file mkdir $flow_dir/scan
write_verilog $flow_dir/scan/larache_rx.v
