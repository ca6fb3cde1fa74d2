#!/bin/bash
# Writes or checks the frozen start of a block: content digests of its RTL,
# constraints and flow settings, and of the routed start database.
# FILES default to the compute tile's sources, constraints and flow settings.
# usage: scripts/manifest.sh write|check MANIFEST FLOW_RUN_DIR [FILE...]
set -euo pipefail
if [ $# -lt 3 ] || [[ "$1" != write && "$1" != check ]]; then
    echo "usage: $0 write|check MANIFEST FLOW_RUN_DIR [FILE...]" >&2
    exit 2
fi
action=$1
manifest=$2
run=$3
shift 3
files=("$@")
if [ ${#files[@]} -eq 0 ]; then
    files=(tests/cases/tile/rtl/*.sv tests/cases/tile/sdc/tile.sdc tests/cases/tile/flow/*)
fi
title=${MANIFEST_TITLE:-the compute tile}
databases=("$run"/results/*/*/base/6_final.odb)
[ ${#databases[@]} -eq 1 ] && [ -f "${databases[0]}" ] ||
    { echo "manifest: no single start database $run/results/PLATFORM/DESIGN/base/6_final.odb" >&2; exit 1; }
database=${databases[0]}
[ -f "$run/settings.key" ] || { echo "manifest: no settings key $run/settings.key (scripts/flow.sh writes it)" >&2; exit 1; }

current=$(
    for file in "${files[@]}"; do
        [ -f "$file" ] || { echo "manifest: no file $file" >&2; exit 1; }
        printf '%s  %s\n' "$(sha256sum < "$file" | cut -d' ' -f1)" "$file"
    done
    printf '%s  %s\n' "$(cat "$run/settings.key")" "flow settings as resolved, without the checkout's path (scripts/flow.sh)"
    printf '%s  %s\n' "$(sha256sum < "$database" | cut -d' ' -f1)" "start database 6_final.odb"
)

if [ "$action" = write ]; then
    {
        echo "# frozen start of $title, written by scripts/manifest.sh"
        echo "$current"
    } > "$manifest"
    echo "manifest: written $manifest"
else
    [ -f "$manifest" ] || { echo "manifest: no manifest $manifest" >&2; exit 1; }
    if ! diff <(grep -v '^#' "$manifest") <(echo "$current"); then
        echo "manifest: the start differs from $manifest" >&2
        exit 1
    fi
    echo "manifest: the start matches $manifest"
fi
