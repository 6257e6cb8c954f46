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
