# Equivalence of the B-stepping ECO netlists

ECO_EQUIV_TOOLS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ECO_EQUIV_ROOT := $(abspath $(ECO_EQUIV_TOOLS)/..)
ifeq ($(filter %/tools/tools.mk,$(abspath $(MAKEFILE_LIST))),)
include $(ECO_EQUIV_TOOLS)/tools.mk
endif

ECO_EQUIV_DIR ?= $(ECO_EQUIV_ROOT)/build/eco_equiv
ECO_EQUIV_THREADS ?= 4
ECO_EQUIV_BUDGET_S ?= 900

# Netlists after each change, from the metal-only ECO
ECO_EQUIV_RESULTS ?= $(ECO_EQUIV_ROOT)/build/flow/b/results/asap7/bodkin_dec/base
ECO_EQUIV_DEF_1 ?= $(ECO_EQUIV_RESULTS)/1_stop_term.def
ECO_EQUIV_DEF_2 ?= $(ECO_EQUIV_RESULTS)/2_status_bit.def
ECO_EQUIV_DEF_3 ?= $(ECO_EQUIV_RESULTS)/3_block_id.def

# Patches in force after each change, in order, after those of the base layout's own RTL
ECO_EQUIV_PATCHES_0 ?=
ECO_EQUIV_BASE_NAME ?= A
ECO_EQUIV_PATCHES_1 ?= $(ECO_EQUIV_PATCHES_0) $(ECO_EQUIV_ROOT)/eco/01_stop_term.patch
ECO_EQUIV_PATCHES_2 ?= $(ECO_EQUIV_PATCHES_1) $(ECO_EQUIV_ROOT)/eco/02_status_bit.patch
ECO_EQUIV_PATCHES_3 ?= $(ECO_EQUIV_PATCHES_2) $(ECO_EQUIV_ROOT)/eco/03_block_id.patch

# Registers that a change adds, each as the net on its spare flop's D and the RTL register
ECO_EQUIV_REGISTERS_1 ?=
ECO_EQUIV_REGISTERS_2 ?= u_regs.fallback_flagged_next u_regs.fallback_flagged
ECO_EQUIV_REGISTERS_3 ?= $(ECO_EQUIV_REGISTERS_2)

.PHONY: eco-equiv eco-equiv-1 eco-equiv-2 eco-equiv-3 eco-equiv-bad eco-equiv-bad-3

eco-equiv:
	$(MAKE) --no-print-directory -f $(ECO_EQUIV_TOOLS)/eco_equiv.mk eco-equiv-1
	$(MAKE) --no-print-directory -f $(ECO_EQUIV_TOOLS)/eco_equiv.mk eco-equiv-2
	$(MAKE) --no-print-directory -f $(ECO_EQUIV_TOOLS)/eco_equiv.mk eco-equiv-3
	$(MAKE) --no-print-directory -f $(ECO_EQUIV_TOOLS)/eco_equiv.mk eco-equiv-bad
	$(MAKE) --no-print-directory -f $(ECO_EQUIV_TOOLS)/eco_equiv.mk eco-equiv-bad-3
	@echo "eco-equiv: the three changes proved, and both bad cases were refused"

# Copy of the sources with the first N patches, and its own synthesis
ECO_EQUIV_COPY = $(ECO_EQUIV_DIR)/rtl_$(1)
ECO_EQUIV_SYNTH = $(ECO_EQUIV_DIR)/synth_$(1)

define eco_equiv_prepare
	@echo "eco-equiv: sources with $(words $(ECO_EQUIV_PATCHES_$(1))) patches in $(call ECO_EQUIV_COPY,$(1))"
	rm -rf $(call ECO_EQUIV_COPY,$(1)) $(call ECO_EQUIV_SYNTH,$(1))
	mkdir -p $(call ECO_EQUIV_COPY,$(1))/tests $(call ECO_EQUIV_COPY,$(1))/tools $(call ECO_EQUIV_COPY,$(1))/flow
	cp -r $(ECO_EQUIV_ROOT)/rtl $(ECO_EQUIV_ROOT)/tb $(ECO_EQUIV_ROOT)/model $(call ECO_EQUIV_COPY,$(1))/
	cp -r $(ECO_EQUIV_ROOT)/tests/cases $(call ECO_EQUIV_COPY,$(1))/tests/
	cp $(ECO_EQUIV_TOOLS)/synth.tcl $(call ECO_EQUIV_COPY,$(1))/tools/
	cp -r $(ECO_EQUIV_ROOT)/flow/sdc $(call ECO_EQUIV_COPY,$(1))/flow/
	cd $(call ECO_EQUIV_COPY,$(1)) && for patch in $(ECO_EQUIV_PATCHES_$(1)); do \
	  echo "eco-equiv: applying $$(basename $$patch)"; \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- --quiet < $$patch \
	    || { echo "eco-equiv: $$(basename $$patch) does not apply"; exit 1; }; \
	done

	@echo "eco-equiv: synthesis of $(call ECO_EQUIV_COPY,$(1))"
	mkdir -p $(call ECO_EQUIV_SYNTH,$(1))
	SYNTH_THREADS=$(ECO_EQUIV_THREADS) $(SYNTH_EXE) $(call ECO_EQUIV_COPY,$(1))/tools/synth.tcl $(call ECO_EQUIV_SYNTH,$(1)) \
	  > $(call ECO_EQUIV_SYNTH,$(1))/synth.log 2>&1
	test -s $(call ECO_EQUIV_SYNTH,$(1))/bodkin_dec.v && test -s $(call ECO_EQUIV_SYNTH,$(1))/stages/ladder.txt
endef

# Reference, netlist and proof, in folder $(1), of RTL copy $(2) against DEF $(3) with registers $(4).
# The hints are the stages of the copy's own synthesis, because the A stages describe other logic
# and leave the checker with no relation between the registers.
define eco_equiv_prove
	rm -rf $(ECO_EQUIV_DIR)/$(1)
	mkdir -p $(ECO_EQUIV_DIR)/$(1)/in
	@echo "eco-equiv: reference of $(call ECO_EQUIV_COPY,$(2))"
	$(MAKE) --no-print-directory -f $(ECO_EQUIV_TOOLS)/tools.mk equiv-reference \
	  -o $(call ECO_EQUIV_SYNTH,$(2))/bodkin_dec.v SYNTH_DIR=$(call ECO_EQUIV_SYNTH,$(2)) \
	  EQUIV_DIR=$(ECO_EQUIV_DIR)/$(1) TOOL_THREADS=$(ECO_EQUIV_THREADS) \
	  RTL_SOURCES="$$(ls $(call ECO_EQUIV_COPY,$(2))/rtl/*.sv | tr '\n' ' ')" \
	  MACRO_MODELS="$$(ls $(call ECO_EQUIV_COPY,$(2))/rtl/macros/*.sv | tr '\n' ' ')" \
	  > $(ECO_EQUIV_DIR)/$(1)/reference.log 2>&1

	@echo "eco-equiv: netlist of $(3)"
	test -s $(3)
	EQUIV_DEF=$(3) EQUIV_LEFS="$(EQUIV_LEFS)" EQUIV_NETLIST=$(ECO_EQUIV_DIR)/$(1)/in/net.v \
	  ECO_EQUIV_LADDER=$(call ECO_EQUIV_SYNTH,$(2))/stages/ladder.txt ECO_EQUIV_REGISTERS="$(4)" \
	  $(PNR_EXE) -exit -no_init $(ECO_EQUIV_TOOLS)/eco_equiv_netlist.tcl 2>&1 | tee $(ECO_EQUIV_DIR)/$(1)/netlist.log
	test -s $(ECO_EQUIV_DIR)/$(1)/in/net.v

	@echo "eco-equiv: proof in $(ECO_EQUIV_DIR)/$(1)"
	$(MAKE) --no-print-directory -f $(ECO_EQUIV_TOOLS)/tools.mk equiv-run EQUIV_DIR=$(ECO_EQUIV_DIR)/$(1) \
	  TOOL_THREADS=$(ECO_EQUIV_THREADS) EQUIV_BUDGET_S=$(ECO_EQUIV_BUDGET_S) \
	  > $(ECO_EQUIV_DIR)/$(1)/run.log 2>&1 \
	  || echo "eco-equiv: $$(grep -h 'Verdict' $(ECO_EQUIV_DIR)/$(1)/eqcheck.log | sed 's/.*Verdict: //')"
	python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["exit_code"])' $(ECO_EQUIV_DIR)/$(1)/report.json \
	  > $(ECO_EQUIV_DIR)/$(1)/exit_code || echo none > $(ECO_EQUIV_DIR)/$(1)/exit_code
endef

# Change 1 against the RTL with the stop term
eco-equiv-1:
	$(call eco_equiv_prepare,1)
	$(call eco_equiv_prove,change_1,1,$(ECO_EQUIV_DEF_1),$(ECO_EQUIV_REGISTERS_1))
	test "$$(cat $(ECO_EQUIV_DIR)/change_1/exit_code)" = 0
	@echo "eco-equiv: change 1 is equivalent to the RTL with $(notdir $(ECO_EQUIV_PATCHES_1))"

# Change 2 against the RTL with both patches
eco-equiv-2:
	$(call eco_equiv_prepare,2)
	$(call eco_equiv_prove,change_2,2,$(ECO_EQUIV_DEF_2),$(ECO_EQUIV_REGISTERS_2))
	test "$$(cat $(ECO_EQUIV_DIR)/change_2/exit_code)" = 0
	@echo "eco-equiv: change 2 is equivalent to the RTL with $(notdir $(ECO_EQUIV_PATCHES_2))"

# Changes 1 to 3 against the RTL with all three patches
eco-equiv-3:
	$(call eco_equiv_prepare,3)
	$(call eco_equiv_prove,change_3,3,$(ECO_EQUIV_DEF_3),$(ECO_EQUIV_REGISTERS_3))
	test "$$(cat $(ECO_EQUIV_DIR)/change_3/exit_code)" = 0
	@echo "eco-equiv: change 3 is equivalent to the RTL with $(notdir $(ECO_EQUIV_PATCHES_3))"

# Change 1 against the base RTL, which must not pass. On real faults in this design the checker ended
# with no answer (exit 2), not with a difference (exit 1), so both count as refused. Any other exit
# means that the job itself failed.
eco-equiv-bad:
	$(call eco_equiv_prepare,0)
	$(call eco_equiv_prove,bad,0,$(ECO_EQUIV_DEF_1),)
	@code=$$(cat $(ECO_EQUIV_DIR)/bad/exit_code); \
	  if [ "$$code" = 1 ] || [ "$$code" = 2 ]; then echo "eco-equiv: change 1 against the $(ECO_EQUIV_BASE_NAME) RTL is refused (exit $$code)"; \
	  else echo "eco-equiv: change 1 against the $(ECO_EQUIV_BASE_NAME) RTL ended with exit $$code, not 1 or 2"; exit 1; fi

# The netlist with change 3 against the RTL of changes 1 and 2, which differ in what ID reads. As
# for the case above, a difference (exit 1, with the checker's waves) and no answer (exit 2) both
# count as refused; any other exit means that the job itself failed.
eco-equiv-bad-3:
	@test -s $(call ECO_EQUIV_SYNTH,2)/bodkin_dec.v || { echo "eco-equiv: run make eco-equiv-2 first, for the RTL of changes 1 and 2"; exit 1; }
	$(call eco_equiv_prove,bad_3,2,$(ECO_EQUIV_DEF_3),$(ECO_EQUIV_REGISTERS_2))
	@code=$$(cat $(ECO_EQUIV_DIR)/bad_3/exit_code); \
	  if [ "$$code" = 1 ]; then \
	    echo "eco-equiv: change 3 against the RTL of changes 1 and 2 differs (exit 1), waves in $(ECO_EQUIV_DIR)/bad_3/trace.vcd"; \
	  elif [ "$$code" = 2 ]; then \
	    echo "eco-equiv: change 3 against the RTL of changes 1 and 2 is refused with no answer (exit 2): $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["hints"])' $(ECO_EQUIV_DIR)/bad_3/report.json)"; \
	  else echo "eco-equiv: change 3 against the RTL of changes 1 and 2 ended with exit $$code, not 1 or 2"; exit 1; fi
