#!/usr/bin/env bash
set -euo pipefail

usage() {
  echo "usage: crossings.sh [-mode NAME] [-clocks 'A B'] [-sdc FILE] [-j N] SIGNOFF_OUT" >&2
  exit 2
}

repo=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
mode=func clocks="sys_clk bus_clk" sdc="" jobs=1
while [ $# -gt 1 ]; do
  case "$1" in
    -mode) mode=$2; shift 2 ;;
    -clocks) clocks=$2; shift 2 ;;
    -sdc) sdc=$(realpath "$2"); shift 2 ;;
    -j) jobs=$2; shift 2 ;;
    *) usage ;;
  esac
done
[ $# -eq 1 ] || usage
out=$(realpath "$1")
command -v openroad > /dev/null || { echo "crossings: error: openroad is not installed" >&2; exit 1; }
[ -z "$sdc" ] || [ -r "$sdc" ] || { echo "crossings: error: cannot read $sdc" >&2; exit 1; }

corners=()
for script in "$out"/timing/"$mode"/*/sta.tcl; do
  [ -f "$script" ] && corners+=("$(basename "$(dirname "$script")")")
done
[ ${#corners[@]} -gt 0 ] || { echo "crossings: error: no sign-off timing scripts under $out/timing/$mode" >&2; exit 1; }

# one openroad session a corner, as sign-off runs them
logs=$(mktemp -d "${TMPDIR:-/tmp}/crossings.XXXXXX")
trap 'rm -rf "$logs"' EXIT
for corner in "${corners[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    sleep 1
  done
  (
    cd "$logs"
    rc=0
    CROSSINGS_STA=$out/timing/$mode/$corner/sta.tcl CROSSINGS_OUT=$out CROSSINGS_CLOCKS=$clocks CROSSINGS_SDC=$sdc \
      openroad -no_splash -no_init -threads 1 -exit "$repo/scripts/crossings.tcl" > "$corner.log" 2>&1 || rc=$?
    echo "$rc" > "$corner.rc"
  ) &
done
wait

failed=0
read -r first second <<< "$clocks"
printf '%-18s %-8s %-8s %10s %10s\n' corner from to setup_ns hold_ns
for corner in "${corners[@]}"; do
  if [ "$(cat "$logs/$corner.rc" 2> /dev/null)" != 0 ]; then
    echo "crossings: error: $corner failed:" >&2
    grep -E "error|Error" "$logs/$corner.log" | tail -5 >&2 || tail -5 "$logs/$corner.log" >&2
    failed=1
    continue
  fi
  for pair in "$first $second" "$second $first"; do
    read -r from to <<< "$pair"
    row=()
    for check in setup hold; do
      line=$(grep -E "^crossing $corner $from $to $check " "$logs/$corner.log" || true)
      if [ "$(printf '%s\n' "$line" | grep -c .)" -ne 1 ]; then
        echo "crossings: error: $corner: no $check result from $from to $to" >&2
        failed=1
        row+=(-)
        continue
      fi
      read -r -a fields <<< "$line"
      if [ "${fields[5]}" = none ]; then
        echo "crossings: error: $corner: no $check path from $from to $to" >&2
        failed=1
        row+=(-)
        continue
      fi
      if ! [[ "${fields[5]}" =~ ^-?[0-9]+\.[0-9]+$ ]] || [ -z "${fields[7]:-}" ]; then
        echo "crossings: error: $corner: cannot parse '$line'" >&2
        failed=1
        row+=(-)
        continue
      fi
      row+=("${fields[5]}")
      echo "$corner $from $to $check ${fields[5]} ${fields[6]} -> ${fields[7]}" >> "$logs/paths.txt"
    done
    printf '%-18s %-8s %-8s %10s %10s\n' "$corner" "$from" "$to" "${row[0]}" "${row[1]}"
  done
done
echo
echo "worst paths:"
cat "$logs/paths.txt" 2> /dev/null || true
exit $failed
