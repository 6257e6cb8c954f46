# Test of the ECO's function search (eco/logic_query.tcl) on the B database after change 2
#
# The search must find the decode of access_addr[3:0] zero and of address 5 in the read logic,
# one net each, and must stop on a function that no net computes alone (access_addr[0] low with
# corr_req low). The test ends with an error on any other outcome.

set eco_dir [file join [file dirname [info script]] .. .. eco]
source [file join $eco_dir spares.tcl]
source [file join $eco_dir logic_query.tcl]
eco_open

set candidates {}
for {set bit 0} {$bit < 32} {incr bit} {
  if {(0xB0DC0A01 >> $bit) & 1} {
    lappend candidates {*}[eco_fanin_nets [[[eco_register "u_regs.rdata_core\[$bit\]"] findITerm D] getNet] 14]
  }
}
set address_low [lmap bit {0 1 2 3} {eco_register_inverted "u_regs.access_addr\[$bit\]"}]
set failures 0

# A leaf value of 1 is a flop's QN high, its register bit low
foreach {what values} {{access_addr[3:0] zero} {1 1 1 1} {access_addr[3:0] five} {0 1 0 1}} {
  set pairs {}
  foreach net $address_low value $values {
    lappend pairs $net $value
  }
  if {[catch {eco_find_minterm $what $candidates $pairs 12} found]} {
    puts "FAIL: $what not found: $found"
    incr failures
  } else {
    puts "PASS: $what found on [$found getName]"
  }
}

set pairs [list [lindex $address_low 0] 1 [eco_register_inverted u_regs.corr_req] 1]
if {[catch {eco_find_minterm {access_addr[0] low with corr_req low} $candidates $pairs 12} found]} {
  puts "PASS: a function that no net computes stops the search: $found"
} else {
  puts "FAIL: the search returned [$found getName] for a function that no net computes"
  incr failures
}

if {$failures > 0} {
  error "logic query test: $failures failures"
}
puts "logic query test: 3 cases pass"
