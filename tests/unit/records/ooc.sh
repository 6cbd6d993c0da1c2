#!/bin/sh
# Records unit out of context
# Usage: ooc.sh SEED
set -eu

seed=${1:-1}
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/records/ooc/seed$seed
mkdir -p "$work"
cd "$root"

echo "records ooc: synthesizing"
yosys -q -l "$work/yosys.log" -p "read_slang --top records \
    rtl/common/cdc_sync.sv rtl/records/hit_heap.sv rtl/records/records.sv; \
    synth_ecp5 -top records -json $work/records.json; tee -o $work/utilization.txt stat"
grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_DPR16X4|TRELLIS_FF|DP16KD|MULT18X18D)$" "$work/utilization.txt"

echo "records ooc: placing and routing, seed $seed"
printf 'ctx.addClock("clk_core", 167)\nctx.addClock("clk_sys", 133)\n' > "$work/clocks.py"

# Let a missed clock finish the run, so that its figure is still reported
status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed "$seed" \
    --json "$work/records.json" --pre-pack "$work/clocks.py" \
    --report "$work/report.json" --log "$work/nextpnr.log" > /dev/null 2>&1 || status=$?

grep -E "Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_RAMW):" "$work/nextpnr.log" | tail -5 || true
grep "Max frequency for clock" "$work/nextpnr.log" | tail -n 2 > "$work/fmax.txt" || true
cat "$work/fmax.txt"

# Fail on a missing figure, a missed clock or a tool error
if [ "$(grep -c PASS "$work/fmax.txt")" -ne 2 ]; then
    echo "records ooc: seed $seed FAILED (nextpnr exit $status, log in $work/nextpnr.log)"
    exit 1
fi
echo "records ooc: seed $seed meets both clocks"
