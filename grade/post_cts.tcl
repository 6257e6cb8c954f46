# Clock tree finishing and timing repair of the 1 GHz speed grade
# The A stepping's steps in its order, with the clock gates hung earlier before the macros are
# hung on the tree, and the port registers' clock arrivals set after, before the scan chains are
# regrouped by leaf

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/size_gated_clocks.tcl
source $flow_dir/gate_clocks.tcl
source $flow_dir/hang_macro_clocks.tcl
source [file join [file dirname [info script]] port_clocks.tcl]
if {[[ord::get_db_block] findInst scan_out_buffer_0] ne "NULL"} {
  source $flow_dir/dft/scan_restitch.tcl
}
estimate_parasitics -placement
source $flow_dir/report_clock_tree.tcl
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# Read the SDC again, so that the port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(BODKIN_SDC)
estimate_parasitics -placement

# Repair setup and hold, then legalize the new cells
source $flow_dir/repair_timing.tcl
set cells_before [llength [[ord::get_db_block] getInsts]]
repair_timing_helper
puts "Clock tree: repair added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells"
detailed_placement
check_placement -verbose
