# Macro placement, pins and keep-outs of the compact derivative

set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
source [file join $flow_dir floorplan_lib.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set mid_x [expr {($core_x0 + $core_x1) / 2.0}]
set mid_y [expr {($core_y0 + $core_y1) / 2.0}]
set halo $::env(MACRO_ROWS_HALO_X)
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set m4_pitch [expr {([lindex $m4_tracks 1] - [lindex $m4_tracks 0]) / double($dbu)}]

lassign [master_size fakeram7_64x256] row_width row_height
lassign [master_size fakeram_256x64] col_width col_height
lassign [master_size fakeram7_256x32] weight_width weight_height
lassign [master_size fakeregfile_64x64] round_width round_height

# Size each channel from the pins that face it, as in the A stepping. The round buffer's shared
# channel faces two of its three stacks of two.
set tracks_per_um [channel_tracks_per_um]
set row_channel [expr {2 * [signal_pins fakeram7_64x256] / $tracks_per_um + 2 * $halo}]
set col_channel [expr {2 * [signal_pins fakeram_256x64] / $tracks_per_um + 2 * $halo}]
set round_channel [expr {4 * [signal_pins fakeregfile_64x64] / 2 / $tracks_per_um + 2 * $halo}]
set corner_channel [expr {([signal_pins fakeram7_256x32] + [signal_pins fakeram7_64x256]) / $tracks_per_um + 2 * $halo}]
puts [format "Floorplan: channels %.2f um (row form), %.2f um (column form), %.2f um (round buffer), %.2f um (corner)" \
  $row_channel $col_channel $round_channel $corner_channel]

# Sum the band of the macro rows, west to east: the ingest strip, the row-form pair, the south pin
# window, the column-form pair with the weight macro, the corner channel, the correction macro and
# the east strip, which keeps the correction macros' far corners within the spare cells' reach.
# The round buffer stands between the macro rows, under the row-form pair.
set south_pins [edge_pins south]
set south_pitch 0.144
set window_width [expr {[llength $south_pins] * $south_pitch + 2 * $halo}]
set ingest_width [expr {14.0 + $halo}]
set row_pair [expr {2 * $row_width + $row_channel}]
set col_group [expr {2 * $col_width + $col_channel + $weight_width}]
set east_strip [expr {$halo + 3.4}]
set band [expr {$ingest_width + $row_pair + $window_width + $col_group + $corner_channel + $row_width + $east_strip}]
set core_width [expr {$core_x1 - $core_x0}]
puts [format "Floorplan: the band needs %.2f um of the core's %.2f um: ingest %.2f, row-form pair %.2f, pin window %.2f, column-form group %.2f, corner channel %.2f, correction macro %.2f, east strip %.2f" \
  $band $core_width $ingest_width $row_pair $window_width $col_group $corner_channel $row_width $east_strip]
if {$band > $core_width} {
  error [format "floorplan: the band needs %.2f um more core width" [expr {$band - $core_width}]]
}

# Check that the round buffer's stacks of two fit between the macro rows, and under the row-form pair
set round_step [expr {ceil($round_height / $m4_pitch) * $m4_pitch + $m4_pitch}]
set round_width_all [expr {3 * $round_width + 2 * $halo + $round_channel}]
set between [expr {$core_y1 - $core_y0 - 2 * $row_height}]
if {$round_step + $round_height + 2 * $halo > $between} {
  error [format "floorplan: the round buffer's stacks need %.2f um between the macro rows, which leave %.2f um" \
    [expr {$round_step + $round_height + 2 * $halo}] $between]
}

# Find the round buffer
set round_buffer [macros_of $block fakeregfile_64x64 u_ingest* 6]

# Stand the round buffer between the macro rows beside ingest, in three stacks of two at
# mid-height: the west stack back to back with the middle one, its pins facing ingest, and the
# middle and east stacks facing a shared channel. Stacked macros keep at least one M4 track apart.
set round_x0 [expr {$core_x0 + $ingest_width}]
set round_x1 [expr {$round_x0 + $round_width_all}]
set round_y0 [expr {$mid_y - $round_step / 2 - $round_height / 2}]
set stack_x [list $round_x0 [expr {$round_x0 + $round_width + 2 * $halo}] [expr {$round_x1 - $round_width}]]
set stack_orient {R0 MY R0}
foreach name $round_buffer index {0 1 2 3 4 5} {
  set stack [expr {$index / 2}]
  set y [expr {$round_y0 + ($index % 2) * $round_step}]
  place_inside $name [lindex $stack_x $stack] $y [lindex $stack_orient $stack]
}

# Keep the correction macros off the east edge by the east strip
set corner_x [expr {$core_x1 - $row_width - $east_strip}]

# Lay out the lane bands from west to east, row-form pair, pin window, column-form pair and
# weights, with the window centred where ingest and the corner channel leave room
set band_min [expr {$core_x0 + $ingest_width}]
set band_max [expr {$corner_x - $corner_channel - $col_group - $window_width - $row_pair}]
set band_x0 [expr {min($band_max, max($band_min, $mid_x - $window_width / 2 - $row_pair))}]
set window_x0 [expr {$band_x0 + $row_pair}]
set window_x1 [expr {$window_x0 + $window_width}]
set col_x0 $window_x1
set col_x1 [expr {$col_x0 + 2 * $col_width + $col_channel}]
set band_x1 [expr {$col_x1 + $weight_width}]
puts [format "Floorplan: round buffer %.2f to %.2f um between the macro rows (%.2f um apart), lane bands from %.2f to %.2f um, pin window %.2f to %.2f um" \
  $round_x0 $round_x1 $between $band_x0 $band_x1 $window_x0 $window_x1]
puts [format "Floorplan: corner channel %.2f um, correction macros from %.2f um, %.2f um from the east core edge" \
  [expr {$corner_x - $band_x1}] $corner_x $east_strip]

# Place the lanes' macros in their bands and the correction macros in the east corners
place_lane_macros $band_x0 $window_x0 $col_x0 $col_x1 $corner_x

# Place the readout pins west and the frame-tracker pins east at mid-height, and the register
# port, clocks, resets and scan in the south window
set pin_length 0.24
foreach side {west east} {
  place_side_pins $side [edge_pins $side] 0.288 $mid_y $pin_length
}
place_south_pins $south_pins $south_pitch [expr {($window_x0 + $window_x1) / 2}] $pin_length

# Keep the elimination array on the mid-line east of the lanes, as in the A stepping
set array_x [expr {($window_x1 + $corner_x - 2 * $halo) / 2}]
lassign [array_region $array_x $mid_y 0.6] array_x0 array_y0 array_x1 array_y1
if {$array_y0 < $core_y0 + $row_height + $halo || $array_y1 > $core_y1 - $row_height - $halo} {
  error "floorplan: the array region does not fit between the macro rows"
}

# Reserve the M7 tracks of the top level
source [file join $flow_dir reserve_m7.tcl]
