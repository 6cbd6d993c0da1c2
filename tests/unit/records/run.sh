#!/bin/sh
# Run the records testbench
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/periph/records
mkdir -p "$work"
echo "generating cases"
python3 "$root/tests/unit/records/make_cases.py" "$work" --seed "${SEED:-1}"
echo "building testbench"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-WIDTH -Wno-UNUSED -O2 --top-module records_tb \
    -Mdir "$work/obj" \
    "$root/rtl/common/cdc_sync.sv" "$root/rtl/records/hit_heap.sv" "$root/rtl/records/records.sv" \
    "$root/tests/unit/records/records_tb.sv" > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }
echo "running testbench"
cd "$work"
./obj/Vrecords_tb | tee run.log
grep -Eq "^[0-9]+ passed, 0 failed$" run.log
