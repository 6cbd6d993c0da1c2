#!/bin/sh
# Run the host port testbench
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/periph/host
mkdir -p "$work"
echo "building testbench"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-WIDTH -Wno-UNUSED -O2 --top-module host_port_tb \
    -Mdir "$work/obj" \
    "$root/rtl/common/cdc_sync.sv" "$root/rtl/records/hit_heap.sv" "$root/rtl/records/records.sv" \
    "$root/rtl/host/host_port.sv" "$root/tests/unit/host/host_port_tb.sv" > "$work/build.log" 2>&1 \
    || { cat "$work/build.log"; exit 1; }
echo "running testbench"
cd "$work"
./obj/Vhost_port_tb | tee run.log
grep -Eq "^[0-9]+ passed, 0 failed$" run.log
