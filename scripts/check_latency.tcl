source $::env(FLOW_SCRIPTS)/settings.tcl
source $::env(FLOW_SCRIPTS)/layout_reports.tcl
set_thread_count $::env(CHECK_THREADS)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set latency_file $::env(HANDOFF_LATENCY)
set report_file $::env(CHECK_REPORT)
set tolerance 0.001
set faults {}

# the report's files and its rows for this mode and corner
set named [dict create]
set rows [dict create]
set latency [open $latency_file]
foreach line [split [read $latency] \n] {
  set words [regexp -all -inline {\S+} $line]
  if {[regexp {^database (\S+) sha256 ([0-9a-f]{64})$} $line -> name hash]} {
    dict set named database [list $name $hash]
  } elseif {[regexp {^parasitics (\S+) (\S+) sha256 ([0-9a-f]{64})$} $line -> spef_corner name hash]} {
    dict set named $spef_corner [list $name $hash]
  } elseif {[llength $words] in {8 9} && [lindex $words 0] eq $corner && [lindex $words 1] eq $mode} {
    lassign $words - - clock reference count low mean high pin
    dict set rows [string trim "$clock $pin"] [list $reference $count $low $mean $high]
  }
}
close $latency
if {[dict size $rows] == 0} {
  error "no rows of mode $mode at $corner in $latency_file"
}

foreach {key file} [list database $::env(CHECK_DB) $corner $::env(HANDOFF_SPEF)] {
  set hash [lindex [exec sha256sum $file] 0]
  if {![dict exists $named $key]} {
    lappend faults "the report names no [expr {$key eq "database" ? "database" : "parasitics of $key"}]"
  } elseif {[lindex [dict get $named $key] 1] ne $hash} {
    lappend faults "[lindex [dict get $named $key] 0] of the report has another sha256 than [file tail $file] ($hash)"
  }
}

# the routed database in a session of its own, with its wires extracted here
set role [dict get {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast} $corner]
set rules $rc_rules_dir/rules.openrcx.sky130A.[dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner].calibre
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
read_sdc -mode $mode $::env(CHECK_SDC)
set libraries [list sky130_fd_sc_hd__$corner {*}[lmap master $sram_masters { format %s_TT_1p8V_25C_lib $master }]]
set scene ${mode}_$corner
define_scene $scene -mode $mode -liberty $libraries
extract_parasitics -ext_model_file $rules -for_timing
read_sdc -mode $mode $::env(CHECK_SDC)

proc late_arrival {clock pin} {
  lindex [clock_arrival $clock $pin $::scene] 1
}

# Every register and macro clock pin of each clock, its SRAM clock pins and the divider gates.
# all_registers -clock also lists the SRAM clock pins under clk_fast, which reaches them only
# through the divider gate as clk_mem, so pins without an arrival of the clock are passed over.
set measured [dict create]
set sram_pins [dict create]
foreach cell [get_cells * -filter "ref_name == [lindex $sram_masters 0] || ref_name == [lindex $sram_masters 1]"] {
  foreach name {clk0 clk1} {
    dict set sram_pins [get_full_name $cell]/$name 1
  }
}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set time [late_arrival $clock $pin]
    if {$time eq ""} {
      continue
    }
    lappend times $time
    if {[dict exists $sram_pins [get_full_name $pin]]} {
      dict set measured "$clock [get_full_name $pin]" [list clk_fast 1 - - $time]
    }
  }
  set times [lsort -real $times]
  set reference [expr {$clock eq "pclk" ? "pclk" : "clk_fast"}]
  dict set measured $clock [list $reference [llength $times] [lindex $times 0] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]]
}
foreach pin $divider_clock_pins {
  set time [late_arrival clk_fast [get_pins $pin]]
  if {$time eq ""} {
    error "no arrival of clk_fast at $pin"
  }
  dict set measured "clk_fast $pin" [list clk_fast 1 - - $time]
}

# row by row within the tolerance
proc differs {expected found} {
  if {[string is double -strict $expected] && [string is double -strict $found]} {
    return [expr {abs($expected - $found) > $::tolerance}]
  }
  expr {$expected ne $found}
}
set columns {from sinks min_ns mean_ns max_ns}
dict for {key values} $measured {
  if {![dict exists $rows $key]} {
    lappend faults "no row for $key"
    continue
  }
  foreach column $columns expected [dict get $rows $key] found $values {
    if {$column eq "sinks" ? $expected ne $found : [differs $expected $found]} {
      lappend faults [format "%s: %s %s in the report, %s measured" $key $column $expected \
        [expr {[string is double -strict $found] && $column ne "sinks" ? [format %.4f $found] : $found}]]
    }
  }
}
dict for {key values} $rows {
  if {![dict exists $measured $key]} {
    lappend faults "row $key measures nothing on the database"
  }
}

set report [open $report_file.part w]
puts $report "mode $mode, corner $corner: [file tail $latency_file] against [file tail $::env(CHECK_DB)], wires extracted with [file tail $rules]"
puts $report "[dict size $rows] rows in the report, [dict size $measured] measured, tolerance $tolerance ns"
puts $report ""
if {[llength $faults] == 0} {
  puts $report "LATENCY CHECK PASS"
} else {
  foreach text $faults {
    puts $report "FAULT $text"
  }
  puts $report "LATENCY CHECK FAIL ([llength $faults] faults)"
}
close $report
file rename -force $report_file.part $report_file
utl::report "latency check $mode $corner: [llength $faults] faults"
if {[llength $faults] > 0} {
  exit 1
}
