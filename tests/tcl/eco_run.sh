#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
require_gcd
require_engine

# The stand-in engine gives the hand-written list in round 1 and no edit
# afterwards. Its first decision pass finds a fixable miss, so the run goes
# on from the kept layout in a new session, whose round 2 has no edit.
export ECO_STUB_ACCESS=$ECO_ENGINE
export ECO_ENGINE=$repo/tests/cases/tcl/engine_stub.tcl
export ECO_STUB_LIST=$repo/tests/cases/tcl/gcd/good.changes
export ECO_STUB_FIXABLE=$work/fixable.done
cat > "$work/block.tcl" <<CONFIG
source [list $repo/tests/cases/tcl/gcd/block.tcl]
run_dir [list $work/run]
CONFIG
start_sum=$(sha256sum "$gcd_db" | cut -d' ' -f1)

run_openroad loop <<'TCL'
eco_config block.tcl
set final [eco_run]
check {[file exists $final]} "final database written"
set run [file join [pwd] run]
set record [read_text [file join $run round-1 round.txt]]
foreach pattern {
  {^eco-round 1$} {^input \S+ [0-9a-f]{64}$} {^output \S+/round-1/eco\.odb [0-9a-f]{64}$}
  {^changes changes\.txt$} {^step route [0-9.]+$} {^edits buffer 1$} {^edits size 1$}
  {^edits swap_pins 1$} {^drc 0$} {^slack func\.fast \S+ setup \S+ \S+$} {^noise setup \S+ [0-9]+$}
  {^noise hold \S+ [0-9]+$} {^end$}
} {
  check {[regexp -line $pattern $record]} "round record has $pattern"
}
check {[file exists [file join $run round-0 typ.spef]]} "start extracted into round-0"
check {[file exists [file join $run round-1 typ.spef]]} "round 1 extracted"
foreach scenario {func.slow func.fast} {
  check {[file exists [file join $run round-1 export timing $scenario.txt]]} "timing of $scenario exported"
}
set next [read_text [file join $run decide-1 export design.txt]]
check {[regexp -line {^set noise_setup [0-9.]+$} $next] && [regexp -line {^set noise_hold [0-9.]+$} $next]} \
  "measured noise raises the margins of the next export"
set summary [read_text [file join $run run.txt]]
check {[regexp -line {^kept [01]$} $summary]} "run summary names the kept layout"
check {[regexp -line {^layout 0 violations } $summary] && [regexp -line {^layout 1 violations } $summary]} \
  "run summary has the figures of both layouts"
check {[file exists [file join $run round-2 round.txt]] && [file exists [file join $run continue-2.log]]} \
  "fixable miss in the decision pass continues the run with round 2"
check {[regexp -line {^edits } [read_text [file join $run round-2 round.txt]]] == 0} "round 2 has no edit"
eco_test_finish
TCL

run_openroad final <<'TCL'
eco_config block.tcl
set summary [read_text run/run.txt]
regexp -line {^kept ([01])$} $summary -> kept
read_db run/final.odb
set final [eco_digest]
set record [read_text run/round-1/round.txt]
regexp -line {^input \S+ ([0-9a-f]+)$} $record -> input_digest
regexp -line {^output \S+ ([0-9a-f]+)$} $record -> output_digest
check {$final eq ($kept ? $output_digest : $input_digest)} "final database is the kept layout"
eco_test_finish
TCL

# A stopped run goes on from its last written database.
run_openroad resume <<'TCL'
eco_config block.tcl
file delete -force run/round-2 run/final.odb run/run.txt
set written [file mtime run/round-1/eco.odb]
after 1000
set final [eco_run -resume]
check {[file exists $final] && [file exists run/round-2/round.txt]} "resumed run redoes round 2 and keeps a layout"
check {[file mtime run/round-1/eco.odb] == $written} "round 1 is not run again"
eco_test_finish
TCL

[ "$(sha256sum "$gcd_db" | cut -d' ' -f1)" = "$start_sum" ] || fail "the start database was changed"
echo "PASS: start database untouched"

run_openroad baseline <<'TCL'
eco_config block.tcl
set output [eco_run -baseline]
check {[file exists $output]} "baseline database written"
set record [read_text run/baseline/round.txt]
regexp -line {^input \S+ ([0-9a-f]+)$} $record -> input_digest
regexp -line {^output \S+ ([0-9a-f]+)$} $record -> output_digest
check {$input_digest eq $output_digest} "empty list leaves netlist and placement as they were"
check {[file exists run/baseline/typ.spef]} "baseline extracted"
check {[regexp -line {^drc 0$} $record]} "baseline reroute leaves no violation"
eco_test_finish
TCL
echo "PASS: $test_name"
