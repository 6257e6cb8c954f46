# Spare gates for metal-only changes

# Share the session's state through global variables, because the stock flow's run target
# sources the change scripts inside a proc
global eco_block eco_spares eco_taken eco_touched eco_log eco_found

# Open a change
proc eco_open {} {
  global eco_block eco_spares eco_taken eco_touched eco_log eco_found
  foreach name {ECO_DB_IN ECO_DB_OUT ECO_DEF_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "ECO: $name is not set"
    }
  }
  read_db $::env(ECO_DB_IN)
  set eco_block [ord::get_db_block]
  set eco_taken {}
  set eco_touched {}
  set eco_log {}
  set eco_found {}
  if {[info exists ::env(ECO_THREADS)]} {
    set_thread_count $::env(ECO_THREADS)
  }

  # Index the spare gates by type
  array unset eco_spares
  array set eco_spares {}
  foreach inst [$eco_block getInsts] {
    if {[regexp {^spare_(\d+)_(\d+)_(.+)$} [$inst getName] -> cluster position type]} {
      lappend eco_spares($type) $inst
    }
  }
  puts "ECO: read $::env(ECO_DB_IN), [llength [array names eco_spares]] spare types"
}

# Note what a rule found, for the list of nets, spares and clock leaves that each change writes
proc eco_note {kind args} {
  global eco_found
  lappend eco_found [join [concat [list $kind] $args] " "]
}

# Find a hook net of the A stepping by name
proc eco_hook_net {name} {
  global eco_block
  set net [$eco_block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: hook net $name is not in the database, so this change cannot be made by metal alone"
  }
  if {[llength [eco_pins $net OUTPUT]] != 1} {
    error "ECO: hook net $name has [llength [eco_pins $net OUTPUT]] drivers"
  }
  eco_note hook $name [eco_pin_name [eco_driver $net]]
  return $net
}

# Pins of a net in one direction
proc eco_pins {net direction} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq $direction} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc eco_driver {net} {
  return [lindex [eco_pins $net OUTPUT] 0]
}

proc eco_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Find a register by the name that synthesis gave it, with the suffix it added. The database
# keeps the escapes of bus indices in instance names.
proc eco_register {name} {
  global eco_block
  set escaped [string map {[ \\[ ] \\]} $name]
  set found {}
  foreach inst [$eco_block getInsts] {
    set inst_name [$inst getName]
    foreach form [list $name $escaped] {
      if {$inst_name eq $form || [string first "${form}\$" $inst_name] == 0} {
        lappend found $inst
        break
      }
    }
  }
  if {[llength $found] != 1} {
    error "ECO: [llength $found] registers match $name"
  }
  eco_note register $name [[lindex $found 0] getName]
  return [lindex $found 0]
}

# Inverted output of a register, since every flop of the kit has QN alone
proc eco_register_inverted {name} {
  set inst [eco_register $name]
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "ECO: register $name drives no net"
  }
  return $net
}

proc eco_is_inverter {inst} {
  return [regexp {^INVx} [[$inst getMaster] getName]]
}

# Net of the opposite polarity: the input of the net's own inverter, else the output of an
# inverter that the net drives, else a spare inverter's output
proc eco_complement {net} {
  set driver [eco_driver $net]
  if {$driver ne "" && [eco_is_inverter [$driver getInst]]} {
    set complement [[[$driver getInst] findITerm A] getNet]
    eco_note complement [$net getName] [$complement getName]
    return $complement
  }
  foreach iterm [eco_pins $net INPUT] {
    if {[eco_is_inverter [$iterm getInst]]} {
      set complement [[[$iterm getInst] findITerm Y] getNet]
      eco_note complement [$net getName] [$complement getName]
      return $complement
    }
  }
  set output [eco_new_net "[$net getName]_inverted"]
  eco_gate INVx1 [list A $net] $output
  eco_note complement [$net getName] [$output getName]
  return $output
}

# Net of the same polarity as a buffered net, driven nearest a point: the net itself or one of
# the buffers in the tree behind it
proc eco_nearest_copy {net x y} {
  set best $net
  set best_distance [eco_distance [eco_inst_centre [[eco_driver $net] getInst]] [list $x $y]]
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach current $frontier {
      foreach iterm [eco_pins $current INPUT] {
        set inst [$iterm getInst]
        if {![regexp {^BUFx} [[$inst getMaster] getName]]} {
          continue
        }
        set copy [[$inst findITerm Y] getNet]
        if {$copy eq "NULL"} {
          continue
        }
        set distance [eco_distance [eco_inst_centre $inst] [list $x $y]]
        if {$distance < $best_distance} {
          set best $copy
          set best_distance $distance
        }
        lappend next $copy
      }
    }
    set frontier $next
  }
  eco_note copy [$net getName] [$best getName]
  return $best
}

# Nets in the logic in front of a net, with their depth in gates, up to registers
proc eco_fanin {net depth_limit} {
  set depths [dict create [$net getName] 0]
  set frontier [list $net]
  for {set depth 1} {$depth <= $depth_limit} {incr depth} {
    set next {}
    foreach current $frontier {
      set driver [eco_driver $current]
      if {$driver eq "" || [[[$driver getInst] getMaster] isSequential]} {
        continue
      }
      foreach iterm [[$driver getInst] getITerms] {
        set input [$iterm getNet]
        if {[$iterm getIoType] ne "INPUT" || $input eq "NULL" || [$input getSigType] ne "SIGNAL"} {
          continue
        }
        if {![dict exists $depths [$input getName]]} {
          dict set depths [$input getName] $depth
          lappend next $input
        }
      }
    }
    set frontier $next
  }
  return $depths
}

# The gate-driven net nearest to two nets that both of them take in
proc eco_shared_fanin {first second depth_limit} {
  global eco_block
  set first_depths [eco_fanin $first $depth_limit]
  set second_depths [eco_fanin $second $depth_limit]
  set best {}
  set best_sum 1000000
  dict for {name depth} $first_depths {
    if {![dict exists $second_depths $name]} {
      continue
    }
    set driver [eco_driver [$eco_block findNet $name]]
    if {$driver eq "" || [[[$driver getInst] getMaster] isSequential]} {
      continue
    }
    set sum [expr {$depth + [dict get $second_depths $name]}]
    if {$sum < $best_sum} {
      set best [list $name]
      set best_sum $sum
    } elseif {$sum == $best_sum} {
      lappend best $name
    }
  }
  if {[llength $best] != 1} {
    error "ECO: [llength $best] nets are shared nearest by [$first getName] and [$second getName]: $best"
  }
  eco_note shared [$first getName] [$second getName] [lindex $best 0]
  return [$eco_block findNet [lindex $best 0]]
}

# Positions
proc eco_inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A spare is free while every signal pin that is not wired for scan is on its cluster's tie
# net or unconnected
proc eco_is_free {inst} {
  global eco_block eco_taken
  if {[lsearch -exact $eco_taken [$inst getName]] >= 0} {
    return 0
  }
  regexp {^spare_(\d+)_} [$inst getName] -> cluster
  set tie [$eco_block findNet "spare_${cluster}_tie"]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getSigType] ne "SIGNAL" && [$iterm getSigType] ne "CLOCK"} {
      continue
    }
    if {[regexp {^SDFH} [[$inst getMaster] getName]] && $pin in {CLK SE SI QN}} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne $tie} {
      return 0
    }
  }
  return 1
}

# Take the free spare of a type nearest a point
proc eco_take {type x y} {
  global eco_spares eco_taken
  if {![info exists eco_spares($type)]} {
    error "ECO: no spare of type $type"
  }
  set best ""
  set best_distance 1e18
  foreach inst $eco_spares($type) {
    if {![eco_is_free $inst]} {
      continue
    }
    set distance [eco_distance [eco_inst_centre $inst] [list $x $y]]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no free spare of type $type"
  }
  lappend eco_taken [$best getName]
  return $best
}

# Create a net for a change, with a name that is not yet taken
proc eco_new_net {name} {
  global eco_block eco_touched
  if {[$eco_block findNet $name] ne "NULL"} {
    error "ECO: net $name already exists"
  }
  set net [odb::dbNet_create $eco_block $name]
  $net setSigType SIGNAL
  lappend eco_touched $net
  return $net
}

# Move a pin to a net, and mark both nets for routing. The A flow keeps the spare gates and the
# hook nets with dont_touch, which blocks every connection change, so it is lifted for the edit
# and put back.
proc eco_connect {iterm net} {
  global eco_touched eco_log
  set inst [$iterm getInst]
  set inst_kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
    lappend eco_touched $old
  }
  if {$net ne ""} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
    lappend eco_touched $net
  }
  $inst setDoNotTouch $inst_kept
  set from [expr {$old eq "NULL" ? "-" : [$old getName]}]
  set to [expr {$net eq "" ? "-" : [$net getName]}]
  lappend eco_log [list [eco_pin_name $iterm] $from $to]
}

# Point to aim a spare at: the drivers of its input nets and the loads of its output net
proc eco_aim {inputs output} {
  set points {}
  foreach net $inputs {
    set driver [eco_driver $net]
    if {$driver ne ""} {
      lappend points [eco_inst_centre [$driver getInst]]
    }
  }
  if {$output ne ""} {
    foreach iterm [eco_pins $output INPUT] {
      lappend points [eco_inst_centre [$iterm getInst]]
    }
  }
  if {[llength $points] == 0} {
    error "ECO: no pins to aim a spare at"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {int($sum_x / [llength $points])}] [expr {int($sum_y / [llength $points])}]]
}

proc eco_report_spare {inst text} {
  lassign [eco_inst_centre $inst] x y
  regexp {^spare_(\d+)_} [$inst getName] -> cluster
  puts [format "ECO: %s (cluster %s) at (%.2f, %.2f) um %s" [$inst getName] $cluster \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] $text]
  eco_note spare [$inst getName] $text
}

# Take a spare gate and connect it: inputs as pin and net pairs, the output to a net. Without a
# point to aim at, it goes between the drivers of its inputs and the loads of its output.
proc eco_gate {type inputs output {aim {}}} {
  set nets {}
  foreach {pin net} $inputs {
    lappend nets $net
  }
  if {$aim eq {}} {
    set aim [eco_aim $nets $output]
  }
  set inst [eco_take $type {*}$aim]
  foreach {pin net} $inputs {
    eco_connect [$inst findITerm $pin] $net
  }
  eco_connect [$inst findITerm Y] $output
  eco_report_spare $inst "drives [$output getName]"
  return $inst
}

# Take a spare scan flop near a point. It keeps its clock and scan pins, and its data input is
# connected later, once the logic in front of it is in place.
proc eco_flop {x y} {
  set inst [eco_take SDFHx1 $x $y]
  eco_report_spare $inst "on clock [[[$inst findITerm CLK] getNet] getName]"
  return $inst
}

# Route the touched nets and save the database and DEF. An incremental route in this session
# also moves the wires of other nets to make way, clock leaves and pin accesses included, so the
# touched nets are routed in a second session from a DEF in which every other routed net is
# held as a special net, and their wiring is spliced back into this design's DEF.
proc eco_finish {} {
  global eco_block eco_touched eco_taken eco_log eco_found
  set nets {}
  foreach net $eco_touched {
    if {[lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  foreach entry $eco_log {
    puts [format "ECO: %-40s %s -> %s" {*}$entry]
  }
  puts "ECO: [llength $eco_taken] spare gates taken: [join $eco_taken {, }]"

  # Remove the old wiring of every touched net
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set names [lsort [lmap net $nets {$net getName}]]
  puts "ECO: [llength $names] nets to route: [join $names {, }]"

  # Write the edit and the list of nets to route
  set stem [file rootname $::env(ECO_DEF_OUT)]
  set scripts [file normalize [file join [file dirname [info script]] .. scripts]]
  set list_file ${stem}_nets.txt
  set handle [open $list_file w]
  puts $handle [join $names "\n"]
  close $handle
  write_def ${stem}_edit.def

  # Write what the rules found and what was connected
  set handle [open ${stem}_found.txt w]
  foreach line $eco_found {
    puts $handle $line
  }
  foreach entry $eco_log {
    puts $handle "connect [join $entry { }]"
  }
  puts $handle "route [join $names { }]"
  close $handle

  # In a search, keep the edit unrouted, so that the next change and the early sign-off can read it
  if {[info exists ::env(ECO_SEARCH)] && $::env(ECO_SEARCH) eq "1"} {
    write_db $::env(ECO_DB_OUT)
    write_def $::env(ECO_DEF_OUT)
    puts "ECO: search only, wrote $::env(ECO_DB_OUT) and $::env(ECO_DEF_OUT) with the touched nets unrouted"
    return
  }

  # Route the touched nets alone. Where violations are left, the held nets that pass nearest
  # them are routed again too, first within 0.1 um of a violation and then farther out.
  set ::env(ECO_HELD_DEF) ${stem}_held.def
  set ::env(ECO_ROUTED_DEF) ${stem}_routed.def
  set report ${stem}_routed.def.drc.rpt
  for {set round 1} {1} {incr round} {
    exec python3 $scripts/hold_wiring.py hold --input ${stem}_edit.def --lef $::env(TECH_LEF) \
      --nets $list_file --output ${stem}_held.def >@ stdout 2>@ stderr
    exec $::env(OPENROAD_EXE) -exit -no_init [file join [file dirname [info script]] route_held.tcl] \
      >@ stdout 2>@ stderr
    if {[file size $report] == 0} {
      break
    }
    if {$round == 4} {
      error "ECO: the route of the touched nets leaves violations, see $report"
    }
    exec python3 $scripts/hold_wiring.py release --input ${stem}_edit.def --drc $report \
      --nets $list_file --margin [expr {0.1 * $round}] >@ stdout 2>@ stderr
  }
  set routed [llength [split [string trim [read [set handle [open $list_file]]]] "\n"]]
  close $handle
  puts "ECO: $routed nets routed in $round rounds, [expr {$routed - [llength $names]}] of them held nets released"

  # Take their wiring back, and make the database from the DEF, because the router reads no
  # wiring from a DEF into a loaded design
  exec python3 $scripts/hold_wiring.py splice --input ${stem}_edit.def --routed ${stem}_routed.def \
    --nets $list_file --output ${stem}_spliced.def >@ stdout 2>@ stderr
  set ::env(ECO_SAVE_DEF) ${stem}_spliced.def
  exec $::env(OPENROAD_EXE) -exit -no_init [file join [file dirname [info script]] route_held.tcl] \
    >@ stdout 2>@ stderr
  puts "ECO: wrote $::env(ECO_DB_OUT) and $::env(ECO_DEF_OUT)"
}
