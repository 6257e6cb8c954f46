# Stop term of the B stepping

source [file join [file dirname [info script]] spares.tcl]
eco_open

# Find the hook nets
set step_enable [eco_hook_net u_elim.step_enable]
set syndrome_zero [eco_hook_net u_elim.unpivoted_syndrome_zero]
set old_driver [eco_driver $step_enable]
puts "ECO: u_elim.step_enable is driven by [eco_pin_name $old_driver] with [llength [eco_pins $step_enable INPUT]] loads"

# Move the A term to a net of its own, so that step_enable keeps its loads and its name
set step_request [eco_new_net u_elim.step_request]
eco_connect $old_driver $step_request

# Gate the A term with NOT unpivoted_syndrome_zero
set syndrome_nonzero [eco_complement $syndrome_zero]
eco_gate AND2x2 [list A $step_request B $syndrome_nonzero] $step_enable

eco_finish
