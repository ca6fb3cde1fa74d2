#!/bin/bash
# Builds the bench on two changed copies of the SRAM port. The first takes read data one edge
# after the read, with the access held, and must be stopped by the port's own read-data
# assertion. The second starts the next access on the edge after a read, inside its two-cycle
# path, and must be stopped by the SRAM model. The unchanged RTL must pass the same run.
# usage: tests/cases/dma/tb/early_read.sh WORK_DIR
set -euo pipefail

work=$(mkdir -p "$1" && realpath "$1")
home=$(cd "$(dirname "$0")/.." && pwd)
run="+test=copy +period_ns=10"

# variant, sed edits of dma_sram.sv, and the message that must stop its run
variants=(
    "early|s/capture   <= second \&\& read_enable;/capture   <= first \&\& read_enable;/;s/^    if (second)$/    if (first)/|read data taken other than two edges after the read"
    "next|s/assign req_ready = !first;/assign req_ready = 1'b1;/|access on the edge after another"
)

build() {
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-TIMESCALEMOD --top-module dma_tb --Mdir "$2" -o bench -j 4 \
        "$home"/model/*.sv "$1"/*.sv "$home"/tb/dma_tb.sv > "$2.build.log" 2>&1 \
        || { echo "early_read: the bench does not build, see $2.build.log"; exit 1; }
}

rm -rf "$work/clean"
build "$home/rtl" "$work/clean"
(cd "$home/../../.." && "$work/clean/bench" $run > "$work/clean.log" 2>&1) || true
if ! grep -q "^BENCH PASS" "$work/clean.log"; then
    echo "early_read: FAIL, the unchanged RTL fails the run, see $work/clean.log"
    exit 1
fi

for entry in "${variants[@]}"; do
    IFS='|' read -r name edits message <<< "$entry"
    rm -rf "$work/$name"
    mkdir -p "$work/$name/rtl"
    cp "$home"/rtl/*.sv "$work/$name/rtl/"
    sram=$work/$name/rtl/dma_sram.sv
    sed -i -e "$edits" "$sram"
    if [ "$(diff "$sram" "$home/rtl/dma_sram.sv" | grep -c '^<')" != "$(echo "$edits" | tr ';' '\n' | grep -c '^s/')" ]; then
        echo "early_read: the RTL no longer has the lines that the $name variant changes"
        exit 1
    fi
    build "$work/$name/rtl" "$work/$name/obj"
    (cd "$home/../../.." && "$work/$name/obj/bench" $run > "$work/$name.log" 2>&1) || true
    if grep -q "^BENCH PASS" "$work/$name.log"; then
        echo "early_read: FAIL, read data taken a cycle early ($name) passed the bench"
        exit 1
    fi
    if ! grep -q "$message" "$work/$name.log"; then
        echo "early_read: FAIL, the $name run failed without the assertion '$message', see $work/$name.log"
        exit 1
    fi
    grep -m1 "Assertion failed" "$work/$name.log"
done
echo "early_read: pass, both early-read variants are stopped by their assertions"
