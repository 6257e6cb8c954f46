# Supply pins, then the grid checks

# Take the M7 shapes out of the supply pins. The M7 straps run to the die edge, where the grid
# builder adds a pin shape at each end, but the block's supply pins are its M8 and M9 lines.
# The pin is built again from its other shapes, since a pin's shapes can't be removed one by one.
set block [ord::get_db_block]
set removed 0
foreach net_name {VDD VSS} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set kept {}
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] eq "M7"} {
          incr removed
        } else {
          lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if {[llength $kept] == [llength [$bpin getBoxes]]} {
        continue
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach shape $kept {
        odb::dbBox_create $bpin {*}$shape
      }
      $bpin setPlacementStatus $status
    }
  }
}
puts "Grid: $removed supply pin shapes on M7 removed"

source [file join [file dirname [info script]] check_grid.tcl]
