source $::env(FLOW_SCRIPTS)/settings.tcl
set_thread_count $layout_threads
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set role [dict get {ss slow ff fast} $corner]
set cell_lib [dict get [list ss $slow_lib ff $fast_lib] $corner]
set sdc [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]
set eco_dir $::env(ECO_DIR)

# one mode and one corner, as in sign-off
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_lef_dir/$master.lef
}
read_liberty $cell_lib
foreach lib [glob $flow_dir/lib/*.lib] {
  read_liberty $lib
}
read_db $flow_dir/$design.odb
set ::env(SIGNOFF_ROLE) $role
set ::clock_tree_built 1
read_sdc -mode $mode $sdc
set libraries [list [file rootname [file tail $cell_lib]] {*}[lmap master $sram_masters { format %s_TT_1p8V_25C_lib $master }]]
define_scene ${mode}_$corner -mode $mode -liberty $libraries
extract_parasitics -ext_model_file $rc_rules($corner) -for_timing
read_sdc -mode $mode $sdc

set report [open $eco_dir/reports/new_paths_${mode}_$corner.rpt w]
puts $report "mode $mode, corner $corner, extracted with [file tail $rc_rules($corner)]"

# the worst setup and hold path through each spare that the change uses
set edits [open $eco_dir/edits.txt]
set cells {}
while {[gets $edits line] >= 0} {
  if {[lindex $line 0] eq "check"} {
    lappend cells [lindex $line 1]
  }
}
close $edits
puts $report [format "%-34s %-5s %9s  %s" cell check slack_ns endpoint]
foreach name $cells {
  set inst [[ord::get_db_block] findInst $name]
  set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getMTerm] : [continue]} }] 0]
  set pin [get_pins "[string map {\\ {}} $name]/[$output getName]"]
  foreach delay {max min} {
    set paths [find_timing_paths -through $pin -path_delay $delay -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
      puts $report [format "%-34s %-5s %9s  %s" [string map {\\ {}} $name] $delay untimed -]
      continue
    }
    set path [lindex $paths 0]
    puts $report [format "%-34s %-5s %9.3f  %s" [string map {\\ {}} $name] $delay [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}

# slew and load of every touched net against the limits
puts $report ""
puts $report [format "%-28s %9s %9s %9s %9s" net slew_ns limit_ns load_pf wire_um]
set names [open $eco_dir/touched_nets.txt]
set block [ord::get_db_block]
while {[gets $names line] >= 0} {
  lassign $line name kind
  if {$kind eq "removed"} {
    continue
  }
  set net [$block findNet $name]
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
    foreach transition {rise fall} {
      set slew [get_property $pin slew_max_$transition]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  set length 0
  if {[$net getWire] ne "NULL"} {
    set length [expr {[[$net getWire] getLength] / 1000.0}]
  }
  set load [get_property [get_nets [string map {\\ {}} $name]] capacitance]
  puts $report [format "%-28s %9.3f %9.3f %9.4f %9.1f" [string map {\\ {}} $name] $worst 0.75 $load $length]
}
close $names
close $report
