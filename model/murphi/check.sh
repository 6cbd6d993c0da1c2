#!/bin/sh
# Murphi model check
# usage: check.sh MODEL NAME OUTDIR [CONSTANT=VALUE ...]
set -eu

model=$1
name=$2
outdir=$3
shift 3

command -v rumur >/dev/null || { echo "FAIL $name: rumur is not installed"; exit 1; }
command -v cc >/dev/null || { echo "FAIL $name: cc is not installed"; exit 1; }
[ -f "$model" ] || { echo "FAIL $name: $model is missing"; exit 1; }
mkdir -p "$outdir"

# Set the model's sizes
cp "$model" "$outdir/$name.m"
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    grep -q "^  $constant: " "$outdir/$name.m" || { echo "FAIL $name: no constant $constant"; exit 1; }
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$outdir/$name.m"
done

echo "model $name: generating the verifier"
rumur --deadlock-detection stuck --threads 2 "$outdir/$name.m" --output "$outdir/$name.c"
cc -O2 -mcx16 -o "$outdir/$name" "$outdir/$name.c" -lpthread

echo "model $name: checking (at most 300 s)"
start=$(date +%s)
status=0
timeout 300 "$outdir/$name" > "$outdir/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

# Pass only on a complete run that found nothing
if [ "$status" -eq 124 ]; then
    echo "FAIL $name: timed out after $seconds s"
    exit 1
fi
if ! grep -q "No error found" "$outdir/$name.log"; then
    grep -A3 "error trace for" "$outdir/$name.log" || tail -5 "$outdir/$name.log"
    echo "FAIL $name: see $outdir/$name.log"
    exit 1
fi
summary=$(grep -A2 "State Space Explored" "$outdir/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
echo "PASS $name: $summary (wall $seconds s)"
