# Layout XOR of two steppings

XOR_MK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

XOR_A ?=
XOR_B ?=
XOR_REPORT ?= $(XOR_MK_ROOT)/build/xor/layout_xor.txt
XOR_RDB ?= $(basename $(XOR_REPORT)).lyrdb
XOR_THREADS ?= 2
# The GDS merge writes the DEF's placement region on a layer that it numbers itself, and neither
# platform map names it. It is compared with the base layers because it belongs to the placement.
XOR_NAMES ?= 31/0=REGIONS

.PHONY: layout-xor layout-xor-test

# Compare B with A, failing on any difference through M1
layout-xor:
	@test -n "$(XOR_A)" && test -n "$(XOR_B)" || { echo "layout-xor: set XOR_A and XOR_B to the two GDS files"; exit 1; }
	@test -x "$(PYTHON_EXE)" || { echo "layout-xor: PYTHON_EXE must name a Python with the klayout module"; exit 1; }
	mkdir -p $(dir $(XOR_REPORT))
	$(PYTHON_EXE) $(XOR_MK_ROOT)/scripts/layout_xor.py $(XOR_A) $(XOR_B) --report $(XOR_REPORT) \
	  --rdb $(XOR_RDB) --threads $(XOR_THREADS) $(addprefix --name ,$(XOR_NAMES))

# Tests of the compare on the routed A stepping and on small layouts
layout-xor-test:
	@test -x "$(PYTHON_EXE)" || { echo "layout-xor-test: PYTHON_EXE must name a Python with the klayout module"; exit 1; }
	LAYOUT_XOR_THREADS=$(XOR_THREADS) python3 -m pytest -q -s $(XOR_MK_ROOT)/tests/scripts/test_layout_xor.py
