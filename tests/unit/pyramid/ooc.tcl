# Out-of-context synthesis of one pyramid unit

yosys -import

set top $::env(TOP)
set output $::env(OUTPUT)

# Read the unit at the production geometry
read_slang --top $top -G FRAME_WIDTH=640 -G FRAME_HEIGHT=480 -v flow/ecp5_cells.sv \
    rtl/pyramid/pyramid_fifo.sv rtl/pyramid/pyramid_writer.sv rtl/pyramid/rgb_writer.sv \
    rtl/extract/pyramid_resampler.sv

# Map to the device
synth_ecp5 -top $top -json $output/$top.json

# Report the cells
tee -q -o $output/$top.utilization.txt stat
