# Timing repair once the clock tree is built

# Read the SDC again, so that the port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(BODKIN_SDC)
estimate_parasitics -placement

# Repair setup and hold, then legalize the new cells
repair_timing_helper
detailed_placement
check_placement -verbose
