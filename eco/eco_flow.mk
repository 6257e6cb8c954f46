# B stepping, metal-only changes on a copy of the routed A database

ECO_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ECO_FLOW_ROOT := $(abspath $(ECO_FLOW_DIR)/..)

# The A run's routed results, and the B stepping's own folder
ECO_BASE_DIR ?= $(ECO_FLOW_ROOT)/build/flow/main/results/asap7/bodkin_dec/base
ECO_WORK ?= $(ECO_FLOW_ROOT)/build/flow/b
ECO_THREADS ?= 4
ECO_COPY = $(ECO_WORK)/base
ECO_OUT = $(ECO_WORK)/results/asap7/bodkin_dec/base
ECO_CHANGES = 1_stop_term 2_status_bit 3_block_id
ECO_STATES = 0_base $(ECO_CHANGES)
ECO_MAX_GATES ?= 30
ECO_CONFIG ?= $(ECO_FLOW_ROOT)/flow/config.mk

# The stock flow in the trial's folder, for the platform's files and the router's command
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ECO_CONFIG) WORK_HOME=$(ECO_WORK) NUM_CORES=$(ECO_THREADS) \
  ECO_THREADS=$(ECO_THREADS)

.PHONY: eco-query-test eco-found eco-search eco-search-fault eco-copy eco-stop-term eco-status-bit eco-block-id eco-changes eco-counts eco-m7 eco-scan \
  eco-extract eco-timing eco-step-enable eco-gds eco-xor eco-final eco-trial b-route b-checks

# Copy the A database, which is never written
eco-copy:
	@for suffix in odb def sdc spef gds; do \
	  test -f $(ECO_BASE_DIR)/6_final.$$suffix || { echo "eco: no 6_final.$$suffix in $(ECO_BASE_DIR)"; exit 1; }; done
	mkdir -p $(ECO_COPY) $(ECO_OUT)
	cp -p $(addprefix $(ECO_BASE_DIR)/6_final.,odb def sdc spef gds) $(ECO_COPY)/
	cp -p $(ECO_BASE_DIR)/1_2_yosys.v $(ECO_WORK)/netlist.v

# Read the A database back from its DEF, as each change's database is, because the read alone
# moves some unchanged paths by a few picoseconds
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_FLOW_DIR)/route_held.tcl RUN_LOG_NAME_STEM=0_base \
	  ECO_SAVE_DEF=$(ECO_COPY)/6_final.def ECO_DB_OUT=$(ECO_OUT)/0_base.odb ECO_DEF_OUT=$(ECO_OUT)/0_base.def

# The changes in order, each on the database that the one before left
eco-stop-term:
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_FLOW_DIR)/stop_term.tcl RUN_LOG_NAME_STEM=1_stop_term \
	  ECO_DB_IN=$(ECO_COPY)/6_final.odb ECO_DB_OUT=$(ECO_OUT)/1_stop_term.odb ECO_DEF_OUT=$(ECO_OUT)/1_stop_term.def
	test -s $(ECO_OUT)/1_stop_term.odb

ECO_STATUS_BIT_FROM ?= $(ECO_OUT)/1_stop_term.odb
eco-status-bit:
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_FLOW_DIR)/status_bit.tcl RUN_LOG_NAME_STEM=2_status_bit \
	  ECO_DB_IN=$(ECO_STATUS_BIT_FROM) ECO_DB_OUT=$(ECO_OUT)/2_status_bit.odb ECO_DEF_OUT=$(ECO_OUT)/2_status_bit.def
	test -s $(ECO_OUT)/2_status_bit.odb

ECO_BLOCK_ID_FROM ?= $(ECO_OUT)/2_status_bit.odb
eco-block-id:
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_FLOW_DIR)/block_id.tcl RUN_LOG_NAME_STEM=3_block_id \
	  ECO_DB_IN=$(ECO_BLOCK_ID_FROM) ECO_DB_OUT=$(ECO_OUT)/3_block_id.odb ECO_DEF_OUT=$(ECO_OUT)/3_block_id.def
	test -s $(ECO_OUT)/3_block_id.odb

eco-changes:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-stop-term
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-status-bit
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-block-id

# Spare gates that each change takes, and the cells that must not change
eco-counts:
	python3 $(ECO_FLOW_ROOT)/scripts/count_spare_gates.py --before $(ECO_COPY)/6_final.def \
	  --after $(ECO_OUT)/1_stop_term.def --max $(ECO_MAX_GATES)
	python3 $(ECO_FLOW_ROOT)/scripts/count_spare_gates.py --before $(ECO_OUT)/1_stop_term.def \
	  --after $(ECO_OUT)/2_status_bit.def --max $(ECO_MAX_GATES)
	python3 $(ECO_FLOW_ROOT)/scripts/count_spare_gates.py --before $(ECO_OUT)/2_status_bit.def \
	  --after $(ECO_OUT)/3_block_id.def --max $(ECO_MAX_GATES)

eco-m7:
	for change in $(ECO_CHANGES); do \
	  python3 $(ECO_FLOW_ROOT)/scripts/check_m7_reserve.py --def $(ECO_OUT)/$$change.def || exit 1; done

eco-scan:
	python3 $(ECO_FLOW_ROOT)/scripts/scan_shift_sim.py --def $(ECO_OUT)/3_block_id.def \
	  --work $(ECO_WORK)/scan --threads $(ECO_THREADS)

# Parasitics of each change, extracted anew after its route, and of the A database the same way
eco-extract:
	for change in $(ECO_STATES); do \
	  $(ECO_ORFS) run RUN_SCRIPT=$(ECO_FLOW_DIR)/extract.tcl RUN_LOG_NAME_STEM=$${change}_extract \
	    ECO_DB=$(ECO_OUT)/$$change.odb ECO_SPEF=$(ECO_OUT)/$$change.spef || exit 1; done

# Setup at SS and hold at FF, with the worst path through every spare gate in use, in the
# functional mode (reports NAME_timing_CORNER.rpt) and in scan shift (NAME_timing_scan_shift_CORNER.rpt)
eco-timing:
	for change in $(ECO_STATES); do for corner in slow fast; do \
	  $(ECO_ORFS) run RUN_SCRIPT=$(ECO_FLOW_DIR)/timing.tcl RUN_LOG_NAME_STEM=$${change}_timing_$$corner \
	    ECO_CORNER=$$corner ECO_MODE=func ECO_DB=$(ECO_OUT)/$$change.odb \
	    ECO_SPEF=$(ECO_OUT)/$$change.spef ECO_REPORT=$(ECO_WORK)/$${change}_timing_$$corner.rpt || exit 1; \
	  $(ECO_ORFS) run RUN_SCRIPT=$(ECO_FLOW_DIR)/timing.tcl RUN_LOG_NAME_STEM=$${change}_timing_scan_shift_$$corner \
	    ECO_CORNER=$$corner ECO_MODE=scan_shift ECO_DB=$(ECO_OUT)/$$change.odb \
	    ECO_SPEF=$(ECO_OUT)/$$change.spef ECO_REPORT=$(ECO_WORK)/$${change}_timing_scan_shift_$$corner.rpt || exit 1; \
	done; done

# The step_enable reserve of the A flow's own report, on each change
eco-step-enable:
	for change in $(ECO_STATES); do \
	  $(MAKE) -f $(ECO_FLOW_ROOT)/Makefile flow-step-enable FLOW_WORK=$(ECO_WORK) FLOW_CONFIG=$(ECO_CONFIG) FLOW_THREADS=$(ECO_THREADS) \
	    FLOW_DB=$(ECO_OUT)/$$change.odb FLOW_DB_SDC=$(ECO_COPY)/6_final.sdc FLOW_SPEF=$(ECO_OUT)/$$change.spef \
	    FLOW_REPORT=$(ECO_WORK)/$${change}_step_enable.rpt || exit 1; done

# Merged GDS of each change, made as the flow makes the A stepping's
eco-gds:
	for change in $(ECO_CHANGES); do \
	  mkdir -p $(ECO_WORK)/gds_$$change/results/asap7/bodkin_dec/base $(ECO_WORK)/gds_$$change/logs/asap7/bodkin_dec/base && \
	  cp $(ECO_OUT)/$$change.def $(ECO_WORK)/gds_$$change/results/asap7/bodkin_dec/base/6_final.def && \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ECO_CONFIG) \
	    WORK_HOME=$(ECO_WORK)/gds_$$change NUM_CORES=$(ECO_THREADS) do-gds || exit 1; \
	  cp $(ECO_WORK)/gds_$$change/results/asap7/bodkin_dec/base/6_final.gds $(ECO_OUT)/$$change.gds; done

# Layout XOR of each change against the database before it, and of B against A, failing on any
# difference through M1
eco-xor:
	$(MAKE) -f $(ECO_FLOW_ROOT)/Makefile layout-xor XOR_A=$(ECO_COPY)/6_final.gds XOR_B=$(ECO_OUT)/1_stop_term.gds \
	  XOR_REPORT=$(ECO_WORK)/xor_1_stop_term.txt XOR_THREADS=$(ECO_THREADS)
	$(MAKE) -f $(ECO_FLOW_ROOT)/Makefile layout-xor XOR_A=$(ECO_OUT)/1_stop_term.gds XOR_B=$(ECO_OUT)/2_status_bit.gds \
	  XOR_REPORT=$(ECO_WORK)/xor_2_status_bit.txt XOR_THREADS=$(ECO_THREADS)
	$(MAKE) -f $(ECO_FLOW_ROOT)/Makefile layout-xor XOR_A=$(ECO_OUT)/2_status_bit.gds XOR_B=$(ECO_OUT)/3_block_id.gds \
	  XOR_REPORT=$(ECO_WORK)/xor_3_block_id.txt XOR_THREADS=$(ECO_THREADS)
	$(MAKE) -f $(ECO_FLOW_ROOT)/Makefile layout-xor XOR_A=$(ECO_COPY)/6_final.gds XOR_B=$(ECO_OUT)/6_final.gds \
	  XOR_REPORT=$(ECO_WORK)/xor_a_b.txt XOR_THREADS=$(ECO_THREADS)

# The B stepping's final views under the stock flow's names, for sign-off and the hand-off views
eco-final:
	for suffix in odb def gds; do cp -p $(ECO_OUT)/3_block_id.$$suffix $(ECO_OUT)/6_final.$$suffix || exit 1; done
	cp -p $(ECO_COPY)/6_final.sdc $(ECO_OUT)/6_final.sdc

# What the rules of the three changes found, in order
eco-found:
	cat $(addprefix $(ECO_OUT)/,$(addsuffix _found.txt,$(ECO_CHANGES))) > $(ECO_WORK)/found.txt

# The B stepping from the A database to its GDS, then its checks
b-route:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-copy
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-changes
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-found
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-counts
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-gds
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-final

b-checks:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-m7
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-extract
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-timing
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-step-enable
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-scan
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-xor

eco-trial:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) b-route
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) b-checks

# The function search of change 3, on the database after change 2, with a case that must fail
eco-query-test:
	test -s $(ECO_OUT)/2_status_bit.odb
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_FLOW_ROOT)/tests/eco/logic_query_test.tcl RUN_LOG_NAME_STEM=logic_query_test \
	  ECO_DB_IN=$(ECO_OUT)/2_status_bit.odb ECO_DB_OUT=$(ECO_WORK)/logic_query_test.odb \
	  ECO_DEF_OUT=$(ECO_WORK)/logic_query_test.def

# The search step of the three changes: each rule run on a placed or routed database with the
# edits left unrouted, failing where a rule finds no net or more than one, and, given a list of
# what a released run found, where the search finds anything else
ECO_SEARCH_DB ?= $(ECO_BASE_DIR)/6_final.odb
ECO_SEARCH_EXPECT ?=
ECO_SCRIPTS ?= $(ECO_FLOW_DIR)
ECO_SEARCH_OUT = $(ECO_WORK)/search
eco-search:
	@test -f $(ECO_SEARCH_DB) || { echo "eco-search: no database at $(ECO_SEARCH_DB)"; exit 1; }
	rm -rf $(ECO_SEARCH_OUT)
	mkdir -p $(ECO_SEARCH_OUT)
	database=$(ECO_SEARCH_DB); for change in $(ECO_CHANGES); do \
	  $(ECO_ORFS) run RUN_SCRIPT=$(ECO_SCRIPTS)/$${change#*_}.tcl RUN_LOG_NAME_STEM=search_$$change ECO_SEARCH=1 \
	    ECO_DB_IN=$$database ECO_DB_OUT=$(ECO_SEARCH_OUT)/$$change.odb ECO_DEF_OUT=$(ECO_SEARCH_OUT)/$$change.def || exit 1; \
	  test -s $(ECO_SEARCH_OUT)/$${change}_found.txt || { echo "eco-search: $$change wrote no list"; exit 1; }; \
	  database=$(ECO_SEARCH_OUT)/$$change.odb; done
	cat $(addprefix $(ECO_SEARCH_OUT)/,$(addsuffix _found.txt,$(ECO_CHANGES))) > $(ECO_SEARCH_OUT)/found.txt
	@echo "eco-search: $$(grep -c . $(ECO_SEARCH_OUT)/found.txt) lines found, in $(ECO_SEARCH_OUT)/found.txt"
	@if [ -n "$(ECO_SEARCH_EXPECT)" ]; then \
	  if grep -v '^#' $(ECO_SEARCH_EXPECT) | diff - $(ECO_SEARCH_OUT)/found.txt; then echo "eco-search: PASS, as listed in $(ECO_SEARCH_EXPECT)"; \
	  else echo "eco-search: FAIL, the search differs from $(ECO_SEARCH_EXPECT)"; exit 1; fi; fi

# The search with one rule changed, which must differ from the list of the released run
ECO_SEARCH_FAULT = $(ECO_FLOW_ROOT)/tests/eco/changed_rule.patch
eco-search-fault:
	@test -n "$(ECO_SEARCH_EXPECT)" || { echo "eco-search-fault: no list to compare with"; exit 1; }
	rm -rf $(ECO_WORK)/changed_rule
	mkdir -p $(ECO_WORK)/changed_rule
	cp -r $(ECO_FLOW_DIR) $(ECO_WORK)/changed_rule/eco
	cp -r $(ECO_FLOW_ROOT)/flow $(ECO_FLOW_ROOT)/scripts $(ECO_WORK)/changed_rule/
	cd $(ECO_WORK)/changed_rule && patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $(ECO_SEARCH_FAULT)
	if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-search ECO_SCRIPTS=$(ECO_WORK)/changed_rule/eco \
	  ECO_WORK=$(ECO_WORK)/changed_rule > $(ECO_WORK)/changed_rule/search.log 2>&1; then \
	  echo "eco-search-fault: FAIL, the search with $(notdir $(ECO_SEARCH_FAULT)) matched the list"; exit 1; \
	elif grep -q "eco-search: FAIL, the search differs" $(ECO_WORK)/changed_rule/search.log; then \
	  echo "eco-search-fault: PASS, the changed rule was caught:"; grep "^[<>]" $(ECO_WORK)/changed_rule/search.log | head -6; \
	else echo "eco-search-fault: FAIL, the search did not run to its comparison"; tail -5 $(ECO_WORK)/changed_rule/search.log; exit 1; fi
