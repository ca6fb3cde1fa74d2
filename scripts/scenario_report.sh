#!/usr/bin/env bash
set -euo pipefail

usage() {
  echo "usage: scenario_report.sh -config BLOCK.tcl -verilog NETLIST.v -top NAME -spef RC=FILE... -out REPORT.tsv [-lef FILE...]" >&2
  exit 2
}

repo=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
config="" verilog="" top="" out=""
spefs=() lefs=()
while [ $# -gt 0 ]; do
  case "$1" in
    -config) config=$2; shift 2 ;;
    -verilog) verilog=$2; shift 2 ;;
    -top) top=$2; shift 2 ;;
    -spef) spefs+=("$2"); shift 2 ;;
    -lef) lefs+=("$2"); shift 2 ;;
    -out) out=$2; shift 2 ;;
    *) usage ;;
  esac
done
[ -n "$config" ] && [ -n "$verilog" ] && [ -n "$top" ] && [ -n "$out" ] && [ ${#spefs[@]} -gt 0 ] || usage
for file in "$config" "$verilog"; do
  [ -r "$file" ] || { echo "scenario_report: error: missing file $file" >&2; exit 1; }
done

tool=${SCENARIO_TOOL:-sta}
command -v "$tool" > /dev/null || { echo "scenario_report: error: $tool is not installed" >&2; exit 1; }

# Scenarios of the block configuration, one a line. The fields are split on a unit
# separator, since a tab is whitespace to read and empty -vars or -env would collapse.
scenarios=$(tclsh <<EOF
namespace eval eco { variable repo_root [list $repo] }
source [list $repo/tcl/eco/util.tcl]
source [list $repo/tcl/eco/config.tcl]
if {[catch {eco_config [list $config]} message]} {
  puts stderr \$message
  exit 1
}
set derate [eco::setting derate]
set macro_caps [join [eco::config_get macro_pin_cap] " "]
dict for {mode entry} [eco::config_get modes] {
  dict for {corner corner_entry} [eco::config_get corners] {
    if {[dict get \$corner_entry role] eq "typical"} {
      continue
    }
    puts [join [list \$mode \$corner [dict get \$corner_entry role] [dict get \$corner_entry rc] \
      [join [dict get \$corner_entry liberty] " "] [dict get \$entry sdc] [dict get \$entry vars] [dict get \$entry env] \
      \$derate \$macro_caps] "\x1f"]
  }
}
EOF
) || { echo "scenario_report: error: cannot read block configuration $config" >&2; exit 1; }

logs=$(mktemp -d "${TMPDIR:-/tmp}/scenario_report.XXXXXX")
trap 'rm -rf "$logs"' EXIT
names=() pids=()
while IFS=$'\x1f' read -r mode corner role rc liberty sdc vars envs derate macro_caps; do
  spef=""
  for entry in "${spefs[@]}"; do
    [ "${entry%%=*}" = "$rc" ] && spef=${entry#*=}
  done
  if [ -z "$spef" ]; then
    echo "scenario_report: error: no SPEF given for RC corner $rc (-spef $rc=FILE)" >&2
    exit 1
  fi
  (
    for pair in $(tclsh <<< "foreach {n v} [list $envs] { puts \$n=\$v }"); do
      export "$pair"
    done
    export SCENARIO_MODE=$mode SCENARIO_CORNER=$corner SCENARIO_ROLE=$role SCENARIO_TOP=$top SCENARIO_VERILOG=$verilog \
      SCENARIO_SPEF=$spef SCENARIO_SDC=$sdc SCENARIO_LIBERTY=$liberty SCENARIO_SDC_VARS=$vars \
      SCENARIO_DERATE=$derate SCENARIO_LEF="${lefs[*]:-}" SCENARIO_MACRO_CAP="$macro_caps"
    exec "$tool" -no_init -exit "$repo/scripts/scenario_report.tcl"
  ) > "$logs/$mode.$corner.log" 2>&1 &
  names+=("$mode.$corner")
  pids+=($!)
done <<< "$scenarios"

columns="setup_wns setup_tns hold_wns hold_tns setup_violations hold_violations slew_violations cap_violations fanout_violations"
failed=0
rows=()
for index in "${!pids[@]}"; do
  name=${names[$index]}
  if ! wait "${pids[$index]}"; then
    echo "scenario_report: error: scenario $name failed:" >&2
    grep -i "error" "$logs/$name.log" | tail -5 >&2 || tail -5 "$logs/$name.log" >&2
    failed=1
    continue
  fi
  line=$(grep '^scenario ' "$logs/$name.log" || true)
  if [ "$(printf '%s\n' "$line" | grep -c '^scenario ')" -ne 1 ]; then
    echo "scenario_report: error: scenario $name printed no result line" >&2
    failed=1
    continue
  fi
  read -r -a fields <<< "$line"
  row="${fields[1]}	${fields[2]}"
  position=3
  for column in $columns; do
    if [ "${fields[$position]:-}" != "$column" ] || [ -z "${fields[$((position + 1))]:-}" ]; then
      echo "scenario_report: error: scenario $name: cannot parse '$line'" >&2
      failed=1
      continue 2
    fi
    row+="	${fields[$((position + 1))]}"
    position=$((position + 2))
  done
  rows+=("$row")
  sed -n '/^scenario /,$p' "$logs/$name.log" | tail -n +2
done
[ "$failed" -eq 0 ] || exit 1

mkdir -p "$(dirname "$out")"
{
  printf 'mode\tcorner'
  for column in $columns; do printf '\t%s' "$column"; done
  printf '\n'
  printf '%s\n' "${rows[@]}"
} > "$out.tmp$$"
mv "$out.tmp$$" "$out"
echo "scenario_report: wrote $out"
