# tile flow settings; TILE_VARIANT is full or reduced, TILE_CORE_PERIOD in ps
TILE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TILE_HOME := $(abspath $(TILE_FLOW)/..)
TILE_VARIANT ?= full

export PLATFORM = asap7
export DESIGN_NAME = tile_top
export DESIGN_NICKNAME = tile

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(TILE_HOME)/rtl/*.sv))
ifeq ($(TILE_VARIANT),reduced)
export VERILOG_TOP_PARAMS = LANES 1 ACT_BANKS 1 TAPS 1 REQ_DEPTH 2 RSP_DEPTH 2
else
export VERILOG_TOP_PARAMS = LANES 8 ACT_BANKS 4 TAPS 1
endif
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SKIP_REPORT_METRICS = 1

# constraints; the flow is closed in the main mode
export SDC_FILE = $(TILE_HOME)/sdc/tile.sdc
export TILE_SDC = $(SDC_FILE)
export TILE_MODE = func
export TILE_CORE_PERIOD ?= 700

# corners and macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan; the reduced tile's core must still take an SRAM upright
# the full tile grows by about a twelfth from synthesis to the routed start,
# so 60 here reads near 65% at sign-off
ifeq ($(TILE_VARIANT),reduced)
export CORE_UTILIZATION = 35
else
TILE_UTILIZATION ?= 60
export CORE_UTILIZATION = $(TILE_UTILIZATION)
endif
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 2
export MACRO_PLACE_HALO = 4 4
ifneq ($(TILE_VARIANT),reduced)
export MACRO_PLACEMENT_TCL = $(TILE_FLOW)/macros.tcl
endif
export PLACE_DENSITY = 0.62

# clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
ifeq ($(TILE_VARIANT),reduced)
# stands in for the full tile's deeper core tree in the low-speed mode
export PRE_CTS_TCL = $(TILE_FLOW)/core_clock_delay.tcl
export TILE_CORE_CLOCK_DELAY_CELLS = 4
endif
