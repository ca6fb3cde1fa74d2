#!/usr/bin/env bash
set -euo pipefail

repo=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
build=${ECO_TEST_BUILD:-$repo/build/tcl-dev}
dir=${ECO_IHP_DIR:-$build/ihp-gcd}
[ -n "${FLOW_HOME:-}" ] || { echo "ihp_db: FLOW_HOME is not set" >&2; exit 1; }
mkdir -p "$dir"

# one build at a time when tests run side by side
exec 9> "$dir/.lock"
flock 9
if [ -f "$dir/results/ihp-sg13g2/gcd/base/6_final.odb" ]; then
  exit 0
fi
cd "$dir"
# the stock flow is not safe under a parent make's job server
unset MAKEFLAGS MFLAGS MAKELEVEL
start=$SECONDS
make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$FLOW_HOME/designs/ihp-sg13g2/gcd/config.mk" NUM_CORES=4 > flow.log 2>&1 \
  || { tail -20 flow.log >&2; exit 1; }
echo "ihp_db: stock flow took $((SECONDS - start)) s" > flow.time
