# Macro clock gate enables at the slow corner

# Load the placed design with the slow corner's views alone
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FLOW_DB)
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Give the ideal clocks the arrivals that the tree is built for. Each macro pin is hung about
# 50 ps ahead of the registers, and its gate a gate delay ahead of that, so the enable is timed
# against an edge that much earlier than the registers' own.
set macro_lead 50.0
set gate_delay 55.0
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set macro_pins {}
  foreach load [$gated_net getITerms] {
    if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] eq "BLOCK"} {
      lappend macro_pins $load
    }
  }
  if {[llength $macro_pins] > 0} {
    lappend gates [list $inst $macro_pins]
  }
}
if {[llength $gates] == 0} {
  error "gate enables: no clock gate drives a macro clock pin"
}
foreach entry $gates {
  lassign $entry inst macro_pins
  set_clock_latency -[expr {$macro_lead + $gate_delay}] [get_pins [$inst getName]/CLK]
  foreach load $macro_pins {
    set_clock_latency -$macro_lead [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
  }
}

# List each gate's enable slack beside the slack of the same access at its macro pin, which is
# where the A stepping times it
set report $::env(FLOW_REPORT)
set lines {}
set worst 1e30
foreach entry $gates {
  lassign $entry inst macro_pins
  set enable [get_property [get_pins [$inst getName]/ENA] slack_max]
  set enable_net [[$inst findITerm ENA] getNet]
  set at_macro ""
  foreach load [$enable_net getITerms] {
    if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] eq "BLOCK"} {
      set at_macro [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] slack_max]
      set macro_pin_name [[$load getMTerm] getName]
    }
  }
  if {$at_macro eq ""} {
    set at_macro_text "     -"
    set macro_pin_name "-"
  } else {
    set at_macro_text [format "%6.1f" $at_macro]
  }
  if {$enable < $worst} {
    set worst $enable
    set worst_gate [$inst getName]
  }
  lappend lines [format "%-55s %-24s %6.1f  %s %s" [$inst getName] [[$inst getMaster] getName] $enable \
    $at_macro_text $macro_pin_name]
}
set out [open $report w]
puts $out "Macro clock gate enables, setup slack at SS in ps, placed design"
puts $out "clock arrivals: registers 0, macro pins -$macro_lead, gates -[expr {$macro_lead + $gate_delay}]"
puts $out [format "%-55s %-24s %6s  %s" gate cell enable "at macro pin"]
foreach line [lsort $lines] {
  puts $out $line
}
puts $out [format "gates %d, worst enable slack %.1f ps" [llength $gates] $worst]
close $out
puts "Wrote $report: [llength $gates] gates, worst enable slack [format %.1f $worst] ps"
report_checks -to [get_pins $worst_gate/ENA] -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
