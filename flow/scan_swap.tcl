source $::env(FLOW_SCRIPTS)/scan_domains.tcl

# clock names for the report
foreach sdc $::env(FUNC_SDC) {
  read_sdc $sdc
}
set sources [clock_sources]

set scan_enable [$scan_block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en port"
}
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $scan_block scan_en]
  $scan_enable connect $scan_enable_net
}

set plain [reset_path_flops {rst_n presetn}]
set db [ord::get_db]
set swapped {}

# SCE goes straight to scan_en. SCD takes the flop's own Q until the chains are stitched,
# which holds the state in shift and adds no net that would pull the placement.
# Spare flops are placed as scan flops and stay off the chains.
set spares 0
foreach inst [$scan_block getInsts] {
  if {[is_spare $inst]} {
    incr spares [is_flop $inst]
    continue
  }
  if {![is_flop $inst] || [dict exists $plain [$inst getName]]} { continue }
  set old_master [[$inst getMaster] getName]
  if {![dict exists $scan_masters $old_master]} {
    error "[$inst getName]: no scan equivalent of $old_master"
  }
  set new_master [$db findMaster [dict get $scan_masters $old_master]]
  if {$new_master eq "NULL"} {
    error "scan master [dict get $scan_masters $old_master] is not in the libraries"
  }
  set domain [clock_domain [$inst findITerm CLK] $sources]

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  if {![dict exists $connections Q]} {
    error "$name drives nothing"
  }
  set placed [$inst isPlaced]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $scan_block $new_master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable_net
  [$inst findITerm SCD] connect [dict get $connections Q]
  if {$placed} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  dict lappend swapped $domain [list $name $old_master [$new_master getName]]
}

# report by domain
file mkdir $flow_dir/reports
set report [open $flow_dir/reports/scan_swap.rpt w]
puts $report [format "%-10s %8s" domain swapped]
foreach domain [lsort [dict keys $swapped]] {
  puts $report [format "%-10s %8d" $domain [llength [dict get $swapped $domain]]]
}
puts $report ""
puts $report "spare flops, off the chains: $spares"
puts $report ""
puts $report "kept plain, reset synchronizers and reset pipeline"
foreach name [lsort [dict keys $plain]] {
  set inst [dict get $plain $name]
  puts $report [format "  %-10s %s" [clock_domain [$inst findITerm CLK] $sources] [string map {\\ {}} $name]]
}
foreach domain [lsort [dict keys $swapped]] {
  puts $report ""
  puts $report "$domain"
  foreach entry [lsort -index 0 [dict get $swapped $domain]] {
    lassign $entry name old_master new_master
    puts $report [format "  %-26s %-26s %s" $old_master $new_master [string map {\\ {}} $name]]
  }
}
close $report
utl::report "scan swap: [join [lmap domain [lsort [dict keys $swapped]] {
  format "%s %d" $domain [llength [dict get $swapped $domain]] }] {, }], [dict size $plain] kept plain, $spares spare flops left off"
