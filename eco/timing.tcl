# Timing of a changed database at one corner

# Load one corner's views alone, so that arrivals do not mix the corners, with the constraints
# of one mode of sign-off: functional capture with scan_en held low (func, the default), or scan
# shift with scan_en held high (scan_shift). The final SDC of a run names the slow library.
set corner $::env(ECO_CORNER)
set mode [expr {[info exists ::env(ECO_MODE)] && $::env(ECO_MODE) ne "" ? $::env(ECO_MODE) : "func"}]
set constraints [dict create func $::env(BODKIN_SDC) \
  scan_shift [file join [file dirname $::env(BODKIN_SDC)] bodkin_dec_scan_shift.sdc]]
if {![dict exists $constraints $mode]} {
  error "ECO_MODE $mode is neither func nor scan_shift"
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_DB)
set ::clock_tree_built 1
unset -nocomplain ::env(BODKIN_SCAN_EN_FREE)
read_sdc [dict get $constraints $mode]
read_spef $::env(ECO_SPEF)
puts "Loaded $::env(ECO_DB) with [dict get $constraints $mode] and $::env(ECO_SPEF) at the $corner corner"
set check [expr {$corner eq "slow" ? "max" : "min"}]
set report $::env(ECO_REPORT)

# Find the spare gates in use, whose pins have left their cluster's tie net
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_\d+_(\w+)$} [$inst getName] -> cluster type]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$net getName] eq "spare_${cluster}_tie" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {$type eq "SDFHx1" && $pin ne "D"} {
      continue
    }
    lappend gates [$inst getName]
    break
  }
}
puts "[llength $gates] spare gates in use: [join [lrange $gates 0 29] {, }]"
if {[llength $gates] > 30} {
  error "more than 30 spare gates are in use, so the spare search went wrong"
}

# Write the design's worst slack and the worst path through each gate in use
set out [open $report w]
puts $out "Timing at the $corner corner ($check paths), mode $mode"
puts $out ""
puts $out "Database     $::env(ECO_DB)"
puts $out "Constraints  [dict get $constraints $mode]"
puts $out "Parasitics   $::env(ECO_SPEF)"
puts $out "Spare gates  [llength $gates]"
puts $out ""
puts $out [format "%-28s %10s  %s" Gate Slack Endpoint]
foreach gate $gates {
  set output [expr {[string match *SDFHx1 $gate] ? "$gate/D" : "$gate/Y"}]
  set paths [find_timing_paths -through [get_pins $output] -path_delay $check -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $out [format "%-28s %10s  %s" $gate unconstrained -]
    continue
  }
  set path [lindex $paths 0]
  puts $out [format "%-28s %10.1f  %s" $gate [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
puts $out ""
close $out
tee -file $report -append "report_worst_slack -$check -digits 1"
tee -file $report -append "report_tns -digits 1"
if {$check eq "max"} {
  tee -file $report -append "report_wns -digits 1"
}
tee -file $report -append {report_parasitic_annotation}
report_checks -path_delay $check -group_path_count 1 -fields {slew capacitance fanout} -digits 1 >> $report
foreach gate $gates {
  set output [expr {[string match *SDFHx1 $gate] ? "$gate/D" : "$gate/Y"}]
  report_checks -through [get_pins $output] -path_delay $check -group_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 >> $report
}
puts "Wrote $report"
