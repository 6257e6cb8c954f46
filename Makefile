# BODKIN-DEC build

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(PROJECT_ROOT)/tools/tools.mk
include $(PROJECT_ROOT)/tools/eco_equiv.mk
include $(PROJECT_ROOT)/flow/flow.mk
include $(PROJECT_ROOT)/flow/views.mk
include $(PROJECT_ROOT)/flow/xor.mk
include $(PROJECT_ROOT)/eco/eco.mk
include $(PROJECT_ROOT)/eco/eco_flow.mk
include $(PROJECT_ROOT)/grade/grade.mk
include $(PROJECT_ROOT)/compact/compact.mk
include $(PROJECT_ROOT)/lp/lp.mk
include $(PROJECT_ROOT)/tools/gate_check.mk

SIGNOFF_CONFIG = signoff/bodkin_dec.toml
PLACED_DEF = $(FLOW_WORK)/placed.def

.PHONY: lint bench synth place route routed-checks equiv early check signoff signoff-a signoff-b signoff-1ghz \
  signoff-compact signoff-lp

# RTL lint, with the macro models and kit cell models as libraries
lint:
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY --top-module bodkin_dec $(RTL_SOURCES) \
	  $(addprefix -v ,$(MACRO_MODELS) $(PROJECT_ROOT)/tb/cells/asap7_cells.sv)

# Testbench on the RTL, every run of the design's bench
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

synth: $(SYNTH_NETLIST)

# Floorplan, scan and placement, then the placed DEF
place: synth
	$(MAKE) flow-floorplan
	$(MAKE) flow-place
	$(MAKE) flow-placed-def

# Equivalence of the placed, scan-stitched netlist with the RTL
equiv:
	$(MAKE) equiv-reference
	$(MAKE) equiv-netlist EQUIV_DEF=$(PLACED_DEF)
	$(MAKE) equiv-run

# Constraints and taps of the placed design in every mode
early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# Hook nets of the B stepping, and the floorplan of the placed design
check: synth
	python3 scripts/check_hook_nets.py $(SYNTH_NETLIST)
	python3 tests/scripts/test_check_hook_nets.py
	$(MAKE) flow-check

# Clock tree, routing and the merged GDS of the placed design
route: place
	$(MAKE) flow-finish
	$(MAKE) flow-gds

# Checks of the routed layout that sign-off does not make
ROUTED_DEF = $(FLOW_RESULTS)/6_final.def
routed-checks:
	python3 scripts/check_hook_nets.py $(FLOW_RESULTS)/6_final.v
	python3 scripts/spare_coverage.py --def $(ROUTED_DEF)
	python3 scripts/check_slvt_share.py --def $(ROUTED_DEF)
	python3 scripts/check_m7_reserve.py --def $(ROUTED_DEF)
	$(MAKE) flow-step-enable
	$(MAKE) flow-clock-report
	$(MAKE) scan-check

# Whole sign-off of the A stepping from the RTL to GDS, both modes, every corner, with the
# project's own checks of the routed layout and the reset simulations first
signoff: signoff-a signoff-b signoff-1ghz signoff-compact signoff-lp

signoff-a: route
	$(MAKE) routed-checks
	$(MAKE) reset-sim reset-sim-netlist
	$(MAKE) views views-check
	$(MAKE) reset-sim-routed
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS)

# The B stepping: the patched sources and their synthesis, the metal-only change of the routed A
# database, the change's own checks, and sign-off of the result
SIGNOFF_B_CONFIG = signoff/bodkin_dec-b.toml
signoff-b:
	$(MAKE) b-rtl
	$(MAKE) b-synth
	$(MAKE) b-route
	$(MAKE) eco-equiv
	$(MAKE) b-checks
	python3 scripts/check_slvt_share.py --def $(ECO_OUT)/6_final.def
	$(MAKE) views views-check VIEWS_REV=b VIEWS_RESULTS=$(ECO_OUT)
	$(MAKE) reset-sim-routed RESET_ROUTED_NETLIST=$(PROJECT_ROOT)/build/views/b/bodkin_dec.v \
	  RESET_ROUTED_DIR=$(PROJECT_ROOT)/build/reset_sim_routed_b
	signoff run $(SIGNOFF_B_CONFIG) $(SIGNOFF_ARGS)

# The 1 GHz speed grade: synthesis of the A RTL with the grade's constraints, its own layout in
# the A outline, its own checks, views and netlist reset simulations, and sign-off
SIGNOFF_GRADE_CONFIG = signoff/bodkin_dec-1ghz.toml
signoff-1ghz:
	$(MAKE) grade-place
	$(MAKE) grade-route
	$(MAKE) grade-routed-checks
	$(MAKE) grade-views grade-views-check
	$(MAKE) grade-reset-sims
	signoff run $(SIGNOFF_GRADE_CONFIG) $(SIGNOFF_ARGS)

# The compact derivative: the A stepping's synthesis in the derivative's outline, its own checks,
# views and reset simulations, and sign-off
signoff-compact:
	$(MAKE) compact-place
	$(MAKE) compact-route
	$(MAKE) compact-routed-checks
	$(MAKE) compact-views compact-views-check
	$(MAKE) compact-reset-sims
	signoff run $(COMPACT_SIGNOFF_CONFIG) $(SIGNOFF_ARGS)

# The low-power derivative: its patched sources and their synthesis, its own layout in the A
# outline, the gating check of the twelve bench runs, its own checks, views and reset
# simulations, and sign-off
signoff-lp:
	$(MAKE) lp-place
	$(MAKE) lp-route
	$(MAKE) lp-gate-check
	$(MAKE) lp-routed-checks
	$(MAKE) lp-views lp-views-check
	$(MAKE) lp-reset-sims
	signoff run $(LP_SIGNOFF_CONFIG) $(SIGNOFF_ARGS)
