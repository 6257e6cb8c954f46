# Macro clock pins on the register tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_lead 50.0
set search_radius 120.0
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set buffer_delay 30.0

# Find the clock port that a tree net starts from, and its inversion, through buffers and
# inverters only
proc tree_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(CKINV|INV)} $master_name]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master_name]} {
      return {}
    }
    set net [[$inst getFirstInput] getNet]
  }
  return {}
}

# List the points where a macro buffer can tap the tree: the pins of the tree's cells on each
# buffered net of a clock port, with their place and arrival
proc tree_nets {block dbu} {
  array set candidates {}
  foreach net [$block getNets] {
    if {![regexp {^clknet_} [$net getName]]} {
      continue
    }
    set root [tree_root $net]
    if {[llength $root] != 2 || [lindex $root 1] % 2} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      lassign [$inst getLocation] x y
      lappend candidates([lindex $root 0]) [list $net [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [get_property $pin arrival_max_rise]]
    }
  }
  return [array get candidates]
}

# Pick the tap point near a place whose arrival, with a fifth of a picosecond a micron for the
# wire, comes closest to the target
proc nearest_in_time {nets x y radius target} {
  set best ""
  set best_cost 1e30
  foreach candidate $nets {
    lassign $candidate net net_x net_y arrival
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$distance > $radius} {
      continue
    }
    set cost [expr {abs($arrival + 0.2 * $distance - $target)}]
    if {$cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  return $best
}

# Drive each macro from a buffer of its own, hung on the tree net whose arrival leaves the
# macro about 50 ps ahead of the registers that drive its inputs. Hung on the tree directly,
# a few macro pins slowed a whole branch by 300 ps.
array set candidates [tree_nets $block $dbu]
array set macro_buffers {}
array set macro_aims {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name port_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]

  # Reuse the buffer of a macro's other clock pin
  if {[info exists macro_buffers($inst_name)]} {
    $iterm connect $macro_buffers($inst_name)
    puts "macro clocks: $inst_name/$pin_name shares the buffer of its other clock pin"
    continue
  }

  set input_pins {}
  foreach data_iterm [$inst getITerms] {
    if {[$data_iterm isInputSignal] && [$data_iterm getNet] ne "NULL"} {
      lappend input_pins [get_pins "$inst_name/[[$data_iterm getMTerm] getName]"]
    }
  }
  set arrivals {}
  foreach start [get_fanin -to $input_pins -startpoints_only] {
    if {[get_property $start is_port]} {
      continue
    }
    set clock_pin [get_pins -quiet "[get_full_name [get_cells -of_objects $start]]/CLK"]
    if {[llength $clock_pin] == 1} {
      lappend arrivals [get_property $clock_pin arrival_max_rise]
    }
  }
  if {[llength $arrivals] == 0} {
    error "macro clocks: no register drives $inst_name"
  }
  set registers [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  lassign [$iterm getAvgXY] found pin_x pin_y
  set pin_x [expr {$pin_x / double($dbu)}]
  set pin_y [expr {$pin_y / double($dbu)}]
  set best [nearest_in_time $candidates($port_name) $pin_x $pin_y $search_radius \
    [expr {$registers - $macro_lead - $buffer_delay}]]
  if {$best eq ""} {
    error "macro clocks: no tree net within $search_radius um of $inst_name/$pin_name"
  }

  # Place the buffer just outside the macro's edge nearest the pin, for the legalizer to
  # move to a row
  set box [$inst getBBox]
  set edges [list \
    [list [expr {$pin_x - [$box xMin] / double($dbu)}] [expr {[$box xMin] / double($dbu) - 2.0}] $pin_y] \
    [list [expr {[$box xMax] / double($dbu) - $pin_x}] [expr {[$box xMax] / double($dbu) + 2.0}] $pin_y] \
    [list [expr {$pin_y - [$box yMin] / double($dbu)}] $pin_x [expr {[$box yMin] / double($dbu) - 2.0}]] \
    [list [expr {[$box yMax] / double($dbu) - $pin_y}] $pin_x [expr {[$box yMax] / double($dbu) + 2.0}]]]
  lassign [lindex [lsort -real -index 0 $edges] 0] gap buffer_x buffer_y
  set index [array size macro_buffers]
  set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$index"]
  set net [odb::dbNet_create $block "macro_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $best 0]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {round($buffer_x * $dbu)}] [expr {round($buffer_y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set macro_buffers($inst_name) $net
  set macro_aims($inst_name) [list $buffer $iterm $registers $pin_x $pin_y $port_name]
  puts [format "macro clocks: %s/%s through %s on %s, registers at %.1f ps, net at %.1f, %.0f um away" \
    $inst_name $pin_name [$buffer getName] [[lindex $best 0] getName] $registers [lindex $best 3] \
    [expr {abs([lindex $best 1] - $pin_x) + abs([lindex $best 2] - $pin_y)}]]
}
global_connect

# Move each buffer to the tree net that makes up the lead still missed, in a few rounds, since
# the buffer's own delay depends on the macro's pin load and the wire to it
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  array unset candidates
  array set candidates [tree_nets $block $dbu]
  set moved 0
  foreach inst_name [lsort [array names macro_aims]] {
    lassign $macro_aims($inst_name) buffer iterm registers pin_x pin_y port_name
    set pin [get_pins "$inst_name/[[$iterm getMTerm] getName]"]
    set error [expr {[get_property $pin arrival_max_rise] - ($registers - $macro_lead)}]
    if {abs($error) < 10.0} {
      continue
    }
    set input [$buffer findITerm A]
    set net_arrival [get_property [get_pins "[$buffer getName]/A"] arrival_max_rise]
    set best [nearest_in_time $candidates($port_name) $pin_x $pin_y $search_radius [expr {$net_arrival - $error}]]
    if {[lindex $best 0] ne [$input getNet]} {
      $input disconnect
      $input connect [lindex $best 0]
      incr moved
    }
    puts [format "macro clocks: round %d, %s off by %+.1f ps, %s on %s at %.1f ps" \
      $round $inst_name $error [$buffer getName] [[lindex $best 0] getName] [lindex $best 3]]
  }
  if {$moved == 0} {
    break
  }
}

# Keep later repairs from removing the buffers
foreach inst_name [array names macro_aims] {
  [lindex $macro_aims($inst_name) 0] setDoNotTouch 1
}
