# Macro placement, pins and keep-outs: the procedures that the floorplans of every level share

# Find the macros of one role by master and hierarchy
proc macros_of {block master pattern count} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "floorplan: expected $count $master under $pattern, found [llength $found]"
  }
  return [lsort -dictionary $found]
}

# Place a macro, which snaps its pins onto the M4 tracks, then step it back inside the core by
# whole tracks
proc place_inside {name x y orient} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set tracks [[$block findTrackGrid [[$block getTech] findLayer M4]] getGridY]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set step 0
  if {[$box yMax] > [$core yMax]} {
    set step [expr {-1 * int(ceil(double([$box yMax] - [$core yMax]) / $pitch))}]
  } elseif {[$box yMin] < [$core yMin]} {
    set step [expr {int(ceil(double([$core yMin] - [$box yMin]) / $pitch))}]
  }
  $inst setPlacementStatus PLACED
  if {$step != 0} {
    lassign [$inst getLocation] location_x location_y
    $inst setLocation $location_x [expr {$location_y + $step * $pitch}]
  }
  $inst setPlacementStatus FIRM
}

# Give a master's width and height in um
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Count a master's signal pins
proc signal_pins {name} {
  set count 0
  foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

# Vertical tracks per um on M3, M5 and the two free tracks in three of M7, by which a channel is
# sized from the pins that face it
proc channel_tracks_per_um {} {
  set tech [[ord::get_db] getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set tracks_per_um 0.0
  foreach layer {M3 M5 M7} share {1.0 1.0 0.6667} {
    set tracks_per_um [expr {$tracks_per_um + $share * $dbu / [[$tech findLayer $layer] getPitch]}]
  }
  return $tracks_per_um
}

# The pins of each edge in bus order: readout west, frame tracker east, and the register port,
# clocks, resets and scan in the south window
proc edge_pins {side} {
  set pins {}
  switch $side {
    west {
      set pins [list rd_valid rd_ready rd_last]
      for {set bit 0} {$bit < 4} {incr bit} { lappend pins "rd_patch\[$bit\]" }
      for {set bit 0} {$bit < 128} {incr bit} { lappend pins "rd_data\[$bit\]" }
    }
    east {
      set pins [list pf_valid pf_ready pf_last pf_flag pf_basis]
      for {set bit 0} {$bit < 4} {incr bit} { lappend pins "pf_patch\[$bit\]" }
      for {set bit 0} {$bit < 64} {incr bit} { lappend pins "pf_data\[$bit\]" }
    }
    south {
      set pins [list reg_clk reg_rst_n reg_req reg_write]
      for {set bit 0} {$bit < 16} {incr bit} { lappend pins "reg_addr\[$bit\]" }
      for {set bit 0} {$bit < 32} {incr bit} { lappend pins "reg_wdata\[$bit\]" }
      lappend pins reg_ack
      for {set bit 0} {$bit < 32} {incr bit} { lappend pins "reg_rdata\[$bit\]" }
      lappend pins clk rst_n scan_en
      for {set bit 0} {$bit < 16} {incr bit} { lappend pins "scan_in\[$bit\]" }
      for {set bit 0} {$bit < 16} {incr bit} { lappend pins "scan_out\[$bit\]" }
    }
  }
  return $pins
}

# Place the pins of the west or east edge on M4, centred on a height, on the M4 tracks, since a
# pin off its track leaves the router only wrong-way or off-grid access
proc place_side_pins {side names pitch centre_y pin_length} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tracks [[$block findTrackGrid [[$block getTech] findLayer M4]] getGridY]
  set origin [expr {[lindex $tracks 0] / double($dbu)}]
  set track_pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]
  set die_x1 [expr {[[$block getDieArea] xMax] / double($dbu)}]
  set y [expr {$centre_y - ([llength $names] - 1) * $pitch / 2}]
  set y [expr {$origin + round(($y - $origin) / $track_pitch) * $track_pitch}]
  set x [expr {$side eq "west" ? $pin_length / 2 : $die_x1 - $pin_length / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size [list $pin_length 0.024]
    set y [expr {$y + $pitch}]
  }
}

# Place pins along the south edge on M5, centred on a point, on the M5 tracks
proc place_south_pins {names pitch centre_x pin_length} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tracks [[$block findTrackGrid [[$block getTech] findLayer M5]] getGridX]
  set origin [expr {[lindex $tracks 0] / double($dbu)}]
  set track_pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]
  set x [expr {$centre_x - ([llength $names] - 1) * $pitch / 2}]
  set x [expr {$origin + round(($x - $origin) / $track_pitch) * $track_pitch}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x [expr {$pin_length / 2}]] -pin_size [list 0.024 $pin_length]
    set x [expr {$x + $pitch}]
  }
}

# Keep the elimination array in a square region centred on a point, sized for its cells at a
# density. The region holds the array's registers and the unnamed logic that feeds them, traced
# back to registers, ports and macros, since synthesis keeps hierarchical names on registers only.
# Gives the region's box in um.
proc array_region {centre_x centre_y density} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set queue {}
  foreach inst [$block getInsts] {
    if {[string match u_elim.* [$inst getName]]} {
      lappend queue $inst
      set member([$inst getName]) 1
    }
  }
  set array_registers [llength $queue]
  set array_cells {}
  while {[llength $queue] > 0} {
    set inst [lindex $queue end]
    set queue [lreplace $queue end end]
    lappend array_cells $inst
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        set source [$driver getInst]
        if {![$driver isOutputSignal] || [info exists member([$source getName])]} {
          continue
        }
        set master [$source getMaster]
        if {[$master getType] eq "BLOCK" || [$master isSequential] || [string match u_* [$source getName]]} {
          continue
        }
        set member([$source getName]) 1
        lappend queue $source
      }
    }
  }
  set array_area 0.0
  foreach inst $array_cells {
    set master [$inst getMaster]
    set array_area [expr {$array_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set array_half [expr {sqrt($array_area / $density) / 2}]
  set region [odb::dbRegion_create $block array]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round(($centre_x - $array_half) * $dbu)}] [expr {round(($centre_y - $array_half) * $dbu)}] \
    [expr {round(($centre_x + $array_half) * $dbu)}] [expr {round(($centre_y + $array_half) * $dbu)}]
  foreach inst $array_cells {
    $region addInst $inst
  }
  puts [format "Floorplan: array region x %.2f to %.2f um, y %.2f to %.2f um, %d registers and %d other cells, %.0f um2" \
    [expr {$centre_x - $array_half}] [expr {$centre_x + $array_half}] [expr {$centre_y - $array_half}] \
    [expr {$centre_y + $array_half}] $array_registers [expr {[llength $array_cells] - $array_registers}] $array_area]
  return [list [expr {$centre_x - $array_half}] [expr {$centre_y - $array_half}] \
    [expr {$centre_x + $array_half}] [expr {$centre_y + $array_half}]]
}

# Place each lane's row-form pair, column-form pair and weight macro in its band, the X lane along
# the north edge and the Z lane at the same x along the south edge, with the pins of a pair facing
# their shared channel, then the correction macros in the east corners, pins facing assembly
proc place_lane_macros {band_x0 window_x0 col_x0 col_x1 corner_x} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_y0 [expr {[$core yMin] / double($dbu)}]
  set core_y1 [expr {[$core yMax] / double($dbu)}]
  lassign [master_size fakeram7_64x256] row_width row_height
  lassign [master_size fakeram_256x64] col_width col_height
  lassign [master_size fakeram7_256x32] weight_width weight_height
  set corrections [macros_of $block fakeram7_64x256 u_assemble* 2]
  foreach lane {x z} {
    set rows [macros_of $block fakeram7_64x256 u_lane_$lane* 2]
    set cols [macros_of $block fakeram_256x64 u_lane_$lane* 2]
    set weight [macros_of $block fakeram7_256x32 u_lane_$lane* 1]
    if {$lane eq "x"} {
      set row_y [expr {$core_y1 - $row_height}]
      set col_y [expr {$core_y1 - $col_height}]
      set weight_y [expr {$core_y1 - $weight_height}]
    } else {
      set row_y $core_y0
      set col_y $core_y0
      set weight_y $core_y0
    }
    lassign $rows first second
    place_inside $first $band_x0 $row_y MY
    place_inside $second [expr {$window_x0 - $row_width}] $row_y R0
    lassign $cols first second
    place_inside $first $col_x0 $col_y MY
    place_inside $second [expr {$col_x1 - $col_width}] $col_y R0
    place_inside [lindex $weight 0] $col_x1 $weight_y MY
  }
  lassign $corrections north south
  place_inside $north $corner_x [expr {$core_y1 - $row_height}] R0
  place_inside $south $corner_x $core_y0 R0
}
