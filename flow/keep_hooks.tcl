# Hook nets of the B stepping

# Keep the hook nets before dead-logic removal and the tie repair. In the A stepping nothing
# reads unpivoted_syndrome_zero, so its register and update gate were removed as dead logic,
# and the tie repair replaced the kept tie of the reserved STATUS bit with one of its own.
set hook_nets {u_elim.step_enable u_elim.unpivoted_syndrome_zero u_assemble.fallback_used u_regs.status_reserved_bit}
foreach name $hook_nets {
  if {[[ord::get_db_block] findNet $name] eq "NULL"} {
    error "hook net $name is not in the netlist"
  }
}
set_dont_touch [get_nets $hook_nets]
puts "Kept [llength $hook_nets] hook nets: [join $hook_nets {, }]"
