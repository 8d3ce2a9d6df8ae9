source $::env(FLOW_SCRIPTS)/settings.tcl
source $::env(CHECK_SCRIPTS)/constraint_summary.tcl
set_thread_count $::env(CHECK_THREADS)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

# one corner: the kit's cells and the SRAMs' typical view
set role [dict get {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast} $corner]
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_lef_dir/$master.lef
}
read_liberty $cell_lib_dir/lib/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_TT_1p8V_25C.lib
}
read_db $::env(CHECK_DB)

# the project's constraints, with the port budgets placed again once the wires are read
set ::env(SIGNOFF_ROLE) $role
set ::clock_tree_built 1
read_sdc -mode $mode $::env(CHECK_SDC)
set libraries [list sky130_fd_sc_hd__$corner {*}[lmap master $sram_masters { format %s_TT_1p8V_25C_lib $master }]]
define_scene ${mode}_$corner -mode $mode -liberty $libraries
if {![file readable $::env(CHECK_SPEF)]} {
  error "no parasitics file $::env(CHECK_SPEF)"
}
read_spef $::env(CHECK_SPEF)
trace_constraint_commands
read_sdc -mode $mode $::env(CHECK_SDC)

# The SRAM derate and each budget's reference pin follow the corner, so every corner gets a
# file of its own, with every value resolved and no file of the sign-off installation sourced.
write_sdc $::env(HANDOFF_OUTPUT).part
file rename -force $::env(HANDOFF_OUTPUT).part $::env(HANDOFF_OUTPUT)
write_constraint_summary $::env(CHECK_SUMMARY)
