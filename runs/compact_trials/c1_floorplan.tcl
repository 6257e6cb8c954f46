# Macro placement, pins and keep-outs of the compact derivative
#
# The A stepping's band of macros and channels, west to east, needs more core width than the
# derivative has. The pin window of the register port, clocks, resets and scan leaves the band for
# the south edge below the round buffer, and each lane's weight macro leaves it for the height
# between the macro rows, beside its lane's logic west of the array region. The band is summed
# before anything is placed, and the script stops with the missing width when it does not fit.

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
set mid_y [expr {($core_y0 + $core_y1) / 2.0}]
set halo $::env(MACRO_ROWS_HALO_X)
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set m4_pitch [expr {([lindex $m4_tracks 1] - [lindex $m4_tracks 0]) / double($dbu)}]

lassign [master_size fakeram7_64x256] row_width row_height
lassign [master_size fakeram_256x64] col_width col_height
lassign [master_size fakeram7_256x32] weight_width weight_height
lassign [master_size fakeregfile_64x64] round_width round_height

# Size each channel from the pins that face it, as in the A stepping. The corner channel faces
# the correction macro alone, since the weight macros have left the band.
set tracks_per_um [channel_tracks_per_um]
set row_channel [expr {2 * [signal_pins fakeram7_64x256] / $tracks_per_um + 2 * $halo}]
set col_channel [expr {2 * [signal_pins fakeram_256x64] / $tracks_per_um + 2 * $halo}]
set round_channel [expr {6 * [signal_pins fakeregfile_64x64] / 2 / $tracks_per_um + 2 * $halo}]
set corner_channel [expr {[signal_pins fakeram7_64x256] / $tracks_per_um + 2 * $halo}]
set weight_channel [expr {[signal_pins fakeram7_256x32] / $tracks_per_um + 2 * $halo}]
puts [format "Floorplan: channels %.2f um (row form), %.2f um (column form), %.2f um (round buffer), %.2f um (corner), %.2f um (weight)" \
  $row_channel $col_channel $round_channel $corner_channel $weight_channel]

# Sum the band, west to east: the ingest strip, the round buffer in two stacks of three with its
# channel, the row-form pair, a gap between the row-form pair and the column-form group for their
# keep-outs and a column of spare cells, the column-form pair, the corner channel, the correction
# macro and the east strip, which keeps the correction macros' far corners within the spare
# cells' reach
set ingest_width [expr {14.0 + $halo}]
set round_pair [expr {2 * $round_width + $round_channel}]
set row_pair [expr {2 * $row_width + $row_channel}]
set spare_column 3.0
set pair_gap [expr {2 * $halo + $spare_column}]
set col_pair [expr {2 * $col_width + $col_channel}]
set east_strip [expr {$halo + 3.4}]
set band [expr {$ingest_width + $round_pair + 2 * $halo + $row_pair + $pair_gap + $col_pair + $corner_channel + \
  $row_width + $east_strip}]
set core_width [expr {$core_x1 - $core_x0}]
puts [format "Floorplan: the band needs %.2f um of the core's %.2f um: ingest %.2f, round buffer %.2f, keep-outs %.2f, row-form pair %.2f, gap %.2f, column-form pair %.2f, corner channel %.2f, correction macro %.2f, east strip %.2f" \
  $band $core_width $ingest_width $round_pair [expr {2 * $halo}] $row_pair $pair_gap $col_pair $corner_channel \
  $row_width $east_strip]
if {$band > $core_width} {
  error [format "floorplan: the band needs %.2f um more core width" [expr {$band - $core_width}]]
}

# The height between the macro rows holds the weight macros with their keep-outs
set between [expr {$core_y1 - $core_y0 - 2 * $row_height}]
if {$weight_height + 2 * $halo > $between} {
  error [format "floorplan: the weight macros need %.2f um between the macro rows, which leave %.2f um" \
    [expr {$weight_height + 2 * $halo}] $between]
}

# Give the width to spare half to the gap and half to the corner channel
set slack [expr {$core_width - $band}]
set pair_gap [expr {$pair_gap + $slack / 2}]
set corner_channel [expr {$corner_channel + $slack / 2}]

# Find the macros of each role
set round_buffer [macros_of $block fakeregfile_64x64 u_ingest* 6]
set corrections [macros_of $block fakeram7_64x256 u_assemble* 2]
foreach lane {x z} {
  set rows($lane) [macros_of $block fakeram7_64x256 u_lane_$lane* 2]
  set cols($lane) [macros_of $block fakeram_256x64 u_lane_$lane* 2]
  set weights($lane) [macros_of $block fakeram7_256x32 u_lane_$lane* 1]
}

# Stack the round buffer in two columns of three beside ingest, pins facing a shared channel,
# at mid-height, with at least one M4 track between stacked macros
set round_x0 [expr {$core_x0 + $ingest_width}]
set round_x1 [expr {$round_x0 + $round_pair}]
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

# Lay out the lane bands, the row-form pair, the gap and the column-form pair, from the round
# buffer's keep-out east, and the correction macros against the east strip
set band_x0 [expr {$round_x1 + 2 * $halo}]
set col_x0 [expr {$band_x0 + $row_pair + $pair_gap}]
set col_x1 [expr {$col_x0 + $col_pair}]
set corner_x [expr {$core_x1 - $row_width - $east_strip}]
puts [format "Floorplan: round buffer %.2f to %.2f um, row-form pair %.2f to %.2f um, column-form pair %.2f to %.2f um, corner channel %.2f um, correction macros from %.2f um" \
  $round_x0 $round_x1 $band_x0 [expr {$band_x0 + $row_pair}] $col_x0 $col_x1 [expr {$corner_x - $col_x1}] $corner_x]

# Place the X lane along the north edge and the Z lane at the same x along the south edge
foreach lane {x z} {
  if {$lane eq "x"} {
    set row_y [expr {$core_y1 - $row_height}]
    set col_y [expr {$core_y1 - $col_height}]
  } else {
    set row_y $core_y0
    set col_y $core_y0
  }
  lassign $rows($lane) first second
  place_inside $first $band_x0 $row_y MY
  place_inside $second [expr {$band_x0 + $row_pair - $row_width}] $row_y R0
  lassign $cols($lane) first second
  place_inside $first $col_x0 $col_y MY
  place_inside $second [expr {$col_x1 - $col_width}] $col_y R0
}

# Place the correction macros in the east corners, pins facing assembly
lassign $corrections north south
place_inside $north $corner_x [expr {$core_y1 - $row_height}] R0
place_inside $south $corner_x $core_y0 R0

# The elimination array's region on the mid-line, midway between the column-form pair's west edge
# and the correction macros' keep-out, as in the A stepping
set array_x [expr {($col_x0 + $corner_x - 2 * $halo) / 2}]
lassign [array_region $array_x $mid_y 0.6] array_x0 array_y0 array_x1 array_y1
if {$array_y0 < $core_y0 + $row_height + $halo || $array_y1 > $core_y1 - $row_height - $halo} {
  error "floorplan: the array region does not fit between the macro rows"
}

# Stand the weight macros between the macro rows, back to back west of the array region: the X
# lane's against the north row with its pins facing east, a pin channel short of the region, and
# the Z lane's against the south row with its pins facing west
set weight_x1 [expr {$array_x0 - $weight_channel}]
set weight_x0 [expr {$weight_x1 - 2 * $weight_width - 2 * $halo}]
place_inside [lindex $weights(x) 0] [expr {$weight_x1 - $weight_width}] \
  [expr {$core_y1 - $row_height - $halo - $weight_height}] MY
place_inside [lindex $weights(z) 0] $weight_x0 [expr {$core_y0 + $row_height + $halo}] R0
puts [format "Floorplan: weight macros %.2f to %.2f um between the macro rows (%.2f um apart)" \
  $weight_x0 $weight_x1 $between]

# Place the readout pins west and the frame-tracker pins east at mid-height, and the register
# port, clocks, resets and scan on the south edge, centred below the round buffer
set pin_length 0.24
foreach side {west east} {
  place_side_pins $side [edge_pins $side] 0.288 $mid_y $pin_length
}
set south_pins [edge_pins south]
set window_centre [expr {($round_x0 + $round_x1) / 2}]
place_south_pins $south_pins 0.144 $window_centre $pin_length
puts [format "Floorplan: south pin window %.2f to %.2f um, west of the first south macro at %.2f um" \
  [expr {$window_centre - [llength $south_pins] * 0.144 / 2}] [expr {$window_centre + [llength $south_pins] * 0.144 / 2}] \
  $band_x0]

# Reserve the M7 tracks of the top level
source [file join $flow_dir reserve_m7.tcl]
