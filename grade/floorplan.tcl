# Macro placement, pins and keep-outs of the 1 GHz speed grade

# Place the macros and pins and make the array region as in the A stepping
source [file join [file dirname [info script]] .. flow floorplan.tcl]

# Keep the output stage against the east pins
# The pf_ready paths into the output stage have the smallest share of the grade's period
# (410 ps), so its registers, its clock gate and the logic between pf_ready and them are held
# in a region between the two correction macros, a few microns in from the east edge. The
# region spans the frame-tracker pins in y with room above and below for the registers.
set output_inputs [list [[$block findBTerm pf_ready] getNet]]
set output_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^u_assemble\.(out_|u_output_gate)} [$inst getName]]} {
    lappend output_cells $inst
    set output_member([$inst getName]) 1
  }
}
set output_registers [llength $output_cells]
set queue $output_inputs
while {[llength $queue] > 0} {
  set net [lindex $queue end]
  set queue [lreplace $queue end end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [info exists output_member([$inst getName])]} {
      continue
    }
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [$master isSequential] || [string match u_* [$inst getName]]} {
      continue
    }
    set output_member([$inst getName]) 1
    lappend output_cells $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
set output_area 0.0
foreach inst $output_cells {
  set master [$inst getMaster]
  set output_area [expr {$output_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set output_density 0.45
set output_width 16.0
set output_height [expr {$output_area / $output_density / $output_width}]
set output_x1 [expr {$core_x1 - 1.0}]
set output_x0 [expr {$output_x1 - $output_width}]
set output_y0 [expr {$mid_y - $output_height / 2}]
set output_y1 [expr {$mid_y + $output_height / 2}]
set output_region [odb::dbRegion_create $block output]
$output_region setRegionType INCLUSIVE
odb::dbBox_create $output_region [expr {round($output_x0 * $dbu)}] [expr {round($output_y0 * $dbu)}] \
  [expr {round($output_x1 * $dbu)}] [expr {round($output_y1 * $dbu)}]
foreach inst $output_cells {
  $output_region addInst $inst
}
puts [format "Floorplan: output region x %.2f to %.2f um, y %.2f to %.2f um, %d registers and %d other cells, %.0f um2" \
  $output_x0 $output_x1 $output_y0 $output_y1 $output_registers [expr {[llength $output_cells] - $output_registers}] \
  $output_area]
