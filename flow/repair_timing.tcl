# Timing repair in passes

# Repair setup first, then hold in two passes. The first keeps the setup slack of every path
# above 100 ps, so that hold cells go on the short branch before it meets a late path; only
# the ends that it cannot mend that way get cells where the paths have already met. A
# metal-only respin can resize nothing, so setup slack is not given to hold cells.
proc ::repair_timing_helper {args} {
  set hold_margin $::env(HOLD_SLACK_MARGIN)
  log_cmd repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose {*}$args
  log_cmd repair_timing -hold -hold_margin $hold_margin -setup_margin 100 -verbose {*}$args
  log_cmd repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose {*}$args
}
