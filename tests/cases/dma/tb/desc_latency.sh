#!/bin/bash
# Runs test=desc_latency of dma_tb.sv on the RTL (full configuration) at the recorded system
# period, with the bus clock rising with the system clock: a descriptor read with every
# channel idle must be answered within five bus cycles (doc/dma.rst, Memory map).
# usage: tests/cases/dma/tb/desc_latency.sh WORK_DIR [RTL_DIR]
set -euo pipefail

work=$(mkdir -p "$1" && realpath "$1")
home=$(cd "$(dirname "$0")/.." && pwd)
root=$(cd "$home/../../.." && pwd)
rtl=$(realpath "${2:-$home/rtl}")
name=desc_latency

for tool in verilator timeout; do
    command -v $tool > /dev/null || { echo "$name: FAIL, $tool not found"; exit 1; }
done
period_ps=$(cat "$home/period.txt")
period_ns=$(awk -v p="$period_ps" 'BEGIN { printf "%.3f", p / 1000 }')

rm -rf "$work/obj"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD --top-module dma_tb --Mdir "$work/obj" -o bench -j 4 \
    "$home"/model/*.sv "$rtl"/*.sv "$home"/tb/dma_tb.sv > "$work/build.log" 2>&1 \
    || { echo "$name: FAIL, the RTL bench does not build, see $work/build.log"; exit 1; }
(cd "$root" && timeout 120 "$work/obj/bench" +test=desc_latency +period_ns="$period_ns" +bus_lag_ns=0 \
    > "$work/run.log" 2>&1) || true
figures=$(grep -m1 "^descriptor write answered" "$work/run.log" || true)
if grep -q "^BENCH PASS" "$work/run.log" && [ -n "$figures" ]; then
    echo "$name: pass ($figures)"
else
    echo "$name: FAIL $(grep -m1 -E "system cycle [0-9]+:" "$work/run.log" || echo "no verdict, see $work/run.log")"
    exit 1
fi
