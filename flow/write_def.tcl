# Placed DEF for the early sign-off run and the picture

# Read the router's database and write it as DEF
read_db $::env(FLOW_DB)
source [file join [file dirname [info script]] check_supply.tcl]
write_def $::env(FLOW_DEF)
puts "Wrote $::env(FLOW_DEF)"
