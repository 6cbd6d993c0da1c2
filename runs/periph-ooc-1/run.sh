#!/bin/sh
# Place and route the peripheral units out of context
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/periph/ooc
seed=${SEED:-1}
mkdir -p "$work"
cd "$root"

run_unit() {
    unit=$1
    shift
    echo "synthesizing $unit"
    yosys -q -l "$work/$unit.yosys.log" -p "read_slang --top $unit $*; synth_ecp5 -top $unit -json $work/$unit.json; tee -o $work/$unit.utilization.txt stat"
    echo "placing and routing $unit, seed $seed"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed "$seed" \
        --json "$work/$unit.json" --pre-pack "$work/$unit.clocks.py" \
        --report "$work/$unit.report.json" -l "$work/$unit.nextpnr.log" > /dev/null 2>&1 || true
    grep "Max frequency for clock" "$work/$unit.nextpnr.log" | tail -n "$clock_count"
}

printf 'ctx.addClock("clk_core", 167)\nctx.addClock("clk_sys", 133)\n' > "$work/records.clocks.py"
clock_count=2
run_unit records rtl/common/cdc_sync.sv rtl/records/hit_heap.sv rtl/records/records.sv

printf 'ctx.addClock("clk_sys", 133)\n' > "$work/host_port.clocks.py"
clock_count=1
run_unit host_port rtl/common/cdc_sync.sv rtl/host/host_port.sv

printf 'ctx.addClock("clk_sys", 133)\nctx.addClock("cam_pclk", 35)\n' > "$work/cam_capture.clocks.py"
clock_count=2
run_unit cam_capture rtl/common/cdc_sync.sv rtl/common/cdc_pulse.sv rtl/common/reset_sync.sv \
    rtl/common/async_fifo.sv rtl/capture/cam_input_register.sv rtl/capture/cam_capture.sv
