# Netlists and abstract

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set tech [$block getTech]
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
puts "views: read $::env(VIEWS_DB), design [$block getName]"

# Find the masters without signal pins
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_masters [$master getName]
    }
  }
}
set physical_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical_masters} {
    incr physical_count
  }
}
puts "views: $physical_count of [llength [$block getInsts]] instances are fill, decap or tap cells"

# Write the logical and the physical netlist
write_verilog -remove_cells $physical_masters $views/bodkin_dec.v
write_verilog -include_pwr_gnd $views/bodkin_dec_physical.v

# Write the abstract with every used layer obstructed over the die
set raw $work/bodkin_dec_raw.lef
write_abstract_lef -bloat_occupied_layers $raw

# Build one M7 strip per block track, leaving every third track open
set layer [$tech findLayer M7]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set tracks [[$block findTrackGrid $layer] getGridX]
set half [expr {[$layer getWidth] / 2}]
set strips {}
set reserved 0
for {set index 0} {$index < [llength $tracks]} {incr index} {
  if {$index % 3 == 0} {
    incr reserved
    continue
  }
  set x [lindex $tracks $index]
  lappend strips [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($x - $half) / $dbu}] \
    [expr {double([$die yMin]) / $dbu}] [expr {double($x + $half) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
}
set obstructions 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    incr obstructions
  }
}
if {$obstructions != $reserved} {
  error "views: the database has $obstructions M7 obstructions for $reserved reserved tracks"
}
puts "views: $reserved of [llength $tracks] M7 tracks reserved, [llength $strips] obstructed in the abstract"

# Replace a layer's whole-die obstruction in the abstract
proc replace_obstruction {text layer die_rect shapes} {
  set obstructions [string first "\n  OBS\n" $text]
  set whole "    LAYER $layer ;\n     RECT  $die_rect ;\n"
  set start [string first $whole $text $obstructions]
  if {$obstructions < 0 || $start < 0} {
    error "views: no whole-die $layer obstruction ($die_rect) in the abstract"
  }
  set replacement ""
  if {[llength $shapes]} {
    set replacement "    LAYER $layer ;\n[join $shapes \n]\n"
  }
  return [string replace $text $start [expr {$start + [string length $whole] - 1}] $replacement]
}

# Open the reserved M7 tracks, and leave M8 and M9 to the supply pins, which hold every shape there
set handle [open $raw]
set text [read $handle]
close $handle
set die_rect [join [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  string trimright [string trimright [format %.3f [expr {double($value) / $dbu}]] 0] .
}] " "]
set text [replace_obstruction $text M7 $die_rect $strips]
set text [replace_obstruction $text M8 $die_rect {}]
set text [replace_obstruction $text M9 $die_rect {}]
set header "# Obstructions rewritten by flow/views/write_physical.tcl: on M7 one strip per block track,\n"
append header "# every third track (x = first track + 0.192 k um) left open, and none on M8 and M9\n"
set handle [open $views/bodkin_dec.lef w]
puts -nonewline $handle $header$text
close $handle
puts "views: wrote $views/bodkin_dec.lef"
