# sourced by the tests in this folder
set -euo pipefail

repo=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
# ECO_TEST_BUILD moves the work folders, so that two runs of the tests
# side by side do not share them
build=${ECO_TEST_BUILD:-$repo/build/tcl-dev}
export ECO_GCD_DIR=${ECO_GCD_DIR:-$build/gcd}
gcd_db=$ECO_GCD_DIR/results/asap7/gcd/base/6_final.odb
export ECO_IHP_DIR=${ECO_IHP_DIR:-$build/ihp-gcd}
ihp_db=$ECO_IHP_DIR/results/ihp-sg13g2/gcd/base/6_final.odb
test_name=$(basename "$0" .sh)
work=$build/tests/$test_name
rm -rf "$work"
mkdir -p "$work"

fail() {
  echo "FAIL: $test_name: $*"
  exit 1
}

# The routed gcd block is made once by the stock flow and shared by the tests.
require_gcd() {
  command -v openroad > /dev/null || fail "openroad is not installed"
  [ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
  if [ ! -f "$gcd_db" ]; then
    "$repo/tests/tcl/gcd_db.sh" || fail "cannot build the gcd database"
  fi
  [ -f "$gcd_db" ] || fail "missing $gcd_db"
}

# The same block on IHP SG13G2, made the same way.
require_ihp() {
  command -v openroad > /dev/null || fail "openroad is not installed"
  [ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
  if [ ! -f "$ihp_db" ]; then
    "$repo/tests/tcl/ihp_db.sh" || fail "cannot build the IHP gcd database"
  fi
  [ -f "$ihp_db" ] || fail "missing $ihp_db"
}

require_engine() {
  [ -n "${ECO_ENGINE:-}" ] && [ -x "$ECO_ENGINE" ] || fail "ECO_ENGINE does not name the engine executable"
}

# Runs a Tcl test body, read from standard input, inside openroad. The body
# ends with eco_test_finish.
run_openroad() {
  local name=${1:-test}
  local script=$work/$name.tcl
  {
    echo "source [list $repo/tests/tcl/support.tcl]"
    cat
  } > "$script"
  if ! (cd "$work" && openroad -no_init -exit "$script") > "$work/$name.log" 2>&1; then
    grep -E "^(PASS|FAIL)|passed, .* failed|Error" "$work/$name.log" | tail -20
    fail "see $work/$name.log"
  fi
  grep -E "^(PASS|FAIL)|passed, .* failed" "$work/$name.log"
  grep -Eq "^[1-9][0-9]* passed, 0 failed$" "$work/$name.log" || fail "$name did not finish its checks"
}
