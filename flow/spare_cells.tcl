# spare cell clusters on a grid over the standard-cell rows
# Each cluster stands in one row near the middle of its tile, fixed ahead of global placement,
# so that the logic is placed around it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$row_site getWidth]) / $dbu}]
set row_height [expr {double([$row_site getHeight]) / $dbu}]

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc box_microns {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] - 1e-6 && [lindex $b 0] < [lindex $a 2] - 1e-6 \
    && [lindex $a 1] < [lindex $b 3] - 1e-6 && [lindex $b 1] < [lindex $a 3] - 1e-6}
}

# clusters in the netlist by index, each a dict of its cells by role
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_grid\.cluster\\?\[([0-9]+)\\?\]\.([a-z0-9]+)$} [$inst getName] - index role]} {
    dict set clusters $index $role $inst
  }
}
dict for {index cells} $clusters {
  foreach role [dict keys $spare_masters] {
    if {![dict exists $cells $role]} {
      error "spare cluster $index has no $role"
    }
  }
}

# keep-outs: macros with their halo, and the channels' blockages
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
      [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
  }
}
foreach blockage [$block getBlockages] {
  lappend keepouts [box_microns [$blockage getBBox]]
}

# row segments by their lower edge, and the taps and end caps already in each row
set rows {}
foreach row [$block getRows] {
  lassign [box_microns [$row getBBox]] x0 y0 x1 y1
  dict lappend rows [format %.3f $y0] [list $x0 $x1 [$row getOrient]]
}
set occupied {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} { continue }
  lassign [box_microns [$inst getBBox]] x0 y0 x1
  dict lappend occupied [format %.3f $y0] [list $x0 $x1]
}

# Cells packed from x onwards in one row, stepping over taps, each with its gap in sites on
# both sides: a list of {x orient}, or nothing where the segment ends or a keep-out is met.
proc pack_row {masters row_y x} {
  set key [format %.3f $row_y]
  if {![dict exists $::rows $key]} { return {} }
  set taken [expr {[dict exists $::occupied $key] ? [dict get $::occupied $key] : {}}]
  set x [expr {$::core_x0 + ceil(($x - $::core_x0) / $::site_width - 1e-6) * $::site_width}]
  set segment {}
  foreach candidate [dict get $::rows $key] {
    if {[lindex $candidate 0] <= $x + 1e-6 && $x < [lindex $candidate 1]} {
      set segment $candidate
    }
  }
  if {$segment eq {}} { return {} }
  lassign $segment - row_end orient
  set placed {}
  foreach {master gap} $masters {
    set width [microns [$master getWidth]]
    set pad [expr {$gap * $::site_width}]
    set x [expr {$x + $pad}]
    for {set moved 1} {$moved} {} {
      set moved 0
      foreach span $taken {
        if {[lindex $span 0] < $x + $width + $pad - 1e-6 && $x - $pad < [lindex $span 1] - 1e-6} {
          set x [expr {[lindex $span 1] + $pad}]
          set moved 1
        }
      }
    }
    if {$x + $width > $row_end + 1e-6} { return {} }
    set box [list $x $row_y [expr {$x + $width}] [expr {$row_y + $::row_height}]]
    foreach keepout $::keepouts {
      if {[overlaps $box $keepout]} { return {} }
    }
    lappend placed [list $x $orient]
    set x [expr {$x + $width + $pad}]
  }
  return $placed
}

# The tie cell gets a free site on each side, since conb_1 abutting some cells breaks npc.2.
set masters {}
set cluster_width 0.0
foreach role [dict keys $spare_masters] {
  set master [[ord::get_db] findMaster [dict get $spare_masters $role]]
  if {$master eq "NULL"} {
    error "no master [dict get $spare_masters $role]"
  }
  set gap [expr {$role eq "tie" ? 1 : 0}]
  lappend masters $master $gap
  set cluster_width [expr {$cluster_width + [microns [$master getWidth]] + 2 * $gap * $site_width}]
}

# tiles of about the pitch over the core
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set columns [expr {max(1, round(($core_x1 - $core_x0) / $spare_pitch))}]
set tile_rows [expr {max(1, round(($core_y1 - $core_y0) / $spare_pitch))}]
set tile_width [expr {($core_x1 - $core_x0) / $columns}]
set tile_height [expr {($core_y1 - $core_y0) / $tile_rows}]

# A tile's site is the free spot nearest its centre within the middle half of the tile, and a
# tile with none, under a macro or a channel, gets no cluster.
set offsets {}
set reach_x [expr {int($tile_width / 4 / $spare_search_step)}]
set reach_y [expr {int($tile_height / 4 / $spare_search_step)}]
for {set i -$reach_x} {$i <= $reach_x} {incr i} {
  for {set j -$reach_y} {$j <= $reach_y} {incr j} {
    lappend offsets [list [expr {hypot($i, $j)}] [expr {$i * $spare_search_step}] [expr {$j * $spare_search_step}]]
  }
}
set offsets [lsort -real -index 0 $offsets]

# The residual row splits the die into the search band to the north, on clk_fast, and the
# tracking band to the south, on clk_mem.
set row_bank [[$block findInst u_residual_ring.u_bank0.u_macro] getBBox]
set band_split [microns [expr {([$row_bank yMin] + [$row_bank yMax]) / 2}]]

set sites {}
for {set r 0} {$r < $tile_rows} {incr r} {
  for {set c 0} {$c < $columns} {incr c} {
    set centre_x [expr {$core_x0 + ($c + 0.5) * $tile_width}]
    set centre_y [expr {$core_y0 + ($r + 0.5) * $tile_height}]
    foreach offset $offsets {
      set x [expr {$centre_x + [lindex $offset 1] - $cluster_width / 2}]
      set row_y [expr {$core_y0 + round(($centre_y + [lindex $offset 2] - $core_y0) / $row_height) * $row_height}]
      set placed [pack_row $masters $row_y $x]
      if {[llength $placed] > 0} {
        set domain [expr {$row_y > $band_split ? "clk_fast" : "clk_mem"}]
        lappend sites [list $c $r [lindex $placed 0 0] $row_y $domain $placed]
        dict lappend occupied [format %.3f $row_y] [list [lindex $placed 0 0] \
          [expr {[lindex $placed end 0] + [microns [[lindex $masters end-1] getWidth]]}]]
        break
      }
    }
  }
}

# report, written before the netlist is held to it
file mkdir $flow_dir/reports
set report [open $flow_dir/reports/spare_sites.rpt w]
puts $report [format "%d sites on a grid of %d x %d tiles of %.1f x %.1f um, cluster %.2f um wide" \
  [llength $sites] $columns $tile_rows $tile_width $tile_height $cluster_width]
puts $report [format "%-8s %-6s %-4s %9s %9s  %s" cluster column row x_um y_um domain]
set index 0
foreach site $sites {
  lassign $site c r x y domain
  puts $report [format "%-8d %-6d %-4d %9.2f %9.2f  %s" $index $c $r $x $y $domain]
  incr index
}
close $report
if {[dict size $clusters] != [llength $sites]} {
  error "[dict size $clusters] spare clusters in the netlist for [llength $sites] sites"
}

# A flop's clock pin must be on its band's clock: the clk_fast port's net, or the clk_mem
# divider gate's output.
set clock_nets [dict create \
  clk_fast [[$block findBTerm clk_fast] getNet] \
  clk_mem [[[$block findInst u_clock_reset.u_gate_mem.u_cell] findITerm GCLK] getNet]]

set index 0
foreach site $sites {
  lassign $site c r x y domain placed
  set cells [dict get $clusters $index]
  set flop [dict get $cells flop]
  if {[[$flop findITerm CLK] getNet] ne [dict get $clock_nets $domain]} {
    error "spare cluster $index at ([format %.1f $x], [format %.1f $y]) lies in the $domain band, but its flop is clocked otherwise"
  }
  foreach role [dict keys $spare_masters] position $placed {
    lassign $position cell_x orient
    set inst [dict get $cells $role]
    if {[[$inst getMaster] getName] ne [dict get $spare_masters $role]} {
      error "[$inst getName] is [[$inst getMaster] getName], expected [dict get $spare_masters $role]"
    }
    $inst setOrient $orient
    $inst setLocation [expr {round($cell_x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM

    # The flop stays free for the tree builder, which stops on a dont_touch sink.
    if {$role ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  foreach pin {HI LO} {
    [[[dict get $cells tie] findITerm $pin] getNet] setDoNotTouch 1
  }
  incr index
}
utl::report "spare cells: [llength $sites] clusters of [dict size $spare_masters] cells placed and fixed"
