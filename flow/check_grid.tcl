# Power grid checks

set block [ord::get_db_block]
set tech [$block getTech]
set m7 [$tech findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set track_origin [lindex $tracks 0]
set half_width [expr {[$m7 getWidth] / 2}]

# Collect the supply shapes by layer. A via counts on its top and bottom layers with its whole
# outline, which is wider than its part on either layer.
set failures 0
foreach net_name {VDD VSS} {
  set shapes(M6) {}
  set shapes(M7) {}
  set shapes(M8) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        set is_via 1
      } else {
        set layers [list [[$box getTechLayer] getName]]
        set is_via 0
      }
      foreach layer $layers {
        if {$layer in {M6 M7 M8}} {
          lappend shapes($layer) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $is_via]
        }
      }
    }
  }

  # Find an M8 line of the same net over every M6 strap
  foreach strap $shapes(M6) {
    lassign $strap x0 y0 x1 y1 is_via
    if {$is_via} {
      continue
    }
    set covered 0
    foreach line $shapes(M8) {
      lassign $line lx0 ly0 lx1 ly1 line_via
      if {!$line_via && $ly0 <= $y0 && $ly1 >= $y1 && $lx0 < $x1 && $lx1 > $x0} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      puts "Grid: $net_name M6 strap at y [expr {($y0 + $y1) / 2}] has no M8 line above it"
      incr failures
    }
  }

  # Find any M7 shape that reaches a reserved track
  foreach shape $shapes(M7) {
    lassign $shape x0 y0 x1 y1
    set first [expr {int(ceil(double($x0 - $half_width - $track_origin) / $track_pitch))}]
    set last [expr {int(floor(double($x1 + $half_width - $track_origin) / $track_pitch))}]
    for {set index $first} {$index <= $last} {incr index} {
      if {$index % 3 == 0} {
        puts "Grid: $net_name M7 shape from x $x0 to $x1 covers reserved track $index"
        incr failures
      }
    }
  }
  puts "Grid: $net_name has [llength $shapes(M6)] M6, [llength $shapes(M7)] M7 and [llength $shapes(M8)] M8 shapes"
}
if {$failures > 0} {
  error "Grid: $failures faults in the power grid"
}
