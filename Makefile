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
include $(PROJECT_ROOT)/lp_b/lp_b.mk
include $(PROJECT_ROOT)/tools/gate_check.mk
include $(PROJECT_ROOT)/tools/job_wait.mk
include $(PROJECT_ROOT)/tests/formal/formal.mk

SIGNOFF_CONFIG = signoff/bodkin_dec.toml
PLACED_DEF = $(FLOW_WORK)/placed.def

.PHONY: lint bench synth place route routed-checks equiv early check signoff signoff-a signoff-b signoff-1ghz \
  signoff-compact signoff-lp signoff-lp-b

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

# Checks of the routed layout that sign-off does not make. The latest clk flops at SS with the late
# derate may not pass the figure that the pending row report_routed_clocks lists for the level's
# miss of the specification's latency aim (Clock tree).
ROUTED_DEF = $(FLOW_RESULTS)/6_final.def
CLOCK_LATEST_PS = 319.6
routed-checks:
	python3 scripts/check_hook_nets.py $(FLOW_RESULTS)/6_final.v
	python3 scripts/spare_coverage.py --def $(ROUTED_DEF) --min-share 2.0
	python3 scripts/check_slvt_share.py --def $(ROUTED_DEF)
	python3 scripts/check_m7_reserve.py --def $(ROUTED_DEF)
	$(MAKE) flow-step-enable
	$(MAKE) routed-clocks
	$(MAKE) scan-check

# The clock tree at each corner, and the latest clk flops against the listed figure
.PHONY: routed-clocks
routed-clocks:
	$(MAKE) flow-clock-report
	python3 scripts/check_clock_latency.py --report $(FLOW_WORK)/clock_tree_slow.rpt --latest-ps $(CLOCK_LATEST_PS)

# The B stepping's clock tree, A's with the changes' metal, at each corner from the parasitics that
# B's checks extract after the last change, held to the figure listed for B. That extraction gives
# A's own layout about 11 ps less than the flow's parasitics do.
B_CLOCK_LATEST_PS = 308.8
.PHONY: b-routed-clocks
b-routed-clocks:
	cp -p $(ECO_OUT)/3_block_id.spef $(ECO_OUT)/6_final.spef
	$(MAKE) flow-clock-report FLOW_RUN=b
	python3 scripts/check_clock_latency.py --report $(ECO_WORK)/clock_tree_slow.rpt --latest-ps $(B_CLOCK_LATEST_PS)

# The six levels in two chains, which make -j2 runs side by side. Each chain runs in order, since
# B and the compact derivative read A's layout and synthesis, and the derivative's B stepping its
# layout. Sign-off runs take a lock, so that one whole sign-off runs at a time, for its memory.
.PHONY: signoff-chain-a signoff-chain-lp signoff-disk-check
signoff: signoff-chain-a signoff-chain-lp

signoff-chain-a: signoff-disk-check
	$(MAKE) -j1 signoff-a signoff-b signoff-compact

signoff-chain-lp: signoff-disk-check
	$(MAKE) -j1 signoff-lp signoff-lp-b signoff-1ghz

# Before any level starts, the build folder's file system must have the whole run's peak free,
# with a margin. Release 1.6 measured the peak of the build folder at 39.8 GB; the margin is the
# largest rise between two of its one-minute samples (2.3 GB) and a tenth of the need for logs and
# scratch files that one run cannot show (BODKIN-DEC integration, Building the six levels).
SIGNOFF_DISK_NEED_GB ?= 40
SIGNOFF_DISK_MARGIN_GB ?= 7
signoff-disk-check:
	$(call STAMP,the run starts)
	python3 scripts/check_disk_need.py --path $(PROJECT_ROOT)/build \
	  --need-gb $(SIGNOFF_DISK_NEED_GB) --margin-gb $(SIGNOFF_DISK_MARGIN_GB)

# A line with the time at each step of a level, for the run's record
STAMP = @echo "== $@: $(1) at $$(date -u +%H:%M:%S)"

SIGNOFF_RUN = mkdir -p build && flock build/signoff.lock signoff run

# Each rebuilt layout must be the released one, since a respin's metal is good only on the masks
# of its base
LAYOUT_DIGEST = python3 scripts/check_layout_digest.py

# Whole sign-off of the A stepping from the RTL to GDS, both modes, every corner, with the
# project's own checks of the routed layout and the reset simulations first
signoff-a: route
	$(call STAMP,starts)
	$(LAYOUT_DIGEST) --level bodkin_dec --def $(ROUTED_DEF)
	$(call STAMP,layout rebuilt to its digest)
	$(MAKE) routed-checks
	$(MAKE) reset-sim reset-sim-netlist
	$(MAKE) views views-check
	$(MAKE) reset-sim-routed
	$(call STAMP,checks done; sign-off waits for the lock)
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS)
	$(call STAMP,ends)

# The B stepping: the patched sources and their synthesis, the metal-only change of the routed A
# database, the change's own checks, and sign-off of the result
SIGNOFF_B_CONFIG = signoff/bodkin_dec-b.toml
signoff-b:
	$(call STAMP,starts)
	$(MAKE) b-rtl
	$(MAKE) b-synth
	$(LAYOUT_DIGEST) --level bodkin_dec --def $(ROUTED_DEF)
	$(MAKE) b-route
	$(LAYOUT_DIGEST) --level bodkin_dec-b --def $(ECO_OUT)/6_final.def
	$(call STAMP,layout rebuilt to its digest)
	$(MAKE) eco-equiv
	$(MAKE) b-checks
	$(MAKE) b-routed-clocks
	python3 scripts/check_slvt_share.py --def $(ECO_OUT)/6_final.def
	$(MAKE) views views-check VIEWS_REV=b VIEWS_RESULTS=$(ECO_OUT)
	$(MAKE) reset-sim-routed RESET_ROUTED_NETLIST=$(PROJECT_ROOT)/build/views/b/bodkin_dec.v \
	  RESET_ROUTED_DIR=$(PROJECT_ROOT)/build/reset_sim_routed_b
	$(call STAMP,checks done; sign-off waits for the lock)
	$(SIGNOFF_RUN) $(SIGNOFF_B_CONFIG) $(SIGNOFF_ARGS)
	$(call STAMP,ends)

# The 1 GHz speed grade: synthesis of the A RTL with the grade's constraints, its own layout in
# the A outline, its own checks, views and netlist reset simulations, and sign-off
SIGNOFF_GRADE_CONFIG = signoff/bodkin_dec-1ghz.toml
signoff-1ghz:
	$(call STAMP,starts)
	$(MAKE) grade-place
	$(MAKE) grade-route
	$(LAYOUT_DIGEST) --level bodkin_dec-1ghz --def $(GRADE_RESULTS)/6_final.def
	$(call STAMP,layout rebuilt to its digest)
	$(MAKE) grade-routed-checks
	$(MAKE) grade-views grade-views-check
	$(MAKE) grade-reset-sims
	$(call STAMP,checks done; sign-off waits for the lock)
	$(SIGNOFF_RUN) $(SIGNOFF_GRADE_CONFIG) $(SIGNOFF_ARGS)
	$(call STAMP,ends)

# The compact derivative: the A stepping's synthesis in the derivative's outline, its own checks,
# views and reset simulations, and sign-off
signoff-compact:
	$(call STAMP,starts)
	$(MAKE) compact-place
	$(MAKE) compact-route
	$(LAYOUT_DIGEST) --level bodkin_dec-compact --def $(COMPACT_RESULTS)/6_final.def
	$(call STAMP,layout rebuilt to its digest)
	$(MAKE) compact-routed-checks
	$(MAKE) compact-views compact-views-check
	$(MAKE) compact-reset-sims
	$(call STAMP,checks done; sign-off waits for the lock)
	$(SIGNOFF_RUN) $(COMPACT_SIGNOFF_CONFIG) $(SIGNOFF_ARGS)
	$(call STAMP,ends)

# The low-power derivative: its patched sources and their synthesis, its own layout in the A
# outline, the gating check of the twelve bench runs, its own checks, views and reset
# simulations, and sign-off
signoff-lp:
	$(call STAMP,starts)
	$(MAKE) lp-place
	$(MAKE) lp-route
	$(LAYOUT_DIGEST) --level bodkin_dec-lp --def $(LP_ROUTED_DEF)
	$(call STAMP,layout rebuilt to its digest)
	$(MAKE) lp-gate-check
	$(MAKE) lp-routed-checks
	$(MAKE) lp-views lp-views-check
	$(MAKE) lp-reset-sims
	$(call STAMP,checks done; sign-off waits for the lock)
	$(SIGNOFF_RUN) $(LP_SIGNOFF_CONFIG) $(SIGNOFF_ARGS)
	$(call STAMP,ends)

# The B stepping of the low-power derivative: its doubly patched sources and their synthesis, B's
# metal-only changes on the derivative's routed database, their proofs and checks, the gating check
# of the twelve bench runs, views, reset simulations and sign-off. It reads the derivative's layout,
# so signoff-lp runs before it.
signoff-lp-b:
	$(call STAMP,starts)
	$(MAKE) lp-b-rtl
	$(MAKE) lp-b-synth
	$(MAKE) lp-b-gate-check
	$(LAYOUT_DIGEST) --level bodkin_dec-lp --def $(LP_ROUTED_DEF)
	$(MAKE) lp-b-route
	$(LAYOUT_DIGEST) --level bodkin_dec-lp-b --def $(LP_B_RESULTS)/6_final.def
	$(call STAMP,layout rebuilt to its digest)
	$(MAKE) lp-b-equiv
	$(MAKE) lp-b-checks
	$(MAKE) lp-b-routed-checks
	$(MAKE) lp-b-views lp-b-views-check
	$(MAKE) lp-b-reset-sims
	$(call STAMP,checks done; sign-off waits for the lock)
	$(SIGNOFF_RUN) $(LP_B_SIGNOFF_CONFIG) $(SIGNOFF_ARGS)
	$(call STAMP,ends)
