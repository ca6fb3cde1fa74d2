#!/bin/bash
# Prints the tool of the checkout's commit as a markdown block for a run record.
# A change to the tool's files that is not committed is refused, since the
# record could not name it.
# usage: scripts/tool_record.sh
set -euo pipefail
cd "$(dirname "$0")/.."
paths=(src tcl kits CMakeLists.txt)

changes=$(git status --porcelain --untracked-files=all -- "${paths[@]}")
if [ -n "$changes" ]; then
    echo "$changes" >&2
    echo "tool_record: the tool's files have uncommitted changes" >&2
    exit 1
fi

commit=$(git rev-parse HEAD)
echo "The tool is that of $(git rev-parse --short HEAD) ($commit). Its files, as git objects of that commit:"
echo
echo "| Path | Object |"
echo "|---|---|"
for path in "${paths[@]}"; do
    echo "| \`$path\` | $(git rev-parse "HEAD:$path") |"
done
