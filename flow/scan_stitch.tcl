source $::env(FLOW_SCRIPTS)/scan_domains.tcl

set chain_count 8
set sources [clock_sources]
set row_height [[[lindex [$scan_block getRows] 0] getSite] getHeight]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# scan flops by domain
set domains {}
foreach inst [$scan_block getInsts] {
  if {[is_flop $inst] && [$inst findITerm SCD] ne "NULL" && ![is_spare $inst]} {
    dict lappend domains [clock_domain [$inst findITerm CLK] $sources] $inst
  }
}
if {[dict size $domains] == 0} {
  error "no scan flops: the flops were not swapped"
}
if {[dict size $domains] > $chain_count} {
  error "[dict size $domains] clock domains for $chain_count chains"
}

# A first stage takes its D straight from a flop of another domain. Such a flop must not end
# a chain, because scan_out would then be a second load on the synchronizer's first stage.
set first_stages {}
foreach domain [dict keys $domains] {
  foreach inst [dict get $domains $domain] {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
      set driver [net_driver $net]
      if {$driver eq "" || [is_port $driver]} { break }
      set source [$driver getInst]
      if {[is_flop $source]} {
        if {[clock_domain [$source findITerm CLK] $sources] ne $domain} {
          dict set first_stages [$inst getName] 1
        }
        break
      }
      set lib_cell [get_lib_cells */[[$source getMaster] getName]]
      if {![get_property $lib_cell is_buffer]} { break }
      set net [[$source findITerm A] getNet]
    }
  }
}

# Every domain gets one chain, and each further chain goes to the domain whose chains are
# then the longest, which shares the chains out in proportion to the flop counts.
set chains_per_domain {}
foreach domain [dict keys $domains] {
  dict set chains_per_domain $domain 1
}
for {set chain [dict size $domains]} {$chain < $chain_count} {incr chain} {
  set longest ""
  foreach domain [dict keys $domains] {
    set length [expr {double([llength [dict get $domains $domain]]) / [dict get $chains_per_domain $domain]}]
    if {$longest eq "" || $length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chains_per_domain $longest
}

# Serpentine through each domain in bands of about the spacing between its flops, cut into
# equal pieces. The band height sqrt(3 A / n) minimizes the serpentine's length.
set order [lsort -command {apply {{a b} {
  expr {[llength [dict get $::domains $b]] - [llength [dict get $::domains $a]]}
}}} [dict keys $domains]]
set chains {}
foreach domain $order {
  set flops [dict get $domains $domain]
  set points [lmap inst $flops { centre $inst }]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set y0 [tcl::mathfunc::min {*}$ys]
  set area [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1.0) \
    * ([tcl::mathfunc::max {*}$ys] - $y0 + 1.0)}]
  set band [expr {max($row_height, sqrt(3.0 * $area / [llength $flops]))}]
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set index [expr {int(($y - $y0) / $band)}]
    lappend keyed [list $index [expr {$index % 2 ? -$x : $x}] $inst]
  }
  set serpentine [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]

  set pieces [dict get $chains_per_domain $domain]
  set total [llength $serpentine]
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set start [expr {$piece * $total / $pieces}]
    set end [expr {($piece + 1) * $total / $pieces - 1}]
    lappend chains [list $domain [lrange $serpentine $start $end]]
  }
}

# ports
proc scan_port {name} {
  set bterm [$::scan_block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $::scan_block $name]
  }
  return $bterm
}

proc port_location {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# stitch
set removed_ties 0
set kept_ties {}
set chain_index 0
set records {}
foreach chain $chains {
  lassign $chain domain flops
  set scan_in [scan_port "scan_in\[$chain_index\]"]
  set scan_out [scan_port "scan_out\[$chain_index\]"]

  # head nearest scan_in, and no first stage at the tail
  set pin [port_location $scan_in]
  if {[distance [centre [lindex $flops end]] $pin] < [distance [centre [lindex $flops 0]] $pin]} {
    set flops [lreverse $flops]
  }
  for {set tail [expr {[llength $flops] - 1}]} {$tail >= 0} {incr tail -1} {
    if {![dict exists $first_stages [[lindex $flops $tail] getName]]} { break }
  }
  if {$tail < 0} {
    error "chain $chain_index holds first stages only"
  }
  set flops [concat [lreplace $flops $tail $tail] [list [lindex $flops $tail]]]

  set previous [$scan_in getNet]
  set wire 0
  set last_point $pin
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    set wire [expr {$wire + [distance $last_point [centre $inst]]}]
    set last_point [centre $inst]
  }
  set wire [expr {$wire + [distance $last_point [port_location $scan_out]]}]

  # The constraint's tie reaches scan_out through a buffer, which now takes the last Q.
  set port_net [$scan_out getNet]
  set driver [net_driver $port_net]
  if {$driver eq "" || [is_port $driver]} {
    error "scan_out\[$chain_index\] has no driver to replace"
  }
  set driver_inst [$driver getInst]
  set lib_cell [get_lib_cells */[[$driver_inst getMaster] getName]]
  if {[get_property $lib_cell is_buffer]} {
    set tie_net [[$driver_inst findITerm A] getNet]
    [$driver_inst findITerm A] connect $previous
  } else {
    set tie_net $port_net
    $driver disconnect
    $scan_out connect $previous
    odb::dbNet_destroy $port_net
  }
  set tie [net_driver $tie_net]
  if {$tie ne "" && ![is_port $tie] && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $tie_net
    incr removed_ties
  } elseif {$tie ne "" && ![is_port $tie]} {
    dict set kept_ties [[$tie getInst] getName] 1
  }

  set names [lmap inst $flops { string map {\\ {}} [$inst getName] }]
  lappend records [list $chain_index $domain [llength $flops] [lindex $names 0] [lindex $names end] \
    [expr {$wire / double([$scan_block getDbUnitsPerMicron])}] $names]
  incr chain_index
}

# reports
file mkdir $flow_dir/reports
set report [open $flow_dir/reports/scan_chains.rpt w]
puts $report [format "%-5s %-9s %7s %10s  %-45s %s" chain domain length wire_um first last]
foreach record $records {
  lassign $record index domain length first last wire
  puts $report [format "%-5d %-9s %7d %10.0f  %-45s %s" $index $domain $length $wire $first $last]
}
puts $report ""
puts $report [format "%-9s %7s %7s %7s %7s %9s" domain flops chains shortest longest imbalance]
foreach domain $order {
  set lengths [lmap record $records { if {[lindex $record 1] eq $domain} { lindex $record 2 } else { continue } }]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  puts $report [format "%-9s %7d %7d %7d %7d %8.1f%%" $domain [llength [dict get $domains $domain]] \
    [llength $lengths] $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}]]
}
puts $report ""
puts $report "flops taking D straight from another domain, synchronizer first stages among them: [dict size $first_stages], none at a chain's end"
puts $report "scan_out tie cells removed: $removed_ties, kept for other loads: [join [dict keys $kept_ties] {, }]"
puts $report "scan_en loads: [llength [[[$scan_block findBTerm scan_en] getNet] getITerms]]"
close $report

proc quoted {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
set chain_list [open $flow_dir/reports/scan_chains.json w]
set entries {}
foreach record $records {
  lassign $record index domain length first last wire names
  lappend entries [format "  {\"index\": %d, \"domain\": %s, \"scan_in\": %s, \"scan_out\": %s, \"length\": %d,\n   \"flops\": \[\n    %s\]}" \
    $index [quoted $domain] [quoted "scan_in\[$index\]"] [quoted "scan_out\[$index\]"] $length \
    [join [lmap name $names { quoted $name }] ",\n    "]]
}
puts $chain_list "\[\n[join $entries ",\n"]\n\]"
close $chain_list
utl::report "scan chains: [join [lmap record $records { format "%s %d" [lindex $record 1] [lindex $record 2] }] {, }]"
