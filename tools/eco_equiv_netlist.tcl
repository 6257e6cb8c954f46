# ECO netlist for the equivalence proof

foreach lef $::env(EQUIV_LEFS) {
  read_lef $lef
}
read_def $::env(EQUIV_DEF)
set block [ord::get_db_block]

# Read the synthesized name of each RTL register from the changed RTL's own synthesis
set ladder_names [dict create]
set ladder [open $::env(ECO_EQUIV_LADDER)]
while {[gets $ladder line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign [split $line "\t"] source fate instance
  if {$fate eq "kept"} {
    dict set ladder_names $source $instance
  }
}
close $ladder

# Rename each spare flop that an ECO made into a register, after the register of the changed RTL.
# The checker pairs registers through the synthesis stages by name, and a flop still named
# spare_* has no partner there, which leaves the proof with no answer.
set renamed 0
foreach {next_net register} $::env(ECO_EQUIV_REGISTERS) {
  if {![dict exists $ladder_names $register]} {
    error "equivalence netlist: $register is not a kept register of the synthesis"
  }
  set net [$block findNet $next_net]
  if {$net eq "NULL"} {
    error "equivalence netlist: no net $next_net in the ECO database"
  }
  set flops {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [$iterm isInputSignal]} {
      lappend flops [$iterm getInst]
    }
  }
  if {[llength $flops] != 1} {
    error "equivalence netlist: $next_net drives [llength $flops] flop D pins, not one"
  }
  set flop [lindex $flops 0]
  set name [dict get $ladder_names $register]
  puts "equivalence netlist: [$flop getName] ([[$flop getMaster] getName]) renamed $name for $register"
  $flop rename $name
  incr renamed
}
puts "equivalence netlist: $renamed ECO registers renamed"

# Take off the scan outputs, since the RTL ties them low and scan insertion rewires them
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
puts "equivalence netlist: $removed scan outputs removed"
if {$removed != 16} {
  error "equivalence netlist: expected 16 scan outputs, found $removed"
}

# Write the logic without taps, fill and decap
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(EQUIV_NETLIST)
puts "equivalence netlist: wrote $::env(EQUIV_NETLIST)"
