# Clock tree report

set block [ord::get_db_block]

# Summarize a list of arrivals
proc spread {values} {
  if {[llength $values] == 0} {
    return "none"
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%d pins, %.1f to %.1f ps, mean %.1f, skew %.1f" [llength $values] $low $high $mean [expr {$high - $low}]]
}

# Give a flop's clock pin, or nothing
proc register_clock_pin {pin} {
  set cell [get_cells -of_objects $pin]
  if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
    return {}
  }
  return [get_pins -quiet "[get_full_name $cell]/CLK"]
}

puts "Clock tree report"
# The specification's aim for the clock latency at the flops (Clock tree)
set ::clock_latency_aim_ps 300.0
report_clock_latency -digits 1

# Arrivals at flops, clock gates and macros, late and early, and the slew at the flops
foreach clock_name {clk reg_clk} {
  set flops_late {}
  set flops_early {}
  set gates_late {}
  set worst_slew 0.0
  set worst_slew_pin ""
  set slow_edges 0
  set over_aim 0
  foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 || [get_name [lindex $clocks 0]] ne $clock_name} {
      continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^ICG} $master]} {
      lappend gates_late [get_property $pin arrival_max_rise]
    } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
      set arrival [get_property $pin arrival_max_rise]
      lappend flops_late $arrival
      if {$arrival > $::clock_latency_aim_ps} {
        incr over_aim
      }
      lappend flops_early [get_property $pin arrival_min_rise]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin [get_full_name $pin]
      }
      if {$slew > 60.0} {
        incr slow_edges
      }
    }
  }
  puts "$clock_name flops, late: [spread $flops_late]"
  puts [format "%s flops, late over the %.0f ps aim: %d" $clock_name $::clock_latency_aim_ps $over_aim]
  puts [format "%s flops, slew: largest %.1f ps at %s, %d pins over 60 ps" $clock_name $worst_slew $worst_slew_pin $slow_edges]
  puts "$clock_name flops, early: [spread $flops_early]"
  puts "$clock_name clock gates, late: [spread $gates_late]"
}

# Skew among the registers on port paths, scan_en aside, which is constant in every mode
set port_registers {}
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ne "scan_en"} {
    lappend data_inputs $port
  }
}
foreach pin [get_fanout -from $data_inputs -endpoints_only] {
  set clock_pin [register_clock_pin $pin]
  if {[llength $clock_pin] == 1} {
    lappend port_registers [get_full_name $clock_pin]
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  set clock_pin [register_clock_pin $pin]
  if {[llength $clock_pin] == 1} {
    lappend port_registers [get_full_name $clock_pin]
  }
}
foreach clock_name {clk reg_clk} {
  set late {}
  foreach name [lsort -unique $port_registers] {
    set pin [get_pins $name]
    if {[get_name [lindex [get_property $pin clocks] 0]] eq $clock_name} {
      lappend late [get_property $pin arrival_max_rise]
    }
  }
  puts "$clock_name port registers, late: [spread $late]"
}

# Lead of each macro clock pin over the registers that drive the macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set input_pins {}
  set clock_pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[regexp {clk$} [[$iterm getMTerm] getName]]} {
      lappend clock_pins $pin
    } else {
      lappend input_pins $pin
    }
  }
  set arrivals {}
  foreach start [get_fanin -to $input_pins -startpoints_only] {
    set clock_pin [register_clock_pin $start]
    if {[llength $clock_pin] == 1} {
      lappend arrivals [get_property $clock_pin arrival_max_rise]
    }
  }
  set mean [expr {[llength $arrivals] ? [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] : 0.0}]
  foreach pin $clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    puts [format "macro %s: %.1f ps, driving registers %.1f ps, lead %.1f ps" [get_full_name $pin] $arrival $mean \
      [expr {$mean - $arrival}]]
  }
}

# Largest late skew between neighbours on the scan chains, capture after launch
set worst_link 0.0
set worst_name ""
set links 0
foreach pin [get_pins -hierarchical */SI] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN"} {
      set launch [get_pins "[[$iterm getInst] getName]/CLK"]
      set capture [get_pins "[get_full_name [get_cells -of_objects $pin]]/CLK"]
      set difference [expr {[get_property $capture arrival_max_rise] - [get_property $launch arrival_max_rise]}]
      incr links
      if {$difference > $worst_link} {
        set worst_link $difference
        set worst_name [get_full_name $pin]
      }
    }
  }
}
puts [format "scan links: %d direct, capture latest after launch by %.1f ps at %s" $links $worst_link $worst_name]

# Count the tree's cells and the buffers on scan_en
set clock_cells 0
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf|^clkinv|^clkload} [$inst getName]]} {
    incr clock_cells
  }
}
set scan_en_buffers 0
set net [[$block findBTerm scan_en] getNet]
set pending [list $net]
set largest_fanout 0
while {[llength $pending]} {
  set pending [lassign $pending net]
  set largest_fanout [expr {max($largest_fanout, [$net getITermCount] - 1)}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      incr scan_en_buffers
      lappend pending [[$inst getFirstOutput] getNet]
    }
  }
}
puts "clock tree cells: $clock_cells"
puts "scan_en tree: $scan_en_buffers buffers, largest fanout $largest_fanout"
