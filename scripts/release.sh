#!/bin/bash
# Rebuilds what a release needs for the compute tile, its netlist drop and the
# DMA engine from committed files, the blocks side by side, resuming by stage.
# RELEASE_DRY=1 prints each stage's key and command and runs nothing, and
# RELEASE_BLOCKS names the blocks to run (tile drop dma).
# usage: scripts/release.sh OUT_DIR ROUNDS CORES
set -euo pipefail
shopt -s inherit_errexit
if [ $# -ne 3 ]; then
    echo "usage: $0 OUT_DIR ROUNDS CORES" >&2
    exit 2
fi
mkdir -p "$1"
out=$(realpath "$1")
rounds=$2
cores=$3
dry=${RELEASE_DRY:-}
: "${FLOW_HOME:?FLOW_HOME is not set}"
cd "$(dirname "$0")/.."

# A stage's key is the content of the committed files that it reads and the
# key of the stage whose result it reads.
hash() {
    printf '%s\n' "$@" | sha256sum | cut -d' ' -f1
}

# a path that names no committed file is an error, so a key never loses a file silently
digest() {
    local path
    for path in "$@"; do
        [ -e "$path" ] && git ls-files --error-unmatch -- "$path" > /dev/null 2>&1 ||
            { echo "release: $path is not a committed file of the checkout" >&2; return 1; }
    done
    git ls-files -z -- "$@" | sort -z | xargs -0 sha256sum | sha256sum | cut -d' ' -f1
}

# A sign-off configuration, the files it includes and the checkout's files it
# names. Of a design file only the sources count, as its bench, model and
# specification serve checks that no stage here runs.
named_files() {
    local name
    echo "$1"
    for name in $(grep -o '"[^"$ ]*"' "$1" | tr -d '"' | sort -u); do
        if [ -f "$name" ]; then
            case $name in
                *.toml) named_files "$name" ;;
                *.json)
                    echo "$name"
                    python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(*design["files"], *design["inc"], sep="\n")' "$name"
                    ;;
                *) echo "$name" ;;
            esac
        fi
    done
}

flow_home_key() {
    {
        (cd "$FLOW_HOME" && find -L Makefile scripts util "platforms/$1" -type f -print0 | sort -z | xargs -0 sha256sum)
        openroad -version 2> /dev/null | head -1
        yosys -V
    } | sha256sum | cut -d' ' -f1
}

signoff_version=$(signoff --version)
tool=$(digest src tcl kits CMakeLists.txt)
declare -A flow_home
for kit in asap7 ihp-sg13g2; do
    flow_home[$kit]=$(flow_home_key "$kit")
done

say() {
    echo "release: $*"
}

# Bash ignores errexit in every command run under a condition, so the stage runs
# as a job of its own and its status is taken from wait.
stage() {
    local name=$1 key=$2
    shift 2
    local stamp=$dir/$name.done
    if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$key" ]; then
        say "$label$name $key done before"
        return 0
    fi
    if [ -n "$dry" ]; then
        say "$label$name $key would run: $(printf '%q ' "$@")"
        return 0
    fi
    rm -f "$stamp"
    say "$label$name"
    local start=$SECONDS status=0
    ( "$@" ) > "$dir/$name.log" 2>&1 &
    wait $! || status=$?
    if [ "$status" -ne 0 ]; then
        tail -n 20 "$dir/$name.log" | sed "s/^/$label/"
        say "$label$name failed, see $dir/$name.log"
        echo "$name" > "$dir/failed"
        return 1
    fi
    echo "$key" > "$stamp"
    echo "$label$name $(( SECONDS - start ))" >> "$out/stage_seconds.txt"
}

# a database that differs from the manifest alone passes on its start figures
check_start() {
    if scripts/manifest.sh check "$manifest" "$flow" "${manifest_files[@]}" > "$dir/manifest.log" 2>&1; then
        echo "start database identical" > "$dir/start_check.txt"
        cat "$dir/manifest.log" "$dir/start_check.txt"
        return 0
    fi
    cat "$dir/manifest.log"
    if ! grep -q "the start differs" "$dir/manifest.log" || ! grep -q '^[<>].*start database 6_final.odb$' "$dir/manifest.log" ||
        grep '^[<>]' "$dir/manifest.log" | grep -vq 'start database 6_final.odb$'; then
        echo "release: the start's inputs differ from $manifest" >&2
        return 1
    fi
    python3 scripts/start_check.py check "$recorded" "$dir/start-figures" > "$dir/start_check.txt" && status=0 || status=$?
    cat "$dir/start_check.txt"
    [ "$status" -eq 0 ] || { echo "release: the start's figures differ from $recorded" >&2; return 1; }
}

# one block, from its flow to its judgement
run_block() {
    block=$1
    share=$2
    label="$block "
    dir=$out/$block
    flow=$dir/start
    mkdir -p "$dir"
    rm -f "$dir/failed"
    case $block in
        tile|drop)
            period=$(cat tests/cases/tile/period.txt)
            flow_files=(tests/cases/tile/rtl tests/cases/tile/sdc tests/cases/tile/flow tests/cases/tile/period.txt)
            manifest_files=(tests/cases/tile/rtl/*.sv tests/cases/tile/sdc/tile.sdc tests/cases/tile/flow/*)
            kit=asap7
            database=$flow/results/asap7/tile/base/6_final.odb
            figures_block=tile
            eco_files=(tests/cases/tile/eco scripts/eco_tile.sh)
            eco=(scripts/eco_tile.sh)
            judge_env=(TILE_FLOW="$flow")
            ;;
        dma)
            period=$(cat tests/cases/dma/period.txt)
            flow_files=(tests/cases/dma/rtl tests/cases/dma/sdc tests/cases/dma/flow tests/cases/dma/period.txt)
            manifest_files=(tests/cases/dma/rtl/*.sv tests/cases/dma/sdc/dma.sdc tests/cases/dma/flow/*)
            kit=ihp-sg13g2
            database=$flow/results/ihp-sg13g2/dma/base/6_final.odb
            figures_block=dma
            eco_files=(tests/cases/dma/eco scripts/eco_dma.sh)
            eco=(env DMA_PERIOD="$period" scripts/eco_dma.sh)
            judge_env=(JUDGE_BLOCK=dma DMA_PERIOD="$period" TILE_FLOW="$flow")
            ;;
    esac
    case $block in
        tile)
            config=tests/cases/tile/flow/config.mk
            flow_vars=(TILE_VARIANT=full TILE_CORE_PERIOD="$period")
            manifest=tests/cases/tile/manifest.txt
            recorded=tests/cases/tile/start_figures.txt
            start_config=signoff/tile.toml
            judge_config=signoff/tile-eco.toml
            ;;
        drop)
            period=$(cat tests/cases/tile_drop/period.txt)
            config=tests/cases/tile_drop/flow/config.mk
            flow_vars=(TILE_VARIANT=full TILE_CORE_PERIOD="$period")
            flow_files=(tests/cases/tile/rtl tests/cases/tile/sdc tests/cases/tile/flow
                        tests/cases/tile_drop/rtl tests/cases/tile_drop/flow tests/cases/tile_drop/period.txt)
            eco=(env TILE_PERIOD="$period" scripts/eco_tile.sh)
            judge_env=(TILE_PERIOD="$period" TILE_FLOW="$flow")
            manifest_files=(tests/cases/tile/rtl/*.sv tests/cases/tile_drop/rtl/*.sv tests/cases/tile/sdc/tile.sdc
                            tests/cases/tile/flow/* tests/cases/tile_drop/flow/*)
            manifest=tests/cases/tile_drop/manifest.txt
            recorded=tests/cases/tile_drop/start_figures.txt
            start_config=signoff/tile-drop.toml
            judge_config=signoff/tile-drop-eco.toml
            ;;
        dma)
            config=tests/cases/dma/flow/config.mk
            flow_vars=(DMA_VARIANT=full DMA_PERIOD="$period")
            manifest=tests/cases/dma/manifest.txt
            recorded=tests/cases/dma/start_figures.txt
            start_config=signoff/dma.toml
            judge_config=signoff/dma-eco.toml
            ;;
    esac

    # keys
    local flow_digest start_files figures_digest check_digest eco_digest judge_files judge_digest wires_digest
    flow_digest=$(digest "${flow_files[@]}" scripts/flow.sh)
    flow_key=$(hash "$flow_digest" "${flow_home[$kit]}" "${flow_vars[@]}")
    start_files=$(named_files "$start_config")
    figures_digest=$(digest scripts/start_figures.sh scripts/scenario_report.sh scripts/scenario_report.tcl \
        scripts/block_figures.tcl scripts/eco_picture.tcl scripts/macro_share.sh scripts/macro_share.tcl \
        tcl/eco/util.tcl tcl/eco/config.tcl "kits/$kit.tcl" "${eco_files[0]}" $start_files)
    figures_key=$(hash "$flow_key" "$figures_digest" "$signoff_version")
    check_digest=$(digest "$manifest" "$recorded" scripts/manifest.sh scripts/start_check.py)
    check_key=$(hash "$flow_key" "$figures_key" "$check_digest")
    eco_digest=$(digest "${eco_files[@]}")
    baseline_key=$(hash "$tool" "$flow_key" "$eco_digest")
    eco_key=$(hash "$baseline_key" "rounds $rounds")
    judge_files=$(named_files "$judge_config")
    judge_digest=$(digest scripts/judge.sh scripts/scenario_report.sh scripts/scenario_report.tcl $judge_files)
    wires_digest=$(digest scripts/clock_wires.sh scripts/clock_wires.py)

    # start
    stage flow "$flow_key" scripts/flow.sh "$flow" "$config" "$share" "${flow_vars[@]}"
    stage figures "$figures_key" env START_CONFIG="$start_config" \
        scripts/start_figures.sh "$flow" "$period" "$dir/start-figures" "$share" "$figures_block"
    stage check "$check_key" check_start
    if [ -n "$engine_failed" ]; then
        say "${label}stops before the tool, as the engine did not build"
        echo engine > "$dir/failed"
        return 1
    fi

    # The DMA engine's baseline is recorded before any tool run on it, and the
    # tile's and the drop's run beside their ECO loop.
    few=$(( share / 3 > 0 ? share / 3 : 1 ))
    many=$(( share - few > 0 ? share - few : 1 ))
    judge_baseline_key=$(hash "$baseline_key" "$judge_digest" "$signoff_version")
    judge_key=$(hash "$eco_key" "$judge_digest" "$signoff_version")
    wires_key=$(hash "$eco_key" "$wires_digest")
    if [ "$block" = dma ]; then
        stage baseline "$baseline_key" "${eco[@]}" "$flow" "$dir/baseline" 0 "$share"
    fi
    beside baseline_chain eco_chain
}

baseline_chain() {
    if [ "$block" != dma ]; then
        stage baseline "$baseline_key" "${eco[@]}" "$flow" "$dir/baseline" 0 "$few"
    fi
    stage judge_baseline "$judge_baseline_key" \
        env "${judge_env[@]}" scripts/judge.sh "$judge_config" "$dir/baseline" "$few" baseline/eco.odb
}

eco_chain() {
    # a replay of the kept rounds takes the ECO loop's threads
    if [ -z "$dry" ] && [ "$(cat "$dir/eco.done" 2> /dev/null)" != "$eco_key" ]; then
        echo "$many" > "$dir/eco_threads.txt"
    fi
    stage eco "$eco_key" "${eco[@]}" "$flow" "$dir/eco" "$rounds" "$many"
    stage judge "$judge_key" env "${judge_env[@]}" scripts/judge.sh "$judge_config" "$dir/eco" "$many"
    # OpenROAD's DEF marks no net USE CLOCK, so the export names the clock nets
    stage clock_wires "$wires_key" scripts/clock_wires.sh "$database" "$dir/eco/final.odb" "$dir/eco/clock-wires" \
        "$dir/eco/round-1/export/design.txt"
}

# runs commands side by side, or one after the other in a dry run, and fails if one failed
beside() {
    local command jobs=() failed=0
    for command in "$@"; do
        if [ -n "$dry" ]; then
            "$command"
        else
            "$command" &
            jobs+=($!)
        fi
    done
    for job in "${jobs[@]}"; do
        wait "$job" || failed=1
    done
    return $failed
}

# The flows need no engine, so a failed build stops only the stages of the tool.
# The ECO scripts take the engine built here, whatever the caller's BUILD and
# ECO_ENGINE.
label=""
dir=$out
engine_failed=""
stage engine "$tool" make engine BUILD=build CORES="$cores" || engine_failed=1
export ECO_ENGINE=$PWD/build/engine/eco-engine

# Each block keeps an equal share of the cores, and the first takes what is left
# over. RELEASE_BLOCKS runs some of the blocks, so that one can resume apart.
read -r -a blocks <<< "${RELEASE_BLOCKS:-tile drop dma}"
for block in "${blocks[@]}"; do
    case $block in
        tile|drop|dma) ;;
        *) echo "release: no block $block" >&2; exit 2 ;;
    esac
done
share=$(( cores / ${#blocks[@]} > 0 ? cores / ${#blocks[@]} : 1 ))
declare -A jobs
for block in "${blocks[@]}"; do
    cores_of_block=$share
    if [ "$block" = "${blocks[0]}" ]; then
        cores_of_block=$(( cores - (${#blocks[@]} - 1) * share > 0 ? cores - (${#blocks[@]} - 1) * share : 1 ))
    fi
    if [ -n "$dry" ]; then
        run_block "$block" "$cores_of_block"
    else
        echo running > "$out/$block.status"
        ( run_block "$block" "$cores_of_block" ) &
        jobs[$block]=$!
    fi
done
[ -z "$dry" ] || exit 0

# summary
failed=0
for block in "${blocks[@]}"; do
    if wait "${jobs[$block]}"; then
        echo passed > "$out/$block.status"
    else
        failed=1
        if [ -f "$out/$block/failed" ]; then
            echo "failed in stage $(cat "$out/$block/failed")" > "$out/$block.status"
        else
            echo "failed before its first stage" > "$out/$block.status"
        fi
    fi
done
{
    for block in "${blocks[@]}"; do
        echo "== $block: $(cat "$out/$block.status")"
        for entry in check:start_check.txt judge_baseline:baseline/judge.txt judge:eco/judge.txt \
            clock_wires:eco/clock-wires/clock_wires.txt; do
            name=${entry%%:*}
            file=$out/$block/${entry#*:}
            if [ -f "$file" ] && { [ -f "$out/$block/$name.done" ] || grep -qx "$name" "$out/$block/failed" 2> /dev/null; }; then
                echo "-- ${entry#*:}"
                cat "$file"
            fi
        done
        if [ -f "$out/$block/failed" ] && [ -f "$out/$block/$(cat "$out/$block/failed").log" ]; then
            echo "-- $(cat "$out/$block/failed").log, last lines"
            tail -n 5 "$out/$block/$(cat "$out/$block/failed").log"
        fi
    done
} | tee "$out/summary.txt"
exit $failed
