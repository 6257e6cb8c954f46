# Tool commands and their rules

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOOLS_ROOT := $(abspath $(TOOLS_DIR)/..)

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c

SYNTH_EXE ?= $(shell command -v gatesyn)
PNR_EXE ?= $(shell command -v laypnr)
SIM_EXE ?= $(shell command -v poppy)
EQUIV_EXE ?= $(shell command -v eqcheck)

TOOL_THREADS ?= 8
KIT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
KIT_MACROS = fakeram7_64x256 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64

RTL_SOURCES = $(sort $(wildcard $(TOOLS_ROOT)/rtl/*.sv))
MACRO_MODELS = $(sort $(wildcard $(TOOLS_ROOT)/rtl/macros/*.sv))

# Synthesis
SYNTH_DIR ?= $(TOOLS_ROOT)/build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/bodkin_dec.v
SYNTH_SDC ?= $(TOOLS_ROOT)/flow/sdc/bodkin_dec.sdc

$(SYNTH_NETLIST): $(RTL_SOURCES) $(MACRO_MODELS) $(SYNTH_SDC) $(TOOLS_DIR)/synth.tcl
	mkdir -p $(SYNTH_DIR)
	SYNTH_SDC=$(SYNTH_SDC) SYNTH_THREADS=$(TOOL_THREADS) $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl $(SYNTH_DIR) 2>&1 | tee $(SYNTH_DIR)/synth.log
	test -s $@

# Synthesis of the B stepping's patched copy, as sign-off's reference for the B netlist
B_SYNTH_DIR = $(TOOLS_ROOT)/build/b/synth
.PHONY: b-synth
b-synth:
	@test -f $(TOOLS_ROOT)/build/b/tools/synth.tcl || { echo "b-synth: run make b-rtl first"; exit 1; }
	mkdir -p $(B_SYNTH_DIR)
	SYNTH_THREADS=$(TOOL_THREADS) $(SYNTH_EXE) $(TOOLS_ROOT)/build/b/tools/synth.tcl $(B_SYNTH_DIR) 2>&1 | tee $(B_SYNTH_DIR)/synth.log
	test -s $(B_SYNTH_DIR)/bodkin_dec.v

# Synthesis of the low-power derivative's patched copy, redone only when the copy's sources, the
# script or the constraints differ in content from those of the last synthesis
LP_SYNTH_COPY = $(TOOLS_ROOT)/build/lp
LP_SYNTH_DIR = $(LP_SYNTH_COPY)/synth
.PHONY: lp-synth
lp-synth:
	@test -f $(LP_SYNTH_COPY)/tools/synth.tcl || { echo "lp-synth: run make lp-rtl first"; exit 1; }
	mkdir -p $(LP_SYNTH_DIR)
	cd $(LP_SYNTH_COPY) && find rtl tools flow -type f | LC_ALL=C sort | xargs sha256sum > $(LP_SYNTH_DIR)/inputs.new
	@if [ -s $(LP_SYNTH_DIR)/bodkin_dec.v ] && cmp -s $(LP_SYNTH_DIR)/inputs.new $(LP_SYNTH_DIR)/inputs.sha256; then \
	  rm $(LP_SYNTH_DIR)/inputs.new; echo "lp-synth: $(LP_SYNTH_DIR)/bodkin_dec.v is of these sources"; \
	else \
	  rm -f $(LP_SYNTH_DIR)/inputs.sha256 $(LP_SYNTH_DIR)/bodkin_dec.v; \
	  SYNTH_THREADS=$(TOOL_THREADS) $(SYNTH_EXE) $(LP_SYNTH_COPY)/tools/synth.tcl $(LP_SYNTH_DIR) 2>&1 | tee $(LP_SYNTH_DIR)/synth.log \
	    && test -s $(LP_SYNTH_DIR)/bodkin_dec.v && mv $(LP_SYNTH_DIR)/inputs.new $(LP_SYNTH_DIR)/inputs.sha256; \
	fi
	test -s $(LP_SYNTH_DIR)/inputs.sha256

# Synthesis of the low-power derivative's B stepping, from its own patched copy in the same way
.PHONY: lp-b-synth
lp-b-synth:
	$(MAKE) --no-print-directory -f $(TOOLS_ROOT)/Makefile lp-synth LP_SYNTH_COPY=$(TOOLS_ROOT)/build/lp-b

# Equivalence of a placed netlist with the RTL
EQUIV_DIR ?= $(TOOLS_ROOT)/build/equiv
EQUIV_DEF ?=
EQUIV_BUDGET_S ?= 900
EQUIV_RTL ?= $(RTL_SOURCES)
EQUIV_LIBS = $(strip $(foreach flavour,LVT RVT SLVT, \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz) \
  $(foreach macro,$(KIT_MACROS),$(KIT_LIB_DIR)/$(macro).lib))
EQUIV_LEFS = $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,$(KIT_MACROS),$(KIT_LEF_DIR)/$(macro).lef)
equiv_blank :=
equiv_space := $(equiv_blank) $(equiv_blank)
equiv_comma := ,
EQUIV_LIB_LIST = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(EQUIV_LIBS))

.PHONY: equiv-reference equiv-netlist equiv-run

# RTL reference without the scan outputs, and the stages of synthesis as hints
equiv-reference: $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/ref.v.boxes $(EQUIV_DIR)/in/stages
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_EXE) ref --top bodkin_dec $(addprefix --lib ,$(EQUIV_LIBS)) \
	  $(addprefix --blackbox ,$(KIT_MACROS)) --remove-port scan_out --threads $(TOOL_THREADS) \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(EQUIV_RTL) $(MACRO_MODELS)
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages

# Placed netlist without the scan outputs
equiv-netlist:
	test -n "$(EQUIV_DEF)" && test -s "$(EQUIV_DEF)"
	mkdir -p $(EQUIV_DIR)/in
	EQUIV_DEF=$(EQUIV_DEF) EQUIV_LEFS="$(EQUIV_LEFS)" EQUIV_NETLIST=$(EQUIV_DIR)/in/net.v \
	  $(PNR_EXE) -exit -no_init $(TOOLS_DIR)/equiv_netlist.tcl 2>&1 | tee $(EQUIV_DIR)/netlist.log
	test -s $(EQUIV_DIR)/in/net.v

# The checker refuses inputs in its own folder and paths through links, so it runs in the real
# folder with its inputs one level below. Two clocks need the control rule off.
equiv-run:
	cd $$(realpath $(EQUIV_DIR)) && rm -f job.yaml report.json eqcheck.log && \
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'bodkin_dec'" \
	  "verilog_design2_top: 'bodkin_dec'" \
	  "liberty_files: [$(EQUIV_LIB_LIST)]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'reg_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(TOOL_THREADS)" \
	  "budget_wall_s: $(EQUIV_BUDGET_S)" \
	  "report_json: report.json" \
	  "trace_vcd: trace.vcd" \
	  "log_file: eqcheck.log" > job.yaml && \
	$(EQUIV_EXE) --config job.yaml

# Testbench runs in the four-state simulator
.PHONY: bench-sim
bench-sim:
	SIM_EXE=$(SIM_EXE) bash $(TOOLS_DIR)/bench_poppy.sh

# Control outputs after reset, in the four-state simulator, on the RTL and the netlist
.PHONY: reset-sim reset-sim-netlist
RESET_RTL_DIR ?= $(TOOLS_ROOT)/rtl
RESET_RTL_OUT ?= $(TOOLS_ROOT)/build/reset_sim
reset-sim:
	SIM_EXE=$(SIM_EXE) bash $(TOOLS_DIR)/reset_sim.sh --rtl $(RESET_RTL_DIR) --out $(RESET_RTL_OUT)

RESET_NETLIST_DIR ?= $(TOOLS_ROOT)/build/reset_sim_netlist
reset-sim-netlist: $(SYNTH_NETLIST)
	SIM_EXE=$(SIM_EXE) bash $(TOOLS_DIR)/reset_sim.sh --netlist $(SYNTH_NETLIST) --out $(RESET_NETLIST_DIR)

# The same on a routed netlist of the hand-off views, whose scan chains are stitched
RESET_ROUTED_NETLIST ?= $(TOOLS_ROOT)/build/views/a/bodkin_dec.v
RESET_ROUTED_DIR ?= $(TOOLS_ROOT)/build/reset_sim_routed
.PHONY: reset-sim-routed
reset-sim-routed:
	@test -s $(RESET_ROUTED_NETLIST) || { echo "reset-sim-routed: no netlist at $(RESET_ROUTED_NETLIST) (make views)"; exit 1; }
	SIM_EXE=$(SIM_EXE) bash $(TOOLS_DIR)/reset_sim.sh --netlist $(RESET_ROUTED_NETLIST) --stitched --out $(RESET_ROUTED_DIR)
