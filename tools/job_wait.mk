# Ingest job wait check on the locked runs

JOB_WAIT_TOOLS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
JOB_WAIT_ROOT := $(abspath $(JOB_WAIT_TOOLS)/..)
ifeq ($(filter %/tools/tools.mk,$(abspath $(MAKEFILE_LIST))),)
include $(JOB_WAIT_TOOLS)/tools.mk
endif

# A simulator run keeps a second thread busy, so two runs at a time hold four cores
JOB_WAIT_JOBS ?= 2
JOB_WAIT_BENCH = SIM_EXE=$(SIM_EXE) bash $(JOB_WAIT_TOOLS)/job_wait_bench.sh --jobs $(JOB_WAIT_JOBS)
JOB_WAIT_OUT = $(JOB_WAIT_ROOT)/build/job_wait
JOB_WAIT_FAULT = $(JOB_WAIT_ROOT)/tests/job_wait/faults/every_job_waits.patch

.PHONY: job-wait-bench job-wait-bench-fault

# job_wait stays low in every run of the RTL
job-wait-bench:
	$(JOB_WAIT_BENCH) --out $(JOB_WAIT_OUT)/bench

# The check must fail on an ingest unit that makes every start wait a cycle
job-wait-bench-fault:
	mkdir -p $(JOB_WAIT_OUT)
	$(JOB_WAIT_BENCH) --fault $(JOB_WAIT_FAULT) --out $(JOB_WAIT_OUT)/bench_fault | tee $(JOB_WAIT_OUT)/bench_fault.log || true
	@if grep -q "^job_wait_bench: CAUGHT" $(JOB_WAIT_OUT)/bench_fault.log \
	    && grep -q "^JOB WAIT ERROR bodkin_tb.dut.u_ingest at .*: job_wait is 1" $(JOB_WAIT_OUT)/bench_fault/*.log; then \
	  echo "job-wait-bench-fault: caught $(notdir $(JOB_WAIT_FAULT)), $$(grep -c '^CAUGHT' $(JOB_WAIT_OUT)/bench_fault.log) of $$(grep -c . $(JOB_WAIT_ROOT)/tb/runs.txt) runs"; \
	else \
	  echo "job-wait-bench-fault: MISSED $(notdir $(JOB_WAIT_FAULT))"; exit 1; \
	fi
