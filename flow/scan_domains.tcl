set scan_masters {
  sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__sdfxtp_1
  sky130_fd_sc_hd__dfxtp_2 sky130_fd_sc_hd__sdfxtp_2
  sky130_fd_sc_hd__dfxtp_4 sky130_fd_sc_hd__sdfxtp_4
  sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__sdfrtp_1
  sky130_fd_sc_hd__dfrtp_2 sky130_fd_sc_hd__sdfrtp_2
  sky130_fd_sc_hd__dfrtp_4 sky130_fd_sc_hd__sdfrtp_4
  sky130_fd_sc_hd__dfstp_1 sky130_fd_sc_hd__sdfstp_1
  sky130_fd_sc_hd__dfstp_2 sky130_fd_sc_hd__sdfstp_2
  sky130_fd_sc_hd__dfstp_4 sky130_fd_sc_hd__sdfstp_4
  sky130_fd_sc_hd__dfbbp_1 sky130_fd_sc_hd__sdfbbp_1
  sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__sedfxtp_1
}
set scan_block [ord::get_db_block]

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc term_name {term} {
  if {[string match *dbBTerm* $term]} {
    return [$term getName]
  }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc is_port {term} {
  string match *dbBTerm* $term
}

proc is_flop {inst} {
  set cell [$inst getMaster]
  set lib_cell [get_lib_cells -quiet */[$cell getName]]
  expr {[llength $lib_cell] > 0 && [get_property $lib_cell is_sequential] \
    && [$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}
}

proc is_spare {inst} {
  string match spare_* [$inst getName]
}

# clock name by the port or pin it is defined on
proc clock_sources {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set sources [get_full_name $source] [get_name $clock]
    }
  }
  if {[dict size $sources] == 0} {
    error "no clocks defined: read the functional constraints first"
  }
  return $sources
}

# Walk from a clock pin towards its source through buffers, inverters, clock gates and
# clock muxes. A mux is followed on the input that the functional case analysis selects,
# so the pclk domain is named pclk although it shifts on clk_fast.
proc clock_domain {iterm sources} {
  set net [$iterm getNet]
  for {set step 0} {$step < 64} {incr step} {
    if {$net eq "NULL"} {
      error "[term_name $iterm] has an unconnected clock path"
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "net [$net getName] on the clock path of [term_name $iterm] has no driver"
    }
    set name [term_name $driver]
    if {[dict exists $sources $name]} {
      return [dict get $sources $name]
    }
    if {[is_port $driver]} {
      error "[term_name $iterm] is clocked from port $name, which carries no clock"
    }
    set inst [$driver getInst]
    set inputs [lmap term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} { set term } else { continue }
    }]
    set clock_input [$inst findITerm CLK]
    set select [$inst findITerm S]
    if {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } elseif {$clock_input ne "NULL" && [$driver getMTerm] eq [[$inst getMaster] findMTerm GCLK]} {
      set net [$clock_input getNet]
    } elseif {$select ne "NULL"} {
      set value [sta::pin_sim_logic_value [sta::find_pin [term_name $select]]]
      if {$value ni {0 1}} {
        error "clock mux [$inst getName] has no constant select in the functional constraints"
      }
      set net [[$inst findITerm A$value] getNet]
    } else {
      error "clock path of [term_name $iterm] runs through [$inst getName], which is no buffer, gate or mux"
    }
  }
  error "clock path of [term_name $iterm] does not end"
}

# Reset synchronizers and the reset pipeline behind them: flops whose data or clear comes
# straight from a reset port, and the flops that take their Q on D. scan_mode takes their
# outputs out of the resets, so they stay off the chains.
proc reset_path_flops {ports} {
  set found {}
  set nets {}
  foreach port $ports {
    set bterm [$::scan_block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "reset port $port is not connected"
    }
    lappend nets [list [$bterm getNet] {D RESET_B SET_B}]
  }
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net pins
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set outputs [lmap term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { $term getNet } else { continue }
      }]
      if {[is_flop $inst]} {
        if {[[$iterm getMTerm] getName] in $pins && ![dict exists $found [$inst getName]]} {
          dict set found [$inst getName] $inst
          lappend nets {*}[lmap output $outputs { list $output D }]
        }
      } elseif {[get_property [get_lib_cells */[[$inst getMaster] getName]] is_buffer]} {
        lappend nets {*}[lmap output $outputs { list $output $pins }]
      }
    }
  }
  return $found
}
