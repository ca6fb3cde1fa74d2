#!/bin/bash
# Builds the bench on a copy of the RTL whose SRAM port takes read data one edge after the
# read and starts the next access at once, and passes only if the SRAM model's assertion
# stops that run. The unchanged RTL must pass the same run.
# usage: tests/cases/dma/tb/early_read.sh WORK_DIR
set -euo pipefail

work=$(mkdir -p "$1" && realpath "$1")
home=$(cd "$(dirname "$0")/.." && pwd)
run="+test=copy +period_ns=10"

rm -rf "$work/early" "$work/clean"
mkdir -p "$work/early/rtl"
cp "$home"/rtl/*.sv "$work/early/rtl/"

sram=$work/early/rtl/dma_sram.sv
sed -i -e 's/assign req_ready = !first;/assign req_ready = 1'"'"'b1;/' \
       -e 's/capture   <= second \&\& read_enable;/capture   <= first \&\& read_enable;/' \
       -e 's/^    if (second)$/    if (first)/' "$sram"
for line in "assign req_ready = 1'b1;" "capture   <= first && read_enable;" "    if (first)"; do
    grep -qF "$line" "$sram" || { echo "early_read: the RTL no longer has the line to change: $line"; exit 1; }
done

build() {
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-TIMESCALEMOD --top-module dma_tb --Mdir "$2" -o bench -j 4 \
        "$home"/model/*.sv "$1"/*.sv "$home"/tb/dma_tb.sv > "$2.build.log" 2>&1 \
        || { echo "early_read: the bench does not build, see $2.build.log"; exit 1; }
}
build "$home/rtl" "$work/clean"
build "$work/early/rtl" "$work/early/obj"

(cd "$home/../../.." && "$work/clean/bench" $run > "$work/clean.log" 2>&1) || true
if ! grep -q "^BENCH PASS" "$work/clean.log"; then
    echo "early_read: FAIL, the unchanged RTL fails the run, see $work/clean.log"
    exit 1
fi

(cd "$home/../../.." && "$work/early/obj/bench" $run > "$work/early.log" 2>&1) || true
if grep -q "^BENCH PASS" "$work/early.log"; then
    echo "early_read: FAIL, read data taken a cycle early passed the bench"
    exit 1
fi
if ! grep -q "its read data would be used a cycle early" "$work/early.log"; then
    echo "early_read: FAIL, the run failed without the read-data assertion, see $work/early.log"
    exit 1
fi
grep -m1 "Assertion failed" "$work/early.log"
echo "early_read: pass, the assertion stops the bench when read data is taken a cycle early"
