#!/usr/bin/env bash
set -uo pipefail

# Runs every test of this folder and closes with the totals. The tests have
# work folders of their own and share only the gcd databases of the two
# kits, which gcd_db.sh and ihp_db.sh build once under a lock, so
# ECO_TEST_JOBS of them run side by side (4 unless set). Each test's output
# is printed whole, in the listed order, once it has finished.
here=$(cd "$(dirname "$0")" && pwd)
jobs=${ECO_TEST_JOBS:-4}
# longest first
tests="kept_round drop_round route_check access_asap7 access_ihp apply_unbuffer kept_wires eco_run replay noise_lines apply_port
    apply_good release_keys eco_run_bad release_run stub_caps apply_bad scenario_report_good scenario_report_bad port_locations
    export_digest rc_scale kits bus_clock_lag export_corner"
out=$(mktemp -d)
trap 'rm -rf "$out"' EXIT

# the databases first, side by side, so that a failure to build one is reported once
db_failed=0
for db in gcd_db ihp_db; do
  ( "$here/$db.sh" > "$out/$db.log" 2>&1; echo $? > "$out/$db.rc" ) &
done
wait
for db in gcd_db ihp_db; do
  if [ "$(cat "$out/$db.rc" 2> /dev/null)" != 0 ]; then
    cat "$out/$db.log"
    echo "FAIL: $db"
    db_failed=$((db_failed + 1))
  fi
done

running=0
for test in $tests; do
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
  (
    start=$SECONDS
    "$here/$test.sh" > "$out/$test.log" 2>&1
    rc=$?
    echo "$rc $((SECONDS - start))" > "$out/$test.rc"
  ) &
  running=$((running + 1))
done
wait

passed=0
failed=$db_failed
for test in $tests; do
  cat "$out/$test.log" 2> /dev/null
  read -r rc seconds < "$out/$test.rc" 2> /dev/null || { rc=1; seconds=?; }
  if [ "$rc" -eq 0 ]; then
    echo "ok: $test (${seconds} s)"
    passed=$((passed + 1))
  else
    echo "FAIL: $test (${seconds} s)"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
