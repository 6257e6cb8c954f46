# Block outline from the netlist

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
# Read the synthesized netlist
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set utilization [expr {$::env(FLOOR_UTILIZATION) / 100.0}]
set aspect $::env(FLOOR_ASPECT)

# Sum the cells, counting each plain flop at the area of its scan twin
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
    continue
  }
  if {[regexp {^DFF([HL])QN?x([0-9]+)_ASAP7_75t_(L|R|SL)$} [$master getName] -> edge drive flavour]} {
    set twin [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${flavour}"]
    if {$twin eq "NULL"} {
      error "outline: no scan twin for [$master getName]"
    }
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    incr plain_flops
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
}
if {$macros != 18} {
  error "outline: expected 18 macros in the netlist, found $macros"
}

# Size the core for the utilization and aspect, in whole sites and rows
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {round(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]

# Leave a margin of whole sites and rows for the pins
set margin_x [expr {40 * $site_width}]
set margin_y [expr {8 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set start_utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "Outline: %d cells, %.1f um2 after scan (%d plain flops counted as scan flops)" $cells $cell_area $plain_flops]
puts [format "Outline: %d macros, %.1f um2" $macros $macro_area]
puts [format "Outline: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
  $core_width $core_height $die_width $die_height $start_utilization]

# Write the make include for the flow
set out [open $::env(OUTLINE_FILE) w]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts $out [format "OUTLINE_CELL_AREA = %.3f" $cell_area]
puts $out [format "OUTLINE_MACRO_AREA = %.3f" $macro_area]
puts $out [format "OUTLINE_UTILIZATION = %.3f" $start_utilization]
close $out
