# BODKIN-DEC compact derivative, place and route settings
# The A stepping's settings, changed only where the derivative's reports call for it

COMPACT_CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(COMPACT_CONFIG_DIR)/../flow/config.mk

# The derivative's own outline, which A's netlist starts at 55.7% of
export FLOOR_UTILIZATION = 55.7
include $(COMPACT_CONFIG_DIR)/outline.mk

# The derivative's floorplan: the round buffer between the macro rows, and the register port,
# clocks, resets and scan in the south window between two south macros, as in the A stepping
export MACRO_PLACEMENT_TCL = $(COMPACT_CONFIG_DIR)/floorplan.tcl
export FLOOR_PIN_WINDOW = between

# Spares for 2% of the routed cells: run c3 grew from 8,388 um2 of cells at global placement to
# 9,205 um2 routed, with more hold and repair buffers than the A stepping's 6.5%
export SPARE_ROUTED_GROWTH = 1.105

# Start and end each scan chain on a clock leaf within 20 ps of the mean arrival. In run c4 the
# chain regrouping ended chain 7 on an array leaf 60.1 ps after sign-off's mean, over the port
# registers' window of 5% of the period (55.6 ps).
export SCAN_END_WINDOW_PS = 20

# Size up the clock gates whose flops come out late, as the A stepping and the 1 GHz grade do.
# Run c5's latest flops arrived at 355.3 ps at SS, behind the array's gates; run c6 brought them to
# 334.8 ps.
export CTS_SIZE_LATE_GATES = 1
