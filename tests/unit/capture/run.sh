#!/bin/sh
# Run the camera capture testbench
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/periph/capture
mkdir -p "$work"
echo "building testbench"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-WIDTH -Wno-UNUSED -O2 --top-module cam_capture_tb \
    -Mdir "$work/obj" \
    "$root/rtl/common/cdc_sync.sv" "$root/rtl/common/cdc_pulse.sv" "$root/rtl/common/reset_sync.sv" \
    "$root/rtl/common/async_fifo.sv" "$root/rtl/common/async_block_fifo.sv" "$root/rtl/capture/cam_input_register.sv" "$root/rtl/capture/cam_capture.sv" \
    "$root/tests/unit/capture/cam_capture_tb.sv" > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }
echo "running testbench"
cd "$work"
./obj/Vcam_capture_tb | tee run.log
grep -Eq "^[0-9]+ passed, 0 failed$" run.log
