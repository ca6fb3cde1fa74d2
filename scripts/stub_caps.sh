#!/bin/bash
# Checks the stub of every loaded SRAM signal pin of a routed IHP SG13G2 block
# on its slow-corner SPEF, and lists every SRAM signal pin in OUT (stubs.tsv
# beside the SPEF unless named).
# usage: scripts/stub_caps.sh DATABASE SLOW_SPEF [OUT]
set -euo pipefail
if [ $# -lt 2 ] || [ $# -gt 3 ]; then
    echo "usage: $0 DATABASE SLOW_SPEF [OUT]" >&2
    exit 2
fi
: "${FLOW_HOME:?FLOW_HOME is not set}"
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib
liberty=("$lib"/sg13g2_stdcell_slow_1p08V_125C.lib "$lib"/RM_IHPSG13_*_slow_1p08V_125C.lib)
for file in "${liberty[@]}"; do
    [ -f "$file" ] || { echo "stub_caps: no slow Liberty $file" >&2; exit 2; }
done
out=${3:-$(dirname "$2")/stubs.tsv}
log=${out%.tsv}.log

STUB_DB=$1 STUB_SPEF=$2 STUB_LIBERTY="${liberty[*]}" STUB_OUT=$out \
    openroad -no_init -exit "$(dirname "$0")/stub_caps.tcl" > "$log" 2>&1 && status=0 || status=$?
if [ "$status" -gt 1 ] || ! grep -q '^stub_caps: .* failures$' "$log"; then
    grep -E 'error|Error' "$log" | tail -5
    echo "stub_caps: the check did not finish, see $log" >&2
    exit 2
fi
cat "$out"
grep -E '^(FAIL|stub_caps)' "$log"
exit "$status"
