#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
require_gcd

results=$(dirname "$gcd_db")
"$repo/scripts/scenario_report.sh" -config "$repo/tests/cases/tcl/gcd/block.tcl" -verilog "$results/6_final.v" \
  -top gcd -spef typ="$results/6_final.spef" -out "$work/report.tsv" > "$work/report.log" 2>&1 \
  || { tail -5 "$work/report.log"; fail "report failed"; }
[ "$(wc -l < "$work/report.tsv")" -eq 3 ] || fail "report.tsv does not have a header and two scenarios"
echo "PASS: one row per scenario"

# The same figures must come out of the export, read through the database.
ECO_REPORT=$work/report.tsv run_openroad <<'TCL'
eco_config [file join $test_cases gcd block.tcl]
read_db [eco::config_get database]
eco_export_timing export -mode func -corner slow -spef [file join [file dirname [eco::config_get database]] 6_final.spef]
set figures [dict get [eco::read_timing export] func.slow]
foreach line [split [string trim [read_text $env(ECO_REPORT)]] "\n"] {
  set fields [split $line "\t"]
  if {[lrange $fields 0 1] eq {func slow}} {
    set report_tns [lindex $fields 3]
    set report_hold [lindex $fields 7]
  }
}
check {abs($report_tns - [dict get $figures tns]) < 0.01} \
  "setup TNS of the report ($report_tns) equals the export's ([dict get $figures tns])"
check {$report_hold == [dict get $figures hold_violations]} "hold violation count equals the export's"
eco_test_finish
TCL
echo "PASS: $test_name"
