# BODKIN-DEC 1 GHz speed grade, place and route settings
# The A stepping's settings, changed only where the grade's reports call for it

GRADE_CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GRADE_CONFIG_DIR)/../flow/config.mk

# The A stepping's outline, after the outline that the grade's netlist would size
include $(GRADE_CONFIG_DIR)/outline.mk

# Spares sized for a growth of 1.065 from placement to routing, at which run grade was laid out; it
# grew by 1.048 and held 2% or more
export SPARE_ROUTED_GROWTH = 1.065

# Clock tree: the port registers' clock arrivals on their side of the mean
export POST_CTS_TCL = $(GRADE_CONFIG_DIR)/post_cts.tcl
