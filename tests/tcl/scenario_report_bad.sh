#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
require_gcd

results=$(dirname "$gcd_db")
report=$repo/scripts/scenario_report.sh
config=$repo/tests/cases/tcl/gcd/block.tcl

# Each bad input must stop the report with a message and no TSV.
expect_refusal() {
  local name=$1 pattern=$2
  shift 2
  if "$report" "$@" -out "$work/$name.tsv" > "$work/$name.log" 2>&1; then
    fail "$name: report passed"
  fi
  grep -q -- "$pattern" "$work/$name.log" || { cat "$work/$name.log"; fail "$name: no message '$pattern'"; }
  [ ! -e "$work/$name.tsv" ] || fail "$name: a TSV was written"
  echo "PASS: $name refused"
}

expect_refusal missing_spef "missing file $work/none.spef" \
  -config "$config" -verilog "$results/6_final.v" -top gcd -spef typ="$work/none.spef"

# the first net alone, so nearly every driver lacks parasitics
awk '{ print } /^\*END/ { exit }' "$results/6_final.spef" > "$work/empty.spef"
expect_refusal unread_spef "loaded drivers without parasitics" \
  -config "$config" -verilog "$results/6_final.v" -top gcd -spef typ="$work/empty.spef"

expect_refusal missing_rc "no SPEF given for RC corner typ" \
  -config "$config" -verilog "$results/6_final.v" -top gcd -spef max="$results/6_final.spef"

expect_refusal missing_netlist "missing file $work/none.v" \
  -config "$config" -verilog "$work/none.v" -top gcd -spef typ="$results/6_final.spef"
echo "4 passed, 0 failed"
