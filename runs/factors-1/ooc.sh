#!/usr/bin/env bash
# Out-of-context place and route of the host port and frame control

set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
seed=${1:-1}
work=$root/build/factors/ooc/seed$seed
mkdir -p "$work"
cd "$root"

for unit in host_port frame_control; do
    case $unit in
        host_port) sources="rtl/common/cdc_sync.sv rtl/host/host_port.sv" clock=clk_sys ;;
        frame_control) sources="rtl/core/core_pkg.sv rtl/frame/frame_control.sv" clock=clk ;;
    esac
    printf 'ctx.addClock("%s", 133)\n' "$clock" > "$work/$unit.clocks.py"

    echo "ooc: synthesizing $unit"
    yosys -q -l "$work/$unit.yosys.log" \
        -p "read_slang --top $unit $sources; synth_ecp5 -top $unit -json $work/$unit.json; tee -q -o $work/$unit.utilization.txt stat"

    echo "ooc: placing and routing $unit, seed $seed"
    # Keep going when the clock fails, because the figure is what this run is for
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed "$seed" \
        --json "$work/$unit.json" --pre-pack "$work/$unit.clocks.py" \
        --report "$work/$unit.report.json" --log "$work/$unit.nextpnr.log" -q || true
    grep "Max frequency for clock" "$work/$unit.nextpnr.log" | tail -1
    grep -E "Info:\s+(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW):" "$work/$unit.nextpnr.log" | tail -3
done
