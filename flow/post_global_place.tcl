# Spare cells and scan chains

# Add the spare clusters first, so that their scan flops join the chains, then stitch the
# chains by location and connect the new cells' supply pins
set dft [file join [file dirname [info script]] dft]
source $dft/spare_cells.tcl
source $dft/scan_stitch.tcl
source [file join [file dirname [info script]] port_buffers.tcl]
global_connect
