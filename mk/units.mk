# Unit sizes against the baseline of the commit before the stencil upgrade

UNITS_DIR := $(BUILD)/units
UNITS_BASELINE := tests/cases/units/baseline.tsv

.PHONY: unit-sizes unit-sizes-bad

# Synthesize with the hierarchy kept, then sum every unit and hold it against
# a tenth of growth
unit-sizes:
	@mkdir -p $(UNITS_DIR)
	@echo "unit-sizes: synthesis with the hierarchy kept into $(UNITS_DIR)"
	@flow/stage.sh $(UNITS_DIR) $(RTL_FILES) flow/synth_units.tcl flow/ecp5_io_cells.v -- \
	  env RTL_FILES="$(RTL_FILES)" OUT=$(UNITS_DIR) yosys -q -l $(UNITS_DIR)/yosys.log -c flow/synth_units.tcl
	python3 scripts/unit_sizes.py $(UNITS_DIR)/units.txt --table $(UNITS_DIR)/units.tsv --baseline $(UNITS_BASELINE)

# Pass only if a unit grown past the limit fails the check
unit-sizes-bad:
	@mkdir -p $(UNITS_DIR)
	@if python3 scripts/unit_sizes.py tests/cases/units/grown.tsv --baseline $(UNITS_BASELINE) \
	    > $(UNITS_DIR)/bad.log 2>&1; then \
	  cat $(UNITS_DIR)/bad.log; echo "unit-sizes-bad: 0 passed, 1 failed (the grown table passed)"; exit 1; \
	elif grep -q "FAIL span pipeline 2 LUT4 total" $(UNITS_DIR)/bad.log; then \
	  echo "unit-sizes-bad: 1 passed, 0 failed"; \
	else cat $(UNITS_DIR)/bad.log; echo "unit-sizes-bad: 0 passed, 1 failed (wrong failure)"; exit 1; fi
