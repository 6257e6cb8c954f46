# Power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

# Connect the supply pins of every cell and macro
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Space the M8 and M9 mesh 5.4 um for each net. With lines every 10.8 um, the M5 runs from the
# M6 lines to the pins of a register file dropped over 2% of the supply.
set mesh_pitch 5.4
set mesh_width 1.6
set mesh_spacing 1.1
set mesh_offset 2.0

# Centre the M6 straps under the M8 lines, so that the stacks from M6 to M8 land.
# Strap offsets count to the centre of the first strap, which is VSS.
set m6_width 0.544
set m6_offset $mesh_offset
set m6_spacing [expr {$mesh_spacing + $mesh_width - $m6_width}]

# Put the M7 straps on the two free tracks after a reserved one, VSS on the first and VDD on the second
# Run them to the die edge. Trimmed to the outer M8 lines, their end vias lacked the M7
# enclosure on two opposite sides (V7.M7.EN.1), since a strap is one wire wide.
set m7 [[$block getTech] findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set m7_width [expr {[$m7 getWidth] / double($dbu)}]
set track_pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]
for {set index 1} {[lindex $tracks $index] / double($dbu) < $core_x0 + 1.0} {incr index 3} {}
set m7_offset [expr {[lindex $tracks $index] / double($dbu) - $core_x0}]
set m7_spacing [expr {$track_pitch - $m7_width}]
set m7_pitch [expr {60 * $track_pitch}]

# Build the core grid, whose M8 and M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $mesh_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Give each macro its own grid, with wide M5 straps 2.16 um apart over its M4 supply pins, so
# that even an 8.36 um macro has four pairs, and M6 straps under the M8 lines. Offsets count
# from the macro's lower left corner, and only pairs that end over the pins are drawn. The
# grid has no halo, so that register files stacked 0.08 um apart keep straps over all pins.
set macro_width 0.408
set macro_pitch 2.16
set macro_offset 0.6
set pair_span [expr {2 * $macro_width + 0.072}]
set macro_index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set width [expr {[$box getDX] / double($dbu)}]
  set pairs [expr {int(($width - 2 * $macro_offset - $pair_span) / $macro_pitch) + 1}]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set mesh_y0 [expr {$core_y0 + $mesh_offset}]
  set first [expr {$mesh_y0 + ceil(($bottom - $mesh_y0) / $mesh_pitch) * $mesh_pitch}]
  set name macro_$macro_index
  incr macro_index
  regsub -all {[][{}()*+?.\\^$|]} [$inst getName] {\\&} pattern
  define_pdn_grid -name $name -macro -instances [list "^$pattern\$"] -voltage_domains CORE
  add_pdn_stripe -grid $name -layer M5 -width $macro_width -spacing 0.072 -pitch $macro_pitch -offset $macro_offset \
    -number_of_straps $pairs
  add_pdn_stripe -grid $name -layer M6 -width $m6_width -spacing $m6_spacing -pitch $mesh_pitch \
    -offset [expr {$first - $bottom}]
  add_pdn_connect -grid $name -layers {M4 M5}
  add_pdn_connect -grid $name -layers {M5 M6}
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch {0.34 0.08}
}
