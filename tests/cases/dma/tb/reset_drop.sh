#!/bin/bash
# Runs test=reset_drop of dma_tb.sv on the RTL (full configuration) at a 7.5 ns system period,
# as the case was reported, and at the recorded period, with the bus clock rising 0.2 ns
# after the system clock: a system reset whose pin
# falls 1 ns after the edge that presents a write, and then a read response, drops the
# transfer with no completion (doc/dma.rst, Resets). handshakes.sv checks on every system edge
# that the engine sees exactly the handshakes that the memory port makes.
# usage: tests/cases/dma/tb/reset_drop.sh WORK_DIR [RTL_DIR]
set -euo pipefail

work=$(mkdir -p "$1" && realpath "$1")
home=$(cd "$(dirname "$0")/.." && pwd)
root=$(cd "$home/../../.." && pwd)
rtl=$(realpath "${2:-$home/rtl}")
name=reset_drop

for tool in verilator timeout; do
    command -v $tool > /dev/null || { echo "$name: FAIL, $tool not found"; exit 1; }
done
period_ps=$(cat "$home/period.txt")
period_ns=$(awk -v p="$period_ps" 'BEGIN { printf "%.3f", p / 1000 }')

rm -rf "$work/obj"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD --top-module dma_tb --Mdir "$work/obj" -o bench -j 4 -DDMA_HANDSHAKES \
    "$home"/model/*.sv "$rtl"/*.sv "$home"/tb/handshakes.sv "$home"/tb/dma_tb.sv > "$work/build.log" 2>&1 \
    || { echo "$name: FAIL, the RTL bench does not build, see $work/build.log"; exit 1; }
status=0
for period_ns in $(printf '%s\n' 7.500 "$period_ns" | sort -u); do
    log="$work/run-$period_ns.log"
    (cd "$root" && timeout 120 "$work/obj/bench" +test=reset_drop +period_ns="$period_ns" +bus_lag_ns=0.2 \
        > "$log" 2>&1) || true
    dropped=$(grep -c "^reset_drop: .* dropped, no completion" "$log" || true)
    shut=$(sed -n 's/^handshakes: .*, \([0-9]*\) of them with sys_rst_n low and the engine running$/\1/p' "$log")
    if grep -q "^BENCH PASS" "$log" && [ "$dropped" = 2 ] && [ "${shut:-0}" -gt 0 ]; then
        echo "$name: pass at $period_ns ns (write and read response shut by the pin, both dropped with no" \
             "completion; engine and port agree on every handshake, $shut edges with the pin low and the engine running)"
    else
        echo "$name: FAIL at $period_ns ns $(grep -m1 -E "system cycle [0-9]+:" "$log" || echo "no verdict, see $log")"
        status=1
    fi
done
exit $status
