# Registers on the core clock's port paths, and the mean clock arrival at the registers

# The clock pin of a flop, or nothing for a port, a macro, a latch or a clock gate, which are no
# sinks of the tree
proc port_register_clock_pin {pin} {
  set cells [get_cells -quiet -of_objects $pin]
  if {$cells eq {}} {
    return {}
  }
  if {![regexp {^(SDF|DFF)} [get_property $cells ref_name]]} {
    return {}
  }
  return [get_pins -quiet "[get_full_name $cells]/CLK"]
}

# Capture registers of the core clock's data inputs and launch registers of its data outputs,
# as a dict from clock pin name to role: capture, launch, or both
proc port_registers {} {
  set roles [dict create]
  set inputs [get_ports {rd_valid rd_data[*] rd_patch[*] rd_last pf_ready}]
  foreach end [get_fanout -from $inputs -endpoints_only] {
    set clock_pin [port_register_clock_pin $end]
    if {$clock_pin ne {}} {
      dict set roles [get_full_name $clock_pin] capture
    }
  }
  set outputs [get_ports {rd_ready pf_valid pf_data[*] pf_patch[*] pf_basis pf_last pf_flag}]
  foreach start [get_fanin -to $outputs -startpoints_only] {
    set clock_pin [port_register_clock_pin $start]
    if {$clock_pin eq {}} {
      continue
    }
    set name [get_full_name $clock_pin]
    if {[dict exists $roles $name] && [dict get $roles $name] ne "launch"} {
      dict set roles $name both
    } else {
      dict set roles $name launch
    }
  }
  return $roles
}

# A clock pin's arrival midway between its early and late arrival, as the mean is taken
proc midway_arrival {pin} {
  set pin [get_pins $pin]
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

# Mean late arrival of the core clock at its flops' clock pins
proc mean_register_arrival {} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 || [get_name [lindex $clocks 0]] ne "clk"} {
      continue
    }
    if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}
