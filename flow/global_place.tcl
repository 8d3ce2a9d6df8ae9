source $::env(FLOW_SCRIPTS)/settings.tcl
read_libraries
read_db $flow_dir/3_taps.odb
set_timing_derate -late $ocv_late
set_timing_derate -early $ocv_early
foreach sdc $::env(FUNC_SDC) {
  read_sdc $sdc
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# pins follow a first placement, unless they stand where an earlier release put them
if {$pin_positions eq ""} {
  global_placement -skip_io -density $place_density
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}
global_placement -density $place_density
if {$::env(FLOW_SCAN_STITCH) ne ""} {
  source $::env(FLOW_SCAN_STITCH)
  source $::env(FLOW_SCRIPTS)/scan_enable_tree.tcl
}

# high-fanout nets and slews, then setup with the scan flops in
estimate_parasitics -placement
# Setup repair here gives slack beyond its margin back for area, since the clock tree and routing
# stages repair what their wires take with no slack to spend.
set_opt_config -limit_sizing_area $sizing_area_limit -spend_slack 1
repair_design
repair_timing -setup -setup_margin $setup_repair_margin

save_stage 4_global_place
