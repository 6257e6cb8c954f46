# Written constraints on the routed design

set mode $::env(VIEWS_MODE)
set views $::env(VIEWS_DIR)
set check $::env(VIEWS_WORK)/check

# Load the routed design at the slow corner
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)

# Read the written constraints alone
puts "views-check: reading $views/bodkin_dec_$mode.sdc"
read_sdc $views/bodkin_dec_$mode.sdc
puts "views-check: views read"
read_spef $views/bodkin_dec_ss.spef

# Check that both clocks are there and propagated
foreach name {clk reg_clk} {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    error "views-check: the constraints of $mode define no clock $name"
  }
  if {![get_property $clock is_propagated]} {
    error "views-check: clock $name of $mode is not propagated"
  }
}
puts "views-check: clocks [lmap clock [all_clocks] {get_name $clock}] are propagated"

# Record the slack for comparison with the session that wrote the file
set figures [open $check/sdc_$mode.txt w]
puts $figures [format "setup_slack %.2f" [sta::worst_slack -max]]
puts $figures [format "hold_slack %.2f" [sta::worst_slack -min]]
close $figures
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
check_setup -verbose
