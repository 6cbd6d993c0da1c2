# Detector build

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := test

BUILD := build/top
SEED ?= 1
FRAME_WIDTH ?= 640
FRAME_HEIGHT ?= 480
PYTHON ?= python3

# Take the design files git knows, so files still being written elsewhere stay out
RTL_FILES := $(sort $(shell git ls-files 'rtl/*' 2>/dev/null || find rtl -type f))

# Read packages ahead of the units that import them
RTL_PACKAGES := $(filter %_pkg.sv,$(RTL_FILES))
RTL_SOURCES := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(filter %.sv,$(RTL_FILES)))
RTL_DATA := $(filter %.hex %.svh,$(RTL_FILES))
PRIMITIVE_MODELS := tb/primitives/ecp5_models.sv

$(BUILD):
	mkdir -p $@

include $(sort $(wildcard mk/*.mk))

.PHONY: test clean
test:
	$(PYTHON) flow/run_tests.py

clean:
	rm -rf $(BUILD)
