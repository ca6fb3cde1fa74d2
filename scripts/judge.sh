#!/bin/bash
# Judges the kept layout of an ECO run in fresh processes: sign-off's checks that
# bear on an ECO, then the per-scenario report on sign-off's own extraction.
# LAYOUT, relative to the run folder, is the kept layout unless named: CI judges
# its round's own edits, which the run need not keep.
# TILE_FLOW names a start other than the configuration's. JUDGE_BLOCK=dma judges
# the DMA engine (DMA_PERIOD, or its recorded period) in place of the tile.
# JUDGE_ELECTRICAL=1 also requires sign-off's electrical check and no slew or
# capacitance violation in any scenario of the per-scenario report.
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

# checks that must pass on an ECO result; timing is read as figures, and electrical too unless JUDGE_ELECTRICAL=1
required="placement routing equiv frozen"
[ "${JUDGE_ELECTRICAL:-0}" = 1 ] && required="$required electrical"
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

# Sign-off holds the listed macro pins to the constraints' limits, so only this
# report, made with the tool's block configuration, reads the tool's own limits
# (macro_pin_cap among them).
if [ "${JUDGE_ELECTRICAL:-0}" = 1 ]; then
    python3 - "$run/scenarios.tsv" <<'PY' | tee -a "$run/judge.txt" || status=1
import csv, sys
rows = list(csv.DictReader(open(sys.argv[1]), delimiter="\t"))
failed = [] if rows else ["the per-scenario report has no scenario"]
for row in rows:
    scenario = f"{row.get('mode')}.{row.get('corner')}"
    for column in ("slew_violations", "cap_violations"):
        value = row.get(column)
        if value is None or not value.isdigit():
            failed.append(f"{scenario} {column} unreadable: {value!r}")
        elif int(value):
            failed.append(f"{scenario} {column} {value}")
for line in failed:
    print(f"judge: {line}")
print(f"judge: per-scenario slew and capacitance {'fail' if failed else 'pass'} in {len(rows)} scenarios")
sys.exit(1 if failed else 0)
PY
fi
exit $status
