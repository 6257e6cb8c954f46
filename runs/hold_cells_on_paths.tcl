# Hold cells on the worst setup paths

# Count the hold cells on the worst setup path to each endpoint of PROBE_ENDS, with the
# routed database at the slow corner alone and sign-off's functional constraints. Run it
# through the stock flow's run target, as flow/flow.mk runs its reports.
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $::env(FLOW_DB)
set ::clock_tree_built 1
unset -nocomplain ::env(BODKIN_SCAN_EN_FREE)
read_sdc $::env(BODKIN_SDC)
read_spef $::env(FLOW_SPEF)
foreach end $::env(PROBE_ENDS) {
  set path [lindex [find_timing_paths -to [get_pins $end] -path_delay max] 0]
  set h 0; set d 0.0; set prev {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [get_property [get_cells -of_objects $pin] full_name]
    set a [get_property $point arrival]
    if {[regexp {^hold[0-9]+$} $inst] && [get_property $pin direction] eq "output"} { incr h; set d [expr {$d + $a - $prev}] }
    set prev $a
  }
  puts [format "HOLDCELLS %s %d %.1f" $end $h $d]
}
