#!/bin/bash
# Clock wires of a layout against its start, from DEF written by OpenROAD.
# usage: scripts/clock_wires.sh START.odb LAYOUT.odb OUT_DIR [DESIGN_TXT...]
set -euo pipefail
if [ $# -lt 3 ]; then
    echo "usage: $0 START.odb LAYOUT.odb OUT_DIR [DESIGN_TXT...]" >&2
    exit 2
fi
start=$(realpath "$1")
layout=$(realpath "$2")
out=$3
shift 3
mkdir -p "$out"
for pair in "start:$start" "layout:$layout"; do
    name=${pair%%:*}
    printf 'read_db %s\nwrite_def %s\n' "${pair#*:}" "$out/$name.def" > "$out/$name.tcl"
    openroad -no_init -exit "$out/$name.tcl" > "$out/$name.log" 2>&1 ||
        { tail -5 "$out/$name.log"; echo "clock_wires: cannot write the DEF of $name" >&2; exit 2; }
done
python3 scripts/clock_wires.py "$out/start.def" "$out/layout.def" "$@" | tee "$out/clock_wires.txt"
