# Detector build

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := test

BUILD := build/top
SEED ?= 1
FRAME_WIDTH ?= 640
FRAME_HEIGHT ?= 480
PYTHON ?= python3

# Read packages ahead of the units that import them
RTL_PACKAGES := $(sort $(wildcard rtl/*/*_pkg.sv))
RTL_SOURCES := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*/*.sv)))
RTL_DATA := $(sort $(wildcard rtl/*/*.hex rtl/*/*.svh))
PRIMITIVE_MODELS := tb/primitives/ecp5_models.sv

$(BUILD):
	mkdir -p $@

include $(sort $(wildcard mk/*.mk))

.PHONY: test clean
test:
	$(PYTHON) flow/run_tests.py

clean:
	rm -rf $(BUILD)
