# Placed netlist for the equivalence proof

foreach lef $::env(EQUIV_LEFS) {
  read_lef $lef
}
read_def $::env(EQUIV_DEF)
set block [ord::get_db_block]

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
