# BODKIN-DEC 1 GHz speed grade: the A stepping's function at a 1.000 ns core clock, laid out on its own

GRADE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
GRADE_ROOT := $(abspath $(GRADE_DIR)/..)

GRADE_SDC = $(GRADE_ROOT)/flow/sdc/bodkin_dec_1ghz.sdc
GRADE_SCAN_SDC = $(GRADE_ROOT)/flow/sdc/bodkin_dec_1ghz_scan_shift.sdc
GRADE_THREADS ?= 8

# Failing and near endpoints by class of a routed layout, at SS and FF in both modes, with the
# grade's constraints: by default the grade's own layout, and for the baseline the frozen A
# layout. GRADE_ENDPOINTS_DB=.../3_place.odb GRADE_ENDPOINTS_SPEF=placement times a placement.
GRADE_ENDPOINTS_LAYOUT ?= $(GRADE_RESULTS)
GRADE_ENDPOINTS_OUT ?= $(GRADE_ROOT)/build/flow/$(GRADE_RUN)/endpoints
GRADE_ENDPOINTS_SPEF ?= $(GRADE_ENDPOINTS_LAYOUT)/6_final.spef
GRADE_ENDPOINTS_DB ?= $(GRADE_ENDPOINTS_LAYOUT)/6_final.odb
GRADE_ENDPOINTS_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(GRADE_DIR)/config.mk WORK_HOME=$(GRADE_ENDPOINTS_OUT) NUM_CORES=$(GRADE_THREADS) \
  FLOW_NETLIST=$(GRADE_ENDPOINTS_LAYOUT)/1_2_yosys.v FLOW_SDC=$(GRADE_SDC)

.PHONY: grade-endpoints grade-baseline
grade-endpoints:
	@for input in $(GRADE_ENDPOINTS_DB) $(filter-out placement,$(GRADE_ENDPOINTS_SPEF)); do \
	  test -f $$input || { echo "grade: no $$input"; exit 1; }; done
	mkdir -p $(GRADE_ENDPOINTS_OUT)
	for corner in slow fast; do for mode in func scan_shift; do \
	  sdc=$$(test $$mode = func && echo $(GRADE_SDC) || echo $(GRADE_SCAN_SDC)); \
	  $(GRADE_ENDPOINTS_ORFS) run RUN_SCRIPT=$(GRADE_ROOT)/flow/report_endpoints.tcl \
	    RUN_LOG_NAME_STEM=endpoints_$${mode}_$$corner FLOW_CORNER=$$corner FLOW_MODE=$$mode FLOW_MODE_SDC=$$sdc \
	    FLOW_DB=$(GRADE_ENDPOINTS_DB) FLOW_SPEF=$(GRADE_ENDPOINTS_SPEF) \
	    FLOW_REPORT=$(GRADE_ENDPOINTS_OUT)/endpoints_$${mode}_$$corner.rpt || exit 1; \
	done; done
	grep -h -A14 '^setup\|^hold' $(GRADE_ENDPOINTS_OUT)/endpoints_*.rpt | grep -v '^  Worst 40' | grep -v '^--'

GRADE_BASELINE_SPEF ?= $(GRADE_ROOT)/build/flow/main/results/asap7/bodkin_dec/base/6_final.spef
grade-baseline:
	$(MAKE) --no-print-directory -f $(GRADE_ROOT)/Makefile grade-endpoints grade-port-clocks \
	  GRADE_ENDPOINTS_LAYOUT=$(GRADE_ROOT)/build/flow/main/results/asap7/bodkin_dec/base \
	  GRADE_ENDPOINTS_SPEF=$(GRADE_BASELINE_SPEF) GRADE_ENDPOINTS_OUT=$(GRADE_ROOT)/build/grade/baseline

# Synthesis of the A RTL with the grade's constraints
GRADE_SYNTH_DIR = $(GRADE_ROOT)/build/grade/synth
GRADE_NETLIST = $(GRADE_SYNTH_DIR)/bodkin_dec.v
.PHONY: grade-synth
grade-synth:
	$(MAKE) --no-print-directory -f $(GRADE_ROOT)/Makefile synth SYNTH_DIR=$(GRADE_SYNTH_DIR) SYNTH_SDC=$(GRADE_SDC)

# The layout flow on the grade's netlist and settings, in its own run folder
GRADE_RUN ?= grade
GRADE_FLOW = $(MAKE) --no-print-directory -f $(GRADE_ROOT)/Makefile FLOW_RUN=$(GRADE_RUN) \
  FLOW_CONFIG=$(GRADE_DIR)/config.mk FLOW_NETLIST=$(GRADE_NETLIST) FLOW_SDC=$(GRADE_SDC) \
  FLOW_SIGNOFF_CONFIG=signoff/bodkin_dec-1ghz.toml FLOW_THREADS=$(GRADE_THREADS)
GRADE_RESULTS = $(GRADE_ROOT)/build/flow/$(GRADE_RUN)/results/asap7/bodkin_dec/base

.PHONY: grade-place grade-route grade-flow
grade-place: grade-synth
	$(GRADE_FLOW) flow-floorplan
	$(GRADE_FLOW) flow-place
	$(GRADE_FLOW) flow-placed-def
	$(GRADE_FLOW) flow-placed-timing

grade-route:
	$(GRADE_FLOW) flow-finish
	$(GRADE_FLOW) flow-gds

# Clock arrivals of the port registers against the mean, at SS and FF
.PHONY: grade-port-clocks
grade-port-clocks:
	@for input in $(GRADE_ENDPOINTS_LAYOUT)/6_final.odb $(GRADE_ENDPOINTS_SPEF); do \
	  test -f $$input || { echo "grade: no $$input"; exit 1; }; done
	mkdir -p $(GRADE_ENDPOINTS_OUT)
	for corner in slow fast; do \
	  $(GRADE_ENDPOINTS_ORFS) run RUN_SCRIPT=$(GRADE_ROOT)/flow/report_port_clocks.tcl \
	    RUN_LOG_NAME_STEM=port_clocks_$$corner FLOW_CORNER=$$corner \
	    FLOW_DB=$(GRADE_ENDPOINTS_LAYOUT)/6_final.odb FLOW_SPEF=$(GRADE_ENDPOINTS_SPEF) \
	    FLOW_REPORT=$(GRADE_ENDPOINTS_OUT)/port_clocks_$$corner.rpt || exit 1; \
	  tail -1 $(GRADE_ENDPOINTS_OUT)/port_clocks_$$corner.rpt; \
	done

# Restart a run from another run's placement, for a change that starts at the clock tree
GRADE_FROM ?=
.PHONY: grade-from-place
grade-from-place:
	@test -n "$(GRADE_FROM)" && test -f $(GRADE_ROOT)/build/flow/$(GRADE_FROM)/results/asap7/bodkin_dec/base/3_place.odb \
	  || { echo "grade: no placed run GRADE_FROM=$(GRADE_FROM)"; exit 1; }
	rm -rf $(GRADE_ROOT)/build/flow/$(GRADE_RUN)
	cp -a $(GRADE_ROOT)/build/flow/$(GRADE_FROM) $(GRADE_ROOT)/build/flow/$(GRADE_RUN)
	cd $(GRADE_ROOT)/build/flow/$(GRADE_RUN) && rm -rf endpoints results/asap7/bodkin_dec/base/[456]_* \
	  logs/asap7/bodkin_dec/base/[456]_* reports/asap7/bodkin_dec/base/[456]_* objects/asap7/bodkin_dec/base/[456]_*
	$(MAKE) --no-print-directory -f $(GRADE_ROOT)/Makefile grade-route GRADE_RUN=$(GRADE_RUN)

# Floorplan checks of the placed grade, against the A outline that it keeps, with the starting
# utilization of the grade's own netlist in that outline printed, since the outline is A's
GRADE_WORK = $(GRADE_ROOT)/build/flow/$(GRADE_RUN)
.PHONY: grade-check grade-early grade-equiv
grade-check:
	@test -f $(GRADE_WORK)/placed.def || { echo "grade: no placed layout in $(GRADE_WORK)"; exit 1; }
	cat $(GRADE_WORK)/outline.mk $(GRADE_DIR)/outline.mk > $(GRADE_WORK)/grade_outline.mk
	python3 $(GRADE_ROOT)/scripts/check_floorplan.py --def $(GRADE_WORK)/placed.def \
	  --outline $(GRADE_WORK)/grade_outline.mk --config $(GRADE_DIR)/config.mk --kept-outline

# Constraints and taps of the placed grade in every mode
grade-early:
	$(GRADE_FLOW) flow-early

# Equivalence of the placed, scan-stitched grade netlist with the RTL
GRADE_EQUIV_DIR = $(GRADE_ROOT)/build/grade/equiv
GRADE_EQUIV_ARGS = SYNTH_DIR=$(GRADE_SYNTH_DIR) SYNTH_SDC=$(GRADE_SDC) EQUIV_DIR=$(GRADE_EQUIV_DIR)
grade-equiv:
	$(MAKE) --no-print-directory -f $(GRADE_ROOT)/Makefile equiv-reference $(GRADE_EQUIV_ARGS)
	$(MAKE) --no-print-directory -f $(GRADE_ROOT)/Makefile equiv-netlist $(GRADE_EQUIV_ARGS) EQUIV_DEF=$(GRADE_WORK)/placed.def
	$(MAKE) --no-print-directory -f $(GRADE_ROOT)/Makefile equiv-run $(GRADE_EQUIV_ARGS)

# Checks of the routed grade that sign-off does not make: the hook nets, spares at 2.00% or more
# of the grade's own routed cells, the SLVT share, the reserved M7 tracks, the step_enable
# reserve at 1.000 ns, the clock tree at each corner with the latest clk flops and the count over
# the aim held to the figures that the pending row report_routed_clocks lists for the grade, the
# port registers' side of the mean, and the scan chains
GRADE_ROUTED_DEF = $(GRADE_RESULTS)/6_final.def
.PHONY: grade-routed-checks
GRADE_CLOCK_LATEST_PS = 318.3
GRADE_CLOCK_OVER_AIM = 200
grade-routed-checks:
	python3 $(GRADE_ROOT)/scripts/check_hook_nets.py $(GRADE_RESULTS)/6_final.v
	python3 $(GRADE_ROOT)/scripts/spare_coverage.py --def $(GRADE_ROUTED_DEF) --min-share 2.0
	python3 $(GRADE_ROOT)/scripts/check_slvt_share.py --def $(GRADE_ROUTED_DEF)
	python3 $(GRADE_ROOT)/scripts/check_m7_reserve.py --def $(GRADE_ROUTED_DEF)
	$(GRADE_FLOW) flow-step-enable
	$(GRADE_FLOW) flow-clock-report
	python3 $(GRADE_ROOT)/scripts/check_clock_latency.py --report $(GRADE_WORK)/clock_tree_slow.rpt \
	  --latest-ps $(GRADE_CLOCK_LATEST_PS) --over-aim $(GRADE_CLOCK_OVER_AIM)
	$(MAKE) --no-print-directory -f $(GRADE_ROOT)/Makefile grade-port-clocks GRADE_RUN=$(GRADE_RUN)
	$(GRADE_FLOW) scan-check

# Control outputs after reset on the grade's synthesized and routed netlists
.PHONY: grade-reset-sims
grade-reset-sims:
	$(MAKE) --no-print-directory -f $(GRADE_ROOT)/Makefile reset-sim-netlist SYNTH_DIR=$(GRADE_SYNTH_DIR) \
	  SYNTH_SDC=$(GRADE_SDC) RESET_NETLIST_DIR=$(GRADE_ROOT)/build/grade/reset_sim_netlist
	$(MAKE) --no-print-directory -f $(GRADE_ROOT)/Makefile reset-sim-routed \
	  RESET_ROUTED_NETLIST=$(GRADE_ROOT)/build/views/1ghz/bodkin_dec.v RESET_ROUTED_DIR=$(GRADE_ROOT)/build/grade/reset_sim_routed

# Hand-off views of the grade's final layout, with its own constraints
GRADE_VIEWS_ARGS = VIEWS_REV=1ghz VIEWS_RESULTS=$(GRADE_RESULTS) VIEWS_FUNC_SDC=$(GRADE_SDC) VIEWS_SCAN_SDC=$(GRADE_SCAN_SDC)
.PHONY: grade-views grade-views-check
grade-views:
	$(MAKE) --no-print-directory -f $(GRADE_ROOT)/Makefile views $(GRADE_VIEWS_ARGS)

grade-views-check:
	$(MAKE) --no-print-directory -f $(GRADE_ROOT)/Makefile views-check $(GRADE_VIEWS_ARGS)
