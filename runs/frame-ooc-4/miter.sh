#!/usr/bin/env bash
# Frame control against an earlier version under random inputs

set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
before=${1:?give the commit whose frame control is compared}
cycles=${CYCLES:-1000000}
work=${WORK:-$root/build/frame-miter}
mkdir -p "$work"

echo "miter: frame control of $before against the working tree"
git -C "$root" show "$before:rtl/frame/frame_control.sv" | sed 's/^module frame_control/module frame_control_old/' \
    > "$work/before.sv"
verilator --binary -j 4 --timing +define+SYNTHESIS -Wno-fatal -Wno-lint -Wno-style --top-module miter \
    --Mdir "$work/obj" -o miter "$root/rtl/core/core_pkg.sv" "$root/rtl/frame/frame_control.sv" "$work/before.sv" \
    "$root/runs/frame-ooc-4/miter.sv" > "$work/build.log"

# Fail on any mismatch and on a run that prints no summary
status=0
for seed in 1 2 3 4 5 6; do
    line=$("$work/obj/miter" +seed=$seed +cycles=$cycles | grep '^miter:' || true)
    [ -n "$line" ] || { echo "miter: seed $seed printed no summary"; exit 1; }
    echo "seed $seed: $line"
    case "$line" in *", 0 mismatches") ;; *) status=1 ;; esac
done
exit $status
