source $::env(FLOW_SCRIPTS)/settings.tcl
set_thread_count $::env(CHECK_THREADS)
set corner $::env(CHECK_CORNER)
set rules $rc_rules_dir/rules.openrcx.sky130A.[dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner].calibre
if {![file readable $rules]} {
  error "no extraction rules $rules"
}

read_libraries
read_db $::env(CHECK_DB)

extract_parasitics -ext_model_file $rules
write_spef $::env(CHECK_SPEF).part
file rename -force $::env(CHECK_SPEF).part $::env(CHECK_SPEF)
utl::report "corner $corner extracted with [file tail $rules] into [file tail $::env(CHECK_SPEF)]"
