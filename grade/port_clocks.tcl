# Port-register clock arrivals of the 1 GHz speed grade

# The grade's timing plan clocks each input's capture register at or just after the mean clock
# arrival, and each output's launch register at or just before it, since sign-off counts the
# port budgets from the mean. A register that does both is held to the capture side: its output
# is a register-to-pin path, and its input comes through the pf_ready logic. This step runs after
# the tree is built and the macros are hung on it. It moves each register on the wrong side to
# another leaf net of the same clock branch nearby whose registers arrive on the right side, and
# failing that, for a capture register, puts a delay buffer before its clock pin.
source [file join [file dirname [info script]] .. flow port_registers.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reach_um 30.0
set aim_ps 12.0
set delay_master [$db findMaster BUFx2_ASAP7_75t_L]

# The first cell up a clock net that is neither a buffer nor an inverter: the clock port or a
# clock gate, whose branch a register must stay on
proc branch_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst getFirstInput] getNet]
  }
  return ""
}

# Late arrival at a flop's clock pin, in the session's units
proc clock_arrival {inst} {
  return [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
}

# Leaf nets of the tree, each with its branch, centre and the mean arrival of its flops
proc leaf_nets {block dbu} {
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set total 0.0
    set count 0
    set x 0.0
    set y 0.0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
      }
      set total [expr {$total + [clock_arrival $inst]}]
      lassign [$inst getLocation] px py
      set x [expr {$x + $px / double($dbu)}]
      set y [expr {$y + $py / double($dbu)}]
      incr count
    }
    if {$count == 0} {
      continue
    }
    lappend leaves [list $net [branch_root $net] [expr {$x / $count}] [expr {$y / $count}] [expr {$total / $count}] $count]
  }
  return $leaves
}

estimate_parasitics -placement
set mean [mean_register_arrival]
set roles [port_registers]
set leaves [leaf_nets $block $dbu]
set moved 0
set delayed 0
set kept 0
foreach pin_name [lsort [dict keys $roles]] {
  set role [dict get $roles $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
  set arrival [clock_arrival $inst]
  set offset [expr {$arrival - $mean}]
  set want_late [expr {$role ne "launch"}]
  if {($want_late && $offset >= 0) || (!$want_late && $offset <= 0)} {
    incr kept
    continue
  }

  # Another leaf of the same branch within reach, whose flops arrive on the right side by up
  # to twice the aim, the nearest first
  set iterm [$inst findITerm CLK]
  set current [$iterm getNet]
  set root [branch_root $current]
  lassign [$inst getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf net leaf_root leaf_x leaf_y leaf_arrival count
    if {$net eq $current || $leaf_root ne $root} {
      continue
    }
    set leaf_offset [expr {$leaf_arrival - $mean}]
    if {$want_late ? ($leaf_offset < 0 || $leaf_offset > 2 * $aim_ps) : ($leaf_offset > 0 || $leaf_offset < -2 * $aim_ps)} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance <= $reach_um && $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    $iterm disconnect
    $iterm connect [lindex $best 0]
    incr moved
    puts [format "port clocks: %s %s at %+.1f ps moved to %s (%+.1f ps, %.0f um)" $role [$inst getName] $offset \
      [[lindex $best 0] getName] [expr {[lindex $best 4] - $mean}] $best_distance]
    continue
  }
  if {!$want_late} {
    error [format "port clocks: no earlier leaf within %.0f um for launch register %s at %+.1f ps" \
      $reach_um [$inst getName] $offset]
  }

  # A delay buffer before the clock pin, placed beside the register for the legalizer
  set index $delayed
  set buffer [odb::dbInst_create $block $delay_master "port_clock_delay_$index"]
  set net [odb::dbNet_create $block "port_clock_delay_net_$index"]
  $net setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $current
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr delayed
  puts [format "port clocks: %s %s at %+.1f ps delayed by %s" $role [$inst getName] $offset [$buffer getName]]
}
global_connect
estimate_parasitics -placement
puts [format "port clocks: mean %.1f ps; %d registers on the right side, %d moved to another leaf, %d delayed" \
  $mean $kept $moved $delayed]

