#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
require_gcd
command -v sta > /dev/null || fail "sta is not installed"
unset ECO_CORNER ECO_ROLE

# The mode's constraints must be told the scenario's corner and its role, as
# environment and Tcl variables, by the export and by the scenario report.
# This SDC records what it sees and refuses to go on without them.
cat > "$work/corner.sdc" <<'SDC'
foreach name {ECO_CORNER ECO_ROLE} {
  if {![info exists ::env($name)] || ![info exists ::$name]} {
    error "$name is not set"
  }
}
set channel [open [file join $::env(PROBE_DIR) $::env(ECO_CORNER).$::env(PROBE_TOOL)] w]
puts $channel "$::env(ECO_CORNER) $::env(ECO_ROLE) $::ECO_CORNER $::ECO_ROLE"
close $channel
source $::env(FLOW_HOME)/designs/asap7/gcd/constraint.sdc
SDC

# the gcd block, with corner names that differ from their roles and the SDC above
sed -e 's/^corner slow -role slow /corner ss -role slow /' -e 's/^corner fast -role fast /corner ff -role fast /' \
  -e "s|^mode func .*|mode func -sdc $work/corner.sdc -env {PROBE_DIR $work/seen}|" \
  "$repo/tests/cases/tcl/gcd/block.tcl" > "$work/block.tcl"
for line in "corner ss -role slow" "corner ff -role fast" "mode func -sdc $work/corner.sdc"; do
  grep -q "^$line" "$work/block.tcl" || fail "cannot make the test's block configuration ($line)"
done
mkdir -p "$work/seen"

for corner in ss ff; do
  PROBE_TOOL=export ECO_PROBE_CORNER=$corner run_openroad "export_$corner" <<'TCL'
eco_config block.tcl
read_db [eco::config_get database]
set spef [file join [file dirname [eco::config_get database]] 6_final.spef]
set corner $env(ECO_PROBE_CORNER)
set code [catch {eco_export_timing export -mode func -corner $corner -spef $spef} message]
check {$code == 0} "export of func.$corner reads the constraints ($message)"
check {[file exists export/timing/func.$corner.txt]} "export of func.$corner is written"
eco_test_finish
TCL
done

results=$(dirname "$gcd_db")
PROBE_TOOL=report "$repo/scripts/scenario_report.sh" -config "$work/block.tcl" -verilog "$results/6_final.v" \
  -top gcd -spef typ="$results/6_final.spef" -out "$work/report.tsv" > "$work/report.log" 2>&1 \
  || { tail -5 "$work/report.log"; fail "scenario report failed"; }

for tool in export report; do
  for pair in ss:slow ff:fast; do
    corner=${pair%:*} role=${pair#*:}
    seen="$work/seen/$corner.$tool"
    [ -f "$seen" ] || fail "$tool of $corner: the constraints were not read"
    [ "$(cat "$seen")" = "$corner $role $corner $role" ] \
      || fail "$tool of $corner: the constraints saw '$(cat "$seen")'"
    echo "PASS: $tool of $corner tells the constraints ECO_CORNER $corner and ECO_ROLE $role"
  done
done
echo "PASS: $test_name"
