# Global route settings

# Repair timing after global routing in the same passes as after the tree
source [file join [file dirname [info script]] repair_timing.tcl]
