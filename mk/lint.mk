# Lint and pin plan

.PHONY: lint pins pins-check

lint:
	@echo "lint: verilator on $(words $(RTL_SOURCES)) files"
	verilator --lint-only -Wall --timing --top-module detector_top \
	    flow/lint.vlt $(PRIMITIVE_MODELS) $(RTL_SOURCES)
	@echo "lint: clean"

pins:
	$(PYTHON) flow/pins.py

pins-check:
	$(PYTHON) flow/pins.py --check
