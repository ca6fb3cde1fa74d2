#!/bin/bash
# Runs reset_skew_tb.sv on gate netlists of tile_reduced: Yosys maps the RTL to generic gates
# and scripts/skew_netlist.py gives every gate and flop its own random delay, one netlist per
# seed, so that the paths from a reset to the flops that it does not clear arrive at different
# times. Passes only if every run passes.
# usage: tests/cases/tile/tb/reset_skew.sh WORK_DIR [RTL_DIR [CORE_FILE]]
# CORE_FILE replaces the RTL's tile_core.sv, as the drop's core does.
set -euo pipefail

work=$(mkdir -p "$1" && realpath "$1")
home=$(cd "$(dirname "$0")/.." && pwd)
root=$(cd "$home/../../.." && pwd)
rtl=$(realpath "${2:-$home/rtl}")
core=${3:+$(realpath "$3")}
name=tile_reset_skew
[ -n "$core" ] && name=tile_drop_reset_skew

for tool in yosys iverilog vvp python3 timeout; do
    command -v $tool > /dev/null || { echo "$name: FAIL, $tool not found"; exit 1; }
done

files=()
for file in "$rtl"/*.sv; do
    [ -n "$core" ] && [ "$(basename "$file")" = tile_core.sv ] && continue
    files+=("$file")
done
[ -n "$core" ] && files+=("$core")

cat > "$work/synth.ys" <<SYNTH
read_slang --top tile_reduced --blackboxed-module fakeram7_256x32 ${files[*]} $home/reduced/tile_reduced.sv $home/model/fakeram7_256x32.sv
hierarchy -top tile_reduced
synth -flatten -top tile_reduced
dfflegalize -cell \$_DFF_?_ 01 -cell \$_DFF_???_ 01 -cell \$_DFFSR_???_ 01 -cell \$_DLATCH_?_ 01
opt_clean
write_json $work/netlist.json
SYNTH
yosys -q -l "$work/synth.log" "$work/synth.ys" > /dev/null 2>&1 \
    || { echo "$name: FAIL, synthesis failed, see $work/synth.log"; exit 1; }

# brst_n alone at a start over many delay seeds, since a split needs one register's path to
# be the faster, and crst_n alone at an sram write over a few
runs=$(printf 'start %s\n' $(seq 1 16); printf 'write %s\n' $(seq 1 4))
seeds=$(seq 1 16)

build() {
    python3 "$root/scripts/skew_netlist.py" "$work/netlist.json" tile_reduced "$work/gates-$1.v" "$1" \
        && iverilog -g2012 -o "$work/bench-$1.vvp" -s reset_skew_tb "$work/gates-$1.v" \
            "$home/model/fakeram7_256x32.sv" "$home/tb/reset_skew_tb.sv"
}

simulate() {
    timeout 150 vvp -n "$work/bench-$2.vvp" +mode=$1 +seed=$2 > "$work/$1-$2.log" 2>&1 || true
}

export -f build simulate
export work home root
echo "$seeds" | xargs -P 4 -I{} bash -c 'build {} > "$work/build-{}.log" 2>&1 || echo "build of seed {} failed" >> "$work/build-{}.log"'
for seed in $seeds; do
    [ -f "$work/bench-$seed.vvp" ] && ! grep -q failed "$work/build-$seed.log" \
        || { echo "$name: FAIL, the bench of seed $seed does not build, see $work/build-$seed.log"; exit 1; }
done
echo "$runs" | xargs -P 4 -n 2 bash -c 'simulate "$0" "$1"'

status=0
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
