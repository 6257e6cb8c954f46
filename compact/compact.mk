# BODKIN-DEC compact derivative: the A stepping's netlist laid out in a smaller outline

COMPACT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMPACT_ROOT := $(abspath $(COMPACT_DIR)/..)

COMPACT_THREADS ?= 8
COMPACT_RUN ?= compact
COMPACT_NETLIST = $(COMPACT_ROOT)/build/synth/bodkin_dec.v
COMPACT_SDC = $(COMPACT_ROOT)/flow/sdc/bodkin_dec.sdc
COMPACT_SCAN_SDC = $(COMPACT_ROOT)/flow/sdc/bodkin_dec_scan_shift.sdc
COMPACT_SIGNOFF_CONFIG = signoff/bodkin_dec-compact.toml

# The layout flow on the A stepping's synthesis and constraints with the derivative's settings, in
# its own run folder
COMPACT_FLOW = $(MAKE) --no-print-directory -f $(COMPACT_ROOT)/Makefile FLOW_RUN=$(COMPACT_RUN) \
  FLOW_CONFIG=$(COMPACT_DIR)/config.mk FLOW_NETLIST=$(COMPACT_NETLIST) FLOW_SDC=$(COMPACT_SDC) \
  FLOW_SIGNOFF_CONFIG=$(COMPACT_SIGNOFF_CONFIG) FLOW_THREADS=$(COMPACT_THREADS)
COMPACT_WORK = $(COMPACT_ROOT)/build/flow/$(COMPACT_RUN)
COMPACT_RESULTS = $(COMPACT_WORK)/results/asap7/bodkin_dec/base

.PHONY: compact-place compact-grt compact-route compact-from-place compact-netlist
compact-place: synth
	$(COMPACT_FLOW) flow-floorplan
	$(COMPACT_FLOW) flow-place
	$(COMPACT_FLOW) flow-placed-def
	$(COMPACT_FLOW) flow-placed-timing
	$(MAKE) --no-print-directory -f $(COMPACT_ROOT)/Makefile compact-netlist

# Clock tree and global route alone, to judge a floorplan before detailed routing
compact-grt:
	$(COMPACT_FLOW) flow-grt

compact-route:
	$(COMPACT_FLOW) flow-finish
	$(COMPACT_FLOW) flow-gds

# Restart a run from another run's placement, for a change that starts at the clock tree
COMPACT_FROM ?=
compact-from-place:
	@test -n "$(COMPACT_FROM)" && test -f $(COMPACT_ROOT)/build/flow/$(COMPACT_FROM)/results/asap7/bodkin_dec/base/3_place.odb \
	  || { echo "compact: no placed run COMPACT_FROM=$(COMPACT_FROM)"; exit 1; }
	rm -rf $(COMPACT_WORK)
	cp -a $(COMPACT_ROOT)/build/flow/$(COMPACT_FROM) $(COMPACT_WORK)
	cd $(COMPACT_WORK) && rm -rf results/asap7/bodkin_dec/base/[456]_* logs/asap7/bodkin_dec/base/[456]_* \
	  reports/asap7/bodkin_dec/base/[456]_* objects/asap7/bodkin_dec/base/[456]_*
	$(MAKE) --no-print-directory -f $(COMPACT_ROOT)/Makefile compact-route COMPACT_RUN=$(COMPACT_RUN)

# The netlist that the derivative's layout starts from is the A stepping's synthesis, byte for byte
compact-netlist:
	@test -f $(COMPACT_RESULTS)/1_2_yosys.v || { echo "compact: no netlist in $(COMPACT_RESULTS)"; exit 1; }
	cmp $(COMPACT_RESULTS)/1_2_yosys.v $(COMPACT_ROOT)/build/synth/bodkin_dec.v
	cmp $(COMPACT_RESULTS)/1_2_yosys.sdc $(COMPACT_SDC)
	@sha256sum $(COMPACT_RESULTS)/1_2_yosys.v $(COMPACT_ROOT)/build/synth/bodkin_dec.v
	@echo "compact: the layout starts from the A stepping's synthesis and constraints"

# Floorplan checks of the placed derivative against its own outline and pin window
.PHONY: compact-check compact-early compact-equiv
compact-check:
	@test -f $(COMPACT_WORK)/placed.def || { echo "compact: no placed layout in $(COMPACT_WORK)"; exit 1; }
	cat $(COMPACT_WORK)/outline.mk $(COMPACT_DIR)/outline.mk > $(COMPACT_WORK)/compact_outline.mk
	python3 $(COMPACT_ROOT)/scripts/check_floorplan.py --def $(COMPACT_WORK)/placed.def \
	  --outline $(COMPACT_WORK)/compact_outline.mk --config $(COMPACT_DIR)/config.mk

# Constraints and taps of the placed derivative in every mode
compact-early:
	$(COMPACT_FLOW) flow-early

# Equivalence of the placed, scan-stitched netlist of the derivative with the RTL
COMPACT_EQUIV_DIR = $(COMPACT_ROOT)/build/compact/equiv
compact-equiv:
	$(MAKE) --no-print-directory -f $(COMPACT_ROOT)/Makefile equiv-reference EQUIV_DIR=$(COMPACT_EQUIV_DIR)
	$(MAKE) --no-print-directory -f $(COMPACT_ROOT)/Makefile equiv-netlist EQUIV_DIR=$(COMPACT_EQUIV_DIR) \
	  EQUIV_DEF=$(COMPACT_WORK)/placed.def
	$(MAKE) --no-print-directory -f $(COMPACT_ROOT)/Makefile equiv-run EQUIV_DIR=$(COMPACT_EQUIV_DIR)

# Checks of the routed derivative that sign-off does not make: the hook nets, spares at 2.00% or
# more of its own routed cells with the reach, the SLVT share, the reserved M7 tracks, the
# step_enable reserve, the clock tree at each corner with the latest clk flops held to the figure
# that the pending row report_routed_clocks lists for the derivative, and the scan chains
COMPACT_ROUTED_DEF = $(COMPACT_RESULTS)/6_final.def
.PHONY: compact-routed-checks compact-paths
COMPACT_CLOCK_LATEST_PS = 334.8
compact-routed-checks:
	python3 $(COMPACT_ROOT)/scripts/check_hook_nets.py $(COMPACT_RESULTS)/6_final.v
	python3 $(COMPACT_ROOT)/scripts/spare_coverage.py --def $(COMPACT_ROUTED_DEF) --min-share 2.0
	python3 $(COMPACT_ROOT)/scripts/check_slvt_share.py --def $(COMPACT_ROUTED_DEF)
	python3 $(COMPACT_ROOT)/scripts/check_m7_reserve.py --def $(COMPACT_ROUTED_DEF)
	$(COMPACT_FLOW) flow-step-enable
	$(COMPACT_FLOW) flow-clock-report
	python3 $(COMPACT_ROOT)/scripts/check_clock_latency.py --report $(COMPACT_WORK)/clock_tree_slow.rpt \
	  --latest-ps $(COMPACT_CLOCK_LATEST_PS)
	$(COMPACT_FLOW) scan-check

# Ten worst setup paths at SS and hold paths at FF of the routed derivative
compact-paths:
	$(COMPACT_FLOW) flow-worst-paths

# Control outputs after reset on the routed netlist of the derivative; its synthesized netlist is
# the A stepping's, which make reset-sim-netlist simulates
.PHONY: compact-reset-sims
compact-reset-sims:
	$(MAKE) --no-print-directory -f $(COMPACT_ROOT)/Makefile reset-sim-netlist
	$(MAKE) --no-print-directory -f $(COMPACT_ROOT)/Makefile reset-sim-routed \
	  RESET_ROUTED_NETLIST=$(COMPACT_ROOT)/build/views/compact/bodkin_dec.v RESET_ROUTED_DIR=$(COMPACT_ROOT)/build/compact/reset_sim_routed

# Hand-off views of the derivative's final layout, with the A stepping's constraints
COMPACT_VIEWS_ARGS = VIEWS_REV=compact VIEWS_RESULTS=$(COMPACT_RESULTS) VIEWS_FUNC_SDC=$(COMPACT_SDC) \
  VIEWS_SCAN_SDC=$(COMPACT_SCAN_SDC)
.PHONY: compact-views compact-views-check
compact-views:
	$(MAKE) --no-print-directory -f $(COMPACT_ROOT)/Makefile views $(COMPACT_VIEWS_ARGS)

compact-views-check:
	$(MAKE) --no-print-directory -f $(COMPACT_ROOT)/Makefile views-check $(COMPACT_VIEWS_ARGS)
