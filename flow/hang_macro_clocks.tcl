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
# buffered net of a clock port, with their place and arrival. With every_pin set, the points are
# all pins of those nets, since a short branch to the nearest sink costs less than a long one to
# the driver.
proc tree_nets {block dbu {every_pin 0} {arrival arrival_max_rise}} {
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
      if {!$every_pin && ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      lassign [$inst getLocation] x y
      lappend candidates([lindex $root 0]) [list $net [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [get_property $pin $arrival]]
    }
  }
  return [array get candidates]
}

# Pick the tap point near a place whose arrival, with a fifth of a picosecond a micron for the
# wire unless the caller prices it otherwise, comes closest to the target
proc nearest_in_time {nets x y radius target {wire_delay 0.2}} {
  set best ""
  set best_cost 1e30
  foreach candidate $nets {
    lassign $candidate net net_x net_y arrival
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$distance > $radius} {
      continue
    }
    set cost [expr {abs($arrival + $wire_delay * $distance - $target)}]
    if {$cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  return $best
}

# Mean clock arrival of the registers that drive a macro's data inputs; a clock pin behind its gate
# is still connected, and is left out by its name
proc driving_registers {inst {arrival arrival_max_rise}} {
  set inst_name [$inst getName]
  set input_pins {}
  foreach data_iterm [$inst getITerms] {
    if {[regexp {clk$} [[$data_iterm getMTerm] getName]]} {
      continue
    }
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
      lappend arrivals [get_property $clock_pin $arrival]
    }
  }
  if {[llength $arrivals] == 0} {
    error "macro clocks: no register drives $inst_name"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Place of a pin in microns
proc pin_place {iterm dbu} {
  lassign [$iterm getAvgXY] found pin_x pin_y
  return [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
}

# Point just outside a macro's edge nearest one of its pins
proc beside_pin {inst pin_x pin_y dbu} {
  set box [$inst getBBox]
  set edges [list \
    [list [expr {$pin_x - [$box xMin] / double($dbu)}] [expr {[$box xMin] / double($dbu) - 2.0}] $pin_y] \
    [list [expr {[$box xMax] / double($dbu) - $pin_x}] [expr {[$box xMax] / double($dbu) + 2.0}] $pin_y] \
    [list [expr {$pin_y - [$box yMin] / double($dbu)}] $pin_x [expr {[$box yMin] / double($dbu) - 2.0}]] \
    [list [expr {[$box yMax] / double($dbu) - $pin_y}] $pin_x [expr {[$box yMax] / double($dbu) + 2.0}]]]
  return [lrange [lindex [lsort -real -index 0 $edges] 0] 1 2]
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

  set registers [driving_registers $inst]
  lassign [pin_place $iterm $dbu] pin_x pin_y
  set best [nearest_in_time $candidates($port_name) $pin_x $pin_y $search_radius \
    [expr {$registers - $macro_lead - $buffer_delay}]]
  if {$best eq ""} {
    error "macro clocks: no tree net within $search_radius um of $inst_name/$pin_name"
  }

  # Place the buffer just outside the macro's edge nearest the pin, for the legalizer to
  # move to a row
  lassign [beside_pin $inst $pin_x $pin_y $dbu] buffer_x buffer_y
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
  set macro_aims($inst_name) [list [list $buffer] A $iterm $registers $pin_x $pin_y $port_name 0.2 arrival_max_rise]
  puts [format "macro clocks: %s/%s through %s on %s, registers at %.1f ps, net at %.1f, %.0f um away" \
    $inst_name $pin_name [$buffer getName] [[lindex $best 0] getName] $registers [lindex $best 3] \
    [expr {abs([lindex $best 1] - $pin_x) + abs([lindex $best 2] - $pin_y)}]]
}
# Hang each macro clock gate behind a buffer of its macro's own, placed at the tap, so that the
# tree net sees one buffer pin and the buffer drives the long wire to the gates. The tap is the
# tree net whose early arrival, with the buffer's and the gate's delay, leaves the macro pins about
# 50 ps ahead of the registers that drive the macro at the fast corner, where the macros' 50 ps
# hold time is met. A register file's two gates share the buffer. Each gate is placed beside its
# macro pin and sized for the pin's 25 fF.
#
# Run lp1 hung the gates on the tree directly, aimed at SS, at the tree's buffers with the wire
# priced at a fifth of a picosecond a micron. The register files' gates hung 58 to 113 um from
# their leaf drivers, whose loaded wires took 43 to 65 ps, and four of their twelve clock pins came
# out less than 10 ps ahead. Run lp3 priced the wire at 0.3 ps a micron from any pin of the net
# and met the lead at SS, but the wires, whose delay does not scale with the corner, left the
# correction macros 7 ps behind their registers at FF, with 1,358 hold buffers at macro inputs
# (A 760). Run lp4 aimed at FF and hung the gates on the tree's upper nets, whose long branches
# slowed the flops by 88 ps on average.
set gate_delay 45.0
set tap_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
array set gate_candidates [tree_nets $block $dbu 1 arrival_min_rise]
set gate_max_slew 50.0
set gate_masters {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L \
  ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
array set macro_taps {}
foreach entry $::macro_clock_gates {
  lassign $entry gate_name port_name macro_pins
  set gate [$block findInst $gate_name]
  lassign [lindex $macro_pins 0] inst_name pin_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [pin_place $iterm $dbu] pin_x pin_y

  # Place the gate beside its pin, for the legalizer to move to a row
  lassign [beside_pin $inst $pin_x $pin_y $dbu] gate_x gate_y
  $gate setLocation [expr {round($gate_x * $dbu)}] [expr {round($gate_y * $dbu)}]
  $gate setPlacementStatus PLACED

  # Share the buffer of the macro's other gate
  if {[info exists macro_taps($inst_name)]} {
    [$gate findITerm CLK] connect $macro_taps($inst_name)
    puts "macro clocks: $gate_name shares the tap buffer of the other gate of $inst_name"
    continue
  }

  set registers [driving_registers $inst arrival_min_rise]
  set best [nearest_in_time $gate_candidates($port_name) $pin_x $pin_y $search_radius \
    [expr {$registers - $macro_lead - $gate_delay}]]
  if {$best eq ""} {
    error "macro clocks: no tree net within $search_radius um of $inst_name/$pin_name"
  }
  set index [array size macro_taps]
  set buffer [odb::dbInst_create $block $tap_buffer_master "macro_gate_buffer_$index"]
  set net [odb::dbNet_create $block "macro_gate_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $best 0]
  [$buffer findITerm Y] connect $net
  [$gate findITerm CLK] connect $net
  $buffer setLocation [expr {round([lindex $best 1] * $dbu)}] [expr {round([lindex $best 2] * $dbu)}]
  $buffer setPlacementStatus PLACED
  set macro_taps($inst_name) $net
  set macro_aims($inst_name) [list [list $buffer] A $iterm $registers $pin_x $pin_y $port_name 0.2 \
    arrival_min_rise]
  puts [format "macro clocks: %s/%s through %s and %s on %s, registers at %.1f ps early, net at %.1f, %.0f um away" \
    $inst_name $pin_name [$buffer getName] $gate_name [[lindex $best 0] getName] $registers [lindex $best 3] \
    [expr {abs([lindex $best 1] - $pin_x) + abs([lindex $best 2] - $pin_y)}]]
}

# Size each gate up until the slew at its macro pins is within the bound
if {[llength $::macro_clock_gates] > 0} {
  estimate_parasitics -placement
}
foreach entry $::macro_clock_gates {
  lassign $entry gate_name port_name macro_pins
  set gate [$block findInst $gate_name]
  foreach master_name $gate_masters {
    $gate swapMaster [[ord::get_db] findMaster $master_name]
    set slew 0.0
    foreach macro_pin $macro_pins {
      set slew [expr {max($slew, [get_property [get_pins [join $macro_pin /]] slew_max])}]
    }
    if {$slew <= $gate_max_slew} {
      break
    }
  }
  puts [format "macro clocks: %s is %s, %.1f ps slew at its macro pins" $gate_name $master_name $slew]
  if {$slew > $gate_max_slew} {
    error "macro clocks: no gate gives $gate_name a slew within $gate_max_slew ps"
  }
}
global_connect

# Move each buffer to the tree net that makes up the lead still missed, in a few rounds, since
# the buffer's own delay depends on the macro's pin load and the wire to it
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  array unset candidates
  array set candidates [tree_nets $block $dbu]
  if {[llength $::macro_clock_gates] > 0} {
    array unset gate_candidates
    array set gate_candidates [tree_nets $block $dbu 1 arrival_min_rise]
  }
  set moved 0
  foreach inst_name [lsort [array names macro_aims]] {
    lassign $macro_aims($inst_name) cells input_name iterm registers pin_x pin_y port_name wire_delay arrival
    set pin [get_pins "$inst_name/[[$iterm getMTerm] getName]"]
    set error [expr {[get_property $pin $arrival] - ($registers - $macro_lead)}]
    if {abs($error) < 10.0} {
      continue
    }
    set first [lindex $cells 0]
    set net_arrival [get_property [get_pins "[$first getName]/$input_name"] $arrival]
    if {$arrival eq "arrival_min_rise"} {
      set points $gate_candidates($port_name)
    } else {
      set points $candidates($port_name)
    }
    set best [nearest_in_time $points $pin_x $pin_y $search_radius [expr {$net_arrival - $error}] $wire_delay]
    if {[lindex $best 0] ne [[$first findITerm $input_name] getNet]} {
      foreach cell $cells {
        set input [$cell findITerm $input_name]
        $input disconnect
        $input connect [lindex $best 0]
      }
      # A gate's tap buffer goes with its tap
      if {$arrival eq "arrival_min_rise"} {
        $first setLocation [expr {round([lindex $best 1] * $dbu)}] [expr {round([lindex $best 2] * $dbu)}]
      }
      incr moved
    }
    puts [format "macro clocks: round %d, %s off by %+.1f ps, %s on %s at %.1f ps" \
      $round $inst_name $error [$first getName] [[lindex $best 0] getName] [lindex $best 3]]
  }
  if {$moved == 0} {
    break
  }
}

# Keep later repairs from removing or resizing the buffers and gates
foreach inst_name [array names macro_aims] {
  foreach cell [lindex $macro_aims($inst_name) 0] {
    $cell setDoNotTouch 1
  }
}
foreach entry $::macro_clock_gates {
  [$block findInst [lindex $entry 0]] setDoNotTouch 1
}
