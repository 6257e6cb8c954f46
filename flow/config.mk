# BODKIN-DEC place and route settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

# Design and inputs
export PLATFORM = asap7
export DESIGN_NAME = bodkin_dec
export DESIGN_NICKNAME = bodkin_dec
FLOW_NETLIST ?= $(PROJECT_ROOT)/build/synth/bodkin_dec.v
FLOW_SDC ?= $(PROJECT_ROOT)/flow/sdc/bodkin_dec.sdc
export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE = $(FLOW_SDC)

# The router, from the tools include
-include $(PROJECT_ROOT)/tools/tools.mk
ifeq ($(strip $(PNR_EXE)),)
  $(error PNR_EXE is not set: the router is named in tools/tools.mk)
endif
export OPENROAD_EXE = $(PNR_EXE)

# Cells and macros
export ASAP7_USE_VT ?= LVT RVT SLVT
export CORNER = WC
MACRO_MASTERS = fakeram7_64x256 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach master,$(MACRO_MASTERS),$(FLOW_HOME)/platforms/asap7/lef/$(master).lef)
export ADDITIONAL_LIBS = $(foreach master,$(MACRO_MASTERS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(master).lib)

# Timing corners, setup at SS and hold at SS and FF
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Outline from the netlist's cell area, remade whenever the netlist changes
export FLOOR_UTILIZATION = 46
export FLOOR_ASPECT = 1.5
include $(WORK_HOME)/outline.mk
$(WORK_HOME)/outline.mk: $(FLOW_NETLIST) $(FLOW_DIR)/outline.tcl
	mkdir -p $(WORK_HOME)
	set -o pipefail; OUTLINE_FILE=$@ $(OPENROAD_CMD) $(FLOW_DIR)/outline.tcl 2>&1 | tee $(WORK_HOME)/outline.log

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/keep_hooks.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/post_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Scan flops before placement, scan chains and spare cells after global placement
FLOW_DFT ?= 1
ifeq ($(FLOW_DFT),1)
  export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
  export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
endif

# Placement
export PLACE_DENSITY = 0.55

# Spares for at least 2% of the routed cells. Sized for a growth of 1.065 and rounded to whole
# groups, run a9's came to 1.99%. At this setting run a10 grew by 1.069 (8,405.2 um2 of cells at
# placement, 8,983.8 um2 routed) and holds 2.02%; the margin covers about 1% more buffers from
# the clock tree, repair and hold fixing.
export SPARE_ROUTED_GROWTH = 1.08

# Clock tree and timing repair
export HOLD_SLACK_MARGIN = 15
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
CTS_MAX_SKEW ?= 30
CTS_EXTRA ?=
CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
# Bound the slew at the flops below sign-off's 60 ps at TT. Aimed at the libraries' pace
# alone, a leaf in the crowded array drove 43 flops over 124 um and reached 64 ps at TT.
CTS_MAX_SINK_SLEW ?= 50
export CTS_ARGS = -max_skew $(CTS_MAX_SKEW) -max_sink_slew $(CTS_MAX_SINK_SLEW) -useful_skew 0 \
  -buf_list {$(CTS_BUFFERS)} $(CTS_EXTRA)
export SKIP_CTS_REPAIR_TIMING = 1
# Size up each clock gate whose flops come out later than flow/gate_clocks.tcl aims, so that the
# gated branches of the elimination rows do not set the latest clk flops (1 sizes them, 0 leaves
# them as the tree builder gives them)
export CTS_SIZE_LATE_GATES = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export BODKIN_SDC = $(FLOW_SDC)
export BODKIN_SCAN_EN_FREE = 1

# The fake register files have no layout of their own
export GDS_ALLOW_EMPTY = fake.*

# Final report needs resistance on M8 and M9
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
