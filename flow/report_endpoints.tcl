# Failing and near-failing endpoints of a routed design at one corner and in one mode, by class

# Load one corner's views alone, with one mode's constraints as sign-off reads them
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set sdc $::env(FLOW_MODE_SDC)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FLOW_DB)
unset -nocomplain ::env(BODKIN_SCAN_EN_FREE)

# A placed design has ideal clocks and wires estimated from placement; FLOW_SPEF names placement.
# A routed one reads its parasitics before the constraints, because the port delays count from
# the register nearest the mean clock arrival, which the constraints pick as they are read. Read
# the other way round, the pick came from arrivals without parasitics, and the baseline's worst
# path came out 17 ps below sign-off's.
if {$::env(FLOW_SPEF) eq "placement"} {
  read_sdc $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  read_spef $::env(FLOW_SPEF)
  read_sdc $sdc
}
puts "Loaded $::env(FLOW_DB) with $sdc and $::env(FLOW_SPEF) at the $corner corner, mode $mode"

# Class of a path, from its ends and the nets it passes
#   port        a path from or to a port, named by the port's prefix
#   crossing    a path between clk and reg_clk (the bounded crossings)
#   step_enable a path through u_elim.step_enable
#   macro       a path into a macro's input pin
#   peel        a path into a lane's peel step
#   array       a path into the elimination array: the pivot search (its pivot registers) or
#               the row select and XOR (the row registers), one cycle each
#   elim        a path into the rest of the elimination unit
#   other       every other path, named by the endpoint's unit
proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  if {[get_ports -quiet $start_name] ne {}} {
    return "port [lindex [split $start_name _] 0]_"
  }
  if {[get_ports -quiet $end_name] ne {}} {
    return "port [lindex [split $end_name _] 0]_"
  }
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  if {$start_clock ne {} && $end_clock ne {} && [get_name $start_clock] ne [get_name $end_clock]} {
    return crossing
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne {} && [get_full_name $net] eq "u_elim.step_enable"} {
      return step_enable
    }
  }
  set master [get_property [get_cells -of_objects $end] ref_name]
  if {[string match fake* $master]} {
    return macro
  }
  if {[regexp {^u_lane_[xz]\.u_peel\.} $end_name]} {
    return peel
  }
  if {[regexp {^u_elim\.u_pivot\.} $end_name]} {
    return "array search"
  }
  if {[regexp {^u_elim\.g_row\[} $end_name]} {
    return "array xor"
  }
  if {[regexp {^u_elim\.} $end_name]} {
    return elim
  }
  regexp {^([^./]+)} $end_name -> unit
  if {[string match spare_* $unit]} {
    set unit spare
  }
  return "other $unit"
}

# Endpoints within this much of failing are listed by class too
set near_ps 100.0

set out [open $::env(FLOW_REPORT) w]
puts $out "Failing and near endpoints at the $corner corner, mode $mode, times in ps"
puts $out ""
puts $out "Database     $::env(FLOW_DB)"
puts $out "Constraints  $sdc"
puts $out "Parasitics   $::env(FLOW_SPEF)"
foreach check {max min} {
  set name [expr {$check eq "max" ? "setup" : "hold"}]
  set worst_path [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack]
  set worst [get_property [lindex $worst_path 0] slack]
  set paths [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $near_ps -sort_by_slack]
  set failing 0
  set classes [dict create]
  set rows {}
  foreach path $paths {
    set class [path_class $path]
    set slack [get_property $path slack]
    if {$slack < 0} {
      incr failing
    }
    dict lappend classes $class $slack
    lappend rows [list $slack $class [get_full_name [get_property $path endpoint]] \
      [get_full_name [get_property $path startpoint]]]
  }
  puts $out ""
  puts $out [format "%s: worst slack %.1f, %d failing endpoints, %d under %.0f ps" $name $worst $failing \
    [llength $paths] $near_ps]
  puts $out [format "  %-20s %9s %9s %9s" Class Failing "Under $near_ps" Worst]
  foreach class [lsort [dict keys $classes]] {
    set slacks [dict get $classes $class]
    set below 0
    foreach slack $slacks {
      if {$slack < 0} {
        incr below
      }
    }
    puts $out [format "  %-20s %9d %9d %9.1f" $class $below [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
  }
  puts $out ""
  puts $out "  Worst 40 endpoints"
  foreach row [lrange $rows 0 39] {
    lassign $row slack class end start
    puts $out [format "  %8.1f  %-16s %s <- %s" $slack $class $end $start]
  }
}
# Append the worst path of each class at this corner's check, setup at the slow corner and hold
# at the fast one, in full with its clock paths
set check [expr {$corner eq "slow" ? "max" : "min"}]
set shown [dict create]
foreach path [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $near_ps -sort_by_slack] {
  set class [path_class $path]
  if {[dict exists $shown $class]} {
    continue
  }
  dict set shown $class 1
  puts $out ""
  puts $out "Worst $class path"
  close $out
  report_checks -path_delay $check -through [get_full_name [get_property $path startpoint]] \
    -to [get_full_name [get_property $path endpoint]] -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 >> $::env(FLOW_REPORT)
  set out [open $::env(FLOW_REPORT) a]
}
close $out
puts "Wrote $::env(FLOW_REPORT)"
