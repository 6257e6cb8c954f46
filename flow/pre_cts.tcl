# Clock tree settings

# Price the clock wires as M5, the layer that carries the tree
set_wire_rc -clock -layer M5

# Take the macros' clock pins off the clock nets
# The tree builder gives macros a tree of their own, clocked well ahead of or behind the
# registers around them, so they are hung on the register tree after it is built.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach port_name {clk reg_clk} {
  set net [[$block findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] $port_name]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::macro_clock_pins] macro clock pins taken off the clock nets"

# Take the clock gates of macro clock pins off the clock nets as well
# A gate that drives macro clock pins alone is hung on the register tree after it is built, as a
# bare macro pin is, so that its macro keeps the lead over the registers that drive it.
set ::macro_clock_gates {}
set gated_pins 0
foreach port_name {clk reg_clk} {
  set net [[$block findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
      continue
    }
    set macro_pins {}
    set other_loads 0
    foreach load [$gated_net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[[[$load getInst] getMaster] getType] eq "BLOCK"} {
        lappend macro_pins [list [[$load getInst] getName] [[$load getMTerm] getName]]
      } else {
        incr other_loads
      }
    }
    if {[llength $macro_pins] == 0} {
      continue
    }
    if {$other_loads > 0} {
      error "Clock tree: [$inst getName] drives macro clock pins and $other_loads other loads"
    }
    lappend ::macro_clock_gates [list [$inst getName] $port_name $macro_pins]
    incr gated_pins [llength $macro_pins]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::macro_clock_gates] clock gates of $gated_pins macro clock pins taken off the clock nets"

# Stop unless every macro clock pin was found, bare or behind its gate: twelve single-port macros
# and six register files with two clocks each
set macro_pin_count [expr {[llength $::macro_clock_pins] + $gated_pins}]
if {$macro_pin_count < 24} {
  error "Clock tree: $macro_pin_count macro clock pins found, 24 expected"
}
