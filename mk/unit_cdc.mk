# Clock-crossing unit tests

BUILD ?= build

UNIT_CDC_DIR   := $(BUILD)/unit_cdc
UNIT_CDC_RTL   := rtl/common/sync_bit.sv rtl/common/pulse_sync.sv rtl/common/gray_encode.sv rtl/common/gray_decode.sv rtl/common/async_fifo.sv rtl/top/reset_ctrl.sv
UNIT_CDC_TESTS := async_fifo_tb reset_ctrl_tb

# Testbench style warnings only, the design files are linted with -Wall alone
UNIT_CDC_VERILATOR := verilator --binary --timing -j 2 --timescale 1ns/1ps -Wall \
	-Wno-BLKSEQ -Wno-PROCASSINIT -Wno-INITIALDLY -Wno-ZERODLY -Wno-SYNCASYNCNET

.PHONY: unit-cdc
unit-cdc:
	@mkdir -p $(UNIT_CDC_DIR)
	@passed=0; failed=0; \
	echo "unit-cdc: lint"; \
	if verilator --lint-only -Wall --top-module reset_ctrl $(UNIT_CDC_RTL) > $(UNIT_CDC_DIR)/lint.log 2>&1 && \
	   verilator --lint-only -Wall --top-module async_fifo $(UNIT_CDC_RTL) >> $(UNIT_CDC_DIR)/lint.log 2>&1; then \
	  passed=$$((passed + 1)); \
	else \
	  cat $(UNIT_CDC_DIR)/lint.log; failed=$$((failed + 1)); \
	fi; \
	for test in $(UNIT_CDC_TESTS); do \
	  for sim in verilator icarus; do \
	    log=$(UNIT_CDC_DIR)/$$test.$$sim.log; \
	    echo "unit-cdc: $$test under $$sim"; \
	    if [ $$sim = verilator ]; then \
	      $(UNIT_CDC_VERILATOR) --top-module $$test -Mdir $(UNIT_CDC_DIR)/$$test.obj \
	        tb/unit/$$test.sv $(UNIT_CDC_RTL) > $(UNIT_CDC_DIR)/$$test.build.log 2>&1 && \
	      $(UNIT_CDC_DIR)/$$test.obj/V$$test +verilator+quiet > $$log 2>&1; \
	    else \
	      iverilog -g2012 -s $$test -o $(UNIT_CDC_DIR)/$$test.vvp tb/unit/$$test.sv $(UNIT_CDC_RTL) \
	        > $(UNIT_CDC_DIR)/$$test.build.log 2>&1 && \
	      vvp -n $(UNIT_CDC_DIR)/$$test.vvp > $$log 2>&1; \
	    fi; \
	    status=$$?; \
	    if [ ! -s $$log ]; then cat $(UNIT_CDC_DIR)/$$test.build.log; fi; \
	    cat $$log 2>/dev/null; \
	    summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log 2>/dev/null | tail -n 1); \
	    if [ -z "$$summary" ]; then \
	      echo "unit-cdc: $$test under $$sim ended without a result"; failed=$$((failed + 1)); \
	    else \
	      passed=$$((passed + $$(echo "$$summary" | cut -d' ' -f1))); \
	      failed=$$((failed + $$(echo "$$summary" | cut -d' ' -f3))); \
	      if [ $$status -ne 0 ] && [ "$$(echo "$$summary" | cut -d' ' -f3)" = 0 ]; then \
	        echo "unit-cdc: $$test under $$sim exited with $$status"; failed=$$((failed + 1)); \
	      fi; \
	    fi; \
	  done; \
	done; \
	echo "unit-cdc: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
