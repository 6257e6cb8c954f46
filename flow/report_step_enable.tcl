# Setup reserve through step_enable

# Load the routed design with the slow corner's views alone
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FLOW_DB)
read_sdc $::env(FLOW_DB_SDC)
read_spef $::env(FLOW_SPEF)
puts "Loaded $::env(FLOW_DB) with $::env(FLOW_DB_SDC) and $::env(FLOW_SPEF)"

# Find the net's driver and loads
set net_name u_elim.step_enable
set net [get_nets $net_name]
set driver [get_pins -of_objects $net -filter "direction==output"]
if {[llength $driver] != 1} {
  error "$net_name has [llength $driver] drivers, expected one"
}
set driver_name [get_full_name $driver]
set load_names {}
foreach pin [get_pins -of_objects $net -filter "direction==input"] {
  lappend load_names [get_full_name $pin]
}
puts "$net_name is driven by $driver_name and has [llength $load_names] loads"

# List every timing endpoint in the fanout of the net
set reached {}
foreach pin [get_fanout -from $driver -endpoints_only -flat] {
  lappend reached [get_full_name $pin]
}
puts "[llength $reached] endpoints are reached by $net_name"

# Find the worst setup path through the net to each endpoint
set paths [find_timing_paths -through $net -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 1 -sort_by_slack]
puts "[llength $paths] constrained paths pass through $net_name"

# Check that each path passes through the net, and compare it with the endpoint's own worst path.
# A path through the net can never be worse than the endpoint's worst path, so a smaller overall
# slack is expected, while a larger one means the search went wrong.
set rows {}
set found {}
foreach path $paths {
  set endpoint [get_full_name [get_property $path endpoint]]
  set pins {}
  foreach point [get_property $path points] {
    lappend pins [get_full_name [get_property $point pin]]
  }
  set position [lsearch -exact $pins $driver_name]
  if {$position < 0 || [lsearch -exact $load_names [lindex $pins [expr {$position + 1}]]] < 0} {
    error "The path to $endpoint does not pass through $net_name"
  }
  if {[lsearch -exact $found $endpoint] >= 0} {
    error "Two paths were found to $endpoint"
  }
  lappend found $endpoint

  set through [get_property $path slack]
  set worst [find_timing_paths -to [get_property $path endpoint] -path_delay max \
    -group_path_count 1 -endpoint_path_count 1]
  set overall [get_property [lindex $worst 0] slack]
  if {$overall > $through + 0.01} {
    error "The path to $endpoint through $net_name has $through ps, worse than the endpoint's $overall ps"
  }
  lappend rows [list $endpoint $through $overall [get_full_name [get_property $path startpoint]]]
}

# Endpoints in the fanout without a constrained path are listed too, and fail the check
foreach endpoint $reached {
  if {[lsearch -exact $found $endpoint] < 0} {
    lappend rows [list $endpoint unconstrained unconstrained -]
  }
}
foreach endpoint $found {
  if {[lsearch -exact $reached $endpoint] < 0} {
    error "The path to $endpoint passes through $net_name but the endpoint is not in its fanout"
  }
}

# Write the header, the slack table and the totals
set report $::env(FLOW_REPORT)
set out [open $report w]
puts $out "Setup slack through $net_name at the slow corner"
puts $out ""
puts $out "Database     $::env(FLOW_DB)"
puts $out "Constraints  $::env(FLOW_DB_SDC)"
puts $out "Parasitics   $::env(FLOW_SPEF)"
puts $out "Time unit    [sta::unit_scale_abbreviation time]s"
foreach clock [all_clocks] {
  puts $out [format "Clock        %s period %.1f" [get_name $clock] [get_property $clock period]]
}
puts $out "Driver       $driver_name"
puts $out "Loads        [join $load_names { }]"
puts $out ""

set width 12
foreach row $rows {
  set width [expr {max($width, [string length [lindex $row 0]])}]
}
set rule [string repeat - [expr {$width + 40}]]
puts $out "Worst path through $net_name to each endpoint, slack in ps"
puts $out [format "%-*s %10s %10s  %s" $width Endpoint Through Overall Startpoint]
puts $out $rule
set worst_slack {}
foreach row $rows {
  lassign $row endpoint through overall startpoint
  if {$through eq "unconstrained"} {
    puts $out [format "%-*s %10s %10s  %s" $width $endpoint $through $overall $startpoint]
    continue
  }
  puts $out [format "%-*s %10.1f %10.1f  %s" $width $endpoint $through $overall $startpoint]
  if {$worst_slack eq {} || $through < $worst_slack} {
    set worst_slack $through
  }
}
puts $out $rule
puts $out "Endpoints    [llength $rows]"
if {$worst_slack eq {}} {
  puts $out "Worst slack  none"
} else {
  puts $out [format "Worst slack  %.1f" $worst_slack]
}
puts $out ""
close $out
puts "Listed [llength $rows] endpoints in $report"

# Append the design's worst slack and the worst path through the net in full
tee -file $report -append {report_worst_slack -max -digits 1}
tee -file $report -append {report_parasitic_annotation}
report_checks -through $net -path_delay max -group_path_count 1 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report
puts "Wrote $report"
