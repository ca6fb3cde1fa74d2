#!/bin/bash
# Judges the kept layout of an ECO run in fresh processes: sign-off's checks that
# bear on an ECO, then the per-scenario report on sign-off's own extraction.
# LAYOUT, relative to the run folder, is the kept layout unless named: CI judges
# its round's own edits, which the run need not keep.
# TILE_FLOW names a start other than the configuration's. JUDGE_BLOCK=dma judges
# the DMA engine (DMA_PERIOD, or its recorded period) in place of the tile.
# usage: scripts/judge.sh SIGNOFF_CONFIG ECO_RUN_DIR CORES [LAYOUT]
set -euo pipefail
if [ $# -lt 3 ] || [ $# -gt 4 ]; then
    echo "usage: $0 SIGNOFF_CONFIG ECO_RUN_DIR CORES [LAYOUT]" >&2
    exit 2
fi
config=$1
run=$2
cores=$3
layout=$run/${4:-final.odb}
[ -f "$layout" ] || { echo "judge: no layout $layout" >&2; exit 1; }
out=$run/signoff
if [ "${JUDGE_BLOCK:-tile}" = dma ]; then
    period=${DMA_PERIOD:-$(cat tests/cases/dma/period.txt)}
    block_config=tests/cases/dma/eco/dma.tcl
    top=dma_top
    spefs=(-spef "max=$out/parasitics/slow_1p08V_125C.spef" -spef "min=$out/parasitics/fast_1p32V_m40C.spef")
    export ECO_DMA_ROUNDS=1 ECO_DMA_PERIOD="$period"
else
    period=${TILE_PERIOD:-$(cat tests/cases/tile/period.txt)}
    block_config=tests/cases/tile/eco/tile.tcl
    top=tile_top
    spefs=(-spef "typ=$out/parasitics/SS.spef")
fi

# checks that must pass on an ECO result; timing and electrical are read as figures
required="placement routing equiv frozen"
signoff run "$config" -D eco="$run" -D layout="$layout" -D period="$period" ${TILE_FLOW:+-D flow="$TILE_FLOW"} --only timing,placement,routing,equiv,frozen -j "$cores" --out "$out" > "$run/signoff.log" 2>&1 || true
[ -f "$out/report.json" ] || { tail -5 "$run/signoff.log"; echo "judge: sign-off wrote no report" >&2; exit 1; }

status=0
python3 - "$out/report.json" "$required" > "$run/judge.txt" <<'PY' || status=1
import json, sys
report = json.load(open(sys.argv[1]))
checks = report["checks"]
failed = []
for name, check in sorted(checks.items()):
    print(f"check {name} {check['status']}")
    for item in check.get("items", []):
        if item["status"] != "pass":
            print(f"  item {name}/{item['name']} {item['status']}: {item.get('text', '')[:200]}")
for name in sys.argv[2].split():
    if name not in checks:
        failed.append(f"{name} did not run")
    elif checks[name]["status"] != "pass":
        failed.append(f"{name} {checks[name]['status']}")
for key in sorted(report["figures"]):
    if key.startswith(("setup_slack_", "hold_slack_", "cell_area", "placed_cells", "utilisation", "cells_",
                       "nets_rerouted", "router_violations")):
        print(f"figure {key} {report['figures'][key]}")
for line in failed:
    print(f"judge: {line}")
sys.exit(1 if failed else 0)
PY
cat "$run/judge.txt"

ECO_TILE_DB="$(realpath "$layout")" ECO_TILE_RUN="$(realpath "$run")" ECO_TILE_ROUNDS=1 ECO_TILE_PERIOD="$period" \
ECO_DMA_DB="$(realpath "$layout")" ECO_DMA_RUN="$(realpath "$run")" \
    scripts/scenario_report.sh -config "$block_config" -verilog "$out/layout/final.v" -top "$top" \
    "${spefs[@]}" -out "$run/scenarios.tsv"
cat "$run/scenarios.tsv"
exit $status
