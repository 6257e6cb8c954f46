# Macro placement, pins and keep-outs

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set mid_x [expr {($core_x0 + $core_x1) / 2.0}]
set mid_y [expr {($core_y0 + $core_y1) / 2.0}]
set halo $::env(MACRO_ROWS_HALO_X)
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set m4_pitch [expr {([lindex $m4_tracks 1] - [lindex $m4_tracks 0]) / double($dbu)}]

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

lassign [master_size fakeram7_64x256] row_width row_height
lassign [master_size fakeram_256x64] col_width col_height
lassign [master_size fakeram7_256x32] weight_width weight_height
lassign [master_size fakeregfile_64x64] round_width round_height

# Size each channel from the pins that face it, over the vertical tracks per um
# on M3, M5 and the two free tracks in three of M7, plus a keep-out on each side
set tracks_per_um 0.0
foreach layer {M3 M5 M7} share {1.0 1.0 0.6667} {
  set tracks_per_um [expr {$tracks_per_um + $share * $dbu / [[$tech findLayer $layer] getPitch]}]
}
set row_channel [expr {2 * [signal_pins fakeram7_64x256] / $tracks_per_um + 2 * $halo}]
set col_channel [expr {2 * [signal_pins fakeram_256x64] / $tracks_per_um + 2 * $halo}]
set round_channel [expr {6 * [signal_pins fakeregfile_64x64] / 2 / $tracks_per_um + 2 * $halo}]
set corner_channel [expr {([signal_pins fakeram7_256x32] + [signal_pins fakeram7_64x256]) / $tracks_per_um + 2 * $halo}]
puts [format "Floorplan: channels %.2f um (row form), %.2f um (column form), %.2f um (round buffer), %.2f um (corner)" \
  $row_channel $col_channel $round_channel $corner_channel]

# List the pins of each edge in bus order
set side_pitch 0.288
set south_pitch 0.144
set west_pins [list rd_valid rd_ready rd_last]
for {set bit 0} {$bit < 4} {incr bit} { lappend west_pins "rd_patch\[$bit\]" }
for {set bit 0} {$bit < 128} {incr bit} { lappend west_pins "rd_data\[$bit\]" }
set east_pins [list pf_valid pf_ready pf_last pf_flag pf_basis]
for {set bit 0} {$bit < 4} {incr bit} { lappend east_pins "pf_patch\[$bit\]" }
for {set bit 0} {$bit < 64} {incr bit} { lappend east_pins "pf_data\[$bit\]" }
set south_pins [list reg_clk reg_rst_n reg_req reg_write]
for {set bit 0} {$bit < 16} {incr bit} { lappend south_pins "reg_addr\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend south_pins "reg_wdata\[$bit\]" }
lappend south_pins reg_ack
for {set bit 0} {$bit < 32} {incr bit} { lappend south_pins "reg_rdata\[$bit\]" }
lappend south_pins clk rst_n scan_en
for {set bit 0} {$bit < 16} {incr bit} { lappend south_pins "scan_in\[$bit\]" }
for {set bit 0} {$bit < 16} {incr bit} { lappend south_pins "scan_out\[$bit\]" }
set window_width [expr {[llength $south_pins] * $south_pitch + 2 * $halo}]

# Find the macros of each role
set round_buffer [macros_of $block fakeregfile_64x64 u_ingest* 6]
set corrections [macros_of $block fakeram7_64x256 u_assemble* 2]
foreach lane {x z} {
  set rows($lane) [macros_of $block fakeram7_64x256 u_lane_$lane* 2]
  set cols($lane) [macros_of $block fakeram_256x64 u_lane_$lane* 2]
  set weights($lane) [macros_of $block fakeram7_256x32 u_lane_$lane* 1]
}

# Stack the round buffer in two columns of three beside ingest, pins facing a shared channel.
# Ingest keeps a strip west of it just wide enough for rows with taps.
set ingest_width [expr {14.0 + $halo}]
set round_x0 [expr {$core_x0 + $ingest_width}]
set round_x1 [expr {$round_x0 + 2 * $round_width + $round_channel}]
# Leave at least one M4 track between stacked macros. At 0.032 um apart, the M4 shapes at
# their facing edges broke the end-to-end spacing of 0.04 um.
set round_step [expr {ceil($round_height / $m4_pitch) * $m4_pitch + $m4_pitch}]
set round_y0 [expr {$mid_y - 1.5 * $round_step}]
foreach name $round_buffer index {0 1 2 3 4 5} {
  set y [expr {$round_y0 + ($index % 3) * $round_step}]
  if {$index < 3} {
    place_inside $name $round_x0 $y MY
  } else {
    place_inside $name [expr {$round_x1 - $round_width}] $y R0
  }
}

# Keep the correction macros off the east edge by their keep-out and 3.4 um of rows, above the
# 3 um that the tap step keeps. Flush with the edge, their far corners would lie 35 um from any
# row, out of the spare cells' 20 um reach.
set east_strip [expr {$halo + 3.4}]
set corner_x [expr {$core_x1 - $row_width - $east_strip}]

# Lay out the lane bands from west to east, row-form pair, pin window, column-form pair and
# weights, with the window centred where the round buffer and the corner channel leave room
set row_pair [expr {2 * $row_width + $row_channel}]
set col_group [expr {2 * $col_width + $col_channel + $weight_width}]
set band_min [expr {$round_x1 + 2 * $halo}]
set band_max [expr {$corner_x - $corner_channel - $col_group - $window_width - $row_pair}]
set band_x0 [expr {min($band_max, max($band_min, $mid_x - $window_width / 2 - $row_pair))}]
if {$band_x0 < $band_min} {
  error [format "floorplan: the lane bands need %.2f um more core width" [expr {$band_min - $band_x0}]]
}
set window_x0 [expr {$band_x0 + $row_pair}]
set window_x1 [expr {$window_x0 + $window_width}]
set col_x0 $window_x1
set col_x1 [expr {$col_x0 + 2 * $col_width + $col_channel}]
set band_x1 [expr {$col_x1 + $weight_width}]
puts [format "Floorplan: lane bands from %.2f to %.2f um, pin window %.2f to %.2f um (core middle %.2f um)" \
  $band_x0 $band_x1 $window_x0 $window_x1 $mid_x]
puts [format "Floorplan: corner channel %.2f um, correction macros from %.2f um, %.2f um from the east core edge" \
  [expr {$corner_x - $band_x1}] $corner_x $east_strip]

# Place the X lane along the north edge and the Z lane at the same x along the south edge
foreach lane {x z} {
  if {$lane eq "x"} {
    set row_y [expr {$core_y1 - $row_height}]
    set col_y [expr {$core_y1 - $col_height}]
    set weight_y [expr {$core_y1 - $weight_height}]
  } else {
    set row_y $core_y0
    set col_y $core_y0
    set weight_y $core_y0
  }
  lassign $rows($lane) first second
  place_inside $first $band_x0 $row_y MY
  place_inside $second [expr {$window_x0 - $row_width}] $row_y R0
  lassign $cols($lane) first second
  place_inside $first $col_x0 $col_y MY
  place_inside $second [expr {$col_x1 - $col_width}] $col_y R0
  place_inside [lindex $weights($lane) 0] $col_x1 $weight_y MY
}

# Place the correction macros in the east corners, pins facing assembly
lassign $corrections north south
place_inside $north $corner_x [expr {$core_y1 - $row_height}] R0
place_inside $south $corner_x $core_y0 R0

# Place the readout pins west and the frame-tracker pins east, centred at mid-height on the
# M4 tracks, since a pin off its track leaves the router only wrong-way or off-grid access
set pin_length 0.24
set m4_origin [expr {[lindex $m4_tracks 0] / double($dbu)}]
foreach side {west east} {
  set names [set ${side}_pins]
  set y [expr {$mid_y - ([llength $names] - 1) * $side_pitch / 2}]
  set y [expr {$m4_origin + round(($y - $m4_origin) / $m4_pitch) * $m4_pitch}]
  set x [expr {$side eq "west" ? $pin_length / 2 : $die_x1 - $pin_length / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size [list $pin_length 0.024]
    set y [expr {$y + $side_pitch}]
  }
}

# Place the register port, clocks, resets and scan in the south window, on the M5 tracks
set m5_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
set m5_origin [expr {[lindex $m5_tracks 0] / double($dbu)}]
set m5_pitch [expr {([lindex $m5_tracks 1] - [lindex $m5_tracks 0]) / double($dbu)}]
set x [expr {($window_x0 + $window_x1) / 2 - ([llength $south_pins] - 1) * $south_pitch / 2}]
set x [expr {$m5_origin + round(($x - $m5_origin) / $m5_pitch) * $m5_pitch}]
foreach name $south_pins {
  place_pin -pin_name $name -layer M5 -location [list $x [expr {$pin_length / 2}]] -pin_size [list 0.024 $pin_length]
  set x [expr {$x + $south_pitch}]
}

# Keep the elimination array in a square region on the mid-line east of the lanes, sized for
# its cells at the array density. The region holds the array's registers and the unnamed logic
# that feeds them, traced back to registers, ports and macros, since synthesis keeps
# hierarchical names on registers only.
set array_density 0.6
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
set array_half [expr {sqrt($array_area / $array_density) / 2}]
set array_x [expr {($window_x1 + $corner_x - 2 * $halo) / 2}]
set region [odb::dbRegion_create $block array]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round(($array_x - $array_half) * $dbu)}] [expr {round(($mid_y - $array_half) * $dbu)}] \
  [expr {round(($array_x + $array_half) * $dbu)}] [expr {round(($mid_y + $array_half) * $dbu)}]
foreach inst $array_cells {
  $region addInst $inst
}
puts [format "Floorplan: array region x %.2f to %.2f um, y %.2f to %.2f um, %d registers and %d other cells, %.0f um2" \
  [expr {$array_x - $array_half}] [expr {$array_x + $array_half}] [expr {$mid_y - $array_half}] \
  [expr {$mid_y + $array_half}] $array_registers [expr {[llength $array_cells] - $array_registers}] $array_area]

# Reserve the M7 tracks of the top level
source [file join [file dirname [info script]] reserve_m7.tcl]
