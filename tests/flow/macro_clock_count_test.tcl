# Test of the clock step's count of macro clock pins (flow/pre_cts.tcl)

# The step must find the 24 macro clock pins of the placed derivative, 24 behind clock gates, and
# must stop when a gate no longer drives its macro pin. The test ends with an error on any other
# outcome.
set flow_dir [file join [file dirname [info script]] .. .. flow]
set failures 0

# Count on the placed database as it stands
read_db $::env(FLOW_DB)
if {[catch {source [file join $flow_dir pre_cts.tcl]} message]} {
  puts "FAIL: the placed design stopped the step: $message"
  incr failures
} elseif {[llength $::macro_clock_gates] != 24} {
  puts "FAIL: [llength $::macro_clock_gates] macro clock gates found, 24 expected"
  incr failures
} else {
  puts "PASS: 24 macro clock gates found and taken off the clock nets"
}

# Cut one macro pin from its gate, then count again on a fresh copy of the database
odb::dbChip_destroy [[ord::get_db] getChip]
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set macro [$block findInst u_lane_x.u_weight_ram.u_macro]
[$macro findITerm clk] disconnect
if {[catch {source [file join $flow_dir pre_cts.tcl]} message]} {
  if {[string match "*23 macro clock pins found, 24 expected*" $message]} {
    puts "PASS: with one macro pin cut the step stops: $message"
  } else {
    puts "FAIL: the step stopped for another reason: $message"
    incr failures
  }
} else {
  puts "FAIL: the step went on with one macro clock pin cut"
  incr failures
}

if {$failures > 0} {
  error "macro clock count test: $failures failed"
}
puts "macro clock count test: 2 passed"
