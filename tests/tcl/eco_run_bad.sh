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

# An engine that stops with an error in round 1 leaves the start as the
# result, and the summary gives the engine's own words as the reason.
cat > "$work/failing_engine.sh" <<'ENGINE'
#!/bin/sh
printf '%s\n' "$@" > "$(dirname "$0")/engine_arguments.txt"
echo "eco-engine: error: planted failure"
exit 3
ENGINE
chmod +x "$work/failing_engine.sh"
cat > "$work/block_engine.tcl" <<CONFIG
source [list $repo/tests/cases/tcl/gcd/block.tcl]
run_dir [list $work/run-engine]
engine [list $work/failing_engine.sh]
CONFIG
start_sum=$(sha256sum < "$gcd_db")

# the checks on the kept start still run when this part fails
engine_status=0
(run_openroad engine <<'TCL'
eco_config block_engine.tcl
set message [expect_error {eco_run} "eco_run: round 1 failed and layout 0 is kept: *eco-engine: error: planted failure*" \
  "engine failure stops round 1 with its cause"]

# engine output named in the message
set output [lindex [regexp -inline {\S*engine\.out} $message] 0]
check {[file tail $output] eq "engine.out"} "message names engine.out"
check {[file exists $output] && [string match "*planted failure*" [read_text $output]]} \
  "engine.out holds the engine's own words"
set arguments [split [string trim [read_text engine_arguments.txt]] "\n"]
set log [lindex $arguments [expr {[lsearch -exact $arguments -log] + 1}]]
check {$log ne "" && [file dirname $log] eq [file dirname $output]} "engine.out is beside the engine log"

set record run-engine/round-1/round.txt
check {[file exists $record] && [regexp -line {^failed .*planted failure} [read_text $record]]} \
  "round record keeps the engine failure"
check {![file exists run-engine/round-1/eco.odb]} "no database written for the failed round"

set summary_path run-engine/run.txt
check {[file exists $summary_path]} "run summary written"
set summary [expr {[file exists $summary_path] ? [split [string trimright [read_text $summary_path] "\n"] "\n"] : {}}]
check {[lindex $summary 0] eq "eco-run 1" && [lindex $summary end] eq "end"} "run summary is complete"
check {[lsearch -regexp $summary {^layout 0 violations }] >= 0} "run summary judges the exported start"
check {[lsearch -regexp $summary {^round 1 failed .*planted failure}] >= 0} "run summary gives the round's failed line"
check {[lsearch -exact $summary "kept 0"] >= 0} "run summary keeps the start"
check {[lsearch -regexp $summary {^reason round 1 failed: .*planted failure}] >= 0} "run summary gives the failure as reason"
eco_test_finish
TCL
) || engine_status=1

[ "$(sha256sum < "$gcd_db")" = "$start_sum" ] || fail "start database changed"
cmp -s "$gcd_db" "$work/run-engine/final.odb" || fail "final.odb is not a copy of the start database"

run_openroad engine_final <<'TCL'
eco_config block_engine.tcl
read_db run-engine/final.odb
check {[eco_digest] eq [lindex [regexp -inline -line {^digest (\S+)$} [read_text run-engine/round-0/start.txt]] 1]} \
  "final database after the engine failure is the start"
eco_test_finish
TCL
[ "$engine_status" = 0 ] || fail "engine failure checks, see $work/engine.log"
echo "PASS: $test_name"
