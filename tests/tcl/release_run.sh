#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for tool in openroad yosys signoff git python3; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done

# The release script runs on a copy of the checkout whose flow, figures, ECO,
# judge and clock-wire scripts and make are stand-ins that take a second and
# write what the next stage reads. Each logs its start and end.
copy=$work/checkout
mkdir -p "$copy" "$work/bin"
(cd "$repo" && git ls-files -z | tar --null -T - -cf -) | tar -xf - -C "$copy"
events=$work/events.txt
cat > "$work/stand_in.sh" <<'EOF'
#!/bin/bash
set -euo pipefail
name=$(basename "$0" .sh)
case $name in
  make)
    [ "${STAND_IN_FAIL:-}" != make ] || { echo "make: stand-in failure"; exit 1; }
    echo "make $*"
    exit 0
    ;;
  flow) block=$(basename "$(dirname "$1")") ;;
  start_figures|judge|eco_tile|eco_dma) block=$(basename "$(dirname "$(realpath -m "$2")")") ;;
  clock_wires) block=$(basename "$(dirname "$(dirname "$(realpath -m "$3")")")") ;;
  manifest) block=$(basename "$(dirname "$3")") ;;
esac
[ "$name" = judge ] && block=$(basename "$(dirname "$2")")
[ "$name" = start_figures ] && block=$(basename "$(dirname "$3")")
step=$name
case $name in eco_tile|eco_dma) [ "$3" -eq 0 ] && step=baseline || step=eco ;; esac
echo "start $block $step $(date +%s.%N)" >> "$STAND_IN_EVENTS"
[ "$name" = manifest ] || sleep 1
case $name in
  flow)
    [ "${STAND_IN_FAIL:-}" != "$block" ] || { echo "flow: stand-in failure"; exit 1; }
    mkdir -p "$1/results/kit/design/base"
    echo "$block" > "$1/results/kit/design/base/6_final.odb"
    ;;
  manifest)
    # the drop's database differs from its manifest, the inputs do not unless asked
    if [ "$block" = drop ] && [ -n "${STAND_IN_INPUTS:-}" ]; then
      printf '3c3\n< cccc  tests/cases/tile/sdc/tile.sdc\n---\n> dddd  tests/cases/tile/sdc/tile.sdc\n'
      echo "manifest: the start differs from $2" >&2
      exit 1
    elif [ "$block" = drop ]; then
      printf '1c1\n< aaaa  start database 6_final.odb\n---\n> bbbb  start database 6_final.odb\n'
      echo "manifest: the start differs from $2" >&2
      exit 1
    fi
    echo "manifest: the start matches $2"
    ;;
  start_figures)
    # figures equal to the recorded ones, in the three files that start_check.py reads
    mkdir -p "$3"
    case $block in tile) case=tile ;; drop) case=tile_drop ;; dma) case=dma ;; esac
    python3 - "$STAND_IN_REPO/tests/cases/$case/start_figures.txt" "$3" <<'PY'
import sys
figures = dict(line.rsplit(' ', 1) for line in open(sys.argv[1]).read().splitlines() if not line.startswith('#'))
columns = ['setup_wns', 'setup_tns', 'hold_wns', 'setup_violations', 'hold_violations']
scenarios = sorted({name.split()[1] for name in figures if ' ' in name})
with open(sys.argv[2] + '/scenarios.tsv', 'w') as out:
    print('mode\tcorner\t' + '\t'.join(columns), file=out)
    for scenario in scenarios:
        print('\t'.join(scenario.split('.') + [figures[c + ' ' + scenario] for c in columns]), file=out)
with open(sys.argv[2] + '/block.tsv', 'w') as out:
    print('figure\tvalue', file=out)
    for key in ('standard_cells', 'standard_cell_area_um2'):
        print(key + '\t' + figures[key], file=out)
with open(sys.argv[2] + '/signoff.txt', 'w') as out:
    print('figure utilisation_pct ' + figures['utilisation_pct'], file=out)
PY
    ;;
  eco_tile|eco_dma)
    mkdir -p "$2/baseline"
    touch "$2/final.odb" "$2/baseline/eco.odb"
    ;;
  judge)
    echo "check routing pass ($block $(basename "$2"))" | tee "$2/judge.txt"
    ;;
  clock_wires)
    # OpenROAD's DEF has no USE CLOCK, so the clock nets come from an export
    case $4 in
      */eco/round-1/export/design.txt) ;;
      *) echo "clock_wires: no export names the clock nets" >&2; exit 1 ;;
    esac
    mkdir -p "$3"
    echo "clock nets 1, wire lines 1, nets that differ 0 ($block)" | tee "$3/clock_wires.txt"
    ;;
esac
echo "end $block $step $(date +%s.%N)" >> "$STAND_IN_EVENTS"
EOF
chmod +x "$work/stand_in.sh"
for name in flow manifest start_figures eco_tile eco_dma judge clock_wires; do
  cp "$work/stand_in.sh" "$copy/scripts/$name.sh"
done
cp "$work/stand_in.sh" "$work/bin/make"
git -C "$copy" init -q
git -C "$copy" add -A
out=$work/release
export STAND_IN_EVENTS=$events STAND_IN_REPO=$copy

release() {
  PATH="$work/bin:$PATH" "$copy/scripts/release.sh" "${2:-$out}" 2 15 > "$work/$1.log" 2>&1
}
passed=0
pass() {
  echo "PASS: $*"
  passed=$((passed + 1))
}
# seconds of an event, and whether event A came before event B
at() {
  awk -v want="$1 $2 $3" '$1 " " $2 " " $3 == want { print $4; exit }' "$events"
}
before() {
  local first second
  first=$(at $1 $2 $3)
  second=$(at $4 $5 $6)
  [ -n "$first" ] && [ -n "$second" ] || fail "no event '$1 $2 $3' or '$4 $5 $6'"
  awk -v a="$first" -v b="$second" 'BEGIN { exit !(a < b) }'
}

# the DMA engine's flow fails; the tile and the drop go on to their end
STAND_IN_FAIL=dma release failed && fail "a failed block gave exit 0"
summary=$out/summary.txt
[ -f "$summary" ] || { cat "$work/failed.log"; fail "no summary"; }
grep -qx "== dma: failed in stage flow" "$summary" || { cat "$summary"; fail "the DMA engine's failure is not in the summary"; }
grep -qx "== tile: passed" "$summary" && grep -qx "== drop: passed" "$summary" || { cat "$summary"; fail "tile or drop did not pass"; }
grep -q "check routing pass (drop eco)" "$summary" || { cat "$summary"; fail "the drop's judge.txt is not in the summary"; }
grep -q "start_check: 0 of 23 figures outside their tolerance" "$summary" || { cat "$summary"; fail "the drop's start was not checked on its figures"; }
pass "a failed block ends the run non-zero and leaves the others to finish"

for block in tile drop dma; do
  before start "$block" flow end tile flow && before start "$block" flow end drop flow || fail "the flows did not run side by side"
done
pass "the three flows run side by side"
before start tile eco end tile baseline || fail "the tile's baseline and ECO loop did not run side by side"
pass "the tile's baseline runs beside its ECO loop"

for stage in flow figures check baseline eco judge_baseline judge clock_wires; do
  grep -q "^tile $stage [0-9]*$" "$out/stage_seconds.txt" || { cat "$out/stage_seconds.txt"; fail "no seconds of the tile's $stage"; }
done
grep -q "^dma " "$out/stage_seconds.txt" && fail "a failed stage has seconds"
pass "stage_seconds.txt has every finished stage"

# the second run redoes only the DMA engine, whose baseline ends before its ECO loop
: > "$events"
release resumed || { cat "$work/resumed.log"; fail "the resumed run failed"; }
grep -q "release: tile clock_wires [0-9a-f]* done before" "$work/resumed.log" || fail "the tile was run again"
[ "$(grep -c "^start \(tile\|drop\)" "$events")" -eq 0 ] || fail "the tile or the drop was run again"
grep -qx "== dma: passed" "$summary" || { cat "$summary"; fail "the DMA engine did not pass on resume"; }
before end dma baseline start dma eco || fail "the DMA engine's ECO loop started before its baseline ended"
pass "a resumed run redoes only the failed block, the DMA engine's baseline first"

# without an engine every block still builds and checks its start, and stops
# there, and a drop whose constraints differ from its manifest fails its check
: > "$events"
STAND_IN_FAIL=make STAND_IN_INPUTS=1 release no_engine "$work/no_engine" && fail "a failed engine build gave exit 0"
for block in tile dma; do
  grep -qx "== $block: failed in stage engine" "$work/no_engine/summary.txt" || { cat "$work/no_engine.log"; fail "$block did not stop at the engine"; }
  [ -f "$work/no_engine/$block/check.done" ] || fail "$block did not check its start"
done
grep -q "^start [a-z]* \(baseline\|eco\)" "$events" && fail "the tool ran without an engine"
pass "a failed engine build stops every block after its start check"
grep -qx "== drop: failed in stage check" "$work/no_engine/summary.txt" || { cat "$work/no_engine/summary.txt"; fail "the drop's changed inputs passed"; }
grep -q "the start's inputs differ from tests/cases/tile_drop/manifest.txt" "$work/no_engine/drop/check.log" || fail "no message on the drop's inputs"
pass "a start whose inputs differ from its manifest fails its check"
echo "$passed passed, 0 failed"
