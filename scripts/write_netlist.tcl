source $::env(FLOW_SCRIPTS)/settings.tcl
read_libraries
read_db $::env(NETLIST_DB)

# cells without signal pins stay out, so that the simulation holds only logic
write_verilog -remove_cells [concat $tap_master $endcap_master $decap_masters $fill_masters] $::env(NETLIST_FILE)
