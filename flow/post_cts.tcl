# Clock tree finishing and timing repair

# Hang the macros on the tree and regroup the scan chains by clock leaf, with the late clock gates
# sized up first where a level asks for it
set flow_dir [file dirname [info script]]
source $flow_dir/size_gated_clocks.tcl
if {[info exists ::env(CTS_SIZE_LATE_GATES)] && $::env(CTS_SIZE_LATE_GATES) == 1} {
  source $flow_dir/gate_clocks.tcl
}
source $flow_dir/hang_macro_clocks.tcl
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
