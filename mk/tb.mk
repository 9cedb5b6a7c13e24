# Top-level testbench

BUILD ?= build
LINES ?= 48
LINES_TOTAL ?= 93
RTL_FILES ?= $(wildcard rtl/*/*.sv)
SIM ?= verilator
SCRIPT ?= tests/cases/tb/smoke.hs
PLUSARGS ?=
TB_COVERAGE ?= 0

TB_DIR := $(BUILD)/tb
TB_MODEL ?= $(BUILD)/bin/pilcomayo_model
TB_MODELS := tb/models/qspi_host.sv tb/models/nobl_sram.sv tb/models/panel_monitor.sv tb/unit/mem_board_delay.sv
TB_FILES := $(TB_MODELS) tb/top/tb_top.sv
TB_SHAPE := $(LINES)-$(LINES_TOTAL)

# Keep building on warnings of the RTL, which its own lint targets check
TB_VERILATOR_WAIVERS := -Wno-fatal
TB_VERILATOR_FLAGS := --binary --timing -O2 -CFLAGS -O2 --timescale 1ns/1ps --build-jobs 2 \
                      +define+CLOCK_GEN_SOURCE=tb_top $(TB_VERILATOR_WAIVERS)
ifeq ($(TB_COVERAGE),1)
TB_VERILATOR_FLAGS += --coverage-line
TB_SHAPE := $(TB_SHAPE)-coverage
endif

TB_VERILATOR_BIN := $(TB_DIR)/verilator-$(TB_SHAPE)/tb_top
TB_ICARUS_BIN := $(TB_DIR)/icarus-$(LINES)-$(LINES_TOTAL)/tb_top.vvp

.PHONY: tb-lint tb-verilator tb-icarus tb-run tb-cases tb-four-state tb-selftest tb-coverage tb-host-poll-bad

# Lint every testbench top, with the waivers of tb/top/lint.vlt
TB_LINT := verilator --lint-only -Wall --timing --timescale 1ns/1ps tb/top/lint.vlt

tb-lint:
	$(TB_LINT) +define+CLOCK_GEN_SOURCE=tb_top --top-module tb_top $(RTL_FILES) $(TB_FILES)
	$(TB_LINT) --top-module tb_nobl_sram $(TB_SRAM_FILES)
	$(TB_LINT) --top-module tb_qspi_loopback $(TB_QSPI_FILES)
	$(TB_LINT) --top-module tb_panel_loopback $(TB_PANEL_FILES)
	@echo "tb-lint: 4 testbench tops clean"

tb-verilator: $(TB_VERILATOR_BIN)

tb-icarus: $(TB_ICARUS_BIN)

$(TB_VERILATOR_BIN): $(RTL_FILES) $(TB_FILES)
	@mkdir -p $(dir $@)
	verilator $(TB_VERILATOR_FLAGS) -GLINES=$(LINES) -GLINES_TOTAL=$(LINES_TOTAL) \
	  --top-module tb_top -Mdir $(dir $@)obj -o ../tb_top $(RTL_FILES) $(TB_FILES) \
	  > $(dir $@)build.log 2>&1 || { tail -40 $(dir $@)build.log; exit 1; }
	@grep -c '%Warning' $(dir $@)build.log | sed 's/^/tb-verilator: warnings: /' || true

# Give the RTL files, which carry no timescale, nanosecond units
$(TB_ICARUS_BIN): $(RTL_FILES) $(TB_FILES)
	@mkdir -p $(dir $@)
	echo '+timescale+1ns/1ps' > $(dir $@)timescale.cmd
	iverilog -g2012 -c $(dir $@)timescale.cmd -DCLOCK_GEN_SOURCE=tb_top -o $@ -s tb_top \
	  -Ptb_top.LINES=$(LINES) -Ptb_top.LINES_TOTAL=$(LINES_TOTAL) $(RTL_FILES) $(TB_FILES) \
	  > $(dir $@)build.log 2>&1 || { grep -v 'sorry: constant selects' $(dir $@)build.log | tail -40; exit 1; }
	@grep -c 'sorry\|warning' $(dir $@)build.log | sed 's/^/tb-icarus: warnings: /' || true

# Run one host script through the model, then through the simulator
TB_NAME = $(basename $(notdir $(SCRIPT)))
TB_RUN_DIR = $(TB_DIR)/run/$(TB_NAME)-$(SIM)-$(LINES)

tb-run: $(TB_MODEL) $(if $(filter icarus,$(SIM)),$(TB_ICARUS_BIN),$(TB_VERILATOR_BIN))
	@rm -rf $(TB_RUN_DIR) && mkdir -p $(TB_RUN_DIR)
	@echo "tb-run: $(SCRIPT) through the model"
	$(TB_MODEL) --script $(SCRIPT) --out $(TB_RUN_DIR)/expect --lines $(LINES) --lines-total $(LINES_TOTAL) \
	  > $(TB_RUN_DIR)/model.log 2>&1 || { cat $(TB_RUN_DIR)/model.log; exit 1; }
	@echo "tb-run: $(SCRIPT) on $(SIM), log in $(TB_RUN_DIR)/sim.log"
	@plusargs="$$(sed -n 's/^# plusargs: //p' $(SCRIPT)) $(PLUSARGS)"; \
	if [ "$(SIM)" = icarus ]; then set -- vvp -n $(TB_ICARUS_BIN); else set -- $(TB_VERILATOR_BIN); fi; \
	"$$@" +script=$(SCRIPT) +expect=$(TB_RUN_DIR)/expect +lines=$(LINES) +lines_total=$(LINES_TOTAL) $$plusargs \
	  $(if $(filter 1,$(TB_COVERAGE)),+verilator+coverage+file+$(TB_RUN_DIR)/coverage.dat) \
	  > $(TB_RUN_DIR)/sim.log 2>&1; status=$$?; \
	grep -E 'FAIL|ABORT|panel: render frame|passed,' $(TB_RUN_DIR)/sim.log | tail -60; \
	if [ $$status -ne 0 ] || ! grep -qE '^[0-9]+ passed, 0 failed' $(TB_RUN_DIR)/sim.log; then \
	  echo "tb-run: $(TB_NAME) FAILED (exit $$status)"; exit 1; fi; \
	echo "tb-run: $(TB_NAME) passed"

# Short four-state run with unknown SRAM contents
tb-four-state:
	$(MAKE) --no-print-directory tb-run SIM=icarus SCRIPT=tests/cases/tb/four_state.hs PLUSARGS="+sram_init=x $(PLUSARGS)"

# A host that sends LIST_START without polling must be refused on a long log
TB_POLL_CASE := tests/cases/tb/list_start_after_sync_full_palette.hs

tb-host-poll-bad: $(TB_MODEL) $(TB_VERILATOR_BIN)
	@mkdir -p $(TB_DIR)
	@echo "tb-host-poll-bad: $(TB_POLL_CASE) with +list_start_wait=0"
	@scripts/expect_reject.sh $(TB_POLL_CASE) $(TB_DIR)/host_poll_bad.log -- \
	  $(MAKE) --no-print-directory tb-run SCRIPT=$(TB_POLL_CASE) PLUSARGS=+list_start_wait=0 \
	  && echo "tb-host-poll-bad: rejected as expected" || { echo "tb-host-poll-bad: FAILED"; exit 1; }

# Run every directed script and count the results
TB_CASES := $(sort $(wildcard tests/cases/tb/*.hs))

tb-cases:
	@passed=0; failed=0; \
	for script in $(TB_CASES); do \
	  if $(MAKE) --no-print-directory tb-run SCRIPT=$$script SIM=$(SIM) LINES=$(LINES) LINES_TOTAL=$(LINES_TOTAL); then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "tb-cases: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -gt 0

# Line coverage of the RTL over every directed script, failing ones included
tb-coverage:
	-$(MAKE) --no-print-directory tb-cases TB_COVERAGE=1 SIM=verilator
	verilator_coverage --write-info $(TB_DIR)/coverage.info $(TB_DIR)/run/*-verilator-$(LINES)/coverage.dat
	@awk -F'[:,]' '/^SF:/ { file = $$2 } /^DA:/ && file ~ /^rtl\// { lines++; if ($$3 > 0) hit++ } \
	  END { if (lines == 0) { print "tb-coverage: no RTL lines in the coverage data"; exit 1 } \
	        printf "tb-coverage: %d of %d RTL lines hit, %.1f %%\n", hit, lines, 100.0 * hit / lines }' \
	  $(TB_DIR)/coverage.info

# Test the models against each other in both simulators
TB_SELF := $(TB_DIR)/selftest
TB_SELF_CASES := tests/cases/tb/selftest
TB_SELF_VERILATOR = verilator --binary --timing --timescale 1ns/1ps --build-jobs 2 $(TB_VERILATOR_WAIVERS) \
                    --top-module $(1) -Mdir $(2).obj -o ../$(notdir $(2))
TB_SELF_BINS := $(TB_SELF)/verilator/tb_nobl_sram $(TB_SELF)/verilator/tb_qspi_loopback \
                $(TB_SELF)/verilator/tb_panel_loopback-48-93 $(TB_SELF)/verilator/tb_panel_loopback-40-80 \
                $(TB_SELF)/icarus/tb_nobl_sram.vvp $(TB_SELF)/icarus/tb_qspi_loopback.vvp \
                $(TB_SELF)/icarus/tb_panel_loopback-48-93.vvp $(TB_SELF)/icarus/tb_panel_loopback-40-80.vvp
TB_SRAM_FILES := tb/models/nobl_sram.sv tb/models/tb_nobl_sram.sv
TB_QSPI_FILES := tb/models/qspi_host.sv tb/models/qspi_target.sv tb/models/tb_qspi_loopback.sv
TB_PANEL_FILES := tb/models/panel_monitor.sv tb/models/panel_driver.sv tb/models/tb_panel_loopback.sv

$(TB_SELF)/verilator/tb_nobl_sram: $(TB_SRAM_FILES)
	@mkdir -p $(dir $@)
	$(call TB_SELF_VERILATOR,tb_nobl_sram,$@) $^ > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(TB_SELF)/verilator/tb_qspi_loopback: $(TB_QSPI_FILES)
	@mkdir -p $(dir $@)
	$(call TB_SELF_VERILATOR,tb_qspi_loopback,$@) $^ > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(TB_SELF)/verilator/tb_panel_loopback-%: $(TB_PANEL_FILES)
	@mkdir -p $(dir $@)
	$(call TB_SELF_VERILATOR,tb_panel_loopback,$@) -GLINES=$(word 1,$(subst -, ,$*)) \
	  -GLINES_TOTAL=$(word 2,$(subst -, ,$*)) $^ > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(TB_SELF)/icarus/tb_nobl_sram.vvp: $(TB_SRAM_FILES)
	@mkdir -p $(dir $@)
	iverilog -g2012 -o $@ $^

$(TB_SELF)/icarus/tb_qspi_loopback.vvp: $(TB_QSPI_FILES)
	@mkdir -p $(dir $@)
	iverilog -g2012 -o $@ $^

$(TB_SELF)/icarus/tb_panel_loopback-%.vvp: $(TB_PANEL_FILES)
	@mkdir -p $(dir $@)
	iverilog -g2012 -o $@ -Ptb_panel_loopback.LINES=$(word 1,$(subst -, ,$*)) \
	  -Ptb_panel_loopback.LINES_TOTAL=$(word 2,$(subst -, ,$*)) $^

# The loopback with a wrong expected read must find exactly that read. The
# loopback target has no registers to poll, so list_start sends no polls here.
TB_QSPI_ARGS := +script=$(TB_SELF_CASES)/qspi_loopback.hs +transfers=$(TB_SELF_CASES)/qspi_loopback.transfers \
                +reads_expected=5 +sclk_drift_ppm=3000 +cs_setup_ns=7 +cs_hold_ns=6 +list_start_wait=0
TB_QSPI_GOOD := $(TB_QSPI_ARGS) +reads=$(TB_SELF_CASES)/qspi_loopback.reads
TB_QSPI_BAD := $(TB_QSPI_ARGS) +reads=$(TB_SELF_CASES)/qspi_loopback_bad.reads +read_failures=1

tb-selftest: $(TB_SELF_BINS)
	@passed=0; failed=0; \
	run() { name=$$1; shift; log=$(TB_SELF)/$$name.log; \
	  if "$$@" > $$log 2>&1 && grep -qE '^[0-9]+ passed, 0 failed' $$log; then \
	    echo "tb-selftest: $$name: $$(grep -E '^[0-9]+ passed' $$log)"; passed=$$((passed + 1)); \
	  else echo "tb-selftest: $$name FAILED"; grep -E 'FAIL|passed' $$log | tail -20; failed=$$((failed + 1)); fi; }; \
	for sim in verilator icarus; do \
	  if [ $$sim = icarus ]; then vvp="vvp -n"; ext=.vvp; else vvp=; ext=; fi; \
	  mkdir -p $(TB_SELF)/$$sim/panel-48-93 $(TB_SELF)/$$sim/panel-40-80; \
	  run sram-$$sim $$vvp $(TB_SELF)/$$sim/tb_nobl_sram$$ext; \
	  run qspi-$$sim $$vvp $(TB_SELF)/$$sim/tb_qspi_loopback$$ext $(TB_QSPI_GOOD); \
	  run qspi-bad-read-$$sim $$vvp $(TB_SELF)/$$sim/tb_qspi_loopback$$ext $(TB_QSPI_BAD); \
	  run panel-48-93-$$sim $$vvp $(TB_SELF)/$$sim/tb_panel_loopback-48-93$$ext +expect=$(TB_SELF)/$$sim/panel-48-93; \
	  run panel-40-80-$$sim $$vvp $(TB_SELF)/$$sim/tb_panel_loopback-40-80$$ext +expect=$(TB_SELF)/$$sim/panel-40-80; \
	done; \
	echo "tb-selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
