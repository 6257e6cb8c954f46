# Constraints of one mode after the clock tree

set mode $::env(VIEWS_MODE)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
puts "views: read $::env(VIEWS_DB) for mode $mode"

# Read the mode as sign-off does, scan_en held by case analysis and the clocks propagated
unset -nocomplain ::env(BODKIN_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# Write the constraints
set sdc $::env(VIEWS_DIR)/bodkin_dec_$mode.sdc
write_sdc -digits 4 $sdc
puts "views: wrote $sdc"

# Record the slack that the read-back must reproduce
read_spef $::env(VIEWS_DIR)/bodkin_dec_ss.spef
set figures [open $::env(VIEWS_WORK)/mode_$mode.txt w]
puts $figures [format "setup_slack %.2f" [sta::worst_slack -max]]
puts $figures [format "hold_slack %.2f" [sta::worst_slack -min]]
close $figures
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
