#!/usr/bin/env bash
set -uo pipefail

# Runs every test of this folder in turn and closes with the totals.
here=$(cd "$(dirname "$0")" && pwd)
passed=0
failed=0
for test in kits export_digest port_locations apply_bad apply_good kept_wires apply_port replay eco_run eco_run_bad \
    noise_lines kept_round scenario_report_good scenario_report_bad; do
  if "$here/$test.sh"; then
    passed=$((passed + 1))
  else
    echo "FAIL: $test"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
