# ID of the B stepping: bit 8 set, so that ID reads 0xB0DC0B01
#
# The read data register rdata_core[8] loads the read value when an access is done and clears
# when the request is withdrawn. In the A stepping, address 0 reads bit 8 as 0. The change adds
# one term to that register's next state:
#
#   next = next_A OR (access_addr == 0 AND NOT lane_wait AND live AND NOT reset)
#
# In the register window with no lane or correction request held, an access is done when it is
# live (decode_cycle AND request) and the core is not in reset, and a live access is not
# withdrawn. So the term is 1 exactly when the B RTL loads a 1 that the A RTL loads as 0.

source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] logic_query.tcl]
eco_open

set flop [eco_register {u_regs.rdata_core[8]}]
set next_a [[$flop findITerm D] getNet]
puts "ECO: [$flop getName] takes [$next_a getName] from [eco_pin_name [eco_driver $next_a]]"
lassign [eco_inst_centre $flop] x y

# Registers whose outputs the read logic decodes, all given inverted by the kit's flops
proc eco_inverted_bits {name bits} {
  return [lmap bit $bits {eco_register_inverted "${name}\[$bit\]"}]
}
set address_low [eco_inverted_bits u_regs.access_addr {0 1 2 3}]
set address_high [eco_inverted_bits u_regs.access_addr {5 6 7 8 9 10 11 12 13 14 15}]
set requests [lmap name {u_regs.mem_req_x u_regs.mem_req_z u_regs.corr_req} {eco_register_inverted $name}]

# Look in the read logic of the bits that are set in the A stepping's ID, 0xB0DC0A01, since each
# of them decodes address 0
set candidates {}
for {set bit 0} {$bit < 32} {incr bit} {
  if {(0xB0DC0A01 >> $bit) & 1} {
    set data [[[eco_register "u_regs.rdata_core\[$bit\]"] findITerm D] getNet]
    lappend candidates {*}[eco_fanin_nets $data 14]
  }
}

# Address decode: the register window with no lane or correction request held, and the low
# four address bits zero. A leaf value of 1 is a flop's QN high, its register low.
set pairs {}
foreach net [concat $address_high $requests] {
  lappend pairs $net 1
}
set window_ready [eco_find_minterm "the register window with no lane or correction request" \
  $candidates $pairs 12]
set pairs {}
foreach net $address_low {
  lappend pairs $net 1
}
set low_zero_parts [eco_find_product "access_addr\[3:0\] zero" $candidates $pairs 12]

# A live access, decode_cycle and request both high
set decode_cycle [eco_register_inverted u_regs.decode_cycle]
set request [eco_register_inverted u_regs.u_request_sync.q]
set live [eco_find_minterm "a live access" $candidates [list $decode_cycle 0 $request 0] 6]

# Tap each signal where its timing can best take a new load. Taken at the flop's own output,
# access_addr[4] cost the worst read data path 27 ps at SS. The live access net has no copy and
# starts the FALLBACK_FLAGGED path, so its gate sits beside its driver: 27 um away, it cost that
# path 9 ps.
set window_ready [eco_tap "the register window with no lane request" $window_ready 1 $x $y]
set low_zero_taps [lmap part $low_zero_parts {eco_tap "access_addr\[3:0\] zero" $part 1 $x $y}]
set address_4 [eco_tap "access_addr\[4\] low" [eco_register_inverted {u_regs.access_addr[4]}] 1 $x $y]
set live [eco_tap "a live access" $live 1 $x $y]
set live_at [eco_inst_centre [[eco_driver $live] getInst]]
set reset_inverted [eco_tap "the core reset, inverted" [eco_register_inverted u_core_reset_sync.q] 1 {*}$live_at]

# The new term, beside the flop that it feeds, but for the gate on the live access. Where no net
# decodes the four low address bits at once, their parts are combined first.
set low_zero [lindex $low_zero_taps 0]
set part_count 1
foreach part [lrange $low_zero_taps 1 end] {
  set combined [eco_new_net u_regs.block_id_address_low_zero_$part_count]
  eco_gate AND2x2 [list A $low_zero B $part] $combined [list $x $y]
  set low_zero $combined
  incr part_count
}
set address_zero_low [eco_new_net u_regs.block_id_address_low]
eco_gate AND2x2 [list A $window_ready B $low_zero] $address_zero_low [list $x $y]
set address_zero [eco_new_net u_regs.block_id_address]
eco_gate AND2x2 [list A $address_zero_low B $address_4] $address_zero [list $x $y]
set load [eco_new_net u_regs.block_id_load]
eco_gate AND2x2 [list A $live B $reset_inverted] $load $live_at
set next [eco_new_net u_regs.block_id_rdata_next_8]
eco_gate AO22x1 [list A1 $address_zero A2 $load B1 $next_a B2 $next_a] $next [list $x $y]
eco_connect [$flop findITerm D] $next

eco_finish
