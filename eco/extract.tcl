# Parasitics of a changed database

read_db $::env(ECO_DB)
source [file join [file dirname [info script]] .. flow layer_rc.tcl]

# Extract as the stock flow's final report does, with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
puts "Wrote $::env(ECO_SPEF)"
