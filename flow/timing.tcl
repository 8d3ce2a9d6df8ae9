source $::env(FLOW_SCRIPTS)/settings.tcl
read_libraries
read_db $flow_dir/5_detail_place.odb

# OCV ahead of the constraints, so their own derates on the SRAM arcs take precedence
set_timing_derate -late $ocv_late
set_timing_derate -early $ocv_early
foreach sdc $::env(FUNC_SDC) {
  read_sdc $sdc
}
source $platform_dir/setRC.tcl
estimate_parasitics -placement

file mkdir $flow_dir/reports
set report_file $flow_dir/reports/place_timing.rpt
set report [open $report_file.part w]
puts $report "corner $parasitics_corner, OCV late $ocv_late early $ocv_early, placement parasitics, ideal clocks"
puts $report [format "%-10s %10s %12s %10s" clock wns_ns tns_ns failing]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set worst "none"
  foreach path [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst [format %.3f $slack]
    }
  }
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay max -to [get_clocks $clock] \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
  }
  puts $report [format "%-10s %10s %12.3f %10d" $clock $worst $total $failing]
  utl::report [format "%-10s wns %s tns %.3f failing %d" $clock $worst $total $failing]
}
close $report

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 >> $report_file.part
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file.part
file rename -force $report_file.part $report_file
