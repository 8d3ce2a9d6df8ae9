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
set fast_lib $cell_lib_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set sram_lef_dir $flow_dir/lef

# floorplan
set site unithd
set core_utilization 0.46
set core_margin 12
# release 1.0's outline height, frozen with the RTL (the die is 3,057.62 x 1,841.44 um)
set die_height_fixed 1841.44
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

# spare cells, one cluster a tile, in the order that they stand in their row
set spare_pitch 250
set spare_search_step 10
set spare_masters {
  nand2 sky130_fd_sc_hd__nand2_2
  nor2 sky130_fd_sc_hd__nor2_2
  inv sky130_fd_sc_hd__inv_2
  tie sky130_fd_sc_hd__conb_1
  a21oi sky130_fd_sc_hd__a21oi_2
  o21ai sky130_fd_sc_hd__o21ai_2
  mux2 sky130_fd_sc_hd__mux2_2
  buffer sky130_fd_sc_hd__buf_4
  flop sky130_fd_sc_hd__sdfrtp_1
}

# placement
# place_pin commands for the signal pins, written by scripts/pin_positions.py from release 1.0's
# layout; empty lets the flow place them after a first placement
set pin_positions $::env(FLOW_SCRIPTS)/pin_positions.tcl
set min_routing_layer met1
set max_routing_layer met4
# Clocks route on met2 to met4. With met3 and met4 alone, 33 clock wires filled the centre channel's
# met4 at its middle, and the router led a spoke from the hub to the peak unit's history gates round
# bank 1 (1,939 um of wire for a span of 830 um): the 777 sinks behind them came at up to 3.418 ns
# at ss, every other sink by 3.300. With met2, 13 of the channel's clock wires took met2 and that
# spoke was 911 um.
set min_clock_layer met2
# At 0.55 the lanes and correlator of the pilot check's netlist spread 150 um further from the
# peak unit and the hub, and the placement's setup repair sized 10,000 cells for it.
set place_density 0.60
set setup_repair_margin 0.3
# sizing in every repair takes no cell over this many times the area of the one it replaces
set sizing_area_limit 1.5
# and2_0 has an npc shape at its cell edge that breaks npc.2 beside decap and other cells
set dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__and2_0}

# timing
set parasitics_corner ss_100C_1v60
set ocv_late 1.05
set ocv_early 0.95

# clock tree and repair after it
set layout_threads 8
set clock_inverter sky130_fd_sc_hd__clkinv_16
set clock_buffer sky130_fd_sc_hd__clkbuf_16
set trunk_first_offset 15
# height of the hub above the residual row's south edge, in um; empty for the row's middle
set hub_rise -60
set tap_group_size 200
# a gate with at most this many sinks within tap_group_extent stands among its flops as a
# register-group gate; each history clone of the peak unit holds 259
set group_gate_sinks 280
set tap_group_extent 400
# a group of fewer sinks joins the nearest group within the reach
set tap_min_sinks 4
set tap_merge_reach 400
# a spare flop joins a tap group this far away, since a spoke to a few spares costs clock power
set spare_merge_reach 800
set root_spokes 6
# taps that one sub-hub may serve; 1 gives every tap a spoke of its own
set subhub_taps 1
set subhub_extent 900
set subhub_reach 1000
set spoke_repeat_distance 1000
set spoke_repeater sky130_fd_sc_hd__clkbuf_16
set spoke_short 400
set spoke_short_buffer sky130_fd_sc_hd__clkbuf_8
set spoke_wide_length 1400
set tap_cells {16 sky130_fd_sc_hd__clkbuf_4 80 sky130_fd_sc_hd__clkbuf_8 * sky130_fd_sc_hd__clkbuf_16}
set tap_samples 16
set tap_delay_cell sky130_fd_sc_hd__clkbuf_1
# the delay cell next to a tap that is an inverter
set tap_delay_driver sky130_fd_sc_hd__clkbuf_4
set tap_delay 0.3
set tap_balance_window 0.3
set balance_slew_limit 0.35
set group_gate_reach 250
# gates beyond that reach share a spoke with those within this extent, up to this many
set group_gate_spoke_extent 200
set group_gate_spoke_size 16
# a shared spoke is drawn to a strong cell at the gates' centroid, which stands in the place of a tap
set group_spoke_end sky130_fd_sc_hd__clkbuf_16
# 0: the end cell is removed once the spoke is drawn, and the spoke's last cell drives the gates
set group_spoke_end_kept 0
set balance_ladder {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2}
set near_floors {200 sky130_fd_sc_hd__clkbuf_2 400 sky130_fd_sc_hd__clkbuf_4 600 sky130_fd_sc_hd__clkbuf_8 * sky130_fd_sc_hd__clkbuf_16}
set tap_balance_rounds 12
# direct links between taps or gates: the capturing flops must come at least this much before
# the launching ones at ss; pairs with fewer ends are left to hold repair
set link_lead 0.0
set link_min_ends 4
set link_delay 0.17
# a launching tap is slowed only as far as its paths keep this much setup slack at the tree stage
set link_setup_reserve 1.0
set link_balance_rounds 6
set clock_gate_masters sky130_fd_sc_hd__sdlclkp_*
set divider_gate_pattern u_clock_reset.u_gate_*.u_cell
# latest arrival at the end of each level of the tree, the leaves being held to the insertion limit
set clock_level_budgets {
  ss_100C_1v60 {trunk 0.65 hub 1.7 spoke 3.3}
  tt_025C_1v80 {trunk 0.42 hub 1.0 spoke 2.1}
  ff_n40C_1v95 {trunk 0.3 hub 0.7 spoke 1.35}
}
set clock_max_skew 0.4
set clock_cluster_diameter 120
set clock_cluster_size 40
set test_ports scan_mode
set divider_clock_pins {u_clock_reset.u_gate_mem.u_cell/CLK u_clock_reset.u_gate_sym.u_cell/CLK}
set hold_repair_margin 0.15
# scan reorder: a leaf net within this many ns of the latest shift_ff arrival left may come next,
# the nearest first
set scan_reorder_window 0.01
# scan_en tree: leaf groups of SCE and test-enable pins, then groups of the buffers above them
set enable_leaf_size 40
set enable_leaf_extent 250
set enable_leaf_buffer sky130_fd_sc_hd__buf_4
set enable_branch_size 12
set enable_branch_extent 700
set enable_branch_buffer sky130_fd_sc_hd__buf_8
set enable_root_fanout 12
set post_cts_setup_margin 0.1

# routing
set layer_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
# post-route repair: the driver of a net past this share of the slew limit on extracted wires is resized
set post_route_slew_limit 0.75
# rounds of judging the routed result and routing the changes again; what the last finds is left
set post_route_rounds 4
set post_route_slew_share 0.8
# a net whose driver's own slew is under this share of its worst pin's is bound by its wire, and
# gets a buffer halfway
set post_route_wire_share 0.7
set post_route_buffer sky130_fd_sc_hd__buf_8
# a routed wire longer than this many times its pins' span is taken as a detour
set post_route_detour_ratio 3
# A net behind a tie cell with more routed wire than this, in um, gets a buffer halfway too: one
# buf_8 behind a tie drove 2,309 um of straight wire at 1.04 ns of slew as the sign-off judges it.
set post_route_constant_length 1200
# clock sinks later than this at ss on extracted wires lose balancing delay cells, one for
# every tap_delay_removed of lateness; it is release 1.4's insertion aim
set post_route_clock_target 3.3
# register clock pins over this slew at ss on extracted wires get a stronger clock cell; it stands
# for the sign-off's 150 ps at tt with the routed layouts' ss to tt ratio of about 1.6
set post_route_sink_slew 0.22
# setup slack on extracted wires at ss under which the post-route stage repairs setup, in up to so
# many rounds
set post_route_setup_margin 0.1
set post_route_setup_rounds 2
set tap_delay_removed 0.16
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30
# the side-area ratio of the upper layers without diffusion, as the tech LEF's first PWL point
set antenna_plain_side_ratio 400
set decap_masters {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}
set fill_masters {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# extraction, max for the slow corner and min for the fast one
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rc_rules(ss) $rc_rules_dir/rules.openrcx.sky130A.max.calibre
set rc_rules(ff) $rc_rules_dir/rules.openrcx.sky130A.min.calibre

proc read_libraries {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach master $::sram_masters {
    read_lef $::sram_lef_dir/$master.lef
  }
  read_liberty $::slow_lib
  foreach lib [glob $::flow_dir/lib/*.lib] {
    read_liberty $lib
  }
}

# Setup at ss and hold at ff in one session, each corner with the SRAMs' typical views.
# Without a corner role the constraints derate the SRAM arcs to both extremes.
proc read_scene_libraries {} {
  read_libraries
  read_liberty $::fast_lib
}

# The flow times func mode from a copy of its constraints with scan_en left free, so that the
# chains' hold is repaired with the functional paths. at_mean_arrival picks a port budget's
# reference pin over every scene of the session, and with the shift scene already defined it
# took a clk_mem register that clk_fast reaches only in shift mode, which hid 3 ns of latency.
proc define_layout_scenes {} {
  read_sdc -mode func $::env(FLOW_SDC)
  set srams [lmap master $::sram_masters { format %s_TT_1p8V_25C_lib $master }]
  define_scene func_ss -mode func -liberty [list [file rootname [file tail $::slow_lib]] {*}$srams]
  define_scene func_ff -mode func -liberty [list [file rootname [file tail $::fast_lib]] {*}$srams]
}

proc reread_constraints {} {
  read_sdc -mode func $::env(FLOW_SDC)
}

# Shift mode joins once the func constraints are read for the last time in a session, so that
# the hold of its port paths at ff is repaired too.
proc add_shift_scene {} {
  read_sdc -mode shift $::env(SHIFT_SDC)
  set srams [lmap master $::sram_masters { format %s_TT_1p8V_25C_lib $master }]
  define_scene shift_ff -mode shift -liberty [list [file rootname [file tail $::fast_lib]] {*}$srams]
}

# Repair sees no edge on a port held by case analysis and leaves its wires slow, but sign-off
# checks their slew. The hold is lifted for the repair and comes back with the constraints.
# shift mode at ss, for balancing the clock taps
proc define_shift_ss_scene {} {
  set srams [lmap master $::sram_masters { format %s_TT_1p8V_25C_lib $master }]
  define_scene shift_ss -mode shift -liberty [list [file rootname [file tail $::slow_lib]] {*}$srams]
}

proc repair_design_with_test_ports {} {
  unset_case_analysis [get_ports $::test_ports]
  repair_design
  reread_constraints
}

proc save_stage {name} {
  write_db $::flow_dir/$name.odb
  write_def $::flow_dir/$name.def
}
