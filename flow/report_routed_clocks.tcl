# Routed clock tree at one corner

# Load the routed design with one corner's views alone, since with both loaded the arrivals
# mix the corners, and with sign-off's functional constraints, scan_en held low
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

source [file join [file dirname [info script]] report_clock_tree.tcl]

# Count the hold buffers that repair added
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_buffers
  }
}
puts "hold buffers: $hold_buffers"
