#!/bin/bash
# Runs the stock flow for one block stage by stage in RUN_DIR, resuming from what
# an earlier run left there when the content of every input is the same.
# usage: scripts/flow.sh RUN_DIR CONFIG_MK CORES [MAKE_VAR=VALUE ...]
set -euo pipefail

if [ $# -lt 3 ]; then
    echo "usage: $0 RUN_DIR CONFIG_MK CORES [VAR=VALUE ...]" >&2
    exit 2
fi
run=$1
config=$(realpath "$2")
cores=$3
shift 3
: "${FLOW_HOME:?FLOW_HOME is not set}"
# the stock flow is not safe under a parent make's job server
unset MAKEFLAGS MFLAGS MAKELEVEL

mkdir -p "$run"
run=$(realpath "$run")

# content key: the settings as make resolves them for this run, and every file they name;
# a block's settings may include another block's, so every settings file in the
# checkout that make reads gives names
repo=$(cd "$(dirname "$0")/.." && pwd)
configs=$(cd /tmp && make -s -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$config" "$@" print-MAKEFILE_LIST |
    tr ' ' '\n' | grep '^/' | xargs -r realpath | grep "^$repo/" | sort -u)
[ -n "$configs" ] || { echo "flow: make read no settings file of the checkout" >&2; exit 1; }
names=$(sed -n 's/^export \([A-Z0-9_]*\).*/\1/p' $configs | sort -u)
settings=$(cd /tmp && make -s -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$config" "$@" \
    $(for name in $names; do echo "print-$name"; done))
inputs=$(
    echo "$settings"
    for file in $(echo "$settings" | grep -oE '/[^ ]+\.(sv|v|sdc|tcl)' | sort -u); do
        echo "$file"
        sha256sum < "$file"
    done
    printf '%s\n' "$@"
    openroad -version 2>/dev/null | head -1
    yosys -V
)
key=$(echo "$inputs" | sha256sum | cut -d' ' -f1)

# The resume key names the checkout's paths. The manifest takes the same
# inputs with the checkout's own path left out, so that a clean checkout
# elsewhere matches it.
settings_key=$(echo "$inputs" | sed "s|$repo/|<checkout>/|g" | sha256sum | cut -d' ' -f1)

if [ "${FLOW_KEY_ONLY:-}" = settings ]; then
    echo "$settings_key"
    exit 0
elif [ -n "${FLOW_KEY_ONLY:-}" ]; then
    echo "$key"
    exit 0
fi

if [ -f "$run/inputs.key" ] && [ "$(cat "$run/inputs.key")" = "$key" ]; then
    # A new checkout is newer than every result, so make the results young again in their own
    # order. Each old time gets a new one of its own, a microsecond apart: a plain touch gives
    # files the same time of the clock's coarse tick, and ties then sort by name, which once
    # made clock_period.txt newer than the synthesized design and reran the flow from synthesis.
    stamp=$(date +%s)
    find "$run" -path "$run/inputs.key" -prune -o -type f -printf '%T@ %p\n' | sort -n |
        awk -v stamp="$stamp" '$1 != last { count++; last = $1 } { sub(/^[^ ]+ /, ""); printf "%d.%06d %s\n", stamp, count, $0 }' |
        while read -r time file; do touch -d "@$time" "$file"; done
    echo "flow: resuming in $run"
else
    rm -rf "$run/results" "$run/logs" "$run/reports" "$run/objects"
    echo "$key" > "$run/inputs.key"
    echo "flow: fresh run in $run"
fi
echo "$settings_key" > "$run/settings.key"

for stage in synth floorplan place cts route finish; do
    start=$(date +%s)
    make -C "$run" -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$config" WORK_HOME="$run" \
        FLOW_VARIANT=base NUM_CORES="$cores" "$@" "$stage"
    echo "$stage $(( $(date +%s) - start ))" >> "$run/stage_seconds.txt"
done
echo "flow: done in $run"
