#!/bin/sh
# Out-of-context build of the channel extraction
set -eu

cd "$(dirname "$0")/../../.."
out=${1:-build/extract/ooc}
seed=${2:-1}
mkdir -p "$out"

sources="rtl/extract/channel_extract.sv rtl/extract/luv_convert.sv rtl/extract/extract_gradient.sv
         rtl/extract/extract_halve.sv rtl/extract/extract_memory.sv rtl/extract/extract_fifo.sv"

echo "synthesizing channel_extract"
yosys -q -l "$out/yosys.log" -p "read_slang $(echo $sources); synth_ecp5 -top channel_extract -json $out/channel_extract.json; stat" \
    > "$out/yosys_stat.txt"

echo "placing and routing at 133 MHz, seed $seed"
status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 133 --seed "$seed" \
    --json "$out/channel_extract.json" --report "$out/report.json" --log "$out/nextpnr.log" > /dev/null 2>&1 || status=$?

grep -A40 "Device utilisation" "$out/nextpnr.log" | grep -E "TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD|MULT18X18D"
grep "Max frequency for clock" "$out/nextpnr.log" | tail -1
if [ "$status" -ne 0 ]; then
    echo "nextpnr failed with status $status, see $out/nextpnr.log"
fi
exit "$status"
