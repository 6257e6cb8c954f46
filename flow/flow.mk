# Floorplan and placement runs

FLOW_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_MK_ROOT := $(abspath $(FLOW_MK_DIR)/..)

# One folder per run under build/flow
FLOW_RUN ?= main
FLOW_WORK = $(FLOW_MK_ROOT)/build/flow/$(FLOW_RUN)
FLOW_NETLIST ?= $(FLOW_MK_ROOT)/build/synth/bodkin_dec.v
FLOW_SDC ?= $(FLOW_MK_ROOT)/flow/sdc/bodkin_dec.sdc
FLOW_THREADS ?= 8
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/bodkin_dec/base
FLOW_CONFIG ?= $(FLOW_MK_DIR)/config.mk
FLOW_SIGNOFF_CONFIG ?= signoff/bodkin_dec.toml

# The stock flow, with its own synthesis skipped, on the run's copy of the netlist, so that a
# new synthesis does not change a run under way
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS) \
  FLOW_NETLIST=$(FLOW_WORK)/netlist.v FLOW_SDC=$(FLOW_SDC) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: flow-floorplan flow-place flow-placed-def flow-placed-image flow-placed-timing flow-check flow-early flow-placed flow-finish flow-gds

flow-floorplan:
	@test -f $(FLOW_NETLIST) || { echo "flow: no netlist at $(FLOW_NETLIST)"; exit 1; }
	@test -f $(FLOW_SDC) || { echo "flow: no constraints at $(FLOW_SDC)"; exit 1; }
	mkdir -p $(FLOW_RESULTS)
	cp -p $(FLOW_NETLIST) $(FLOW_WORK)/netlist.v
	cp -p $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp -p $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

flow-place:
	$(ORFS) do-place

# Clock tree, routing and the final database, then the merged GDS
flow-finish:
	$(ORFS) do-cts do-grt do-route do-finish

# Clock tree and global route alone, to judge a placement before detailed routing
.PHONY: flow-grt
flow-grt:
	$(ORFS) do-cts do-grt

flow-gds:
	$(ORFS) do-gds

# Placed DEF, written by the router from its own database
flow-placed-def:
	$(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/write_def.tcl RUN_LOG_NAME_STEM=3_write_def \
	  FLOW_DB=$(FLOW_RESULTS)/3_place.odb FLOW_DEF=$(FLOW_WORK)/placed.def

# Picture of the placed layout, drawn by OpenROAD from the DEF
flow-placed-image:
	QT_QPA_PLATFORM=offscreen $(ORFS) run OPENROAD_EXE=$$(command -v openroad) \
	  RUN_SCRIPT=$(FLOW_MK_DIR)/save_image.tcl RUN_LOG_NAME_STEM=3_image \
	  FLOW_DEF=$(FLOW_WORK)/placed.def FLOW_IMAGE=$(FLOW_WORK)/placed.png

# Picture of the routed layout, drawn the same way
.PHONY: flow-routed-image
flow-routed-image:
	QT_QPA_PLATFORM=offscreen $(ORFS) run OPENROAD_EXE=$$(command -v openroad) \
	  RUN_SCRIPT=$(FLOW_MK_DIR)/save_image.tcl RUN_LOG_NAME_STEM=6_image \
	  FLOW_DEF=$(FLOW_RESULTS)/6_final.def FLOW_IMAGE=$(FLOW_WORK)/routed.png

# Setup timing of the placed design at the slow corner
flow-placed-timing:
	$(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/report_placed.tcl RUN_LOG_NAME_STEM=3_timing \
	  FLOW_DB=$(FLOW_RESULTS)/3_place.odb FLOW_REPORT=$(FLOW_WORK)/placed_timing.rpt

flow-check:
	python3 $(FLOW_MK_ROOT)/scripts/check_floorplan.py --def $(FLOW_WORK)/placed.def \
	  --outline $(FLOW_WORK)/outline.mk --config $(FLOW_CONFIG)

flow-early:
	cd $(FLOW_MK_ROOT) && signoff run $(FLOW_SIGNOFF_CONFIG) --early $(FLOW_WORK)/placed.def --out $(FLOW_WORK)/early

# Whole run, step by step
flow-placed:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) flow-floorplan
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) flow-place
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) flow-placed-def
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) flow-placed-timing
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) flow-placed-image
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) flow-check

# Scan chains traced and shifted in simulation, on the run's routed layout or else its placed one
SCAN_DEF ?= $(firstword $(wildcard $(FLOW_RESULTS)/6_final.def) $(FLOW_WORK)/placed.def)
SCAN_THREADS ?= 4

.PHONY: scan-check
scan-check:
	@test -f $(SCAN_DEF) || { echo "scan check: no layout at $(SCAN_DEF)"; exit 1; }
	python3 $(FLOW_MK_ROOT)/scripts/scan_shift_sim.py --def $(SCAN_DEF) \
	  --work $(FLOW_MK_ROOT)/build/scan/$(FLOW_RUN) --threads $(SCAN_THREADS)

# Setup slack through step_enable on the routed design at the slow corner, then its reserve
.PHONY: flow-step-enable
flow-step-enable: FLOW_DB ?= $(FLOW_RESULTS)/6_final.odb
flow-step-enable: FLOW_DB_SDC ?= $(FLOW_RESULTS)/6_final.sdc
flow-step-enable: FLOW_SPEF ?= $(FLOW_RESULTS)/6_final.spef
flow-step-enable: FLOW_REPORT ?= $(FLOW_WORK)/step_enable.rpt
flow-step-enable:
	@for input in $(FLOW_DB) $(FLOW_DB_SDC) $(FLOW_SPEF); do \
	  test -f $$input || { echo "flow: no routed input at $$input"; exit 1; }; done
	mkdir -p $(dir $(FLOW_REPORT))
	rm -f $(FLOW_REPORT)
	$(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/report_step_enable.tcl RUN_LOG_NAME_STEM=6_step_enable \
	  FLOW_DB=$(FLOW_DB) FLOW_DB_SDC=$(FLOW_DB_SDC) FLOW_SPEF=$(FLOW_SPEF) FLOW_REPORT=$(FLOW_REPORT)
	python3 $(FLOW_MK_ROOT)/scripts/check_step_enable.py --report $(FLOW_REPORT)

# Clock tree of the routed design, one corner at a time, typical for the clock slew limit
.PHONY: flow-clock-report
flow-clock-report:
	@test -f $(FLOW_RESULTS)/6_final.odb || { echo "flow: no routed database in $(FLOW_RESULTS)"; exit 1; }
	for corner in slow typical fast; do \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/report_routed_clocks.tcl RUN_LOG_NAME_STEM=6_clocks_$$corner \
	    FLOW_CORNER=$$corner FLOW_DB=$(FLOW_RESULTS)/6_final.odb FLOW_SPEF=$(FLOW_RESULTS)/6_final.spef \
	    > $(FLOW_WORK)/clock_tree_$$corner.log 2>&1 || exit 1; \
	  grep -A1000 '^Clock tree report' $(FLOW_WORK)/clock_tree_$$corner.log > $(FLOW_WORK)/clock_tree_$$corner.rpt; \
	  test -s $(FLOW_WORK)/clock_tree_$$corner.rpt || exit 1; \
	done

# Ten worst setup paths at the slow corner and hold paths at the fast one, each corner alone
.PHONY: flow-worst-paths
flow-worst-paths:
	@test -f $(FLOW_RESULTS)/6_final.odb || { echo "flow: no routed database in $(FLOW_RESULTS)"; exit 1; }
	for corner in slow fast; do \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/report_worst_paths.tcl RUN_LOG_NAME_STEM=6_paths_$$corner \
	    FLOW_CORNER=$$corner FLOW_DB=$(FLOW_RESULTS)/6_final.odb FLOW_SPEF=$(FLOW_RESULTS)/6_final.spef \
	    FLOW_PATHS=10 FLOW_REPORT=$(FLOW_WORK)/worst_paths_$$corner.rpt || exit 1; \
	done

# Setup slack of each macro clock gate's enable on the placed design at the slow corner
.PHONY: flow-gate-enables
flow-gate-enables:
	@test -f $(FLOW_DB) || { echo "flow: no database at $(FLOW_DB)"; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/report_gate_enables.tcl RUN_LOG_NAME_STEM=3_gate_enables \
	  FLOW_DB=$(FLOW_DB) FLOW_REPORT=$(FLOW_REPORT)

# Detailed routing and the final database of a run whose clock tree and global route are done
.PHONY: flow-detail
flow-detail:
	$(ORFS) do-route do-finish

# Hold buffers of the routed design by launch and capture group, at the fast corner
.PHONY: flow-hold-report
flow-hold-report:
	@test -f $(FLOW_RESULTS)/6_final.odb || { echo "flow: no routed database in $(FLOW_RESULTS)"; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/report_hold_buffers.tcl RUN_LOG_NAME_STEM=6_hold_buffers \
	  FLOW_CORNER=fast FLOW_DB=$(FLOW_RESULTS)/6_final.odb FLOW_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  FLOW_REPORT=$(FLOW_WORK)/hold_buffers.rpt
	head -40 $(FLOW_WORK)/hold_buffers.rpt
