#!/bin/bash
# Start figures of a routed block: sign-off's timing and placement checks, the
# per-scenario report on sign-off's extraction, area, Vt mix and counts, and a
# placement picture. BLOCK is tile (the default) or dma; the DMA engine's figures
# also give the share of failing setup endpoints whose worst path starts at an SRAM.
# usage: scripts/start_figures.sh FLOW_RUN_DIR PERIOD_PS OUT_DIR CORES [BLOCK]
set -euo pipefail
if [ $# -lt 4 ] || [ $# -gt 5 ]; then
    echo "usage: $0 FLOW_RUN_DIR PERIOD_PS OUT_DIR CORES [tile|dma]" >&2
    exit 2
fi
run=$1
period=$2
mkdir -p "$3"
out=$(realpath "$3")
cores=$4
block=${5:-tile}
case $block in
    tile) database=$(realpath "$run")/results/asap7/tile/base/6_final.odb; config=signoff/tile.toml ;;
    dma) database=$(realpath "$run")/results/ihp-sg13g2/dma/base/6_final.odb; config=signoff/dma.toml ;;
    *) echo "start_figures: unknown block $block (tile or dma)" >&2; exit 2 ;;
esac
[ -f "$database" ] || { echo "start_figures: no routed database $database" >&2; exit 1; }

# the drop names its own configuration
signoff run "${START_CONFIG:-$config}" -D run="$run" -D period="$period" --only timing,placement -j "$cores" \
    --out "$out/signoff" > "$out/signoff.log" 2>&1 || true
[ -f "$out/signoff/report.json" ] || { tail -5 "$out/signoff.log"; echo "start_figures: sign-off wrote no report" >&2; exit 1; }
python3 - "$out/signoff/report.json" > "$out/signoff.txt" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
for name, check in sorted(report["checks"].items()):
    print(f"check {name} {check['status']}")
    for item in check.get("items", []):
        if item["status"] != "pass":
            print(f"  item {name}/{item['name']} {item['status']}: {item.get('text', '')[:200]}")
for key in sorted(report["figures"]):
    print(f"figure {key} {report['figures'][key]}")
PY

if [ "$block" = tile ]; then
    ECO_TILE_DB="$database" ECO_TILE_RUN="$out" ECO_TILE_ROUNDS=1 ECO_TILE_PERIOD="$period" \
        scripts/scenario_report.sh -config tests/cases/tile/eco/tile.tcl -verilog "$out/signoff/layout/final.v" \
        -top tile_top -spef "typ=$out/signoff/parasitics/SS.spef" -out "$out/scenarios.tsv"
else
    ECO_DMA_DB="$database" ECO_DMA_RUN="$out" ECO_DMA_ROUNDS=1 ECO_DMA_PERIOD="$period" \
        scripts/scenario_report.sh -config tests/cases/dma/eco/dma.tcl -verilog "$out/signoff/layout/final.v" \
        -top dma_top -spef "max=$out/signoff/parasitics/slow_1p08V_125C.spef" \
        -spef "min=$out/signoff/parasitics/fast_1p32V_m40C.spef" -out "$out/scenarios.tsv"
    scripts/macro_share.sh "$out/signoff" "$period" > "$out/macro_share.txt"
fi

FIGURES_DB="$database" FIGURES_OUT="$out/block.tsv" openroad -no_init -exit scripts/block_figures.tcl > "$out/block.log" 2>&1 ||
    { tail -3 "$out/block.log"; echo "start_figures: block figures failed" >&2; exit 1; }

QT_QPA_PLATFORM=offscreen PICTURE_DB="$database" PICTURE_OUT="$out/placement.png" \
    openroad -exit scripts/eco_picture.tcl > "$out/picture.log" 2>&1 ||
    { tail -3 "$out/picture.log"; echo "start_figures: picture failed" >&2; exit 1; }
cat "$out/signoff.txt" "$out/scenarios.tsv" "$out/block.tsv"
[ "$block" = tile ] || cat "$out/macro_share.txt"
