# Spare cell clusters

# Share the state of the procs below through global variables, because the flow sources this
# file from inside a proc
global db block dbu flavour pieces taken row_orient row_y0 row_height row_slots site_width array_region \
  region_box coverage grid_x0 grid_y0 grid_x1 grid_y1 grid_columns grid_rows grid_step clock_net scan_enable \
  rectangles

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid_pitch_um 26.0
set channel_limit_um 28.0
set edge_limit_um 40.0
set reach_um 20.0
set area_share 0.02
set flavour L

# One of each type in a cluster; AO22 with the cluster's inverter forms the multiplexer
set cluster_types {INVx1 BUFx2 NAND2xp5 NOR2xp33 AND2x2 OR2x2 XOR2xp5 AOI21xp5 OAI21xp5 AO22x1 SDFHx1}
set extra_types {NAND2xp5 NOR2xp33 INVx1 AOI21xp5 OAI21xp5 BUFx2}

# Collect the macros and the standard-cell area
set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

proc inside_macro {x y macros margin} {
  foreach macro $macros {
    set box [$macro getBBox]
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      return $macro
    }
  }
  return ""
}

# Index the row pieces by row, with the sites that taps and end caps already hold
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_y0 [$core yMin]
set row_slots [expr {[$core dy] / $row_height}]
array set pieces {}
array set taken {}
array set row_orient {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lassign [$row getOrigin] origin_x origin_y
  lappend pieces($origin_y) [list [$box xMin] [$box xMax] $origin_x]
  set row_orient($origin_y) [$row getOrient]
}
proc take {x0 y0 x1 y1} {
  global taken row_y0 row_height
  set first [expr {$row_y0 + (($y0 - $row_y0) / $row_height) * $row_height}]
  for {set y $first} {$y < $y1} {incr y $row_height} {
    lappend taken($y) [list $x0 $x1]
  }
}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && [[$inst getMaster] getType] ne "BLOCK"} {
    set box [$inst getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Keep spare cells wholly inside or wholly outside the array region; those inside join it
set array_region [$block findRegion array]
set region_box {}
if {$array_region ne "NULL"} {
  set box [lindex [$array_region getBoundaries] 0]
  set region_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Free stretches of one row, split at the array region's edges
proc row_gaps {y} {
  global pieces taken region_box row_height
  if {![info exists pieces($y)]} {
    return {}
  }
  set occupied [expr {[info exists taken($y)] ? [lsort -integer -index 0 $taken($y)] : {}}]
  set gaps {}
  foreach piece $pieces($y) {
    lassign $piece low high origin
    set cursor $low
    foreach span $occupied {
      lassign $span x0 x1
      if {$x1 <= $cursor || $x0 >= $high} {
        continue
      }
      if {$x0 > $cursor} {
        lappend gaps [list $cursor $x0 $origin]
      }
      set cursor [expr {max($cursor, $x1)}]
    }
    if {$cursor < $high} {
      lappend gaps [list $cursor $high $origin]
    }
  }
  if {$region_box eq {}} {
    return $gaps
  }
  lassign $region_box rx0 ry0 rx1 ry1
  if {$y + $row_height <= $ry0 || $y >= $ry1} {
    return $gaps
  }
  set whole [expr {$y >= $ry0 && $y + $row_height <= $ry1}]
  set split {}
  foreach gap $gaps {
    lassign $gap g0 g1 origin
    if {$g0 < $rx0} {
      lappend split [list $g0 [expr {min($g1, $rx0)}] $origin]
    }
    if {$whole && $g0 < $rx1 && $g1 > $rx0} {
      lappend split [list [expr {max($g0, $rx0)}] [expr {min($g1, $rx1)}] $origin]
    }
    if {$g1 > $rx1} {
      lappend split [list [expr {max($g0, $rx1)}] $g1 $origin]
    }
  }
  return $split
}

# Find the free site nearest a point for a cell of the given width, searching rows outwards
# until they lie farther than the best spot found
proc nearest_spot {width tx ty} {
  global row_y0 row_height row_slots site_width
  set best {}
  set best_distance 1e12
  set centre [expr {int(floor(double($ty - $row_y0) / $row_height))}]
  foreach direction {1 -1} {
    set slot [expr {$direction > 0 ? max(0, min($row_slots - 1, $centre)) : max(0, min($row_slots - 1, $centre)) - 1}]
    while {$slot >= 0 && $slot < $row_slots} {
      set y [expr {$row_y0 + $slot * $row_height}]
      set cy [expr {$y + $row_height / 2.0}]
      if {abs($cy - $ty) - $row_height / 2.0 > $best_distance} {
        break
      }
      foreach gap [row_gaps $y] {
        lassign $gap g0 g1 origin
        set low [expr {int(ceil(double($g0 - $origin) / $site_width))}]
        set high [expr {int(floor(double($g1 - $width - $origin) / $site_width))}]
        if {$low > $high} {
          continue
        }
        set k [expr {max($low, min($high, int(round(($tx - $width / 2.0 - $origin) / $site_width))))}]
        set x [expr {$origin + $k * $site_width}]
        set distance [expr {hypot($x + $width / 2.0 - $tx, $cy - $ty)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $x $y]
        }
      }
      incr slot $direction
    }
  }
  return $best
}

# Coverage of a 0.5 um grid over the core, edges included, as the distance to the farthest type
# of the nearest cluster; mixing types from several clusters only brings a point closer
set grid_step [expr {$dbu / 2}]
set grid_x0 [$core xMin]
set grid_y0 [$core yMin]
set grid_x1 [$core xMax]
set grid_y1 [$core yMax]
set grid_columns [expr {int(ceil(double([$core dx]) / $grid_step)) + 1}]
set grid_rows [expr {int(ceil(double([$core dy]) / $grid_step)) + 1}]
set coverage [lrepeat [expr {$grid_columns * $grid_rows}] 1e12]
proc cover {centres} {
  global coverage grid_x0 grid_y0 grid_x1 grid_y1 grid_columns grid_rows grid_step dbu
  set sum_x 0.0
  set sum_y 0.0
  foreach centre $centres {
    lassign $centre x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set mean_x [expr {$sum_x / [llength $centres]}]
  set mean_y [expr {$sum_y / [llength $centres]}]
  set window [expr {50 * $dbu}]
  set column0 [expr {max(0, int(($mean_x - $window - $grid_x0) / $grid_step))}]
  set column1 [expr {min($grid_columns - 1, int(($mean_x + $window - $grid_x0) / $grid_step))}]
  set row0 [expr {max(0, int(($mean_y - $window - $grid_y0) / $grid_step))}]
  set row1 [expr {min($grid_rows - 1, int(($mean_y + $window - $grid_y0) / $grid_step))}]
  for {set row $row0} {$row <= $row1} {incr row} {
    set py [expr {min($grid_y1, $grid_y0 + $row * $grid_step)}]
    for {set column $column0} {$column <= $column1} {incr column} {
      set px [expr {min($grid_x1, $grid_x0 + $column * $grid_step)}]
      set index [expr {$row * $grid_columns + $column}]
      set now [lindex $coverage $index]
      # The distance to the mean is a lower bound, by convexity
      if {hypot($px - $mean_x, $py - $mean_y) >= $now} {
        continue
      }
      set farthest 0.0
      foreach centre $centres {
        lassign $centre x y
        set farthest [expr {max($farthest, hypot($px - $x, $py - $y))}]
      }
      if {$farthest < $now} {
        lset coverage $index $farthest
      }
    }
  }
}

# Place one cluster's cells, widest first, each on the free site nearest the target
proc pack_cluster {index tx ty types first_position} {
  global db block flavour row_orient row_height array_region region_box clock_net scan_enable
  set tie_net [$block findNet "spare_${index}_tie"]
  if {$tie_net eq "NULL"} {
    set tie_net [odb::dbNet_create $block "spare_${index}_tie"]
  }
  set position $first_position
  set sized {}
  foreach type $types {
    set master [$db findMaster ${type}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      error "spare cells: master ${type}_ASAP7_75t_$flavour not found"
    }
    lappend sized [list [$master getWidth] $position $type $master]
    incr position
  }
  set centres {}
  foreach entry [lsort -integer -decreasing -index 0 $sized] {
    lassign $entry width position type master
    set spot [nearest_spot $width $tx $ty]
    if {$spot eq {}} {
      error "spare cells: no free site for cluster $index"
    }
    lassign $spot x y
    set inst [odb::dbInst_create $block $master "spare_${index}_${position}_$type"]
    foreach mterm [$master getMTerms] {
      set term [$inst findITerm [$mterm getName]]
      set signal [$mterm getSigType]
      if {$signal ne "SIGNAL" && $signal ne "CLOCK"} {
        continue
      }
      if {$type eq "TIELOx1"} {
        $term connect $tie_net
      } elseif {[$mterm getIoType] ne "INPUT"} {
        continue
      } elseif {$type eq "SDFHx1" && [$mterm getName] eq "CLK"} {
        $term connect $clock_net
      } elseif {$type eq "SDFHx1" && [$mterm getName] eq "SE"} {
        $term connect $scan_enable
      } else {
        $term connect $tie_net
      }
    }
    $inst setOrient $row_orient($y)
    $inst setLocation $x $y
    # Fix the cells where they stand, so that legalization and later placement keep the
    # coverage that was measured here
    $inst setPlacementStatus FIRM
    if {$type ne "SDFHx1"} {
      $inst setDoNotTouch 1
    }
    take $x $y [expr {$x + $width}] [expr {$y + 1}]
    if {$region_box ne {}} {
      lassign $region_box rx0 ry0 rx1 ry1
      if {$x >= $rx0 && $x + $width <= $rx1 && $y >= $ry0 && $y + $row_height <= $ry1} {
        $array_region addInst $inst
      }
    }
    if {$type ne "TIELOx1"} {
      lappend centres [list [expr {$x + $width / 2.0}] [expr {$y + [$master getHeight] / 2.0}]]
    }
  }
  return $centres
}

set clock_net [$block findNet clk]
set scan_enable [$block findNet scan_en]
set base_types [concat TIELOx1 $cluster_types]
set targets {}
array set kind_count {grid 0 edge 0 channel 0 fill 0}

# Grid points over the core, leaving out those on a macro or its keep-out
set pitch [expr {int($grid_pitch_um * $dbu)}]
set clearance [expr {int(2.0 * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {[$core yMin] + int(($row + 0.5) * [$core dy] / $rows)}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + int(($column + 0.5) * [$core dx] / $columns)}]
    if {[inside_macro $x $y $macros $clearance] eq ""} {
      lappend targets [list grid $x $y]
    }
  }
}

# Midpoints of long macro edges that face free core
set edge_limit [expr {int($edge_limit_um * $dbu)}]
set offset [expr {int(1.5 * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  set x_mid [expr {([$box xMin] + [$box xMax]) / 2}]
  set y_mid [expr {([$box yMin] + [$box yMax]) / 2}]
  set candidates {}
  if {[$box dy] > $edge_limit} {
    lappend candidates [list [$box xMin] $y_mid -$offset 0] [list [$box xMax] $y_mid $offset 0]
  }
  if {[$box dx] > $edge_limit} {
    lappend candidates [list $x_mid [$box yMin] 0 -$offset] [list $x_mid [$box yMax] 0 $offset]
  }
  foreach candidate $candidates {
    lassign $candidate x y dx dy
    set out_x [expr {$x + $dx}]
    set out_y [expr {$y + $dy}]
    if {$out_x > [$core xMin] && $out_x < [$core xMax] && $out_y > [$core yMin] && $out_y < [$core yMax]
        && [inside_macro $out_x $out_y $macros 0] eq ""} {
      lappend targets [list edge $x $y]
    }
  }
}

# Columns down the narrow channels between horizontally adjacent macros
set channel_limit [expr {int($channel_limit_um * $dbu)}]
foreach left $macros {
  set left_box [$left getBBox]
  foreach right $macros {
    set right_box [$right getBBox]
    set gap [expr {[$right_box xMin] - [$left_box xMax]}]
    set y_low [expr {max([$left_box yMin], [$right_box yMin])}]
    set y_high [expr {min([$left_box yMax], [$right_box yMax])}]
    if {$gap <= 0 || $gap >= $channel_limit || $y_high <= $y_low} {
      continue
    }
    set x [expr {([$left_box xMax] + [$right_box xMin]) / 2}]
    for {set y [expr {$y_low + $pitch / 4}]} {$y < $y_high} {incr y [expr {$pitch / 2}]} {
      lappend targets [list channel $x $y]
    }
  }
}

# Place the clusters of the rules
set clusters {}
foreach target $targets {
  lassign $target kind x y
  set index [llength $clusters]
  cover [pack_cluster $index $x $y $base_types 0]
  lappend clusters [list $index $x $y]
  incr kind_count($kind)
}
puts [format "spare cells: %d clusters by rule (%d on the grid, %d at macro edges, %d in channels)" \
  [llength $clusters] $kind_count(grid) $kind_count(edge) $kind_count(channel)]

# Merge the row pieces into rectangles, to tell how near a row any point can get
set rectangles {}
foreach y [lsort -integer [array names pieces]] {
  foreach piece $pieces($y) {
    lassign $piece x0 x1
    set key "$x0,$x1"
    if {[info exists growing($key)] && [lindex $growing($key) 3] == $y} {
      lset growing($key) 3 [expr {$y + $row_height}]
    } else {
      if {[info exists growing($key)]} {
        lappend rectangles $growing($key)
      }
      set growing($key) [list $x0 $y $x1 [expr {$y + $row_height}]]
    }
  }
}
foreach key [array names growing] {
  lappend rectangles $growing($key)
}
proc row_distance {x y} {
  global rectangles
  set best 1e12
  foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    set best [expr {min($best, hypot(max(0, max($x0 - $x, $x - $x1)), max(0, max($y0 - $y, $y - $y1))))}]
  }
  return $best
}

# Add a cluster at the worst point until every point is within reach, or as near as a row
# allows where a macro keeps rows away. Aim within the reach less half the grid's diagonal, so
# that the points between grid points are in reach too.
set goal [expr {($reach_um - 0.36) * $dbu}]
set row_slack [expr {2.0 * $dbu}]
set open_points {}
for {set index 0} {$index < [llength $coverage]} {incr index} {
  if {[lindex $coverage $index] > $goal} {
    lappend open_points $index
  }
}
array set allowed {}
for {set fill 0} {$fill < 400} {incr fill} {
  set worst -1
  set worst_excess 0.0
  set still_open {}
  foreach index $open_points {
    set now [lindex $coverage $index]
    if {$now <= $goal} {
      continue
    }
    if {![info exists allowed($index)]} {
      set px [expr {min($grid_x1, $grid_x0 + ($index % $grid_columns) * $grid_step)}]
      set py [expr {min($grid_y1, $grid_y0 + ($index / $grid_columns) * $grid_step)}]
      set floor [row_distance $px $py]
      set allowed($index) [expr {$floor + $row_slack / 2 < $goal ? $goal : $floor + $row_slack}]
    }
    if {$now <= $allowed($index)} {
      continue
    }
    lappend still_open $index
    if {$now - $allowed($index) > $worst_excess} {
      set worst $index
      set worst_excess [expr {$now - $allowed($index)}]
    }
  }
  set open_points $still_open
  if {$worst < 0} {
    break
  }
  set x [expr {min($grid_x1, $grid_x0 + ($worst % $grid_columns) * $grid_step)}]
  set y [expr {min($grid_y1, $grid_y0 + ($worst / $grid_columns) * $grid_step)}]
  set index [llength $clusters]
  cover [pack_cluster $index $x $y $base_types 0]
  lappend clusters [list $index $x $y]
  incr kind_count(fill)

  # Give up on a point that a cluster aimed at it did not bring within its allowance
  if {[lindex $coverage $worst] > $allowed($worst)} {
    set allowed($worst) [lindex $coverage $worst]
  }
}
if {$worst >= 0} {
  error "spare cells: coverage still open after $fill added clusters"
}
set worst_point 0.0
foreach now $coverage {
  set worst_point [expr {max($worst_point, $now)}]
}
set beyond 0
foreach now $coverage {
  if {$now > $reach_um * $dbu} {
    incr beyond
  }
}
puts [format "spare cells: %d clusters added for coverage; farthest grid point %.1f um from a whole cluster, %d points beyond %.0f um" \
  $kind_count(fill) [expr {$worst_point / $dbu}] $beyond $reach_um]

# Size the clusters to the area share with extra gates
proc master_area {db name dbu} {
  set master [$db findMaster $name]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set cluster_area 0.0
foreach type $base_types {
  set cluster_area [expr {$cluster_area + [master_area $db ${type}_ASAP7_75t_$flavour $dbu]}]
}
set cluster_count [llength $clusters]
set extras {}
set spare_area [expr {$cluster_count * $cluster_area}]
while {$spare_area < $area_share * $cell_area && [llength $extras] < 3 * [llength $extra_types]} {
  set type [lindex $extra_types [expr {[llength $extras] % [llength $extra_types]}]]
  set spare_area [expr {$spare_area + $cluster_count * [master_area $db ${type}_ASAP7_75t_$flavour $dbu]}]
  lappend extras $type
}
if {[llength $extras] > 0} {
  foreach cluster $clusters {
    lassign $cluster index x y
    pack_cluster $index $x $y $extras [llength $base_types]
  }
}
puts [format "spare cells: %d clusters (%d on the grid, %d at macro edges, %d in channels, %d for coverage), %d extra gates each, %.1f um2, %.2f%% of %.0f um2 of cells" \
  $cluster_count $kind_count(grid) $kind_count(edge) $kind_count(channel) $kind_count(fill) [llength $extras] \
  $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
