# BODKIN-DEC B stepping of the low-power derivative

LP_B_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LP_B_ROOT := $(abspath $(LP_B_DIR)/..)

LP_B_PATH = build/lp-b
LP_B_COPY = $(LP_B_ROOT)/$(LP_B_PATH)
LP_B_PATCHES = $(sort $(wildcard $(LP_B_ROOT)/lp/*.patch)) $(sort $(wildcard $(LP_B_ROOT)/eco/*.patch))

# The level's sources: a copy of the A RTL, bench, model and cases with the derivative's patch and
# then B's three patches applied, each with no fuzz. The copy replaces the last one only where its
# content differs, so that a synthesis of the same sources is not redone.
.PHONY: lp-b-rtl
lp-b-rtl:
	rm -rf $(LP_B_COPY).new
	mkdir -p $(LP_B_COPY).new/tests $(LP_B_COPY).new/tools $(LP_B_COPY).new/flow
	cp -r $(LP_B_ROOT)/rtl $(LP_B_ROOT)/tb $(LP_B_ROOT)/model $(LP_B_COPY).new/
	cp -r $(LP_B_ROOT)/tests/cases $(LP_B_COPY).new/tests/
	cp $(LP_B_ROOT)/tools/synth.tcl $(LP_B_COPY).new/tools/
	cp -r $(LP_B_ROOT)/flow/sdc $(LP_B_COPY).new/flow/

# Apply the patches in order, refusing any hunk with an offset or fuzz
	cd $(LP_B_COPY).new && for patch in $(LP_B_PATCHES); do \
	  echo "lp-b-rtl: applying $$(basename $$patch)"; \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch > patch.log \
	    || { cat patch.log; echo "lp-b-rtl: $$(basename $$patch) does not apply"; exit 1; }; \
	  cat patch.log; \
	  if grep -q "with fuzz\|offset" patch.log; then echo "lp-b-rtl: $$(basename $$patch) needs an offset or fuzz"; exit 1; fi; \
	  rm patch.log; \
	done

# Point the design's sources at the copy, and its layout settings at the derivative's
	sed -e 's|"rtl/|"$(LP_B_PATH)/rtl/|' -e 's|"tb/|"$(LP_B_PATH)/tb/|' -e 's|"model/|"$(LP_B_PATH)/model/|' \
	  -e 's|"tests/cases"|"$(LP_B_PATH)/tests/cases"|' -e 's|"flow/config.mk"|"lp/config.mk"|' \
	  $(LP_B_ROOT)/design.json > $(LP_B_COPY).new/design.json
	@if [ -d $(LP_B_COPY)/rtl ] && diff -r -q -x synth $(LP_B_COPY) $(LP_B_COPY).new >/dev/null; then \
	  rm -rf $(LP_B_COPY).new; echo "lp-b-rtl: $(LP_B_COPY) already holds these sources"; \
	else \
	  rm -rf $(LP_B_COPY); mv $(LP_B_COPY).new $(LP_B_COPY); \
	  echo "lp-b-rtl: $(LP_B_COPY) holds the level's sources, design $(LP_B_PATH)/design.json"; \
	fi

# The metal-only changes of B on a copy of the derivative's routed database, with the scripts that
# make B from A, in the level's own folder
LP_B_WORK = $(LP_B_ROOT)/build/flow/lp-b
LP_B_RESULTS = $(LP_B_WORK)/results/asap7/bodkin_dec/base
LP_B_ECO = $(MAKE) --no-print-directory -f $(LP_B_ROOT)/Makefile ECO_BASE_DIR=$(LP_RESULTS) ECO_WORK=$(LP_B_WORK) \
  ECO_CONFIG=$(LP_DIR)/config.mk
LP_B_SIGNOFF_CONFIG = signoff/bodkin_dec-lp-b.toml

.PHONY: lp-b-route lp-b-checks lp-b-equiv lp-b-routed-checks
lp-b-route:
	$(LP_B_ECO) b-route

# Spare gates, the reserved M7 tracks, timing of each change, the step_enable reserve, the scan
# chains and the layout XOR of each change, as for B
lp-b-checks:
	$(LP_B_ECO) b-checks

# Each change proved equal to the level's RTL with the patches up to it, and refused against the
# RTL without it
LP_B_EQUIV_ARGS = ECO_EQUIV_DIR=$(LP_B_ROOT)/build/lp_b_equiv ECO_EQUIV_RESULTS=$(LP_B_RESULTS) \
  ECO_EQUIV_PATCHES_0="$(sort $(wildcard $(LP_B_ROOT)/lp/*.patch))" ECO_EQUIV_BASE_NAME=derivative
lp-b-equiv:
	$(MAKE) --no-print-directory -f $(LP_B_ROOT)/tools/eco_equiv.mk eco-equiv $(LP_B_EQUIV_ARGS)

# Checks of the routed level that sign-off does not make: the SLVT share, the clock tree with each
# macro clock pin's lead and the latest clk flops held to the figure that the pending row
# report_routed_clocks lists for the level, and the spare rule measured on the derivative's layout that carries the
# spares. The spares that the changes leave free are then reported against no bar, since the rule
# is the derivative's.
LP_B_CLOCK_LATEST_PS = 333.0
lp-b-routed-checks:
	python3 $(LP_B_ROOT)/scripts/check_slvt_share.py --def $(LP_B_RESULTS)/6_final.def
	cp -p $(LP_B_RESULTS)/3_block_id.spef $(LP_B_RESULTS)/6_final.spef
	$(LP_FLOW) flow-clock-report FLOW_RUN=lp-b
	python3 $(LP_B_ROOT)/scripts/check_clock_latency.py --report $(LP_B_WORK)/clock_tree_slow.rpt \
	  --latest-ps $(LP_B_CLOCK_LATEST_PS)
	python3 $(LP_B_ROOT)/scripts/spare_coverage.py --def $(LP_ROUTED_DEF) --min-share 2.0
	python3 $(LP_B_ROOT)/scripts/spare_coverage.py --def $(LP_B_RESULTS)/6_final.def --taken $(LP_B_WORK)/found.txt \
	  --min-share 0 --max-distance 100

# Hand-off views of the level, with the A stepping's constraints
LP_B_VIEWS_ARGS = VIEWS_REV=lp-b VIEWS_RESULTS=$(LP_B_RESULTS) VIEWS_FUNC_SDC=$(LP_SDC) VIEWS_SCAN_SDC=$(LP_SCAN_SDC)
.PHONY: lp-b-views lp-b-views-check lp-b-reset-sims
lp-b-views:
	$(MAKE) --no-print-directory -f $(LP_B_ROOT)/Makefile views $(LP_B_VIEWS_ARGS)

lp-b-views-check:
	$(MAKE) --no-print-directory -f $(LP_B_ROOT)/Makefile views-check $(LP_B_VIEWS_ARGS)

# Control outputs after reset on the level's RTL, its synthesized netlist and its routed netlist
lp-b-reset-sims:
	$(MAKE) --no-print-directory -f $(LP_B_ROOT)/Makefile reset-sim RESET_RTL_DIR=$(LP_B_COPY)/rtl \
	  RESET_RTL_OUT=$(LP_B_ROOT)/build/lp_b_reset_sim
	$(MAKE) --no-print-directory -f $(LP_B_ROOT)/Makefile reset-sim-netlist SYNTH_DIR=$(LP_B_COPY)/synth \
	  RTL_SOURCES="$(sort $(wildcard $(LP_B_COPY)/rtl/*.sv))" MACRO_MODELS="$(sort $(wildcard $(LP_B_COPY)/rtl/macros/*.sv))" \
	  RESET_NETLIST_DIR=$(LP_B_ROOT)/build/lp_b_reset_sim_netlist
	$(MAKE) --no-print-directory -f $(LP_B_ROOT)/Makefile reset-sim-routed \
	  RESET_ROUTED_NETLIST=$(LP_B_ROOT)/build/views/lp-b/bodkin_dec.v RESET_ROUTED_DIR=$(LP_B_ROOT)/build/lp_b_reset_sim_routed

# The search step of the changes on the derivative's placed database, and the early sign-off of
# the level on that database with the changes applied and left unrouted
LP_B_SEARCH_WORK = $(LP_B_ROOT)/build/flow/lp-b-search
.PHONY: lp-b-search lp-b-early
lp-b-search:
	$(MAKE) --no-print-directory -f $(LP_B_ROOT)/Makefile eco-search ECO_WORK=$(LP_B_SEARCH_WORK) \
	  ECO_CONFIG=$(LP_DIR)/config.mk ECO_SEARCH_DB=$(LP_RESULTS)/3_place.odb

lp-b-early:
	signoff run $(LP_B_SIGNOFF_CONFIG) --early $(LP_B_SEARCH_WORK)/search/3_block_id.def --out build/signoff/lp_b_early

# Spares, the reach of their nets, the nets rerouted and their layers, for each change
.PHONY: lp-b-report
lp-b-report:
	python3 $(LP_B_ROOT)/scripts/eco_change_report.py --before $(LP_B_WORK)/base/6_final.def \
	  --after $(LP_B_RESULTS)/1_stop_term.def --nets $(LP_B_RESULTS)/1_stop_term_nets.txt
	python3 $(LP_B_ROOT)/scripts/eco_change_report.py --before $(LP_B_RESULTS)/1_stop_term.def \
	  --after $(LP_B_RESULTS)/2_status_bit.def --nets $(LP_B_RESULTS)/2_status_bit_nets.txt
	python3 $(LP_B_ROOT)/scripts/eco_change_report.py --before $(LP_B_RESULTS)/2_status_bit.def \
	  --after $(LP_B_RESULTS)/3_block_id.def --nets $(LP_B_RESULTS)/3_block_id_nets.txt

# Picture of B's changes on the derivative's routed layout. OpenROAD draws highlights only with
# its viewer running, so it runs with -gui on an offscreen display.
LP_B_IMAGE_WORK = $(LP_B_ROOT)/build/flow/lp_b_image
.PHONY: lp-b-image
lp-b-image:
	QT_QPA_PLATFORM=offscreen $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(LP_DIR)/config.mk \
	  WORK_HOME=$(LP_B_IMAGE_WORK) NUM_CORES=2 FLOW_NETLIST=$(LP_NETLIST) FLOW_SDC=$(LP_SDC) \
	  run OPENROAD_EXE=$$(command -v openroad) OR_ARGS=-gui RUN_SCRIPT=$(LP_B_ROOT)/eco/changes_image.tcl \
	  RUN_LOG_NAME_STEM=changes_image ECO_IMAGE_DEF=$(LP_B_RESULTS)/6_final.def ECO_IMAGE_BASE_DEF=$(LP_RESULTS)/6_final.def \
	  ECO_IMAGE_NETS="$(addprefix $(LP_B_RESULTS)/,1_stop_term_nets.txt 2_status_bit_nets.txt 3_block_id_nets.txt)" \
	  ECO_IMAGE_OUT=$(LP_B_IMAGE_WORK)/lp_b_changes.png
	cp -p $(LP_B_IMAGE_WORK)/lp_b_changes.png $(LP_B_ROOT)/doc/images/lp_b_changes.png

# Ten worst setup paths at SS and hold paths at FF of the level, on the parasitics of its last change
.PHONY: lp-b-paths
lp-b-paths:
	cp -p $(LP_B_RESULTS)/3_block_id.spef $(LP_B_RESULTS)/6_final.spef
	$(LP_FLOW) flow-worst-paths FLOW_RUN=lp-b
