# Every clock gate takes clk_fast. The divider gates and the gates named u_cgm_* and u_cgs_*,
# whose enables carry the divider phase, give out clk_mem and clk_sym; the rest give out a
# gated clk_fast. Each gate's enable is timed by the kit cell's own setup and hold at CLK.
set mem_gate_pins [get_pins -quiet {u_clock_reset.u_gate_mem.u_cell/GCLK *u_cgm_*.u_cell/GCLK}]
set sym_gate_pins [get_pins -quiet {u_clock_reset.u_gate_sym.u_cell/GCLK *u_cgs_*.u_cell/GCLK}]

# clk_fast
create_clock -name clk_fast -period 10.1725 [get_ports clk_fast]
set_clock_uncertainty -setup 0.3052 [get_clocks clk_fast]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fast]

# clk_mem is every second clk_fast high phase, let through by its gates
create_generated_clock -name clk_mem -source [get_ports clk_fast] -edges {1 2 5} $mem_gate_pins
set_clock_uncertainty -setup 0.6104 [get_clocks clk_mem]
set_clock_uncertainty -hold 0.05 [get_clocks clk_mem]

# clk_sym is every fourth clk_fast high phase, let through by its gates
create_generated_clock -name clk_sym -source [get_ports clk_fast] -edges {1 2 9} $sym_gate_pins
set_clock_uncertainty -setup 1.2207 [get_clocks clk_sym]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sym]

# pclk
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan_mode low selects pclk at the pclk mux and leaves every clock gate to its enable
set_case_analysis 0 [get_ports scan_mode]
# scan_en is low outside test, so every scan flop takes its functional data
set_case_analysis 0 [get_ports scan_en]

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

# sample port
set sample_clock [at_mean_arrival clk_sym]
set_input_delay {*}$sample_clock -max 16.0 [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$sample_clock -min 0.0 [get_ports {smp_valid smp_data[*]}]
set_output_delay {*}$sample_clock -max 16.0 [get_ports smp_ready]
set_output_delay {*}$sample_clock -min 0.0 [get_ports smp_ready]

# symbol port
set symbol_clock [at_mean_arrival clk_sym]
set_input_delay {*}$symbol_clock -max 20.0 [get_ports sym_ready]
set_input_delay {*}$symbol_clock -min 0.0 [get_ports sym_ready]
set_output_delay {*}$symbol_clock -max 20.0 [get_ports {sym_valid sym_data[*] sym_first sym_last}]
set_output_delay {*}$symbol_clock -min 0.0 [get_ports {sym_valid sym_data[*] sym_first sym_last}]

# divider phase
set phase_clock [at_mean_arrival clk_fast]
set_input_delay {*}$phase_clock -max 5.0 [get_ports div_sync]
set_input_delay {*}$phase_clock -min 0.0 [get_ports div_sync]

# APB
set apb_clock [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 9.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 9.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# resets
set_input_delay -clock clk_sym 0.0 [get_ports rst_n]
set_input_delay -clock pclk 0.0 [get_ports presetn]
# rst_n and presetn may change at any time and are taken only by their synchronizers and the
# asynchronous clears, so the wire is bounded and hold is not checked
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# pclk crossings
# pclk is asynchronous to the clk_fast family; every crossing goes through a synchronizer or
# a handshake that holds its data, so each path is bounded and hold is not checked
set core_clocks [get_clocks {clk_fast clk_mem clk_sym}]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks pclk] -to $core_clocks
set_max_delay 10.0 -ignore_clock_latency -from $core_clocks -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to $core_clocks
set_false_path -hold -from $core_clocks -to [get_clocks pclk]

# scan
# The chain heads still capture scan_in while scan_en is low, so it keeps the shift
# budget's share of the period.
set scan_clock [at_mean_arrival clk_fast]
set_input_delay {*}$scan_clock -max 4.07 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_clock -max 4.07 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -min 0.0 [get_ports {scan_out[*]}]
# scan_out carries the chains only in shift mode and the top does not read it outside test
set_false_path -to [get_ports {scan_out[*]}]
# The head of the pclk chain takes scan_in only in shift mode, where pclk's flops run on clk_fast
# under the shift budget. In func mode the 10 ns bound from the core clocks to pclk would leave that
# path about 2 ns after scan_in's input delay, so it is bounded at pclk's period instead.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks pclk]
