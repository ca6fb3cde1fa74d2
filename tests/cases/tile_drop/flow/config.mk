# the tile's settings, with the drop's core in the RTL list; the drop's core period
# (tests/cases/tile_drop/period.txt) comes in TILE_CORE_PERIOD
DROP_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(DROP_HOME)/../tile/flow/config.mk

export VERILOG_FILES = $(TILE_HOME)/rtl/tile_async_fifo.sv $(TILE_HOME)/rtl/tile_clkmux.sv \
    $(DROP_HOME)/rtl/tile_core.sv $(TILE_HOME)/rtl/tile_reset_sync.sv $(TILE_HOME)/rtl/tile_top.sv
