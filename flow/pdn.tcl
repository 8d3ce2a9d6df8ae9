source $::env(FLOW_SCRIPTS)/settings.tcl
read_libraries
read_db $flow_dir/1_floorplan.odb
if {$::env(FLOW_SCAN_SWAP) ne ""} {
  source $::env(FLOW_SCAN_SWAP)
}

# supply nets
add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -power $power_net -ground $ground_net

# The met5 straps run the full width and are the block's supply pins, so the top continues them
# at the same pitch and offset.
define_pdn_grid -name core_grid -voltage_domains Core -pins met5 -starts_with POWER
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $met4_strap_width -pitch $met4_strap_pitch \
  -offset [expr {$met4_strap_pitch / 4}]
add_pdn_stripe -grid core_grid -layer met5 -width $met5_strap_width -pitch $met5_strap_pitch \
  -offset [expr {$met5_strap_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAM rings join the met5 straps that cross them
define_pdn_grid -name sram_grid -macro -cells [join $sram_masters |] -voltage_domains Core \
  -grid_over_boundary -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

save_stage 2_pdn
