source $::env(FLOW_SCRIPTS)/settings.tcl
set_thread_count $layout_threads
read_libraries
read_db $::env(ECO_START)
set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)

proc must {object what} {
  if {$object eq "NULL" || $object eq ""} {
    error "no $what"
  }
  return $object
}

# cells as they stand before the edits
proc cell_list {} {
  set cells {}
  foreach inst [$::block getInsts] {
    lassign [$inst getLocation] x y
    lappend cells [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  return [lsort -index 0 $cells]
}
set cells_before [cell_list]

# the edits, each net and pin by name
set touched {}
set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
  set fields [split $line " "]
  switch -- [lindex $fields 0] {
    check {
      lassign $fields - name master
      set inst [must [$block findInst $name] "cell $name"]
      if {[[$inst getMaster] getName] ne $master} {
        error "$name is [[$inst getMaster] getName], not $master"
      }
      $inst setDoNotTouch 0
    }
    create {
      set net [odb::dbNet_create $block [lindex $fields 1]]
      must $net "new net [lindex $fields 1]"
      $net setSigType SIGNAL
      dict set touched [$net getName] new
    }
    connect {
      lassign $fields - name pin net_name
      set iterm [must [[must [$block findInst $name] "cell $name"] findITerm $pin] "pin $name/$pin"]
      set net [must [$block findNet $net_name] "net $net_name"]
      set old [$iterm getNet]
      if {$old eq $net} {
        continue
      }
      if {$old ne "NULL"} {
        if {![string match spare_grid.* $name]} {
          error "$name/$pin is on [$old getName]"
        }
        $old setDoNotTouch 0
        $iterm disconnect
        dict set touched [$old getName] changed
      }
      $net setDoNotTouch 0
      $iterm connect $net
      if {![dict exists $touched $net_name]} {
        dict set touched $net_name changed
      }
    }
    move {
      lassign $fields - name pin old_name new_name
      set iterm [must [[must [$block findInst $name] "cell $name"] findITerm $pin] "pin $name/$pin"]
      if {[[$iterm getNet] getName] ne $old_name} {
        error "$name/$pin is on [[$iterm getNet] getName], not $old_name"
      }
      $iterm disconnect
      $iterm connect [must [$block findNet $new_name] "net $new_name"]
      dict set touched $old_name changed
    }
    default {
      error "unknown edit: $line"
    }
  }
}
close $edits

# the used spares stay fixed against later repair
foreach inst [$block getInsts] {
  if {[string match spare_grid.* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

if {[cell_list] ne $cells_before} {
  error "the edits changed a cell"
}

# A spare's open output had a net of its own, which is left without pins and removed.
# The touched nets lose their wires, and the router draws them anew.
set report [open $eco_dir/touched_nets.txt w]
dict for {name kind} $touched {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    if {[$net getWire] ne "NULL"} {
      error "open spare output net $name has wire"
    }
    odb::dbNet_destroy $net
    puts $report "$name removed 0"
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $report "$name $kind [llength [$net getITerms]]"
}
close $report
utl::report "[dict size $touched] nets touched, [llength [$block getInsts]] cells unchanged"

write_db $eco_dir/eco_1_connect.odb
write_def $eco_dir/eco_1_connect.def
