source $::env(FLOW_SCRIPTS)/settings.tcl
set_thread_count $::env(CHECK_THREADS)
set corner tt_025C_1v80
set report_file $::env(POWER_REPORT)

# the kit's cells and the SRAMs at the typical corner
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_lef_dir/$master.lef
}
read_liberty $cell_lib_dir/lib/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters {
  read_liberty $flow_dir/lib/${master}_TT_1p8V_25C.lib
}
read_db $::env(POWER_DB)

# Before a tree is built the clk_fast net reaches every sink straight from the port, and each
# flop's clock pin is priced at that net's slew, so an estimate without a tree is high.
set ::env(SIGNOFF_ROLE) typical
set clock_pin_loads [llength [get_pins -quiet -of_objects [get_nets clk_fast] -filter "direction == input"]]
set ::clock_tree_built [expr {$clock_pin_loads < 64}]
read_sdc $::env(CHECK_SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# The simulator's SAIF names the nets of the flat netlist, not the pins of its cells, so each
# net's toggle rate and duty are given to every pin on it. The scope's own nets come before
# the blocks of the SRAM instances inside it.
set saif [open $::env(POWER_SAIF)]
set scope [split $::env(POWER_SCOPE) /]
set path {}
set in_scope 0
set duration ""
set time_unit ""
array set activity {}
foreach line [split [read $saif] \n] {
  if {[regexp {^\(TIMESCALE ([0-9]+) ?([a-z]+)\)} $line -> value unit]} {
    set time_unit [expr {$value * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
  } elseif {[regexp {^\(DURATION ([0-9.e+]+)\)} $line -> value]} {
    set duration $value
  } elseif {[regexp {^\(INSTANCE (\S+)} $line -> name]} {
    lappend path [string map {\\ {}} $name]
    set in_scope [expr {$path eq $scope}]
  } elseif {$in_scope && [regexp {^\(([^ ()]+) \(T0 ([0-9]+)\) \(T1 ([0-9]+)\) \(TX [0-9]+\) \(TC ([0-9]+)\)\)$} \
      $line -> name low high toggles]} {
    set duty [expr {$low + $high > 0 ? double($high) / ($low + $high) : 0.0}]
    set activity([string map {\\ {}} $name]) [list $toggles $duty]
  }
}
close $saif
if {$duration eq "" || $time_unit eq "" || [array size activity] == 0} {
  error "$::env(POWER_SAIF) holds no nets under $::env(POWER_SCOPE)"
}

# A gated clock net toggles at its gate's open share of the clk_fast edges in the whole run. An
# ungated one takes its rate from the window, which is its clock's own.
set clock_file [open $::env(CLOCK_ACTIVITY)]
gets $clock_file
array set clock_share {}
set listed_gated 0
while {[gets $clock_file line] >= 0} {
  lassign [split $line \t] name gate share
  set clock_share($name) $share
  if {$share ne "-"} {
    incr listed_gated
  }
}
close $clock_file
if {[array size clock_share] == 0} {
  error "$::env(CLOCK_ACTIVITY) lists no clock nets"
}
set fast_density [expr {2.0 / [get_property [get_clocks clk_fast] period]}]

# The timer prices a pin of the clock network at its clock's waveform, whatever activity is set on
# it, and counts three edges a period for the generated clocks (-edges {1 2 5} and {1 2 9}), which
# put the clk_mem and clk_sym pins 1.5 times too high. The clocks are therefore removed once the
# constraints have set the ports' drivers, loads and case analysis.
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    delete_generated_clock $clock
  }
}
delete_clock [all_clocks]

# densities in transitions per ns, the time unit of the Liberty views
set run_ns [expr {$duration * $time_unit}]
set gated_nets 0
foreach net [get_nets *] {
  set name [string map {\\ {}} [get_full_name $net]]
  if {[info exists clock_share($name)] && $clock_share($name) ne "-"} {
    set pins [get_pins -quiet -of_objects $net]
    set share $clock_share($name)
    if {[llength $pins] > 0} {
      set_power_activity -pins $pins -density [expr {$share * $fast_density}] -duty [expr {0.5 * $share}]
      incr gated_nets
    }
  } elseif {[info exists activity($name)]} {
    lassign $activity($name) toggles duty
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] > 0} {
      set_power_activity -pins $pins -density [expr {$toggles / $run_ns}] -duty $duty
    }
  }
}
if {$gated_nets < $listed_gated} {
  error "only $gated_nets of the $listed_gated gated clock nets of $::env(CLOCK_ACTIVITY) are in the database"
}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[info exists activity($name)]} {
    lassign $activity($name) toggles duty
    set_power_activity -input_ports $port -density [expr {$toggles / $run_ns}] -duty $duty
  }
}

set pins 0
set guessed 0
foreach instance [get_cells *] {
  if {[get_property $instance is_hierarchical]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $instance -filter "direction == output"] {
    if {[get_nets -quiet -of_objects $pin] eq ""} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      incr guessed
    }
  }
}

set table [open $::env(POWER_TABLE) w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w} \t]
foreach instance [get_cells *] {
  puts $table [join [list [get_full_name $instance] [get_property $instance ref_name] \
    {*}[sta::instance_power $instance [sta::cmd_scene]]] \t]
}
close $table

set report [open $report_file w]
puts $report "power estimate of $::env(POWER_DB) at $corner, placement parasitics"
puts $report "data activity $::env(POWER_SAIF), scope $::env(POWER_SCOPE), [format %.1f [expr {$run_ns / 1000.0}]] us"
puts $report "clock activity $::env(CLOCK_ACTIVITY), [array size clock_share] clock nets, $gated_nets behind gates"
puts $report "clock tree [expr {$::clock_tree_built ? {built} : {not built, every sink on the clk_fast net}}]"
puts $report "The clocks are removed, so the timer's Clock group below is empty and its clock cells count as"
puts $report "combinational. The table by unit and group puts them in the clock group, as the sign-off does."
puts $report "output pins $pins, without activity from the window or a gate $guessed"
close $report
report_power -digits 4 >> $report_file

# Tie cells get no activity from the window, under 1% of the pins. Beyond 5% the scope missed
# the netlist, and power on guessed activity is no estimate.
if {$guessed > 0.05 * $pins} {
  error "$guessed of $pins driven output pins have no activity from $::env(POWER_SAIF) or a gate"
}
