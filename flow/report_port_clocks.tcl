# Clock arrivals of the core clock's port registers against the mean, at one corner

# Load one corner's views alone, with the functional constraints as sign-off reads them, after
# the parasitics, so that the port delays count from the register nearest the mean
set corner $::env(FLOW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FLOW_DB)
set ::clock_tree_built 1
unset -nocomplain ::env(BODKIN_SCAN_EN_FREE)
read_spef $::env(FLOW_SPEF)
read_sdc $::env(BODKIN_SDC)
source [file join [file dirname [info script]] port_registers.tcl]

# The side rule of the grade's timing plan: an input's capture register is clocked at or after
# the mean arrival, an output's launch register at or before it. A register that does both is
# held to the capture side, because its input comes through the pf_ready logic and its output
# is a register-to-pin path. Arrivals are midway between early and late, as sign-off takes the
# mean (the SDC's helper gives it), and a register passes at the mean or on its side of it. The
# spread about the mean is only printed.
set tolerance 0.0
set mean [mean_clock_arrival clk]
set roles [port_registers]
set out [open $::env(FLOW_REPORT) w]
puts $out "Port registers of clk at the $corner corner, times in ps"
puts $out "Database  $::env(FLOW_DB)"
puts $out [format "Mean arrival at the clk flops, midway between early and late: %.1f" $mean]
puts $out ""
puts $out [format "%-8s %8s %8s  %-6s %s" Role Arrival Offset Side Register]
set wrong 0
set counts [dict create capture 0 launch 0 both 0]
set offsets {}
foreach name [lsort [dict keys $roles]] {
  set role [dict get $roles $name]
  dict incr counts $role
  set arrival [midway_arrival $name]
  set offset [expr {$arrival - $mean}]
  lappend offsets $offset
  switch $role {
    launch { set good [expr {$offset <= $tolerance}] }
    default { set good [expr {$offset >= -$tolerance}] }
  }
  if {!$good} {
    incr wrong
  }
  puts $out [format "%-8s %8.1f %+8.1f  %-6s %s" $role $arrival $offset [expr {$good ? "ok" : "WRONG"}] $name]
}
puts $out ""
puts $out [format "%d capture, %d launch, %d both; offsets %+.1f to %+.1f ps; %d on the wrong side" \
  [dict get $counts capture] [dict get $counts launch] [dict get $counts both] \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $wrong]

# The other flops against the plan's 300 ps latency aim, printed only
set aim_ps 300.0
set over {}
set latest 0.0
set latest_name ""
foreach pin [get_pins -hierarchical */CLK] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0 || [get_name [lindex $clocks 0]] ne "clk" || [dict exists $roles [get_full_name $pin]]} {
    continue
  }
  if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival > $aim_ps} {
    lappend over [list $arrival [get_full_name $pin]]
  }
  if {$arrival > $latest} {
    set latest $arrival
    set latest_name [get_full_name $pin]
  }
}
puts $out [format "Latest late arrival at the other clk flops: %.1f ps at %s; %d over the %.0f ps aim" \
  $latest $latest_name [llength $over] $aim_ps]
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
  puts $out [format "  %8.1f  %s" {*}$entry]
}
close $out
puts "Wrote $::env(FLOW_REPORT)"
if {$wrong > 0} {
  error "port clocks: $wrong registers on the wrong side of the mean at the $corner corner"
}
