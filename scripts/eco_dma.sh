#!/bin/bash
# Runs the ECO tool on a routed DMA engine: ROUNDS 0 is the baseline (an empty change
# list through the same apply, reroute and extraction).
# usage: scripts/eco_tile.sh FLOW_RUN_DIR OUT_DIR ROUNDS [THREADS]
set -euo pipefail
if [ $# -lt 3 ] || [ $# -gt 4 ]; then
    echo "usage: $0 FLOW_RUN_DIR OUT_DIR ROUNDS [THREADS]" >&2
    exit 2
fi
repo=$(cd "$(dirname "$0")/.." && pwd)
database=$(realpath "$1")/results/ihp-sg13g2/dma/base/6_final.odb
[ -f "$database" ] || { echo "eco_dma: no routed database $database" >&2; exit 1; }
mkdir -p "$2"
out=$(realpath "$2")

export ECO_DMA_DB=$database
export ECO_DMA_RUN=$out
export ECO_DMA_ROUNDS=$(( $3 > 0 ? $3 : 1 ))
export ECO_DMA_THREADS=${4:-4}
# the recorded period unless the caller names another (the reduced block's)
export ECO_DMA_PERIOD=${DMA_PERIOD:-$(cat "$repo/tests/cases/dma/period.txt")}
export ECO_ENGINE=${ECO_ENGINE:-$repo/build/engine/eco-engine}
[ -x "$ECO_ENGINE" ] || { echo "eco_dma: no engine at $ECO_ENGINE" >&2; exit 1; }
option=""
[ "$3" -eq 0 ] && option=-baseline

cat > "$out/eco_run.tcl" <<TCL
source $repo/tcl/eco/eco.tcl
eco_config $repo/tests/cases/dma/eco/dma.tcl
eco_run $option
TCL
cd "$out"
openroad -no_init -exit "$out/eco_run.tcl" > "$out/eco_run.log" 2>&1 ||
    { tail -20 "$out/eco_run.log"; echo "eco_dma: the run failed, see $out/eco_run.log" >&2; exit 1; }
if [ "$3" -eq 0 ]; then
    grep -q "^end$" "$out/baseline/round.txt" || { echo "eco_dma: the baseline wrote no round record" >&2; exit 1; }
else
    grep -q "^kept " "$out/run.txt" || { echo "eco_dma: the run wrote no summary" >&2; exit 1; }
fi
