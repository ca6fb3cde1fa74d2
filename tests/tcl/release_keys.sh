#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for tool in openroad yosys signoff git; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done

# A copy of the checkout's committed files, with its own index, so that edits
# stay out of the checkout.
copy=$work/checkout
mkdir -p "$copy"
(cd "$repo" && git ls-files -z | tar --null -T - -cf -) | tar -xf - -C "$copy"
git -C "$copy" init -q
git -C "$copy" add -A
out=$work/release

# every stage's line of a dry run: NAME KEY STATE
dry_run() {
  RELEASE_DRY=1 "$copy/scripts/release.sh" "$out" "${1:-2}" 15 > "$work/dry.log" 2>&1 || { cat "$work/dry.log"; fail "the dry run failed"; }
  sed -n 's/^release: \(engine\|[a-z]* [a-z_]*\) \([0-9a-f]\{64\}\) \(would run\|done before\).*/\1|\2|\3/p' "$work/dry.log" |
    awk -F'|' '{ gsub(/ /, "_"); print $1, $2, $3 }'
}

dry_run > "$work/first.txt"
[ "$(wc -l < "$work/first.txt")" -eq 25 ] || { cat "$work/dry.log"; fail "the dry run listed $(wc -l < "$work/first.txt") stages, not 25"; }
grep -vq ' would_run$' "$work/first.txt" && fail "a stage was done before any run"
echo "PASS: a fresh run lists the engine and eight stages for each block"

# stamps as a finished run leaves them
while read -r name key state; do
  stamp=$out/${name/_//}.done
  [ "$name" = engine ] && stamp=$out/engine.done
  mkdir -p "$(dirname "$stamp")"
  echo "$key" > "$stamp"
done < "$work/first.txt"

passed=1
# stage names of a dry run that would run, or of a list, sorted on one line
redone() {
  dry_run "$@" | awk '$3 == "would_run" { print $1 }' | sort | tr '\n' ' '
}
sorted() {
  printf '%s\n' $1 | sed '/^$/d' | sort | tr '\n' ' '
}

# an edit (a line added to FILE) redoes exactly the stages listed
expect_redo() {
  local file=$1 expected=$2 redone
  echo "# edited" >> "$copy/$file"
  redone=$(redone)
  git -C "$copy" checkout -q -- "$file"
  expected=$(sorted "$expected")
  [ "$redone" = "$expected" ] || fail "after an edit of $file: redone '$redone', expected '$expected'"
  echo "PASS: an edit of $file redoes ${expected:-nothing}"
  passed=$((passed + 1))
}

all_blocks() {
  local block stage
  for block in tile drop dma; do
    for stage in "$@"; do
      echo "${block}_$stage"
    done
  done
}

expect_redo scripts/faults.py ""
expect_redo doc/tile.rst ""
expect_redo tests/cases/tile/tb/tile_tb.sv ""
expect_redo signoff/dma-bench.toml ""
expect_redo scripts/judge.sh "$(all_blocks judge_baseline judge)"
expect_redo scripts/clock_wires.py "$(all_blocks clock_wires)"
expect_redo src/engine/main.cpp "engine $(all_blocks baseline eco judge_baseline judge clock_wires)"
expect_redo tests/cases/tile/flow/config.mk \
  "$(all_blocks flow figures check baseline eco judge_baseline judge clock_wires | grep -v ^dma)"
expect_redo tests/cases/tile_drop/rtl/tile_core.sv \
  "drop_flow drop_figures drop_check drop_baseline drop_eco drop_judge_baseline drop_judge drop_clock_wires"
expect_redo tests/cases/tile_drop/period.txt \
  "drop_flow drop_figures drop_check drop_baseline drop_eco drop_judge_baseline drop_judge drop_clock_wires"
expect_redo tests/cases/tile/period.txt \
  "tile_flow tile_figures tile_check tile_baseline tile_eco tile_judge_baseline tile_judge tile_clock_wires"
expect_redo tests/cases/dma/start_figures.txt dma_check
expect_redo tests/cases/dma/eco/dma.tcl \
  "dma_figures dma_check dma_baseline dma_eco dma_judge_baseline dma_judge dma_clock_wires"
expect_redo signoff/dma-eco.toml "dma_judge_baseline dma_judge"

redone=$(redone 3)
expected=$(sorted "$(all_blocks eco judge clock_wires)")
[ "$redone" = "$expected" ] || fail "with three rounds: redone '$redone', expected '$expected'"
echo "PASS: another round count redoes the ECO loop, its judgement and clock wires"
passed=$((passed + 1))

rm -f "$copy/tests/cases/dma/start_figures.txt"
if RELEASE_DRY=1 "$copy/scripts/release.sh" "$out" 2 15 > "$work/missing.log" 2>&1; then
  fail "a key over a missing file was accepted"
fi
grep -q "tests/cases/dma/start_figures.txt is not a committed file" "$work/missing.log" || { cat "$work/missing.log"; fail "no message on the missing file"; }
echo "PASS: a key over a missing file stops the run"
passed=$((passed + 1))
echo "$passed passed, 0 failed"
