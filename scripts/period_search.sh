#!/bin/bash
# Runs a full-size block at each candidate period side by side, then has sign-off
# time each routed block, and writes OUT/periods.tsv with the main mode's slow-corner WNS.
# BLOCK is tile (the default, core period), tile_drop (the tile's netlist drop, core
# period) or dma (system clock period); for the DMA engine the table also gives the
# share of failing endpoints whose worst path starts at an SRAM.
# usage: scripts/period_search.sh OUT "P1 P2 ..." CORES [BLOCK]
set -euo pipefail
if [ $# -lt 3 ] || [ $# -gt 4 ]; then
    echo "usage: $0 OUT \"P1 P2 ...\" CORES [tile|tile_drop|dma]" >&2
    exit 2
fi
out=$1
periods=$2
cores=$3
block=${4:-tile}
case $block in
    tile) config=tests/cases/tile/flow/config.mk; variant=TILE_VARIANT=full; period_name=TILE_CORE_PERIOD
          signoff_config=signoff/tile.toml ;;
    tile_drop) config=tests/cases/tile_drop/flow/config.mk; variant=TILE_VARIANT=full; period_name=TILE_CORE_PERIOD
          signoff_config=signoff/tile-drop.toml ;;
    dma) config=tests/cases/dma/flow/config.mk; variant=DMA_VARIANT=full; period_name=DMA_PERIOD
          signoff_config=signoff/dma.toml ;;
    *) echo "period_search: unknown block $block (tile, tile_drop or dma)" >&2; exit 2 ;;
esac
count=$(wc -w <<< "$periods")
share=$(( cores / count > 1 ? cores / count : 1 ))
mkdir -p "$out"

for period in $periods; do
    scripts/flow.sh "$out/p$period" "$config" "$share" \
        "$variant" "$period_name=$period" > "$out/p$period.log" 2>&1 &
done
failed=0
for job in $(jobs -p); do wait "$job" || failed=1; done
[ $failed -eq 0 ] || { echo "period_search: a flow run failed, see $out/p*.log" >&2; exit 1; }

for period in $periods; do
    signoff run "$signoff_config" --only slack -j "$share" -D run="$out/p$period" -D period="$period" \
        --out "$out/p$period/signoff" > "$out/p$period/signoff.log" 2>&1 &
done
for job in $(jobs -p); do wait "$job" || true; done

if [ "$block" = dma ]; then
    printf 'period_ps\tsetup_wns_func_slow_ps\twns_share_of_period\tfailing_endpoints\tfrom_sram\tsram_share\n' > "$out/periods.tsv"
else
    printf 'period_ps\tsetup_wns_func_slow_ps\twns_share_of_period\n' > "$out/periods.tsv"
fi
for period in $periods; do
    report="$out/p$period/signoff/report.json"
    [ -f "$report" ] || { echo "period_search: no sign-off report for $period ps" >&2; exit 1; }
    line=$(python3 - "$report" "$period" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
figures = report.get("figures", {})
keys = [k for k in figures if k.startswith("setup_slack_func_") and ("SS" in k or "slow" in k.lower())]
if not keys:
    sys.exit("period_search: no slow-corner setup slack of the main mode in " + sys.argv[1])
wns = min(float(figures[k]) for k in keys) * 1000.0
period = float(sys.argv[2])
print(f"{period:.0f}\t{wns:.1f}\t{-wns / period:.3f}")
PY
    )
    if [ "$block" = dma ]; then
        share_line=$(scripts/macro_share.sh "$out/p$period/signoff" "$period") ||
            { echo "period_search: no SRAM share for $period ps" >&2; exit 1; }
        read -r _ _ failing _ from_sram _ sram_share _ <<< "$share_line"
        line+=$'\t'"$failing"$'\t'"$from_sram"$'\t'"$sram_share"
    fi
    echo "$line" >> "$out/periods.tsv"
done
cat "$out/periods.tsv"
