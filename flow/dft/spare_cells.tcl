# Spare cell clusters

# Share the state of the procs below through global variables, because the flow sources this
# file from inside a proc
global db block dbu flavour pieces taken row_orient row_y0 row_height row_slots site_width array_region \
  region_box grid_x0 grid_y0 grid_x1 grid_y1 grid_columns grid_rows grid_step rectangles coverage

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reach_um 20.0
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

proc master_area {name} {
  global db dbu
  set master [$db findMaster $name]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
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
proc release {x0 y x1} {
  global taken
  set index [lsearch -exact $taken($y) [list $x0 $x1]]
  set taken($y) [lreplace $taken($y) $index $index]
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

# Take sites for one cluster's cells, widest first, each on the free site nearest the target.
# The cells are made only once the clusters are settled, so a pruned cluster just gives its
# sites back.
proc pack {tx ty types} {
  global db flavour
  set sized {}
  set position 0
  foreach type $types {
    set master [$db findMaster ${type}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      error "spare cells: master ${type}_ASAP7_75t_$flavour not found"
    }
    lappend sized [list [$master getWidth] $position $type $master]
    incr position
  }
  set cells {}
  foreach entry [lsort -integer -decreasing -index 0 $sized] {
    lassign $entry width position type master
    set spot [nearest_spot $width $tx $ty]
    if {$spot eq {}} {
      error "spare cells: no free site near ($tx, $ty)"
    }
    lassign $spot x y
    take $x $y [expr {$x + $width}] [expr {$y + 1}]
    lappend cells [list $type $master $x $y $width [$master getHeight] $position]
  }
  return $cells
}

proc unpack {cells} {
  foreach cell $cells {
    lassign $cell type master x y width
    release $x $y [expr {$x + $width}]
  }
}

# Centres of the cells that count for coverage, all but the tie cell
proc centres {cells} {
  set result {}
  foreach cell $cells {
    lassign $cell type master x y width height
    if {$type ne "TIELOx1"} {
      lappend result [list [expr {$x + $width / 2.0}] [expr {$y + $height / 2.0}]]
    }
  }
  return $result
}

# Points of the 0.5 um coverage grid within a radius of a cluster's cells, with the distance to
# the cluster's farthest cell; mixing types from several clusters only brings a point closer
set grid_step [expr {$dbu / 2}]
set grid_x0 [$core xMin]
set grid_y0 [$core yMin]
set grid_x1 [$core xMax]
set grid_y1 [$core yMax]
set grid_columns [expr {int(ceil(double([$core dx]) / $grid_step)) + 1}]
set grid_rows [expr {int(ceil(double([$core dy]) / $grid_step)) + 1}]
proc reached {centres radius} {
  global grid_x0 grid_y0 grid_x1 grid_y1 grid_columns grid_rows grid_step
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  set sum_x 0.0
  set sum_y 0.0
  foreach centre $centres {
    lassign $centre x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set mean_x [expr {$sum_x / [llength $centres]}]
  set mean_y [expr {$sum_y / [llength $centres]}]
  set column0 [expr {max(0, int(ceil(($x1 - $radius - $grid_x0) / $grid_step)))}]
  set column1 [expr {min($grid_columns - 1, int(floor(($x0 + $radius - $grid_x0) / $grid_step)))}]
  set row0 [expr {max(0, int(ceil(($y1 - $radius - $grid_y0) / $grid_step)))}]
  set row1 [expr {min($grid_rows - 1, int(floor(($y0 + $radius - $grid_y0) / $grid_step)))}]
  set result {}
  for {set row $row0} {$row <= $row1} {incr row} {
    set py [expr {min($grid_y1, $grid_y0 + $row * $grid_step)}]
    for {set column $column0} {$column <= $column1} {incr column} {
      set px [expr {min($grid_x1, $grid_x0 + $column * $grid_step)}]
      # The distance to the mean is a lower bound, by convexity
      if {hypot($px - $mean_x, $py - $mean_y) > $radius} {
        continue
      }
      set farthest 0.0
      foreach centre $centres {
        lassign $centre x y
        set farthest [expr {max($farthest, hypot($px - $x, $py - $y))}]
      }
      if {$farthest <= $radius} {
        lappend result [expr {$row * $grid_columns + $column}] $farthest
      }
    }
  }
  return $result
}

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

set base_types [concat TIELOx1 $cluster_types]

# The 26 um square grid of the earlier runs reached 26 / sqrt(2) = 18.38 um, and the 1.62 um
# left to the reach took up legalization and the cluster's own spread. The staggered grid keeps
# that covering radius.
set site_radius_um [expr {26.0 / sqrt(2.0)}]

# Place the staggered grid. Ideally sites stand sqrt(3) r apart along a row and rows 1.5 r apart,
# with the outer rows r / 2 inside the core, so that no point is farther than r from a site, the
# core edges included. The rows are then spread evenly over the core, keeping the outer rows a
# third of the row pitch inside, and the sites along the rows to match. Every other row is
# shifted by half a spacing and holds a site on either core edge.
set radius [expr {$site_radius_um * $dbu}]
set row_count [expr {int(ceil(([$core dy] - $radius) / (1.5 * $radius))) + 1}]
set row_pitch [expr {double([$core dy]) / ($row_count - 1 + 2.0 / 3.0)}]
set half_spacing [expr {min(sqrt(2.0 * $row_pitch * $radius - $row_pitch ** 2), sqrt($radius ** 2 - ($row_pitch / 3.0) ** 2))}]
set site_count [expr {int(ceil([$core dx] / (2.0 * $half_spacing)))}]
set site_spacing [expr {double([$core dx]) / $site_count}]
set clearance [expr {int(2.0 * $dbu)}]
set clusters {}
array set kind_count {grid 0 moved 0 coverage 0}
for {set row 0} {$row < $row_count} {incr row} {
  set y [expr {[$core yMin] + int(($row + 1.0 / 3.0) * $row_pitch)}]
  set shifted [expr {$row % 2}]
  for {set site 0} {$site < $site_count + $shifted} {incr site} {
    set x [expr {[$core xMin] + int(($site + ($shifted ? 0.0 : 0.5)) * $site_spacing)}]
    set kind [expr {[inside_macro $x $y $macros $clearance] eq "" ? "grid" : "moved"}]
    lappend clusters [list $kind $x $y [pack $x $y $base_types]]
    incr kind_count($kind)
  }
}
puts [format "spare cells: staggered grid of %d rows %.2f um apart, sites %.2f um apart; %d sites, %d of them moved off a macro" \
  $row_count [expr {$row_pitch / $dbu}] [expr {$site_spacing / $dbu}] [llength $clusters] $kind_count(moved)]

# Track, for every coverage point, the distance to the farthest cell of its nearest cluster
set coverage [lrepeat [expr {$grid_columns * $grid_rows}] 1e12]
proc cover {centres} {
  global coverage dbu
  foreach {index farthest} [reached $centres [expr {50 * $dbu}]] {
    if {$farthest < [lindex $coverage $index]} {
      lset coverage $index $farthest
    }
  }
}
foreach cluster $clusters {
  cover [centres [lindex $cluster 3]]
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

  # Aim at the middle of the open points within half the reach, which wastes less of the
  # cluster on covered core than the worst point itself, unless that leaves the worst point out
  set sum_x 0.0
  set sum_y 0.0
  set near 0
  foreach index $open_points {
    set px [expr {min($grid_x1, $grid_x0 + ($index % $grid_columns) * $grid_step)}]
    set py [expr {min($grid_y1, $grid_y0 + ($index / $grid_columns) * $grid_step)}]
    if {hypot($px - $x, $py - $y) <= $goal / 2} {
      set sum_x [expr {$sum_x + $px}]
      set sum_y [expr {$sum_y + $py}]
      incr near
    }
  }
  set cells [pack [expr {int($sum_x / $near)}] [expr {int($sum_y / $near)}] $base_types]
  set farthest 0.0
  foreach centre [centres $cells] {
    lassign $centre cx cy
    set farthest [expr {max($farthest, hypot($cx - $x, $cy - $y))}]
  }
  if {$farthest > $allowed($worst)} {
    unpack $cells
    set cells [pack $x $y $base_types]
  }
  cover [centres $cells]
  lappend clusters [list coverage $x $y $cells]
  incr kind_count(coverage)

  # Give up on a point that a cluster aimed at it did not bring within its allowance
  if {[lindex $coverage $worst] > $allowed($worst)} {
    set allowed($worst) [lindex $coverage $worst]
  }
}
if {$worst >= 0} {
  error "spare cells: coverage still open after $fill added clusters"
}
puts [format "spare cells: %d clusters added for coverage" $kind_count(coverage)]

# Count the clusters that hold each point within its allowance
set limit $goal
foreach index [array names allowed] {
  set limit [expr {max($limit, $allowed($index))}]
}
set holders [lrepeat [llength $coverage] 0]
set held {}
foreach cluster $clusters {
  set points {}
  foreach {index farthest} [reached [centres [lindex $cluster 3]] $limit] {
    if {$farthest <= ([info exists allowed($index)] ? $allowed($index) : $goal)} {
      lappend points $index $farthest
      lset holders $index [expr {[lindex $holders $index] + 1}]
    }
  }
  lappend held $points
}

# Drop every cluster whose points all have another holder, those holding fewest points first
set order {}
for {set number 0} {$number < [llength $clusters]} {incr number} {
  lappend order [list $number [llength [lindex $held $number]]]
}
set pruned {}
array set pruned_count {grid 0 moved 0 coverage 0}
foreach entry [lsort -integer -index 1 $order] {
  set number [lindex $entry 0]
  set needed 0
  foreach {index farthest} [lindex $held $number] {
    if {[lindex $holders $index] < 2} {
      set needed 1
      break
    }
  }
  if {$needed} {
    continue
  }
  foreach {index farthest} [lindex $held $number] {
    lset holders $index [expr {[lindex $holders $index] - 1}]
  }
  lappend pruned $number
  incr pruned_count([lindex $clusters $number 0])
  unpack [lindex $clusters $number 3]
}
set kept {}
set coverage [lrepeat [llength $coverage] 1e12]
for {set number 0} {$number < [llength $clusters]} {incr number} {
  if {$number in $pruned} {
    continue
  }
  lappend kept [lindex $clusters $number]
  foreach {index farthest} [lindex $held $number] {
    if {$farthest < [lindex $coverage $index]} {
      lset coverage $index $farthest
    }
  }
}
set clusters $kept
set worst_point 0.0
set beyond 0
foreach now $coverage {
  set worst_point [expr {max($worst_point, $now)}]
  if {$now > $reach_um * $dbu} {
    incr beyond
  }
}
if {$worst_point > $limit} {
  error "spare cells: pruning left a point [expr {$worst_point / $dbu}] um from every cluster"
}
puts [format "spare cells: %d clusters pruned (%d grid, %d moved, %d coverage); farthest grid point %.1f um from a whole cluster, %d points beyond %.0f um" \
  [llength $pruned] $pruned_count(grid) $pruned_count(moved) $pruned_count(coverage) \
  [expr {$worst_point / $dbu}] $beyond $reach_um]

# Extra gates go where the B stepping's changes land: at the hook nets of the stop term, at the
# fallback flag and at the STATUS register, whose new bit joins the flops of bits 0 and 1
set hook_sites {
  {elimination {u_elim.step_enable u_elim.unpivoted_syndrome_zero} {}}
  {fallback {u_assemble.fallback_used} {}}
  {status {} {u_regs.frame_err* u_regs.refused*}}
}
set hook_group_sets 4

# Find where each change lands, as the cell on its hook nets and registers nearest the others
set hook_centres {}
foreach hook $hook_sites {
  lassign $hook site nets patterns
  array unset located
  set found {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts "spare cells: hook net $name is not in the design"
      continue
    }
    lappend found $name
    foreach iterm [$net getITerms] {
      set located([[$iterm getInst] getName]) [[$iterm getInst] getLocation]
    }
  }
  foreach pattern $patterns {
    set matches 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        set located([$inst getName]) [$inst getLocation]
        incr matches
      }
    }
    if {$matches == 0} {
      puts "spare cells: no instance matches $pattern"
    } else {
      lappend found $pattern
    }
  }
  set points {}
  foreach name [lsort [array names located]] {
    lappend points $located($name)
  }
  if {[llength $points] == 0} {
    error "spare cells: nothing found for the $site change"
  }
  set centre {}
  set best 1e12
  foreach point $points {
    lassign $point x y
    set total 0.0
    foreach other $points {
      lassign $other ox oy
      set total [expr {$total + hypot($x - $ox, $y - $oy)}]
    }
    if {$total < $best} {
      set best $total
      set centre $point
    }
  }
  lappend hook_centres [concat $site $centre [llength $points] [list $found]]
}

# Size for 2% of the routed cell area. The routed run a7 held 8,972 um2 of cells besides spares,
# taps and fill against 8,422 um2 here, after global placement, because the clock tree, repair
# and hold buffers come later. A level whose layout grows otherwise sets its own growth.
set routed_share 0.02
set routed_growth 1.065
if {[info exists ::env(SPARE_ROUTED_GROWTH)]} {
  set routed_growth $::env(SPARE_ROUTED_GROWTH)
}

# Bring the spare area to the share with groups of extra gates, each with a tie cell, spread on
# a spiral about 5 um apart around each change's centre
set cluster_area 0.0
foreach type $base_types {
  set cluster_area [expr {$cluster_area + [master_area ${type}_ASAP7_75t_$flavour]}]
}
set set_area 0.0
foreach type $extra_types {
  set set_area [expr {$set_area + [master_area ${type}_ASAP7_75t_$flavour]}]
}
set tie_area [master_area TIELOx1_ASAP7_75t_$flavour]
set target_area [expr {$routed_share * $routed_growth * $cell_area}]
set spare_area [expr {[llength $clusters] * $cluster_area}]
set group_area [expr {$tie_area + $hook_group_sets * $set_area}]
set group_count [expr {max(0, int(round(($target_area - $spare_area) / $group_area)))}]
if {$spare_area > $target_area} {
  puts [format "spare cells: the clusters alone take %.1f um2, over the %.1f um2 aimed at" $spare_area $target_area]
}
set group_spacing [expr {5.0 * $dbu}]
set groups {}
for {set group 0} {$group < $group_count} {incr group} {
  set site [expr {$group % [llength $hook_centres]}]
  set turn [expr {$group / [llength $hook_centres]}]
  lassign [lindex $hook_centres $site] name cx cy
  # Turn by the golden angle, so that the groups fill a disc evenly
  set angle [expr {$turn * 2.39996}]
  set x [expr {int($cx + $group_spacing * sqrt($turn) * cos($angle))}]
  set y [expr {int($cy + $group_spacing * sqrt($turn) * sin($angle))}]
  set types TIELOx1
  for {set copy 0} {$copy < $hook_group_sets} {incr copy} {
    set types [concat $types $extra_types]
  }
  lappend groups [list $name $x $y [pack $x $y $types]]
  set spare_area [expr {$spare_area + $group_area}]
}
foreach hook $hook_centres {
  lassign $hook name cx cy count found
  set placed 0
  foreach group $groups {
    if {[lindex $group 0] eq $name} {
      incr placed
    }
  }
  puts [format "spare cells: %s change at (%.1f, %.1f), among %d cells of %s, %d groups of %d extra gates" \
    $name [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] $count [join $found ", "] $placed \
    [expr {$hook_group_sets * [llength $extra_types]}]]
}

# Make the cells, tying every input low but the spare flops' clock and scan enable
set clock_net [$block findNet clk]
set scan_enable [$block findNet scan_en]
set index 0
foreach cluster [concat $clusters $groups] {
  set tie_net [$block findNet "spare_${index}_tie"]
  if {$tie_net eq "NULL"} {
    set tie_net [odb::dbNet_create $block "spare_${index}_tie"]
  }
  foreach cell [lindex $cluster 3] {
    lassign $cell type master x y width height position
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
    if {$region_box ne {}} {
      lassign $region_box rx0 ry0 rx1 ry1
      if {$x >= $rx0 && $x + $width <= $rx1 && $y >= $ry0 && $y + $height <= $ry1} {
        $array_region addInst $inst
      }
    }
  }
  incr index
}
array set kept_count {grid 0 moved 0 coverage 0}
foreach cluster $clusters {
  incr kept_count([lindex $cluster 0])
}
puts [format "spare cells: %d clusters (%d on the grid, %d moved off macros, %d for coverage) and %d extra groups, %.1f um2, %.2f%% of %.0f um2 of cells, %.2f%% of the %.0f um2 expected after routing" \
  [llength $clusters] $kept_count(grid) $kept_count(moved) $kept_count(coverage) [llength $groups] $spare_area \
  [expr {100.0 * $spare_area / $cell_area}] $cell_area [expr {100.0 * $spare_area / ($routed_growth * $cell_area)}] \
  [expr {$routed_growth * $cell_area}]]
