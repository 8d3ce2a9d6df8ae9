source $::env(FLOW_SCRIPTS)/settings.tcl
read_libraries
read_db $flow_dir/2_pdn.odb

tapcell -tapcell_master $tap_master -endcap_master $endcap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_height $min_row_height
global_connect
source $::env(FLOW_SCRIPTS)/spare_cells.tcl

save_stage 3_taps
