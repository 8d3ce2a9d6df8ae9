namespace eval scan_reorder {
  variable kinds [dict create]
}

# buffer, inverter or nothing, by the kit cell
proc scan_reorder::repeater_kind {inst} {
  variable kinds
  set master [[$inst getMaster] getName]
  if {![dict exists $kinds $master]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    set kind ""
    if {$cell ne "" && [get_property $cell is_buffer]} {
      set kind buffer
    } elseif {$cell ne "" && [get_property $cell is_inverter]} {
      set kind inverter
    }
    dict set kinds $master $kind
  }
  dict get $kinds $master
}

proc scan_reorder::input_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc scan_reorder::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc scan_reorder::centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_reorder::port_centre {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_reorder::distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The stitch's list, read line by line in the form that it writes. Any other line is an error,
# so a list that was cut short or edited by hand is never taken in part.
proc scan_reorder::read_chain_list {path} {
  if {![file readable $path]} {
    error "no chain list $path"
  }
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set chains {}
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {^\s*\{"index": (\d+), "domain": "([^"]+)", "scan_in": "[^"]+", "scan_out": "[^"]+", "length": (\d+),$} \
        $line -> index domain length]} {
      lappend chains [dict create index $index domain $domain length $length flops {}]
    } elseif {[llength $chains] > 0 && [regexp {^\s+"((?:[^"\\]|\\.)+)"(,|\]\},?)$} $line -> name]} {
      set chain [lindex $chains end]
      dict lappend chain flops [string map [list "\\\\" "\\" "\\\"" "\""] $name]
      lset chains end $chain
    } elseif {![regexp {^\s*(\[|\]|"flops": \[)?\s*$} $line]} {
      error "$path line $number is not part of a chain list: $line"
    }
  }
  if {[llength $chains] == 0} {
    error "$path lists no chains"
  }
  set position 0
  foreach chain $chains {
    if {[dict get $chain index] != $position || [dict get $chain length] != [llength [dict get $chain flops]]} {
      error "chain $position in $path is malformed"
    }
    incr position
  }
  return $chains
}

# SCD pins and scan_out ports that a net reaches through buffers and inverters, each with the
# number of inversions on the way. Repair builds buffers from inverter pairs as well.
proc scan_reorder::scan_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list $bterm $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list $iterm $parity]
        continue
      }
      set kind [repeater_kind $inst]
      set output [output_net $inst]
      if {$kind ne "" && $output ne "NULL"} {
        lappend queue [list $output [expr {($parity + ($kind eq "inverter")) % 2}]]
      }
    }
  }
  return $found
}

# flops of one chain in shift order, from scan_in to scan_out as the layout has them
proc scan_reorder::trace_chain {block index limit} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    error "scan_in\[$index\] is not connected"
  }
  set net [$scan_in getNet]
  set from "scan_in\[$index\]"
  set flops {}
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "chain $index: $from reaches [llength $loads] scan loads, not one"
    }
    lassign [lindex $loads 0] term parity
    if {$parity} {
      error "chain $index: $from reaches [term_name $term] inverted"
    }
    if {[is_port $term]} {
      if {[$term getName] ne "scan_out\[$index\]"} {
        error "chain $index ends at [$term getName]"
      }
      return $flops
    }
    set inst [$term getInst]
    lappend flops $inst
    if {[llength $flops] > $limit} {
      error "chain $index does not reach scan_out\[$index\] within $limit flops"
    }
    set net [[$inst findITerm Q] getNet]
    set from [$inst getName]
  }
}

# The net that the head's SCD takes. A port buffer stays, so that the port keeps a single load.
proc scan_reorder::head_source {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
  if {[llength $loads] == 1 && [repeater_kind [[lindex $loads 0] getInst]] eq "buffer"} {
    return [output_net [[lindex $loads 0] getInst]]
  }
  return $net
}

# The pin that takes the tail's Q: the input of scan_out's port buffer, or the port itself.
proc scan_reorder::tail_load {block index} {
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set net [$bterm getNet]
  set driver [net_driver $net]
  if {$driver ne "" && ![is_port $driver] && [repeater_kind [$driver getInst]] eq "buffer"
      && [llength [$net getITerms]] == 1} {
    return [input_term [$driver getInst]]
  }
  return $bterm
}

# A flop whose D comes from a flop of another domain through buffers or inverter pairs alone is
# a first stage, and must not end a chain.
proc scan_reorder::first_stage {inst domain sources domain_of} {
  upvar 1 $domain_of domains
  set net [[$inst findITerm D] getNet]
  set parity 0
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "" || [is_port $driver]} {
      return 0
    }
    set source [$driver getInst]
    set clock [$source findITerm CLK]
    if {$clock ne "NULL" && [$source findITerm Q] ne "NULL"} {
      set clock_net [$clock getNet]
      if {$clock_net eq "NULL"} {
        return 0
      }
      if {![dict exists $domains $clock_net]} {
        dict set domains $clock_net [clock_domain $clock $sources]
      }
      return [expr {$parity == 0 && [dict get $domains $clock_net] ne $domain}]
    }
    set kind [repeater_kind $source]
    if {$kind eq ""} {
      return 0
    }
    set parity [expr {($parity + ($kind eq "inverter")) % 2}]
    set net [[input_term $source] getNet]
  }
  return 0
}

# Leaf nets are taken latest first. Any leaf net whose arrival is within the window of the
# latest one left may come next, and the nearest of those is taken, so a link never rises by
# more than the window. Within a leaf net the flops are joined nearest first.
proc scan_reorder::order_chain {flops leaf_of arrival_of start window} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [dict get $leaf_of $inst] $inst
  }
  set order {}
  set point $start
  while {[dict size $groups] > 0} {
    set latest [tcl::mathfunc::max {*}[lmap leaf [dict keys $groups] { dict get $arrival_of $leaf }]]
    set best ""
    foreach leaf [dict keys $groups] {
      if {[dict get $arrival_of $leaf] < $latest - $window} {
        continue
      }
      foreach inst [dict get $groups $leaf] {
        set gap [distance $point [centre $inst]]
        if {$best eq "" || $gap < $best_gap} {
          set best $leaf
          set best_gap $gap
        }
      }
    }
    set left [dict get $groups $best]
    dict unset groups $best
    while {[llength $left] > 0} {
      set nearest 0
      set nearest_gap ""
      set position 0
      foreach inst $left {
        set gap [distance $point [centre $inst]]
        if {$nearest_gap eq "" || $gap < $nearest_gap} {
          set nearest $position
          set nearest_gap $gap
        }
        incr position
      }
      set inst [lindex $left $nearest]
      set left [lreplace $left $nearest $nearest]
      lappend order $inst
      set point [centre $inst]
    }
  }
  return $order
}

# visits, links on one leaf net, rising links and wire of one order
proc scan_reorder::figures {order leaf_of arrival_of start end window} {
  set visits 1
  set same 0
  set rising 0
  set over 0
  set highest 0.0
  set wire [distance $start [centre [lindex $order 0]]]
  for {set position 1} {$position < [llength $order]} {incr position} {
    set from [dict get $leaf_of [lindex $order [expr {$position - 1}]]]
    set to [dict get $leaf_of [lindex $order $position]]
    set wire [expr {$wire + [distance [centre [lindex $order [expr {$position - 1}]]] [centre [lindex $order $position]]]}]
    if {$from eq $to} {
      incr same
      continue
    }
    incr visits
    set rise [expr {[dict get $arrival_of $to] - [dict get $arrival_of $from]}]
    if {$rise > 0} {
      incr rising
      set highest [expr {max($highest, $rise)}]
      if {$rise > $window} {
        incr over
      }
    }
  }
  set wire [expr {$wire + [distance [centre [lindex $order end]] $end]}]
  dict create visits $visits same $same rising $rising highest $highest over $over wire $wire
}

proc scan_reorder::quoted {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# Each chain's own flops are reordered along their leaf clock nets, from later to earlier
# arrival in shift mode at ff. Links that repair has buffered are joined again straight from Q,
# and repeaters left driving nothing are removed, so repair_design must run again after this.
proc reorder_scan_chains {} {
  uplevel #0 [list source $::env(FLOW_SCRIPTS)/scan_domains.tcl]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set window $::scan_reorder_window
  set listed [scan_reorder::read_chain_list $::flow_dir/reports/scan_chains.json]

  # chains as the layout has them, against the stitch's list
  set total [tcl::mathfunc::max {*}[lmap chain $listed { dict get $chain length }]]
  set before {}
  foreach chain $listed {
    set index [dict get $chain index]
    set flops [scan_reorder::trace_chain $block $index [expr {2 * $total}]]
    set names [lmap inst $flops { string map {\\ {}} [$inst getName] }]
    if {$names ne [dict get $chain flops]} {
      set position 0
      foreach name $names listed_name [dict get $chain flops] {
        if {$name ne $listed_name} {
          break
        }
        incr position
      }
      error "chain $index in the layout departs from scan_chains.json at flop $position\
        (layout [expr {$name eq {} ? {end} : $name}], list [expr {$listed_name eq {} ? {end} : $listed_name}])"
    }
    dict set before $index $flops
  }

  # leaf nets and their arrival in shift mode at ff
  estimate_parasitics -placement
  set_mode shift
  set leaf_of [dict create]
  set flop_arrival [dict create]
  dict for {index flops} $before {
    foreach inst $flops {
      set clock [$inst findITerm CLK]
      set times [clock_arrival clk_fast [get_pins [term_name $clock]] shift_ff]
      if {$times eq {}} {
        error "no clk_fast arrival in shift_ff at [term_name $clock]"
      }
      dict set leaf_of $inst [[$clock getNet] getName]
      dict set flop_arrival $inst [lindex $times 1]
    }
  }
  set arrivals [dict create]
  dict for {inst time} $flop_arrival {
    dict lappend arrivals [dict get $leaf_of $inst] $time
  }
  set arrival_of [dict create]
  dict for {leaf times} $arrivals {
    dict set arrival_of $leaf [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }

  # first stages, by the functional clocks
  set_mode func
  set sources [clock_sources]
  set domain_of [dict create]
  set first_stages [dict create]
  foreach chain $listed {
    foreach inst [dict get $before [dict get $chain index]] {
      if {[scan_reorder::first_stage $inst [dict get $chain domain] $sources domain_of]} {
        dict set first_stages $inst 1
      }
    }
  }

  # new order, with no first stage at the tail
  set after [dict create]
  set moved_tails {}
  set ends [dict create]
  foreach chain $listed {
    set index [dict get $chain index]
    set start [scan_reorder::port_centre [$block findBTerm "scan_in\[$index\]"]]
    set end [scan_reorder::port_centre [$block findBTerm "scan_out\[$index\]"]]
    dict set ends $index [list $start $end]
    set order [scan_reorder::order_chain [dict get $before $index] $leaf_of $arrival_of $start $window]
    for {set tail [expr {[llength $order] - 1}]} {$tail >= 0} {incr tail -1} {
      if {![dict exists $first_stages [lindex $order $tail]]} {
        break
      }
    }
    if {$tail < 0} {
      error "chain $index holds first stages only"
    }
    set moved_leaf [dict get $leaf_of [lindex $order $tail]]
    set last_leaf [dict get $leaf_of [lindex $order end]]
    if {$moved_leaf ne $last_leaf} {
      lappend moved_tails [format "chain %d (%+.3f ns)" $index \
        [expr {[dict get $arrival_of $moved_leaf] - [dict get $arrival_of $last_leaf]}]]
    }
    dict set after $index [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
  }

  # links joined straight from Q, then repeaters that drive nothing removed
  set moved 0
  set stale {}
  dict for {index order} $after {
    set loads [lmap inst $order { $inst findITerm SCD }]
    lappend loads [scan_reorder::tail_load $block $index]
    set sources_in_order [concat [list [scan_reorder::head_source $block $index]] \
      [lmap inst $order { [$inst findITerm Q] getNet }]]
    foreach load $loads source $sources_in_order {
      set net [$load getNet]
      if {$net eq $source} {
        continue
      }
      if {$net ne "NULL"} {
        lappend stale [$net getName]
        $load disconnect
      }
      $load connect $source
      incr moved
    }
  }
  set removed [dict create]
  foreach name [lsort -unique $stale] {
    set net [$block findNet $name]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
      set driver [net_driver $net]
      if {$driver eq "" || [is_port $driver]} {
        break
      }
      set inst [$driver getInst]
      if {[scan_reorder::repeater_kind $inst] eq "" || [$inst isDoNotTouch]} {
        break
      }
      set input [scan_reorder::input_term $inst]
      set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
      dict incr removed [scan_reorder::repeater_kind $inst]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set net $upstream
    }
  }

  # the layout must now give the new order, with every chain's own flops
  dict for {index order} $after {
    set traced [scan_reorder::trace_chain $block $index [expr {2 * $total}]]
    if {$traced ne $order} {
      error "chain $index in the layout does not follow its new order after rewiring"
    }
    if {[lsort [lmap inst $order { $inst getName }]] ne [lsort [lmap inst [dict get $before $index] { $inst getName }]]} {
      error "chain $index holds other flops after reordering"
    }
    if {[dict exists $first_stages [lindex $order end]]} {
      error "chain $index ends on a first stage"
    }
  }
  estimate_parasitics -placement

  # reports
  set report [open $::flow_dir/reports/scan_reorder.rpt w]
  puts $report "before: the order stitched after global placement"
  puts $report "after: along the leaf clock nets, latest first within a window of $window ns (late clk_fast arrival in shift_ff, placement parasitics)"
  puts $report ""
  puts $report [format "%-5s %-9s %6s %6s %15s %15s %13s %17s %19s" \
    chain domain length leaves "visits" "same_leaf" "rising" "largest_rise_ns" "wire_um"]
  puts $report [format "%-5s %-9s %6s %6s %15s %15s %13s %17s %19s" \
    "" "" "" "" "before after" "before after" "before after" "before after" "before after"]
  set records {}
  set totals [dict create wire_before 0 wire_after 0 same_before 0 same_after 0 rising_before 0 rising_after 0 over 0]
  foreach chain $listed {
    set index [dict get $chain index]
    lassign [dict get $ends $index] start end
    set old [scan_reorder::figures [dict get $before $index] $leaf_of $arrival_of $start $end $window]
    set new [scan_reorder::figures [dict get $after $index] $leaf_of $arrival_of $start $end $window]
    set leaves [llength [lsort -unique [lmap inst [dict get $after $index] { dict get $leaf_of $inst }]]]
    puts $report [format "%-5d %-9s %6d %6d %7d %7d %7d %7d %6d %6d %8.3f %8.3f %9.0f %9.0f" \
      $index [dict get $chain domain] [dict get $chain length] $leaves \
      [dict get $old visits] [dict get $new visits] [dict get $old same] [dict get $new same] \
      [dict get $old rising] [dict get $new rising] [dict get $old highest] [dict get $new highest] \
      [expr {[dict get $old wire] / double($dbu)}] [expr {[dict get $new wire] / double($dbu)}]]
    foreach {key figure} {wire_before wire same_before same rising_before rising} {
      dict incr totals $key [dict get $old $figure]
    }
    foreach {key figure} {wire_after wire same_after same rising_after rising over over} {
      dict incr totals $key [dict get $new $figure]
    }
    set names [lmap inst [dict get $after $index] { string map {\\ {}} [$inst getName] }]
    lappend records [list $index [dict get $chain domain] $names]
  }
  puts $report ""
  puts $report [format "links on one leaf net: %d before, %d after" [dict get $totals same_before] [dict get $totals same_after]]
  puts $report [format "links to a later leaf net: %d before, %d after, %d of them over the window" \
    [dict get $totals rising_before] [dict get $totals rising_after] [dict get $totals over]]
  puts $report [format "wire from scan_in through the flops to scan_out: %.0f um before, %.0f um after" \
    [expr {[dict get $totals wire_before] / double($dbu)}] [expr {[dict get $totals wire_after] / double($dbu)}]]
  puts $report "tails that the tail rule took from another leaf net: [expr {[llength $moved_tails] ? [join $moved_tails {, }] : {none}}]"
  puts $report "flops taking D straight from another domain: [dict size $first_stages], none at a chain's end"
  puts $report "scan pins moved: $moved; repeaters removed: [dict get [dict merge {buffer 0 inverter 0} $removed] buffer] buffers,\
    [dict get [dict merge {buffer 0 inverter 0} $removed] inverter] inverters"
  close $report

  set chain_list [open $::flow_dir/reports/scan_chains_final.json w]
  set entries {}
  foreach record $records {
    lassign $record index domain names
    lappend entries [format "  {\"index\": %d, \"domain\": %s, \"scan_in\": %s, \"scan_out\": %s, \"length\": %d,\n   \"flops\": \[\n    %s\]}" \
      $index [scan_reorder::quoted $domain] [scan_reorder::quoted "scan_in\[$index\]"] \
      [scan_reorder::quoted "scan_out\[$index\]"] [llength $names] \
      [join [lmap name $names { scan_reorder::quoted $name }] ",\n    "]]
  }
  puts $chain_list "\[\n[join $entries ",\n"]\n\]"
  close $chain_list
  utl::report [format "scan reorder: %d of %d links on one leaf net, %d rising, wire %.0f um from %.0f um" \
    [dict get $totals same_after] [expr {[dict size $flop_arrival] - [llength $listed]}] [dict get $totals rising_after] \
    [expr {[dict get $totals wire_after] / double($dbu)}] [expr {[dict get $totals wire_before] / double($dbu)}]]
}
