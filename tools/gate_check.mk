# Macro clock gate checks of the low-power derivative

GATE_CHECK_TOOLS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
GATE_CHECK_ROOT := $(abspath $(GATE_CHECK_TOOLS)/..)
ifeq ($(filter %/tools/tools.mk,$(abspath $(MAKEFILE_LIST))),)
include $(GATE_CHECK_TOOLS)/tools.mk
endif

# A simulator run keeps a second thread busy beside its one simulation thread, so two runs at a
# time hold four cores
GATE_JOBS ?= 2
GATE_BENCH = SIM_EXE=$(SIM_EXE) bash $(GATE_CHECK_TOOLS)/gate_bench.sh --jobs $(GATE_JOBS)
GATE_LP_RTL = $(GATE_CHECK_ROOT)/build/lp/rtl
GATE_OUT = $(GATE_CHECK_ROOT)/build/lp_gate
GATE_FAULT = $(GATE_CHECK_ROOT)/lp/faults/read_gate_on_wen.patch
GATE_FAULT_PIN = bodkin_tb.dut.u_ingest.u_syndrome_z rclk

.PHONY: lp-gate-check lp-gate-faults lp-duty

# Every macro clock pin of the derivative pulses in exactly the cycles that access the macro
lp-gate-check:
	@test -f $(GATE_LP_RTL)/bodkin_dec.sv || { echo "lp-gate-check: no derivative RTL in $(GATE_LP_RTL) (make lp-rtl)"; exit 1; }
	$(GATE_BENCH) --rtl $(GATE_LP_RTL) --mode check --out $(GATE_OUT)/check

# The same on the B stepping of the derivative, with its own patched bench and cases
GATE_LP_B = $(GATE_CHECK_ROOT)/build/lp-b
.PHONY: lp-b-gate-check
lp-b-gate-check:
	@test -f $(GATE_LP_B)/rtl/bodkin_dec.sv || { echo "lp-b-gate-check: no level RTL in $(GATE_LP_B)/rtl (make lp-b-rtl)"; exit 1; }
	$(GATE_BENCH) --rtl $(GATE_LP_B)/rtl --bench $(GATE_LP_B) --mode check --out $(GATE_CHECK_ROOT)/build/lp_b_gate/check

# The check must fail on the derivative with a read gate on the write enable, and on the A RTL,
# whose macro pins see the free-running clock
lp-gate-faults:
	@test -f $(GATE_LP_RTL)/bodkin_dec.sv || { echo "lp-gate-faults: no derivative RTL in $(GATE_LP_RTL) (make lp-rtl)"; exit 1; }
	mkdir -p $(GATE_OUT)
	$(GATE_BENCH) --rtl $(GATE_LP_RTL) --fault $(GATE_FAULT) --out $(GATE_OUT)/fault | tee $(GATE_OUT)/fault.log || true
	$(GATE_BENCH) --rtl $(GATE_CHECK_ROOT)/rtl --expect-caught --out $(GATE_OUT)/a_rtl | tee $(GATE_OUT)/a_rtl.log || true
	@missed=0; \
	if grep -q "^gate_bench: CAUGHT" $(GATE_OUT)/fault.log \
	    && grep -q "^MACRO CLOCK ERROR $(GATE_FAULT_PIN) at " $(GATE_OUT)/fault/*.log; then \
	  echo "lp-gate-faults: caught $(notdir $(GATE_FAULT)) on $(GATE_FAULT_PIN), $$(grep -c '^CAUGHT' $(GATE_OUT)/fault.log) of $$(grep -c . $(GATE_CHECK_ROOT)/tb/runs.txt) runs"; \
	else \
	  echo "lp-gate-faults: MISSED $(notdir $(GATE_FAULT))"; missed=1; \
	fi; \
	if grep -q "^gate_bench: CAUGHT" $(GATE_OUT)/a_rtl.log; then \
	  echo "lp-gate-faults: caught the A RTL with ungated macro clocks, $$(grep -c '^CAUGHT' $(GATE_OUT)/a_rtl.log) of $$(grep -c . $(GATE_CHECK_ROOT)/tb/runs.txt) runs"; \
	else \
	  echo "lp-gate-faults: MISSED the A RTL with ungated macro clocks"; missed=1; \
	fi; \
	exit $$missed

# Access duty of every macro clock pin of the A RTL, over each run and the power window
lp-duty:
	$(GATE_BENCH) --rtl $(GATE_CHECK_ROOT)/rtl --mode duty --out $(GATE_CHECK_ROOT)/build/lp_duty
