#!/usr/bin/env bash
# Hierarchical utilization

set -euo pipefail
cd "$(git rev-parse --show-toplevel)"

# Pick the commit and output folder
commit=${1:-HEAD}
out=${2:-build/area/$(git rev-parse --short "$commit")}
mkdir -p "$out/tree"

# Export the commit so edits in the work tree stay out
git archive "$commit" rtl flow | tar -x -C "$out/tree"
cp runs/area-1/hierarchy.tcl "$out/tree/"
cd "$out/tree"
files=$(cd rtl && find . -name '*.sv' | sed 's|^\./|rtl/|' | sort)
packages=$(echo "$files" | grep '_pkg\.sv$' || true)
others=$(echo "$files" | grep -v '_pkg\.sv$')

# Synthesize with hierarchy kept
echo "area: synthesizing $commit into $out"
RTL_SOURCES="$packages $others" FRAME_WIDTH=640 FRAME_HEIGHT=480 AREA_REPORT=../stat.txt \
    yosys -q -l ../yosys.log -c hierarchy.tcl
echo "area: report in $out/stat.txt"
