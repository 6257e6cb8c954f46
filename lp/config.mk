# BODKIN-DEC low-power derivative, place and route settings
# The A stepping's settings, changed only where the derivative's reports call for it

LP_CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(LP_CONFIG_DIR)/../flow/config.mk

# The A stepping's outline, after the outline that the derivative's netlist would size
include $(LP_CONFIG_DIR)/outline.mk

# Spares sized for a growth of 1.065 from placement to routing, at which run lp was laid out; it
# grew by 1.062 and held 2% or more
export SPARE_ROUTED_GROWTH = 1.065

# The clock gates as the tree builder gives them, with which run lp was laid out
export CTS_SIZE_LATE_GATES = 0
