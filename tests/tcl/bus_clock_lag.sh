#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
command -v sta > /dev/null || fail "sta is not installed"

# The DMA constraints' bus_clk lag table must match the kit's Liberty to 1 ps.
sdc=$repo/tests/cases/dma/sdc/dma.sdc
(cd "$work" && sta -no_init -exit "$repo/scripts/bus_clock_lag.tcl") > "$work/lag.log" 2>&1 \
  || { tail -5 "$work/lag.log"; fail "bus_clock_lag.tcl failed"; }
grep -E '^(slow|typical|fast) ' "$work/lag.log" > "$work/lag.txt" || true

cat > "$work/compare.tcl" <<'TCL'
lassign $argv sdc derived
set channel [open $sdc]
set text [read $channel]
close $channel
if {![regexp {\nset bus_clock_lag \{(.*?)\n\}} $text -> table]} {
  puts "FAIL: $sdc has no bus_clock_lag table"
  exit 1
}
set channel [open $derived]
set lines [split [string trim [read $channel]] "\n"]
close $channel
set failed 0
foreach role {slow typical fast} {
  set line [lsearch -inline -index 0 $lines $role]
  if {$line eq "" || ![dict exists $table $role]} {
    puts "FAIL: $role: missing from the [expr {$line eq "" ? "script's output" : "constraints"}]"
    incr failed
    continue
  }
  foreach edge {rise fall} want [lrange $line 1 2] have [dict get $table $role] {
    if {![string is double -strict $have] || abs($have - $want) > 0.001} {
      puts "FAIL: $role $edge lag is $have ns in the constraints, $want ns from the Liberty"
      incr failed
    } else {
      puts "PASS: $role $edge lag $have ns (Liberty $want ns)"
    }
  }
}
exit [expr {$failed > 0}]
TCL
tclsh "$work/compare.tcl" "$sdc" "$work/lag.txt" || fail "the constraints' lag table differs from the Liberty"
echo "PASS: $test_name"
