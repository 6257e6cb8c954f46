# B-stepping sources

ECO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ECO_ROOT := $(abspath $(ECO_DIR)/..)
ECO_PATCHES = $(sort $(wildcard $(ECO_DIR)/*.patch))
B_PATH = build/b
B_DIR = $(ECO_ROOT)/$(B_PATH)

.PHONY: b-rtl

# The copy is rebuilt on every call, because it takes about a second and a copy patched from
# older A sources must never be used. A hunk that needs fuzz is rejected, so the target fails.
b-rtl:
	@test -n "$(ECO_PATCHES)" || { echo "b-rtl: no patch in $(ECO_DIR)"; exit 1; }
	rm -rf $(B_DIR) $(B_DIR).new
	mkdir -p $(B_DIR).new/tests
	cp -r $(ECO_ROOT)/rtl $(ECO_ROOT)/tb $(ECO_ROOT)/model $(B_DIR).new/
	cp -r $(ECO_ROOT)/tests/cases $(B_DIR).new/tests/
	mkdir -p $(B_DIR).new/tools $(B_DIR).new/flow
	cp $(ECO_ROOT)/tools/synth.tcl $(B_DIR).new/tools/
	cp -r $(ECO_ROOT)/flow/sdc $(B_DIR).new/flow/

# Apply the patches in order
	cd $(B_DIR).new && for patch in $(ECO_PATCHES); do \
	  echo "b-rtl: applying $$(basename $$patch)"; \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch \
	    || { echo "b-rtl: $$(basename $$patch) does not apply"; exit 1; }; \
	done

# Point the design's sources at the copy
	sed -e 's|"rtl/|"$(B_PATH)/rtl/|' -e 's|"tb/|"$(B_PATH)/tb/|' -e 's|"model/|"$(B_PATH)/model/|' -e 's|"tests/cases"|"$(B_PATH)/tests/cases"|' \
	  $(ECO_ROOT)/design.json > $(B_DIR).new/design.json
	mv $(B_DIR).new $(B_DIR)
	@echo "b-rtl: $(B_DIR) holds the B sources, design $(B_PATH)/design.json"
