# dma flow settings; DMA_VARIANT is full or reduced, DMA_PERIOD in ps
DMA_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
DMA_HOME := $(abspath $(DMA_FLOW)/..)
DMA_VARIANT ?= full
DMA_PERIOD ?= 10000

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = dma_top
export DESIGN_NICKNAME = dma

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(DMA_HOME)/rtl/*.sv))
ifeq ($(DMA_VARIANT),reduced)
export VERILOG_TOP_PARAMS = CHANNELS 1 BYTES 2 SEG_BYTES 8 READS 1 TOKENS 1 ADDR_W 14 LEN_W 8 WRAP 0
else
export VERILOG_TOP_PARAMS = CHANNELS 8 BYTES 8 SEG_BYTES 256 READS 8 TOKENS 4
endif
# the platform reads the period from the first -period in the constraints, which here is a variable
export ABC_CLOCK_PERIOD_IN_PS = $(DMA_PERIOD)
export ABC_AREA = 1
export SKIP_REPORT_METRICS = 1

# constraints, in one mode
export SDC_FILE = $(DMA_HOME)/sdc/dma.sdc
export DMA_SDC = $(SDC_FILE)
export DMA_PERIOD

# corners; the macros' views for each (the descriptor memory, and the data buffer of the
# full, reduced or long-segment configuration)
SRAMS := RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
         RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export CORNERS = slow typ fast

# floorplan; sign-off counts the SRAMs in the utilization, and so does the floorplan
ifeq ($(DMA_VARIANT),reduced)
# The reduced block's data buffer is a 64x64 macro, 784.48 um wide, and the macro placer needs
# it and a halo on each side inside the core (864.5 um). The block's 187,227 um2 at 24% give a
# square core of 883 um.
export CORE_UTILIZATION = 24
else
# Synthesis gives 573,908 um2 on the full block, 172,854 of it in two SRAMs. At 58 the
# block read 62.7% after placement and 67.7% after the tree step (8,000 ps), since the tree
# takes about 950 sg13g2_buf_16; 55 gives a core about 5% larger, for 64 to 66% at sign-off.
DMA_UTILIZATION ?= 55
export CORE_UTILIZATION = $(DMA_UTILIZATION)
endif
export CORE_ASPECT_RATIO = 1
export MACRO_PLACE_HALO = 40 40
export MACRO_PLACEMENT_TCL = $(DMA_FLOW)/macros.tcl
# a stub buffer on every loaded SRAM pin, once the macros are fixed
export POST_MACRO_PLACE_TCL = $(DMA_FLOW)/stubs.tcl
# SRAM read-data nets are dont-touch, since the kit's limit on them cannot be met; the macro
# step then gives every loaded SRAM pin a stub buffer and keeps only the stubs dont-touch
export POST_FLOORPLAN_TCL = $(DMA_FLOW)/floorplan_post.tcl
export PDN_TCL = $(DMA_FLOW)/pdn.tcl
export PLACE_DENSITY = 0.62
# tracks on the cells' grid, lighter Metal2 use in global routing and no pins across the
# SRAMs; the full block only, so that the reduced block keeps the settings of its records
ifneq ($(DMA_VARIANT),reduced)
export MAKE_TRACKS = $(DMA_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(DMA_FLOW)/fastroute.tcl
export PRE_IO_PLACEMENT_TCL = $(DMA_FLOW)/io_regions.tcl
endif

# repair on global-route parasitics and antenna repair with full routes (grt_repair.tcl)
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(DMA_FLOW)/grt_repair.tcl

# clock tree; the kit's fanout limit of 8 binds the tree too
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# repair, after the constraints are read again on the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DMA_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.03
export SETUP_SLACK_MARGIN = 0
