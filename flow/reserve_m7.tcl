# Reserved M7 tracks

set block [ord::get_db_block]
set layer [[$block getTech] findLayer M7]
set die [$block getDieArea]
set tracks [[$block findTrackGrid $layer] getGridX]

# Obstruct one track in every three, from the die's first, over the die's height. The strip
# is three quarters of a wire wide, so a wire on the track still overlaps it and wires on the
# tracks beside it keep more than the minimum spacing, which the grid builder will not meet
# exactly.
set half_width [expr {3 * [$layer getWidth] / 8}]
set reserved 0
for {set index 0} {$index < [llength $tracks]} {incr index 3} {
  set x [lindex $tracks $index]
  odb::dbObstruction_create $block $layer [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
  incr reserved
}
puts "Floorplan: $reserved of [llength $tracks] M7 tracks reserved for the top level"
