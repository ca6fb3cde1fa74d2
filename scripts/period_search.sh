#!/bin/bash
# Runs the full tile at each candidate core period side by side, then has sign-off
# time each routed block, and writes OUT/periods.tsv with the main mode's slow-corner WNS.
# usage: scripts/period_search.sh OUT "P1 P2 ..." CORES
set -euo pipefail
if [ $# -ne 3 ]; then
    echo "usage: $0 OUT \"P1 P2 ...\" CORES" >&2
    exit 2
fi
out=$1
periods=$2
cores=$3
count=$(wc -w <<< "$periods")
share=$(( cores / count > 1 ? cores / count : 1 ))
mkdir -p "$out"

for period in $periods; do
    scripts/flow.sh "$out/p$period" tests/cases/tile/flow/config.mk "$share" \
        TILE_VARIANT=full TILE_CORE_PERIOD="$period" > "$out/p$period.log" 2>&1 &
done
failed=0
for job in $(jobs -p); do wait "$job" || failed=1; done
[ $failed -eq 0 ] || { echo "period_search: a flow run failed, see $out/p*.log" >&2; exit 1; }

for period in $periods; do
    signoff run signoff/tile.toml --only slack -j "$share" -D run="$out/p$period" -D period="$period" \
        --out "$out/p$period/signoff" > "$out/p$period/signoff.log" 2>&1 &
done
for job in $(jobs -p); do wait "$job" || true; done

printf 'period_ps\tsetup_wns_func_slow_ps\twns_share_of_period\n' > "$out/periods.tsv"
for period in $periods; do
    report="$out/p$period/signoff/report.json"
    [ -f "$report" ] || { echo "period_search: no sign-off report for $period ps" >&2; exit 1; }
    python3 - "$report" "$period" >> "$out/periods.tsv" <<'PY'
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
done
cat "$out/periods.tsv"
