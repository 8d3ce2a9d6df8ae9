source $::env(FLOW_SCRIPTS)/settings.tcl
set_thread_count $layout_threads
read_libraries
read_def $::env(ECO_DIR)/eco_2_route.def
set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)

# wiring and rules over the whole layout
set opens [check_wiring]
file mkdir $eco_dir/reports
detailed_route -check_only -output_drc $eco_dir/reports/eco_drc.rpt
set markers [llength [$block getMarkerCategories]]
check_placement -verbose
utl::report "wiring faults $opens"
if {$opens > 0} {
  error "$opens wiring faults"
}

write_db $eco_dir/$design.odb
write_def $eco_dir/$design.def
set physical_masters [concat $decap_masters $fill_masters $tap_master $endcap_master]
write_verilog -remove_cells $physical_masters $eco_dir/$design.v
write_verilog -include_pwr_gnd $eco_dir/$design.power.v
