#!/bin/bash
# Runs the reset tests with the reset-tree faults of reset_faults.sv: the bus-side link flops
# reset 0.5 ns after the engine's, and the bus reset synchronizer resolving one edge late.
# Passes only if every run passes and the fault model reports that it acted in each.
# usage: tests/cases/dma/tb/reset_faults.sh WORK_DIR [RTL_DIR]
set -euo pipefail

work=$(mkdir -p "$1" && realpath "$1")
home=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(realpath "${2:-$home/rtl}")

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD --top-module dma_tb --Mdir "$work/obj" -o bench -j 4 -DDMA_RESET_FAULTS \
    "$home"/model/*.sv "$rtl"/*.sv "$home"/tb/reset_faults.sv "$home"/tb/dma_tb.sv \
    > "$work/build.log" 2>&1 || { echo "reset_faults: the bench does not build, see $work/build.log"; exit 1; }

status=0
while read -r name args; do
    (cd "$home/../../.." && "$work/obj/bench" $args +period_ns=10 > "$work/$name.log" 2>&1) || true
    if ! grep -q "^fault:" "$work/$name.log"; then
        echo "reset_faults: FAIL $name, the fault model did not act, see $work/$name.log"
        status=1
    elif grep -q "^BENCH PASS" "$work/$name.log"; then
        echo "reset_faults: pass $name"
    else
        echo "reset_faults: FAIL $name: $(grep -m1 -E "system cycle [0-9]+:" "$work/$name.log" || tail -1 "$work/$name.log")"
        status=1
    fi
done <<'RUNS'
bus_skew +test=bus_reset +link_skew_ns=0.5
sys_skew +test=sys_reset +link_skew_ns=0.5
bus_late +test=bus_reset +late_bus_reset +late_edges=1
RUNS
exit $status
