#!/bin/bash
# Replays the change lists of an ECO run's kept rounds on a clean copy of its
# start, then compares the design digest and the wiring of the replayed
# database with the kept layout.
# usage: scripts/replay_tile.sh FLOW_RUN_DIR ECO_RUN_DIR [THREADS]
set -euo pipefail
if [ $# -lt 2 ] || [ $# -gt 3 ]; then
    echo "usage: $0 FLOW_RUN_DIR ECO_RUN_DIR [THREADS]" >&2
    exit 2
fi
repo=$(cd "$(dirname "$0")/.." && pwd)
database=$(realpath "$1")/results/asap7/tile/base/6_final.odb
run=$(realpath "$2")
[ -f "$database" ] || { echo "replay_tile: no start database $database" >&2; exit 1; }
[ -f "$run/run.txt" ] || { echo "replay_tile: no run summary $run/run.txt" >&2; exit 1; }
kept=$(awk '$1 == "kept" { print $2 }' "$run/run.txt")
[ -n "$kept" ] && [ "$kept" -ge 1 ] || { echo "replay_tile: the run kept no round" >&2; exit 1; }

rounds=""
for round in $(seq 1 "$kept"); do
    rounds="$rounds $run/round-$round"
done
out=$run/replay
rm -rf "$out"
mkdir -p "$out"

# the router must run with the run's own threads to give the same wires
export ECO_TILE_DB=$database
export ECO_TILE_RUN=$out
export ECO_TILE_ROUNDS=1
export ECO_TILE_THREADS=${3:-4}
export ECO_TILE_PERIOD=${TILE_PERIOD:-$(cat "$repo/tests/cases/tile/period.txt")}

cat > "$out/replay.tcl" <<TCL
source $repo/tcl/eco/eco.tcl
eco_config $repo/tests/cases/tile/eco/tile.tcl
set digest [eco_replay $database $rounds -out $out/replay.odb]
puts "replay digest \$digest"
TCL
cat > "$out/compare.tcl" <<TCL
source $repo/tcl/eco/eco.tcl
eco_config $repo/tests/cases/tile/eco/tile.tcl
read_db $run/final.odb
puts "kept digest [eco_digest]"
write_def $out/kept.def
TCL
cat > "$out/wires.tcl" <<TCL
read_db $out/replay.odb
write_def $out/replay.def
TCL
cd "$out"
openroad -no_init -exit replay.tcl > replay.log 2>&1 ||
    { tail -20 replay.log; echo "replay_tile: the replay failed, see $out/replay.log" >&2; exit 1; }
openroad -no_init -exit compare.tcl > compare.log 2>&1 ||
    { tail -20 compare.log; echo "replay_tile: the comparison failed, see $out/compare.log" >&2; exit 1; }
openroad -no_init -exit wires.tcl > wires.log 2>&1 ||
    { tail -20 wires.log; echo "replay_tile: writing the replayed wires failed, see $out/wires.log" >&2; exit 1; }

# the routed nets of both, line by line
sed -n '/^NETS /,/^END NETS/p' kept.def > kept.nets
sed -n '/^NETS /,/^END NETS/p' replay.def > replay.nets
[ -s kept.nets ] && [ -s replay.nets ] || { echo "replay_tile: a DEF has no NETS section in $out" >&2; exit 1; }
differ=$(diff kept.nets replay.nets | grep -c '^[<>]' || true)
wires="wires $(wc -l < kept.nets) lines kept $(wc -l < replay.nets) replayed $differ differ"
rm -f kept.def replay.def

replayed=$(awk '$1 == "replay" && $2 == "digest" { print $3 }' replay.log)
kept_digest=$(awk '$1 == "kept" && $2 == "digest" { print $3 }' compare.log)
[ -n "$replayed" ] && [ -n "$kept_digest" ] ||
    { echo "replay_tile: a digest or the wiring line is missing from the logs in $out" >&2; exit 1; }
{
    echo "replayed $replayed"
    echo "kept $kept_digest"
    echo "$wires"
} > replay.txt
cat replay.txt
[ "$replayed" = "$kept_digest" ] || { echo "replay_tile: the replayed design differs from the kept layout" >&2; exit 1; }
echo "$wires" | grep -q ' 0 differ$' || { echo "replay_tile: the replayed wires differ from the kept layout" >&2; exit 1; }
