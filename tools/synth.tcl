set top $::env(SYNTH_TOP)
set out $::env(SYNTH_DIR)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set_thread_count $::env(SYNTH_THREADS)

# libraries, macros last
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
    read_lef $kit/sky130_sram_macros/lef/$sram.lef
}
read_lef -tech $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

# Probe and power-domain cells belong to other flows, latches and three-state drivers have no
# place in this design, and scan flops are swapped in after the floorplan. and2_0 is barred
# because its npc shape at the cell edge breaks npc.2 beside its neighbours in the GDS.
set_dont_use {
    *__probe* *__lpflow_* *__macro_sparecell* *__dlx* *__dlr* *__sdf* *__sedf* *__einv* *__ebuf*
    *__and2_0
}

# registers as written and every SRAM kept, for the equivalence and netlist checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_rtl -top $top {*}[split [string trim [read [open $::env(SYNTH_FILES)]]]]
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesis aims 5% later than layout times, which leaves room for the scan
# flops, the clock tree and the wires that it only estimates.
set_timing_derate -late 1.10

# clock gates and the pclk mux stay as instantiated, since the clocks are defined on them
set_dont_touch [get_cells *.u_cell]

# spare cells stay as instantiated, each input on its cluster's tie cell
set_dont_touch [get_cells spare_*]

# High effort also builds at medium effort and keeps the better by its estimate of the layout. On
# the pilot score's RTL it gave 35,366 cells and 2,502,719 um2 with the SRAMs against medium's 37,216
# and 2,507,714, with the same 9,437 registers.
synthesize -effort high -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/timing.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
