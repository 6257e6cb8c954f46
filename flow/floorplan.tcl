# Macro placement, pins and keep-outs

source [file join [file dirname [info script]] floorplan_lib.tcl]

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

lassign [master_size fakeram7_64x256] row_width row_height
lassign [master_size fakeram_256x64] col_width col_height
lassign [master_size fakeram7_256x32] weight_width weight_height
lassign [master_size fakeregfile_64x64] round_width round_height

# Size each channel from the pins that face it, over the vertical tracks per um
# on M3, M5 and the two free tracks in three of M7, plus a keep-out on each side
set tracks_per_um [channel_tracks_per_um]
set row_channel [expr {2 * [signal_pins fakeram7_64x256] / $tracks_per_um + 2 * $halo}]
set col_channel [expr {2 * [signal_pins fakeram_256x64] / $tracks_per_um + 2 * $halo}]
set round_channel [expr {6 * [signal_pins fakeregfile_64x64] / 2 / $tracks_per_um + 2 * $halo}]
set corner_channel [expr {([signal_pins fakeram7_256x32] + [signal_pins fakeram7_64x256]) / $tracks_per_um + 2 * $halo}]
puts [format "Floorplan: channels %.2f um (row form), %.2f um (column form), %.2f um (round buffer), %.2f um (corner)" \
  $row_channel $col_channel $round_channel $corner_channel]

# List the pins of each edge in bus order
set side_pitch 0.288
set south_pitch 0.144
set west_pins [edge_pins west]
set east_pins [edge_pins east]
set south_pins [edge_pins south]
set window_width [expr {[llength $south_pins] * $south_pitch + 2 * $halo}]

# Find the round buffer
set round_buffer [macros_of $block fakeregfile_64x64 u_ingest* 6]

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

# Place the lanes' macros in their bands and the correction macros in the east corners
place_lane_macros $band_x0 $window_x0 $col_x0 $col_x1 $corner_x

# Place the readout pins west and the frame-tracker pins east, centred at mid-height on the
# M4 tracks, since a pin off its track leaves the router only wrong-way or off-grid access
set pin_length 0.24
foreach side {west east} {
  place_side_pins $side [set ${side}_pins] $side_pitch $mid_y $pin_length
}

# Place the register port, clocks, resets and scan in the south window, on the M5 tracks
place_south_pins $south_pins $south_pitch [expr {($window_x0 + $window_x1) / 2}] $pin_length

# Keep the elimination array in a square region on the mid-line east of the lanes, sized for
# its cells at the array density. The region holds the array's registers and the unnamed logic
# that feeds them, traced back to registers, ports and macros, since synthesis keeps
# hierarchical names on registers only.
set array_x [expr {($window_x1 + $corner_x - 2 * $halo) / 2}]
array_region $array_x $mid_y 0.6

# Reserve the M7 tracks of the top level
source [file join [file dirname [info script]] reserve_m7.tcl]
