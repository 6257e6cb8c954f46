# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid_pitch_um 22.0
set channel_limit_um 28.0
set edge_limit_um 40.0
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

# Move a point that falls on a macro to the nearest free spot beside it
proc clear_of_macros {x y macros margin core} {
  set macro [inside_macro $x $y $macros $margin]
  if {$macro eq ""} {
    return [list $x $y]
  }
  set box [$macro getBBox]
  set candidates [list \
    [list [expr {$x - [$box xMin] + $margin}] [expr {[$box xMin] - $margin}] $y] \
    [list [expr {[$box xMax] - $x + $margin}] [expr {[$box xMax] + $margin}] $y] \
    [list [expr {$y - [$box yMin] + $margin}] $x [expr {[$box yMin] - $margin}]] \
    [list [expr {[$box yMax] - $y + $margin}] $x [expr {[$box yMax] + $margin}]]]
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance new_x new_y
    if {$new_x > [$core xMin] && $new_x < [$core xMax] && $new_y > [$core yMin] && $new_y < [$core yMax]
        && [inside_macro $new_x $new_y $macros $margin] eq ""} {
      return [list $new_x $new_y]
    }
  }
  return {}
}

# Grid points clear of the macros, spread evenly over the core
set points {}
set pitch [expr {int($grid_pitch_um * $dbu)}]
set clearance [expr {int(2.0 * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {[$core yMin] + int(($row + 0.5) * [$core dy] / $rows)}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + int(($column + 0.5) * [$core dx] / $columns)}]
    set point [clear_of_macros $x $y $macros $clearance $core]
    if {$point ne {}} {
      lappend points $point
    }
  }
}
set grid_clusters [llength $points]

# Midpoints of long macro edges, just outside the macro
set edge_limit [expr {int($edge_limit_um * $dbu)}]
set offset [expr {int(1.5 * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  set x_mid [expr {([$box xMin] + [$box xMax]) / 2}]
  set y_mid [expr {([$box yMin] + [$box yMax]) / 2}]
  set candidates {}
  if {[$box dy] > $edge_limit} {
    lappend candidates [list [expr {[$box xMin] - $offset}] $y_mid] [list [expr {[$box xMax] + $offset}] $y_mid]
  }
  if {[$box dx] > $edge_limit} {
    lappend candidates [list $x_mid [expr {[$box yMin] - $offset}]] [list $x_mid [expr {[$box yMax] + $offset}]]
  }
  foreach point $candidates {
    lassign $point x y
    if {$x > [$core xMin] && $x < [$core xMax] && $y > [$core yMin] && $y < [$core yMax] && [inside_macro $x $y $macros 0] eq ""} {
      lappend points $point
    }
  }
}
set edge_clusters [expr {[llength $points] - $grid_clusters}]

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
      lappend points [list $x $y]
    }
  }
}
set channel_clusters [expr {[llength $points] - $grid_clusters - $edge_clusters}]

# Size the clusters to the area share
proc master_area {db name dbu} {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cells: master $name not found"
  }
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set cluster_area 0.0
foreach type [concat $cluster_types TIELOx1] {
  set cluster_area [expr {$cluster_area + [master_area $db ${type}_ASAP7_75t_$flavour $dbu]}]
}
set cluster_count [llength $points]
set extras_per_cluster 0
set spare_area [expr {$cluster_count * $cluster_area}]
while {$spare_area < $area_share * $cell_area && $extras_per_cluster < 3 * [llength $extra_types]} {
  set type [lindex $extra_types [expr {$extras_per_cluster % [llength $extra_types]}]]
  set spare_area [expr {$spare_area + $cluster_count * [master_area $db ${type}_ASAP7_75t_$flavour $dbu]}]
  incr extras_per_cluster
}

# Place each cluster with its tie cell, inputs tied low
set clock_net [$block findNet clk]
set scan_enable [$block findNet scan_en]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set index 0
foreach point $points {
  lassign $point x y
  set types [concat TIELOx1 $cluster_types [lrange [concat $extra_types $extra_types $extra_types] 0 [expr {$extras_per_cluster - 1}]]]
  set tie_net [odb::dbNet_create $block "spare_${index}_tie"]
  set x [expr {$x - int(1.5 * $dbu)}]
  set y [expr {$y - $row_height}]
  set cursor $x
  set row 0
  set position 0
  foreach type $types {
    set master [$db findMaster ${type}_ASAP7_75t_$flavour]
    set inst [odb::dbInst_create $block $master "spare_${index}_${position}_$type"]
    incr position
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
    $inst setLocation $cursor [expr {$y + $row * $row_height}]
    $inst setPlacementStatus PLACED
    if {$type ne "SDFHx1"} {
      $inst setDoNotTouch 1
    }
    set cursor [expr {$cursor + [$master getWidth]}]
    if {$cursor - $x > 3 * $dbu} {
      set cursor $x
      incr row
    }
  }
  incr index
}
puts [format "spare cells: %d clusters (%d on the grid, %d at macro edges, %d in channels), %.1f um2, %.2f%% of %.0f um2 of cells" \
  $cluster_count $grid_clusters $edge_clusters $channel_clusters $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
