#!/bin/bash
# Runs test=start_bus_reset of dma_tb.sv on the RTL (full configuration), then reset_skew_tb.sv
# on gate netlists of dma_reduced: Yosys maps the RTL to generic gates and
# scripts/skew_netlist.py gives every gate and flop its own random delay, one netlist per seed,
# so that the paths from a reset to the flops that it does not clear arrive at different times.
# Passes only if every run passes.
# usage: tests/cases/dma/tb/reset_skew.sh WORK_DIR [RTL_DIR]
set -euo pipefail

work=$(mkdir -p "$1" && realpath "$1")
home=$(cd "$(dirname "$0")/.." && pwd)
root=$(cd "$home/../../.." && pwd)
rtl=$(realpath "${2:-$home/rtl}")
name=dma_reset_skew

for tool in verilator yosys iverilog vvp python3 timeout; do
    command -v $tool > /dev/null || { echo "$name: FAIL, $tool not found"; exit 1; }
done

# start taken just before a bus reset, zero delay
status=0
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD --top-module dma_tb --Mdir "$work/obj" -o bench -j 4 \
    "$home"/model/*.sv "$rtl"/*.sv "$home"/tb/dma_tb.sv > "$work/rtl-build.log" 2>&1 \
    || { echo "$name: FAIL, the RTL bench does not build, see $work/rtl-build.log"; exit 1; }
(cd "$root" && timeout 120 "$work/obj/bench" +test=start_bus_reset +period_ns=7.5 +bus_lag_ns=0.2 \
    > "$work/start_bus_reset.log" 2>&1) || true
if grep -q "^BENCH PASS" "$work/start_bus_reset.log"; then
    echo "$name: pass start_bus_reset ($(grep -m1 '^channel 0:' "$work/start_bus_reset.log"))"
else
    echo "$name: FAIL start_bus_reset: $(grep -m1 -E "system cycle [0-9]+:" "$work/start_bus_reset.log" \
        || echo "no verdict, see $work/start_bus_reset.log")"
    status=1
fi

# gate netlists
models="$home/model/RM_IHPSG13_1P_1024x16_c2_bm_bist.sv $home/model/RM_IHPSG13_1P_64x64_c2_bm_bist.sv $home/model/dma_sram_model.sv"
cat > "$work/synth.ys" <<SYNTH
read_slang --top dma_reduced --blackboxed-module RM_IHPSG13_1P_1024x16_c2_bm_bist --blackboxed-module RM_IHPSG13_1P_64x64_c2_bm_bist $rtl/*.sv $home/reduced/dma_reduced.sv $models
hierarchy -top dma_reduced
chformal -remove
synth -flatten -top dma_reduced
dfflegalize -cell \$_DFF_?_ 01 -cell \$_DFF_???_ 01 -cell \$_DFFSR_???_ 01 -cell \$_DLATCH_?_ 01
opt_clean
write_json $work/netlist.json
SYNTH
yosys -q -l "$work/synth.log" "$work/synth.ys" > /dev/null 2>&1 \
    || { echo "$name: FAIL, synthesis failed, see $work/synth.log"; exit 1; }

# bus_rst_n alone at a descriptor write and at a start, sys_rst_n alone at a descriptor write
runs=$(printf 'desc %s\n' 1 2 3 4; printf 'start %s\n' 1 2 3 4; printf 'sys %s\n' 1 2)
seeds="1 2 3 4"

build() {
    python3 "$root/scripts/skew_netlist.py" "$work/netlist.json" dma_reduced "$work/gates-$1.v" "$1" \
        && iverilog -g2012 -o "$work/bench-$1.vvp" -s reset_skew_tb "$work/gates-$1.v" $models \
            "$home/tb/reset_skew_tb.sv"
}

simulate() {
    timeout 150 vvp -n "$work/bench-$2.vvp" +mode=$1 +seed=$2 > "$work/$1-$2.log" 2>&1 || true
}

export -f build simulate
export work home root models
echo $seeds | tr ' ' '\n' | xargs -P 4 -I{} bash -c 'build {} > "$work/build-{}.log" 2>&1 || echo "build of seed {} failed" >> "$work/build-{}.log"'
for seed in $seeds; do
    [ -f "$work/bench-$seed.vvp" ] && ! grep -q failed "$work/build-$seed.log" \
        || { echo "$name: FAIL, the bench of seed $seed does not build, see $work/build-$seed.log"; exit 1; }
done
echo "$runs" | xargs -P 4 -n 2 bash -c 'simulate "$0" "$1"'

while read -r mode seed; do
    log=$work/$mode-$seed.log
    if grep -q "^SKEW FAIL\|^SKEW ERROR" "$log"; then
        echo "$name: FAIL $mode seed $seed ($(grep -m1 "^SKEW $mode:" "$log" | cut -d' ' -f3- || echo "stopped")):" \
             "$(grep -m1 '^SKEW FAIL\|^SKEW ERROR' "$log" | cut -d' ' -f3-)"
        status=1
    elif grep -q "^SKEW PASS" "$log"; then
        echo "$name: pass $mode seed $seed ($(grep -m1 "^SKEW $mode:" "$log" | cut -d' ' -f3-))"
    else
        echo "$name: FAIL $mode seed $seed, no verdict (time-out or crash), see $log"
        status=1
    fi
done <<< "$runs"
exit $status
