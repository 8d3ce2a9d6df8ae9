set design larache_rx
set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set_thread_count 4

# libraries
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set slow_lib $cell_lib_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# floorplan
set site unithd
set core_utilization 0.46
set core_margin 12
set macro_channel 60
set macro_halo 10
set min_row_height 14
set sram_track_pitch 6.9
set sram_top_offset 0.8
set centre_pin_window 40

# pins
set pin_layer_horizontal met3
set pin_layer_vertical met2
set west_pins {smp_valid smp_data* smp_ready}
set east_pins {sym_valid sym_data* sym_first sym_last sym_ready}
set north_pins {apb_* pclk presetn}
set south_centre_pins {clk_fast div_sync}
set south_pins {rst_n scan_mode scan_en scan_in* scan_out*}

# power grid
set power_net VPWR
set ground_net VGND
set rail_width 0.48
set met4_strap_width 1.6
set met4_strap_pitch 27.6
set met5_strap_width 3.2
set met5_strap_pitch 54.4

# taps
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set endcap_master sky130_fd_sc_hd__decap_3
set tap_distance 14

# placement
set min_routing_layer met1
set max_routing_layer met4
set min_clock_layer met3
set place_density 0.55
set setup_repair_margin 0.2
set dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate4sd*}

# timing
set parasitics_corner ss_100C_1v60
set ocv_late 1.05
set ocv_early 0.95

proc read_libraries {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach master $::sram_masters {
    read_lef $::sram_dir/lef/$master.lef
  }
  read_liberty $::slow_lib
  foreach lib [glob $::flow_dir/lib/*.lib] {
    read_liberty $lib
  }
}

proc save_stage {name} {
  write_db $::flow_dir/$name.odb
  write_def $::flow_dir/$name.def
}
