# Formal proofs of the ingest job wait

FORMAL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FORMAL_ROOT := $(abspath $(FORMAL_DIR)/../..)
FORMAL_OUT = $(FORMAL_ROOT)/build/job_wait/formal
SBY ?= sby

# Run one task of a job: $(1) job, $(2) task. A time-out or error is a failure.
formal_prove = cd $(FORMAL_DIR) && $(SBY) -f -d $(FORMAL_OUT)/$(1)_$(2) $(1).sby $(2) > $(FORMAL_OUT)/$(1)_$(2).log 2>&1; \
  tail -n 3 $(FORMAL_OUT)/$(1)_$(2).log; \
  grep -q "DONE (PASS, rc=0)" $(FORMAL_OUT)/$(1)_$(2).log \
    && echo "$(1) $(2): PASS" || { echo "$(1) $(2): FAILED, see $(FORMAL_OUT)/$(1)_$(2).log"; exit 1; }

# Run a task that must fail on the named assertion: $(1) job, $(2) task, $(3) assertion
formal_refute = cd $(FORMAL_DIR) && $(SBY) -f -d $(FORMAL_OUT)/$(1)_$(2) $(1).sby $(2) > $(FORMAL_OUT)/$(1)_$(2).log 2>&1; \
  tail -n 3 $(FORMAL_OUT)/$(1)_$(2).log; \
  grep -q "DONE (FAIL, rc=2)" $(FORMAL_OUT)/$(1)_$(2).log \
    && grep -q "failed assertion .*$(3) " $(FORMAL_OUT)/$(1)_$(2).log \
    && echo "$(1) $(2): caught, $(3) fails" || { echo "$(1) $(2): NOT CAUGHT, see $(FORMAL_OUT)/$(1)_$(2).log"; exit 1; }

.PHONY: job-wait-proof job-wait-proof-fault

# job_wait stays low for lanes busy up to the specification's hold, and the lane holds its result in time
job-wait-proof:
	@mkdir -p $(FORMAL_OUT)
	@$(call formal_prove,job_wait_ingest,proof)
	@$(call formal_prove,job_wait_ingest,margin)
	@$(call formal_prove,job_wait_ingest,proof52)
	@$(call formal_prove,job_wait_lane,proof)

# The same properties must fail with the lanes one cycle slower than ingest allows, and with the
# lane's result bound one cycle short
job-wait-proof-fault:
	@mkdir -p $(FORMAL_OUT)
	@$(call formal_refute,job_wait_ingest,fault,job_wait_low)
	@$(call formal_refute,job_wait_lane,fault,result_in_time)
