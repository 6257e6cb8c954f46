# Scan flops

# Swap the plain flops for scan flops, then read the SDC again, because the swap drops the
# exceptions that name the old flops
source [file join [file dirname [info script]] dft scan_swap.tcl]
read_sdc $::env(BODKIN_SDC)
