# clk_fast at the shift rate
create_clock -name clk_fast -period 40.0 [get_ports clk_fast]
set_clock_uncertainty -setup 1.2 [get_clocks clk_fast]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fast]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan_mode high holds the divider gates and the SRAM gates open and puts the pclk domain on
# clk_fast, so every flop is clocked from the clk_fast pin. scan_en stays free: high, it opens
# the unit and group gates and makes every scan flop take its chain neighbour, and low, for the
# capture pulse, it leaves those gates to their enables and the flops to their functional data.
# Both are timed at the shift clock, the functional paths as capture.
set_case_analysis 1 [get_ports scan_mode]
# the resets stay inactive while the chains shift, since scan_mode routes rst_n and presetn
# straight to the asynchronous clears
set_case_analysis 1 [get_ports {rst_n presetn}]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only. Their arcs are scaled by the kit's own flop ratios
# between corners, and by 10% where the corner is typical. Without a corner role, as in the
# flow, both extremes are applied so that setup and hold repair see the worst of each.
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set corner_role $::env(SIGNOFF_ROLE)
} else {
    set corner_role ""
}
switch -- $corner_role {
    slow    { set sram_derate {0.9 1.9} }
    fast    { set sram_derate {0.65 1.1} }
    typical { set sram_derate {0.9 1.1} }
    default { set sram_derate {0.65 1.9} }
}
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    set_timing_derate -early [lindex $sram_derate 0] -cell_delay [get_lib_cells */$sram]
    set_timing_derate -late [lindex $sram_derate 1] -cell_delay [get_lib_cells */$sram]
}

# design rules
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl

# scan chains
set shift_clock [at_mean_arrival clk_fast]
set_input_delay {*}$shift_clock -max 16.0 [get_ports {scan_in[*]}]
set_input_delay {*}$shift_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$shift_clock -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$shift_clock -min 0.0 [get_ports {scan_out[*]}]
# scan_en reaches every SCE pin and the unit and group gates' test enables
set_input_delay {*}$shift_clock -max 16.0 [get_ports scan_en]
set_input_delay {*}$shift_clock -min 0.0 [get_ports scan_en]

# functional ports
# The tester drives and strobes them on the shift clock with the scan budget, which keeps
# every path through them timed while the chains shift.
set functional_inputs [get_ports {div_sync smp_valid smp_data[*] sym_ready apb_paddr[*] apb_psel
    apb_penable apb_pwrite apb_pwdata[*]}]
set functional_outputs [get_ports {smp_ready sym_valid sym_data[*] sym_first sym_last
    apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$shift_clock -max 16.0 $functional_inputs
set_input_delay {*}$shift_clock -min 0.0 $functional_inputs
set_output_delay {*}$shift_clock -max 16.0 $functional_outputs
set_output_delay {*}$shift_clock -min 0.0 $functional_outputs
