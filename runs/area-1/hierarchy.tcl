# Hierarchical synthesis

yosys -import

set sources [split [string trim $::env(RTL_SOURCES)]]
set width $::env(FRAME_WIDTH)
set height $::env(FRAME_HEIGHT)
set report $::env(AREA_REPORT)

# Read the design as the main flow does, but keep its modules
read_slang --keep-hierarchy --top detector_top -G FRAME_WIDTH=$width -G FRAME_HEIGHT=$height --allow-use-before-declare \
    -v flow/ecp5_cells.sv \
    --blackboxed-module EHXPLLL --blackboxed-module ODDRX1F \
    --blackboxed-module OFS1P3DX --blackboxed-module OFS1P3BX \
    --blackboxed-module IFS1P3DX --blackboxed-module BB --blackboxed-module DCCA \
    {*}$sources

# Map to the device with every unit kept
synth_ecp5 -top detector_top -noflatten

# Report each module and the totals
tee -q -o $report stat -top detector_top
tee -q -o [file rootname $report].json stat -json -top detector_top
