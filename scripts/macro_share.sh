#!/bin/bash
# Share of the DMA engine's failing slow-corner setup endpoints whose worst path starts at an
# SRAM, timed by OpenSTA on sign-off's netlist and parasitics of a routed block.
# usage: scripts/macro_share.sh SIGNOFF_OUT PERIOD_PS
set -euo pipefail
if [ $# -ne 2 ]; then
    echo "usage: $0 SIGNOFF_OUT PERIOD_PS" >&2
    exit 2
fi
signoff_out=$1
: "${FLOW_HOME:?FLOW_HOME is not set}"
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib
export SHARE_VERILOG=$signoff_out/layout/final.v
export SHARE_SPEF=$signoff_out/parasitics/slow_1p08V_125C.spef
export SHARE_TOP=dma_top
export SHARE_SDC=tests/cases/dma/sdc/dma.sdc
export SHARE_MACROS="RM_IHPSG13_1P_*"
export SHARE_LIBERTY="$lib/sg13g2_stdcell_slow_1p08V_125C.lib $lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_slow_1p08V_125C.lib $lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
export DMA_PERIOD=$2
log=$signoff_out/macro_share.log
sta -no_init -exit scripts/macro_share.tcl > "$log" 2>&1 || { tail -3 "$log" >&2; exit 1; }
grep '^macro_share ' "$log" || { echo "macro_share: no result in $log" >&2; exit 1; }
