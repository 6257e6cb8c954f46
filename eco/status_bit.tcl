# STATUS bit 2 of the B stepping

source [file join [file dirname [info script]] spares.tcl]
eco_open

# Find the hook nets and the reserved bit's tie
set fallback_used [eco_hook_net u_assemble.fallback_used]
set reserved [eco_hook_net u_regs.status_reserved_bit]
set tie [eco_driver $reserved]
if {![regexp {^TIELO} [[[$tie getInst] getMaster] getName]]} {
  error "ECO: u_regs.status_reserved_bit is driven by [eco_pin_name $tie], not by a tie cell"
}

# Find the release strobe and flag copies, the core reset and write data bit 2, all of which
# the kit's flops give inverted
set release_inverted [eco_register_inverted u_assemble.slot_release]
set flag_inverted [eco_register_inverted u_assemble.release_flag]
set reset_inverted [eco_register_inverted u_core_reset_sync.q]
set data_inverted [eco_register_inverted {u_regs.access_wdata[2]}]

# Find the STATUS write strobe, the one net that the next states of bits 0 and 1 share first
set frame_error_next [[[eco_register u_regs.frame_err] findITerm D] getNet]
set refused_next [[[eco_register u_regs.refused] findITerm D] getNet]
set status_write [eco_shared_fanin $frame_error_next $refused_next 4]
puts "ECO: STATUS write strobe [$status_write getName], driven by [eco_pin_name [eco_driver $status_write]]"
set status_write_inverted [eco_complement $status_write]

# Take the spare scan flop nearest the bit's read logic, and keep its own logic beside it
lassign [eco_aim {} $reserved] x y
set flop [eco_flop $x $y]
set bit_inverted [[$flop findITerm QN] getNet]
set beside [eco_inst_centre $flop]

# Set the bit on a delivered decode that was flagged and used the array
set flagged_release [eco_new_net u_assemble.flagged_release]
eco_gate NOR2xp33 [list A $release_inverted B $flag_inverted] $flagged_release
set event [eco_new_net u_assemble.flagged_fallback_delivered]
eco_gate AND2x2 [list A $flagged_release B $fallback_used] $event

# Hold the bit unless a STATUS write has bit 2 set
# The clear comes from the write logic, far from the flop, so a spare buffer beside its gate
# drives the long wire. Driven by the NOR2 alone, it reached 783 ps of slew at SS.
set clear_source [eco_new_net u_regs.fallback_flagged_clear_source]
set clear_gate [eco_gate NOR2xp33 [list A $status_write_inverted B $data_inverted] $clear_source]
set clear [eco_new_net u_regs.fallback_flagged_clear]
eco_gate BUFx2 [list A $clear_source] $clear [eco_inst_centre $clear_gate]
set hold [eco_new_net u_regs.fallback_flagged_hold]
eco_gate NOR2xp33 [list A $bit_inverted B $clear] $hold $beside

# Let the event win over the clear, and the core reset over both
set reset_copy [eco_nearest_copy $reset_inverted {*}$beside]
set next [eco_new_net u_regs.fallback_flagged_next]
eco_gate AO22x1 [list A1 $reset_copy A2 $event B1 $reset_copy B2 $hold] $next $beside
eco_connect [$flop findITerm D] $next

# Read the bit through the reserved net in place of its tie
# The tie keeps a net of its own, so that it stays in the netlist as it is in the layout. That
# net holds the tie alone and has nothing to route.
set tie_net [eco_new_net u_regs.status_reserved_tie]
eco_connect $tie $tie_net
set eco_touched [lsearch -all -inline -not -exact $eco_touched $tie_net]
eco_gate INVx1 [list A $bit_inverted] $reserved $beside

eco_finish
