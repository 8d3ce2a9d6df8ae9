source $::env(FLOW_SCRIPTS)/settings.tcl
set_thread_count $::env(CHECK_THREADS)
set view $::env(HANDOFF_VIEW)
set output $::env(HANDOFF_OUTPUT)

# abstract, or one corner's timing view
if {$view eq "lef"} {
  read_libraries
  read_db $::env(CHECK_DB)
  write_abstract_lef $output.part
  file rename -force $output.part $output
} else {
  # One corner a session, since with several loaded a view can take another corner's delays.
  # The constraints come without set_driving_cell, which the model would add to every arc.
  set corner $::env(CHECK_CORNER)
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

  set ::env(SIGNOFF_ROLE) $role
  set ::clock_tree_built 1
  read_sdc -mode func $::env(CHECK_SDC)
  set libraries [list sky130_fd_sc_hd__$corner {*}[lmap master $sram_masters { format %s_TT_1p8V_25C_lib $master }]]
  define_scene func_$corner -mode func -liberty $libraries
  if {![file readable $::env(CHECK_SPEF)]} {
    error "no parasitics file $::env(CHECK_SPEF)"
  }
  read_spef $::env(CHECK_SPEF)
  read_sdc -mode func $::env(CHECK_SDC)

  write_timing_model -scene func_$corner -library_name ${design}_$corner -cell_name $design $output.part
  file rename -force $output.part $output
}
