#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
require_gcd

# A list that names an unknown master stops round 1 before any change, and
# the start is kept as the result.
export ECO_ENGINE=$repo/tests/cases/tcl/engine_stub.tcl
export ECO_STUB_LIST=$repo/tests/cases/tcl/gcd/bad_master.changes
cat > "$work/block.tcl" <<CONFIG
source [list $repo/tests/cases/tcl/gcd/block.tcl]
run_dir [list $work/run]
CONFIG

run_openroad <<'TCL'
eco_config block.tcl
set message [expect_error {eco_run} "eco_run: round 1 failed and layout 0 is kept: *changes.txt:6: unknown master INVx99_ASAP7_75t_R" \
  "failed round names the list line"]
set record [read_text run/round-1/round.txt]
check {[regexp -line {^failed .*unknown master} $record]} "round record keeps the failure"
check {![file exists run/round-1/eco.odb]} "no database written for the failed round"
check {[regexp -line {^kept 0$} [read_text run/run.txt]]} "run summary keeps the start"
eco_test_finish
TCL

run_openroad final <<'TCL'
eco_config block.tcl
read_db run/final.odb
check {[eco_digest] eq [lindex [regexp -inline -line {^digest (\S+)$} [read_text run/round-0/start.txt]] 1]} \
  "final database is the start"
eco_test_finish
TCL
echo "PASS: $test_name"
