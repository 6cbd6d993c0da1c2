#!/bin/sh
# Extraction unit tests: LUV and gradient units, then whole frames against the model
# Usage: run_tests.sh [full]   (full adds two 640x480 frames and a camera-paced run)
set -u

cd "$(dirname "$0")/../../.."
out=build/extract
mkdir -p "$out"
sources="rtl/extract/channel_extract.sv rtl/extract/luv_convert.sv rtl/extract/extract_gradient.sv
         rtl/extract/extract_halve.sv rtl/extract/extract_memory.sv rtl/extract/extract_fifo.sv"
total_passed=0
total_failed=0

# Build one Verilator testbench
build() {
    name=$1; shift
    verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -Mdir "$out/obj_$name" "$@" \
        > "$out/build_$name.log" 2>&1 && return 0
    echo "$name: build failed, see $out/build_$name.log"
    total_failed=$((total_failed + 1))
    return 1
}

# Run a testbench and add its closing line to the totals
run() {
    name=$1; shift
    echo "running $name $*"
    binary=$(find "$out/obj_$name" -maxdepth 1 -type f -perm -u+x -name 'V*' | head -1)
    result=$(timeout 1800 "${binary:-missing}" "$@" | tee "$out/run_$name.log" | grep -E "^[0-9]+ passed, [0-9]+ failed$" | tail -1)
    if [ -z "$result" ]; then
        echo "$name: no closing line, counted as failed"
        total_failed=$((total_failed + 1))
        return
    fi
    echo "  $result"
    total_passed=$((total_passed + $(echo "$result" | cut -d' ' -f1)))
    total_failed=$((total_failed + $(echo "$result" | cut -d' ' -f3)))
}

echo "verilator lint"
if verilator --lint-only -Wall --top-module channel_extract $sources; then echo "  lint clean"
else echo "  lint failed"; total_failed=$((total_failed + 1)); fi

echo "slang elaboration"
if yosys -q -p "read_slang $(echo $sources) --top channel_extract" > "$out/slang.log" 2>&1; then echo "  elaborates"
else echo "  elaboration failed, see $out/slang.log"; total_failed=$((total_failed + 1)); fi

python3 tests/unit/extract/make_luv.py "$out/luv" || exit 1
build luv_convert_tb --top-module luv_convert_tb -GCASES="\"$out/luv\"" \
    tests/unit/extract/luv_convert_tb.sv rtl/extract/luv_convert.sv && run luv_convert_tb

python3 tests/unit/extract/make_gradients.py "$out/gradient" || exit 1
build extract_gradient_tb --top-module extract_gradient_tb -GCASES="\"$out/gradient\"" \
    -GVECTORS="$(cat "$out/gradient/count.txt")" \
    tests/unit/extract/extract_gradient_tb.sv rtl/extract/extract_gradient.sv && run extract_gradient_tb

# Whole frames: random, gradient, shapes and black and white edges. The line stores invert
# the data of a read that meets a write of its own word, as a block RAM may return anything.
frames() {
    width=$1 height=$2 count=$3 kinds=$4
    cases="$out/cases$width"
    python3 tests/unit/extract/make_frames.py --width "$width" --height "$height" --kinds "$kinds" \
        --seed "$width" --out "$cases" || exit 1
    build "channel_extract_tb" --top-module channel_extract_tb -GFRAME_WIDTH="$width" -GFRAME_HEIGHT="$height" \
        -GFRAMES="$count" -GCASES="\"$cases\"" +define+COLLISION_POISON tests/unit/extract/channel_extract_tb.sv $sources
}

frames 160 120 4 random,gradient,shapes,edges && {
    run channel_extract_tb +ready=70 +stalls=1
    run channel_extract_tb +ready=100 +stalls=0 +seed=2
    run channel_extract_tb +ready=30 +stalls=1 +seed=3
    run channel_extract_tb +abort_frame=1 +abort_pixel=5000
    run channel_extract_tb +abort_frame=2 +abort_pixel=1 +seed=4
    run channel_extract_tb +abort_frame=1 +abort_pixel=19199 +seed=5
    # Aborts of a frame not yet arrived, one whose last pixel is in, and one started with the next frame
    run channel_extract_tb +abort_frame=1 +abort_pixel=0 +seed=6
    run channel_extract_tb +abort_frame=1 +abort_pixel=0 +abort_keep=1 +abort_delay=300 +seed=10
    run channel_extract_tb +abort_frame=1 +abort_pixel=0 +abort_keep=1 +start_ahead=3000 +seed=11
    run channel_extract_tb +abort_frame=1 +abort_pixel=0 +abort_keep=1 +early_start=1 +seed=12
    run channel_extract_tb +abort_frame=0 +abort_pixel=19200 +seed=13
    run channel_extract_tb +abort_frame=0 +abort_pixel=19200 +abort_delay=1500 +seed=14
    # An abort in the cycle before a decision, while border rows are issued
    run channel_extract_tb +abort_frame=0 +abort_pixel=19200 +abort_delay=1502 +seed=14
    run channel_extract_tb +abort_frame=0 +abort_pixel=19200 +abort_with_start=1 +seed=15
    run channel_extract_tb +abort_frame=1 +abort_pixel=9000 +abort_with_start=1 +seed=16
    run channel_extract_tb +withdraw=1 +seed=9
    run channel_extract_tb +reset=1 +abort_frame=1 +abort_pixel=5000 +seed=7
    run channel_extract_tb +reset=1 +abort_frame=0 +abort_pixel=7 +seed=8
}
# Random initial state: nothing but the reset may decide what the unit does
build channel_extract_random --top-module channel_extract_tb --x-assign unique --x-initial unique +define+COLLISION_POISON \
    -GFRAME_WIDTH=160 -GFRAME_HEIGHT=120 -GFRAMES=4 -GCASES="\"$out/cases160\"" \
    tests/unit/extract/channel_extract_tb.sv $sources && {
    for seed in 1 2 3 4 5 6; do
        run channel_extract_random +verilator+rand+reset+2 +verilator+seed+$seed +seed=$seed
    done
}

frames 320 240 4 edges,shapes,random,gradient && run channel_extract_tb +ready=70 +stalls=1

if [ "${1:-}" = full ]; then
    frames 640 480 2 shapes,random && {
        run channel_extract_tb +ready=70 +stalls=1
        run channel_extract_tb +camera=1 +ready=70 +stalls=1
        run channel_extract_tb +camera=1 +ready=100 +stalls=0
    }
fi

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
