#!/bin/bash
# Rebuilds what a release needs from committed files, stage by stage: the
# frozen start at the recorded period, its check against the manifest, the
# start figures, the baseline, the ECO loop and sign-off's judgement.
# A stage is skipped when its stamp holds the content key of its inputs, so
# an interrupted run resumes at the stage it stopped in.
# usage: scripts/release.sh OUT_DIR ROUNDS CORES
set -euo pipefail
if [ $# -ne 3 ]; then
    echo "usage: $0 OUT_DIR ROUNDS CORES" >&2
    exit 2
fi
mkdir -p "$1"
out=$(realpath "$1")
rounds=$2
cores=$3
period=$(cat tests/cases/tile/period.txt)
flow=$out/start
: "${FLOW_HOME:?FLOW_HOME is not set}"

# content of the committed files each stage reads
digest() {
    git ls-files -z "$@" | sort -z | xargs -0 sha256sum | sha256sum | cut -d' ' -f1
}
tool=$(digest src tcl kits CMakeLists.txt)
block=$(digest tests/cases/tile signoff scripts)

stage() {
    local name=$1 key=$2
    shift 2
    if [ -f "$out/$name.done" ] && [ "$(cat "$out/$name.done")" = "$key" ]; then
        echo "release: $name done before"
        return
    fi
    rm -f "$out/$name.done"
    echo "release: $name"
    local start=$SECONDS
    "$@"
    echo "$key" > "$out/$name.done"
    echo "$name $(( SECONDS - start ))" >> "$out/stage_seconds.txt"
}

# the flow resumes by its own stages inside scripts/flow.sh
start_layout() {
    scripts/flow.sh "$flow" tests/cases/tile/flow/config.mk "$cores" TILE_VARIANT=full TILE_CORE_PERIOD="$period"
}

# A routed database that is not the same bit for bit still passes when its
# inputs match the manifest and its figures match the recorded start within
# the tolerances of scripts/start_check.py.
check_start() {
    if scripts/manifest.sh check tests/cases/tile/manifest.txt "$flow" > "$out/manifest.log" 2>&1; then
        echo "start database identical" > "$out/start_check.txt"
        return
    fi
    if grep -v "start database 6_final.odb" "$out/manifest.log" | grep -q '^[<>]'; then
        cat "$out/manifest.log"
        echo "release: the start's inputs differ from the manifest" >&2
        exit 1
    fi
    scripts/start_figures.sh "$flow" "$period" "$out/start-figures" "$cores" > /dev/null
    python3 scripts/start_check.py tests/cases/tile/start_figures.txt "$out/start-figures" > "$out/start_check.txt" ||
        { cat "$out/start_check.txt"; echo "release: the start's figures differ from the recorded start" >&2; exit 1; }
}

stage engine "$tool" make engine CORES="$cores"
stage start "$block" start_layout
stage start_check "$block" check_start
# The baseline and the ECO loop read the same start and write folders of their
# own, so they run side by side; the ECO loop gets two thirds of the cores.
side_by_side() {
    local failed=0 pids=() cmd
    for cmd in "$@"; do
        eval "$cmd" & pids+=($!)
    done
    for pid in "${pids[@]}"; do
        wait "$pid" || failed=1
    done
    [ "$failed" -eq 0 ] || { echo "release: a stage run side by side failed" >&2; exit 1; }
}
few=$(( cores / 3 > 0 ? cores / 3 : 1 ))
many=$(( cores - few > 0 ? cores - few : 1 ))
side_by_side \
    'stage baseline "$tool $block" scripts/eco_tile.sh "$flow" "$out/baseline" 0 "$few"' \
    'stage eco "$tool $block $rounds" env TILE_ECO_ROUNDS="$rounds" scripts/eco_tile.sh "$flow" "$out/eco" "$rounds" "$many"'
side_by_side \
    'stage judge_baseline "$tool $block" env TILE_FLOW="$flow" scripts/judge.sh signoff/tile-eco.toml "$out/baseline" "$few" baseline/eco.odb' \
    'stage judge "$tool $block $rounds" env TILE_FLOW="$flow" scripts/judge.sh signoff/tile-eco.toml "$out/eco" "$many"'
cat "$out/start_check.txt" "$out/eco/judge.txt"
