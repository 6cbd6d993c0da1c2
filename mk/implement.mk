# Synthesis, place and route, packing

.PHONY: synth place route pnr pnr-seeds pack timing-report crossing-report

SYNTH_JSON := $(BUILD)/detector.json
SYNTH_OPTIONS ?=
SEED_DIR = $(BUILD)/seed$(SEED)
LPF := constraints/detector.lpf
STAGE := $(PYTHON) flow/stage.py

synth: | $(BUILD)
	@echo "synth: detector_top at $(FRAME_WIDTH)x$(FRAME_HEIGHT) from $(words $(RTL_SOURCES)) files"
	@FRAME_WIDTH=$(FRAME_WIDTH) FRAME_HEIGHT=$(FRAME_HEIGHT) SYNTH_JSON=$(SYNTH_JSON) \
	RTL_SOURCES="$(RTL_SOURCES)" SYNTH_OPTIONS="$(SYNTH_OPTIONS)" \
	$(STAGE) --stamp $(BUILD)/synth.sha256 --log $(BUILD)/synth.log \
	    --environment FRAME_WIDTH --environment FRAME_HEIGHT --environment SYNTH_JSON \
	    --environment SYNTH_OPTIONS \
	    $(addprefix --input ,$(RTL_SOURCES) $(RTL_DATA) flow/synth.tcl flow/ecp5_cells.sv flow/split_resets.py) \
	    --output $(SYNTH_JSON) --output $(BUILD)/utilization.txt \
	    -- yosys -c flow/synth.tcl
	@grep -A3 "Number of cells\|cells$$" $(BUILD)/utilization.txt | head -4 || true

# Place one seed with the core's block RAMs fixed by flow/floorplan.py, then route it from the placed
# netlist, so a routing run can start again without placing. Router2 is used, because router1
# stopped converging on the full design with 123,000 arcs left after 26 minutes; it routes on several
# threads. The saved settings of the placed netlist name the router, so both stages name it.
NEXTPNR := nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf $(LPF) --router router2
ROUTE_THREADS ?= 4

# Stop a routing run after two hours, because router2 can loop for ever on one overused wire
ROUTE_LIMIT ?= 7200

place: synth
	@echo "place: grade 8, seed $(SEED)"
	@mkdir -p $(SEED_DIR)
	@$(STAGE) --stamp $(SEED_DIR)/place.sha256 --log $(SEED_DIR)/place.log \
	    --input $(SYNTH_JSON) --input $(LPF) --input flow/floorplan.py --output $(SEED_DIR)/placed.json \
	    -- $(NEXTPNR) --json $(SYNTH_JSON) --write $(SEED_DIR)/placed.json \
	    --placer static --seed $(SEED) --no-route --pre-place flow/floorplan.py

# Route a placed seed. A run whose only errors are missed clocks or hold violations counts as routed
# here, and the timing checks below fail it.
route: place
	@echo "route: seed $(SEED) on $(ROUTE_THREADS) threads"
	@mkdir -p $(SEED_DIR)/heatmap
	@$(STAGE) --stamp $(SEED_DIR)/route.sha256 --log $(SEED_DIR)/nextpnr.log \
	    --input $(SEED_DIR)/placed.json --input flow/route_clocks.py --input flow/route.py \
	    --output $(SEED_DIR)/detector.config --output $(SEED_DIR)/report.json \
	    --output $(SEED_DIR)/routed.json \
	    -- $(PYTHON) flow/route.py timeout $(ROUTE_LIMIT) $(NEXTPNR) --json $(SEED_DIR)/placed.json \
	    --no-place --threads $(ROUTE_THREADS) --pre-route flow/route_clocks.py \
	    --router2-heatmap $(SEED_DIR)/heatmap/seed$(SEED) --textcfg $(SEED_DIR)/detector.config \
	    --write $(SEED_DIR)/routed.json --report $(SEED_DIR)/report.json --detailed-timing-report \
	    --seed $(SEED)
	@tail -n 1 $(SEED_DIR)/nextpnr.log
	$(PYTHON) flow/check_io.py $(SEED_DIR)/routed.json

# Check every clock and hold of a routed seed, then the routed delay of every crossing. Both run
# whatever the other finds, so a missed clock still leaves a crossing report.
pnr: route
	@status=0; \
	$(PYTHON) flow/timing_report.py $(SEED_DIR)/report.json $(SEED_DIR)/nextpnr.log || status=1; \
	$(PYTHON) flow/crossing_report.py $(SEED_DIR)/routed.json $(SEED_DIR)/report.json | tee $(SEED_DIR)/crossings.txt \
	    || status=1; \
	exit $$status

# Run the four seeds two at a time, because nextpnr runs on one core, and report the committed seed
# first
PNR_JOBS ?= 2
COMMITTED_SEED ?= 6
SEEDS := $(COMMITTED_SEED) $(filter-out $(COMMITTED_SEED),1 2 3 4)
pnr-seeds: synth
	-$(MAKE) -j$(PNR_JOBS) $(addprefix pnr-seed-,$(SEEDS))
	$(PYTHON) flow/timing_report.py --summary $(foreach s,$(SEEDS),$(BUILD)/seed$(s)/report.json)

pnr-seed-%:
	-$(MAKE) pnr SEED=$*

# Check every part of the timing unless TIMING_PARTS names some of frequency, hold and relations
TIMING_PARTS ?= frequency hold relations
timing-report:
	$(PYTHON) flow/timing_report.py $(addprefix --part ,$(TIMING_PARTS)) $(SEED_DIR)/report.json $(SEED_DIR)/nextpnr.log

crossing-report:
	$(PYTHON) flow/crossing_report.py $(SEED_DIR)/routed.json $(SEED_DIR)/report.json

pack: route
	@$(STAGE) --stamp $(SEED_DIR)/pack.sha256 --log $(SEED_DIR)/ecppack.log \
	    --input $(SEED_DIR)/detector.config --output $(SEED_DIR)/detector.bit \
	    -- ecppack --compress $(SEED_DIR)/detector.config $(SEED_DIR)/detector.bit
	@ls -l $(SEED_DIR)/detector.bit
