# Worst paths at one corner

# Load the routed design with one corner's views alone, with sign-off's functional constraints
set corner $::env(FLOW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FLOW_DB)
set ::clock_tree_built 1
unset -nocomplain ::env(BODKIN_SCAN_EN_FREE)
read_sdc $::env(BODKIN_SDC)
read_spef $::env(FLOW_SPEF)
puts "Loaded $::env(FLOW_DB) with $::env(FLOW_SPEF) at the $corner corner"

# Pick the check of the corner, setup at the slow one and hold at the fast one
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set count $::env(FLOW_PATHS)
set paths [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] < $count} {
  error "found [llength $paths] paths, expected $count"
}

# List each path with its hold buffers and their delay, and the skew between its clocks
set out [open $::env(FLOW_REPORT) w]
puts $out "Worst [expr {$delay eq "max" ? "setup" : "hold"}] paths at the $corner corner, times in ps"
puts $out "Database $::env(FLOW_DB)"
puts $out ""
puts $out [format "%3s %8s %8s %8s %5s %8s  %s" Rank Slack Launch Capture Hold HoldDly "Endpoint <- startpoint"]
set rank 0
foreach path $paths {
  incr rank
  set slack [get_property $path slack]
  set points [get_property $path points]
  set hold_count 0
  set hold_delay 0.0
  set previous {}
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set instance [get_property [get_cells -of_objects $pin] full_name]
    if {[regexp {^hold[0-9]+$} $instance] && [get_property $pin direction] eq "output" && $previous ne {}} {
      incr hold_count
      set hold_delay [expr {$hold_delay + $arrival - $previous}]
    }
    set previous $arrival
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set launch [get_property [lindex $points 0] arrival]
  set capture -
  set end_cell [get_cells -quiet -of_objects $end]
  if {$end_cell ne {}} {
    set clock_pin [get_pins -quiet -of_objects $end_cell -filter "is_register_clock==1"]
    if {[llength $clock_pin] == 1} {
      set capture [format %.1f [get_property $clock_pin arrival_max_rise]]
    }
  }
  puts $out [format "%3d %8.1f %8.1f %8s %5d %8.1f  %s <- %s" $rank $slack $launch $capture $hold_count $hold_delay \
    [get_full_name $end] [get_full_name $start]]
}
puts $out ""
close $out

# Append the paths in full, with the clock paths
foreach path $paths {
  set end [get_full_name [get_property $path endpoint]]
  report_checks -path_delay $delay -to $end -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
    >> $::env(FLOW_REPORT)
}
puts "Wrote $::env(FLOW_REPORT)"
