# BODKIN-DEC low-power derivative: the A stepping with every macro clock gated by its access

LP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LP_ROOT := $(abspath $(LP_DIR)/..)

LP_PATCHES = $(sort $(wildcard $(LP_DIR)/*.patch))
LP_PATH = build/lp
LP_COPY = $(LP_ROOT)/$(LP_PATH)
LP_THREADS ?= 8
LP_RUN ?= lp
LP_SDC = $(LP_ROOT)/flow/sdc/bodkin_dec.sdc
LP_SCAN_SDC = $(LP_ROOT)/flow/sdc/bodkin_dec_scan_shift.sdc
LP_SIGNOFF_CONFIG = signoff/bodkin_dec-lp.toml

# The derivative's sources: a copy of the A RTL with the patches applied, and the design file
# pointed at the copy's RTL. The locked bench and cases are read where they stand, with no copy.
# The copy is made afresh on every call and replaces the last one only where its content differs,
# so that a synthesis of the same sources is not redone. A hunk that needs fuzz is rejected.
.PHONY: lp-rtl
lp-rtl:
	@test -n "$(LP_PATCHES)" || { echo "lp-rtl: no patch in $(LP_DIR)"; exit 1; }
	rm -rf $(LP_COPY).new
	mkdir -p $(LP_COPY).new/tools $(LP_COPY).new/flow
	cp -r $(LP_ROOT)/rtl $(LP_COPY).new/
	cp $(LP_ROOT)/tools/synth.tcl $(LP_COPY).new/tools/
	cp -r $(LP_ROOT)/flow/sdc $(LP_COPY).new/flow/
	cd $(LP_COPY).new && for patch in $(LP_PATCHES); do \
	  echo "lp-rtl: applying $$(basename $$patch)"; \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch \
	    || { echo "lp-rtl: $$(basename $$patch) does not apply"; exit 1; }; \
	done
	sed -e 's|"rtl/|"$(LP_PATH)/rtl/|' -e 's|"flow/config.mk"|"lp/config.mk"|' \
	  $(LP_ROOT)/design.json > $(LP_COPY).new/design.json
	@if [ -d $(LP_COPY)/rtl ] && diff -r -q $(LP_COPY)/rtl $(LP_COPY).new/rtl >/dev/null \
	  && diff -r -q $(LP_COPY)/tools $(LP_COPY).new/tools >/dev/null && diff -r -q $(LP_COPY)/flow $(LP_COPY).new/flow >/dev/null \
	  && cmp -s $(LP_COPY)/design.json $(LP_COPY).new/design.json; then \
	  rm -rf $(LP_COPY).new; echo "lp-rtl: $(LP_COPY) already holds these sources"; \
	else \
	  rm -rf $(LP_COPY)/rtl $(LP_COPY)/tools $(LP_COPY)/flow $(LP_COPY)/design.json $(LP_COPY)/synth; \
	  mkdir -p $(LP_COPY); mv $(LP_COPY).new/* $(LP_COPY)/; rm -rf $(LP_COPY).new; \
	  echo "lp-rtl: $(LP_COPY) holds the derivative's sources, design $(LP_PATH)/design.json"; \
	fi

# The layout flow on the derivative's netlist, A's constraints and its own settings, in its own
# run folder
LP_NETLIST = $(LP_COPY)/synth/bodkin_dec.v
LP_FLOW = $(MAKE) --no-print-directory -f $(LP_ROOT)/Makefile FLOW_RUN=$(LP_RUN) \
  FLOW_CONFIG=$(LP_DIR)/config.mk FLOW_NETLIST=$(LP_NETLIST) FLOW_SDC=$(LP_SDC) \
  FLOW_SIGNOFF_CONFIG=$(LP_SIGNOFF_CONFIG) FLOW_THREADS=$(LP_THREADS)
LP_WORK = $(LP_ROOT)/build/flow/$(LP_RUN)
LP_RESULTS = $(LP_WORK)/results/asap7/bodkin_dec/base

.PHONY: lp-place lp-grt lp-route lp-detail lp-from-place
lp-place:
	$(MAKE) --no-print-directory -f $(LP_ROOT)/Makefile lp-rtl
	$(MAKE) --no-print-directory -f $(LP_ROOT)/Makefile lp-synth
	python3 $(LP_ROOT)/scripts/check_hook_nets.py $(LP_NETLIST)
	$(LP_FLOW) flow-floorplan
	$(LP_FLOW) flow-place
	$(LP_FLOW) flow-placed-def
	$(LP_FLOW) flow-placed-timing
	$(MAKE) --no-print-directory -f $(LP_ROOT)/Makefile lp-enables

# Clock tree and global route alone, to judge a placement before detailed routing
lp-grt:
	$(LP_FLOW) flow-grt

lp-route:
	$(LP_FLOW) flow-finish
	$(LP_FLOW) flow-gds

# Detailed routing of a run that lp-grt has taken through global route
lp-detail:
	$(LP_FLOW) flow-detail
	$(LP_FLOW) flow-gds

# Restart a run from another run's placement, for a change that starts at the clock tree
LP_FROM ?=
lp-from-place:
	@test -n "$(LP_FROM)" && test -f $(LP_ROOT)/build/flow/$(LP_FROM)/results/asap7/bodkin_dec/base/3_place.odb \
	  || { echo "lp: no placed run LP_FROM=$(LP_FROM)"; exit 1; }
	rm -rf $(LP_WORK)
	cp -a $(LP_ROOT)/build/flow/$(LP_FROM) $(LP_WORK)
	cd $(LP_WORK) && rm -rf results/asap7/bodkin_dec/base/[456]_* logs/asap7/bodkin_dec/base/[456]_* \
	  reports/asap7/bodkin_dec/base/[456]_* objects/asap7/bodkin_dec/base/[456]_*
	$(MAKE) --no-print-directory -f $(LP_ROOT)/Makefile lp-route LP_RUN=$(LP_RUN)

# Setup slack at SS of every macro clock gate's enable on the placed design, with the clock
# arrivals that the tree is built to give, beside the same signal's path to the macro pin
.PHONY: lp-enables
lp-enables:
	@test -f $(LP_RESULTS)/3_place.odb || { echo "lp: no placed database in $(LP_RESULTS)"; exit 1; }
	$(LP_FLOW) flow-gate-enables FLOW_DB=$(LP_RESULTS)/3_place.odb FLOW_REPORT=$(LP_WORK)/gate_enables.rpt

# Floorplan checks of the placed derivative, against the A outline that it keeps, with its own
# starting utilization in that outline printed
.PHONY: lp-check lp-early lp-equiv
lp-check:
	@test -f $(LP_WORK)/placed.def || { echo "lp: no placed layout in $(LP_WORK)"; exit 1; }
	cat $(LP_WORK)/outline.mk $(LP_DIR)/outline.mk > $(LP_WORK)/lp_outline.mk
	python3 $(LP_ROOT)/scripts/check_floorplan.py --def $(LP_WORK)/placed.def \
	  --outline $(LP_WORK)/lp_outline.mk --config $(LP_DIR)/config.mk --kept-outline

# Constraints and taps of the placed derivative in every mode
lp-early:
	$(LP_FLOW) flow-early

# Equivalence of the placed, scan-stitched netlist of the derivative with its RTL
LP_EQUIV_DIR = $(LP_ROOT)/build/lp_equiv
# The copy's sources also stand as the netlist's prerequisites, so that make never takes the A
# sources' dates as a reason to synthesize into the copy's folder
LP_EQUIV_ARGS = SYNTH_DIR=$(LP_COPY)/synth EQUIV_DIR=$(LP_EQUIV_DIR) \
  RTL_SOURCES="$(sort $(wildcard $(LP_COPY)/rtl/*.sv))" EQUIV_RTL="$(sort $(wildcard $(LP_COPY)/rtl/*.sv))"
lp-equiv:
	@test -f $(LP_NETLIST) || { echo "lp: no synthesis at $(LP_NETLIST)"; exit 1; }
	$(MAKE) --no-print-directory -f $(LP_ROOT)/Makefile -q $(LP_EQUIV_ARGS) $(LP_NETLIST) \
	  || { echo "lp: $(LP_NETLIST) is older than its sources (make lp-synth)"; exit 1; }
	$(MAKE) --no-print-directory -f $(LP_ROOT)/Makefile equiv-reference $(LP_EQUIV_ARGS)
	$(MAKE) --no-print-directory -f $(LP_ROOT)/Makefile equiv-netlist $(LP_EQUIV_ARGS) EQUIV_DEF=$(LP_WORK)/placed.def
	$(MAKE) --no-print-directory -f $(LP_ROOT)/Makefile equiv-run $(LP_EQUIV_ARGS)

# Checks of the routed derivative that sign-off does not make: the hook nets, spares at 2.00% or
# more of its own routed cells with the reach, the SLVT share, the reserved M7 tracks, the
# step_enable reserve, the clock tree with each macro clock pin's lead at each corner and the latest
# clk flops held to the figure that the pending row report_routed_clocks lists for the derivative,
# and the scan chains
LP_ROUTED_DEF = $(LP_RESULTS)/6_final.def
.PHONY: lp-routed-checks lp-paths
LP_CLOCK_LATEST_PS = 342.1
lp-routed-checks:
	python3 $(LP_ROOT)/scripts/check_hook_nets.py $(LP_RESULTS)/6_final.v
	python3 $(LP_ROOT)/scripts/spare_coverage.py --def $(LP_ROUTED_DEF) --min-share 2.0
	python3 $(LP_ROOT)/scripts/check_slvt_share.py --def $(LP_ROUTED_DEF)
	python3 $(LP_ROOT)/scripts/check_m7_reserve.py --def $(LP_ROUTED_DEF)
	$(LP_FLOW) flow-step-enable
	$(LP_FLOW) flow-clock-report
	python3 $(LP_ROOT)/scripts/check_clock_latency.py --report $(LP_WORK)/clock_tree_slow.rpt \
	  --latest-ps $(LP_CLOCK_LATEST_PS)
	$(LP_FLOW) scan-check

# Ten worst setup paths at SS and hold paths at FF of the routed derivative
lp-paths:
	$(LP_FLOW) flow-worst-paths

# Control outputs after reset on the derivative's RTL, its synthesized netlist and its routed
# netlist
.PHONY: lp-reset-sims
lp-reset-sims:
	$(MAKE) --no-print-directory -f $(LP_ROOT)/Makefile reset-sim RESET_RTL_DIR=$(LP_COPY)/rtl \
	  RESET_RTL_OUT=$(LP_ROOT)/build/lp_reset_sim
	$(MAKE) --no-print-directory -f $(LP_ROOT)/Makefile reset-sim-netlist SYNTH_DIR=$(LP_COPY)/synth \
	  RESET_NETLIST_DIR=$(LP_ROOT)/build/lp_reset_sim_netlist
	$(MAKE) --no-print-directory -f $(LP_ROOT)/Makefile reset-sim-routed \
	  RESET_ROUTED_NETLIST=$(LP_ROOT)/build/views/lp/bodkin_dec.v RESET_ROUTED_DIR=$(LP_ROOT)/build/lp_reset_sim_routed

# Hand-off views of the derivative's final layout, with the A stepping's constraints
LP_VIEWS_ARGS = VIEWS_REV=lp VIEWS_RESULTS=$(LP_RESULTS) VIEWS_FUNC_SDC=$(LP_SDC) VIEWS_SCAN_SDC=$(LP_SCAN_SDC)
.PHONY: lp-views lp-views-check
lp-views:
	$(MAKE) --no-print-directory -f $(LP_ROOT)/Makefile views $(LP_VIEWS_ARGS)

lp-views-check:
	$(MAKE) --no-print-directory -f $(LP_ROOT)/Makefile views-check $(LP_VIEWS_ARGS)

# The A stepping's power over the derivative's window: sign-off's power check with the
# derivative's limits, on the routed A layout and its netlist
.PHONY: lp-baseline
lp-baseline:
	signoff run $(LP_SIGNOFF_CONFIG) --only power -D lp_design=design.json \
	  -D synth=build/synth/bodkin_dec.v -D layout=build/flow/main/results/asap7/bodkin_dec/base \
	  --out build/lp_baseline

# The derivative's power over the whole workload run, register set-up included. The derivative's
# own limits fix the window, so this takes the B stepping's configuration, whose limits are A's and
# set none, pointed at the derivative's sources and layout; only the power check runs.
.PHONY: lp-whole-power
lp-whole-power:
	signoff run signoff/bodkin_dec-b.toml --only power -D b_dir=$(LP_PATH) -D b_layout=build/flow/$(LP_RUN)/results/asap7/bodkin_dec/base \
	  --out build/lp_whole_power

# The clock step's count of macro clock pins, on the placed derivative and with one pin cut
.PHONY: lp-clock-count-test
lp-clock-count-test:
	@test -f $(LP_RESULTS)/3_place.odb || { echo "lp: no placed database in $(LP_RESULTS)"; exit 1; }
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(LP_DIR)/config.mk WORK_HOME=$(LP_WORK) \
	  NUM_CORES=1 FLOW_NETLIST=$(LP_WORK)/netlist.v FLOW_SDC=$(LP_SDC) run \
	  RUN_SCRIPT=$(LP_ROOT)/tests/flow/macro_clock_count_test.tcl RUN_LOG_NAME_STEM=macro_clock_count_test \
	  FLOW_DB=$(LP_RESULTS)/3_place.odb
