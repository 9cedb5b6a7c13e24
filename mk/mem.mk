# Memory unit: lint, unit testbench, synthesis, timing and pad placement

BUILD ?= build

MEM_BUILD   := $(BUILD)/mem
MEM_COMMON  := rtl/common/sync_bit.sv rtl/common/gray_encode.sv rtl/common/gray_decode.sv rtl/common/async_fifo.sv
MEM_CORE    := rtl/mem/mem_slice.sv rtl/mem/mem_pipe.sv rtl/mem/mem_prefetch.sv \
               rtl/mem/mem_texture.sv rtl/mem/mem_list.sv rtl/mem/mem_core.sv
MEM_RTL     := $(MEM_COMMON) $(MEM_CORE) rtl/mem/mem_pads.sv rtl/mem/memory.sv
MEM_TB      := tb/unit/mem_tb.sv tb/models/nobl_sram.sv tb/unit/mem_board_delay.sv
MEM_PLACE   := rtl/top/clock_gen.sv rtl/top/reset_ctrl.sv rtl/common/pulse_sync.sv \
               $(MEM_RTL) tb/unit/mem_place_top.sv
MEM_SEED    ?= 1
MEM_DELAY   ?= 54

# Timing targets a third above each clock
MEM_FREQ_MEM    ?= 166.67
MEM_FREQ_RENDER ?= 120
MEM_FREQ_CTL    ?= 67

# The I/O primitives need the ECP5 library: BB and the I/O flops as black
# boxes, and DELAYF with its parameters through read_slang
MEM_YOSYS_LIB = read_verilog -lib +/ecp5/cells_sim.v; \
                read_slang -v $(shell yosys-config --datdir)/ecp5/cells_bb.v -DSYNTHESIS

MEM_VERILATOR := verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal

.PHONY: unit-mem lint-mem synth-mem pnr-mem pnr-mem-seeds place-mem place-mem-bad unit-mem-mutants

lint-mem:
	@echo "lint-mem: verilator on $(words $(MEM_RTL)) files"
	verilator --lint-only -Wall --top-module memory $(MEM_RTL)

$(MEM_BUILD)/vl/mem_tb: $(MEM_RTL) $(MEM_TB)
	@mkdir -p $(MEM_BUILD)/vl
	$(MEM_VERILATOR) --top-module mem_tb -Mdir $(MEM_BUILD)/vl -o mem_tb $(MEM_TB) $(MEM_RTL) \
	    > $(MEM_BUILD)/vl.build.log 2>&1 || { tail -n 20 $(MEM_BUILD)/vl.build.log; exit 1; }

$(MEM_BUILD)/vl_small/mem_tb: $(MEM_RTL) $(MEM_TB)
	@mkdir -p $(MEM_BUILD)/vl_small
	$(MEM_VERILATOR) -DMEM_TB_SMALL_RETURNS --top-module mem_tb -Mdir $(MEM_BUILD)/vl_small -o mem_tb \
	    $(MEM_TB) $(MEM_RTL) > $(MEM_BUILD)/vl_small.build.log 2>&1 || \
	    { tail -n 20 $(MEM_BUILD)/vl_small.build.log; exit 1; }

$(MEM_BUILD)/mem_tb.vvp: $(MEM_RTL) $(MEM_TB)
	@mkdir -p $(MEM_BUILD)
	iverilog -g2012 -s mem_tb -o $@ $(MEM_TB) $(MEM_RTL)

# Every run must end with its summary line, and a missing one counts as a failure
unit-mem: lint-mem $(MEM_BUILD)/vl/mem_tb $(MEM_BUILD)/vl_small/mem_tb $(MEM_BUILD)/mem_tb.vvp
	@passed=1; failed=0; \
	for run in verilator verilator_small icarus; do \
	  log=$(MEM_BUILD)/$$run.log; \
	  echo "unit-mem: mem_tb under $$run"; \
	  case $$run in \
	    verilator)       $(MEM_BUILD)/vl/mem_tb +seed=$(MEM_SEED) > $$log 2>&1 ;; \
	    verilator_small) $(MEM_BUILD)/vl_small/mem_tb +seed=$(MEM_SEED) > $$log 2>&1 ;; \
	    icarus)          vvp -n $(MEM_BUILD)/mem_tb.vvp +seed=$(MEM_SEED) > $$log 2>&1 ;; \
	  esac; \
	  status=$$?; \
	  grep -v '^- ' $$log; \
	  summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log | tail -n 1); \
	  if [ -z "$$summary" ]; then \
	    echo "unit-mem: $$run ended without a result"; failed=$$((failed + 1)); \
	  else \
	    passed=$$((passed + $$(echo "$$summary" | cut -d' ' -f1))); \
	    failed=$$((failed + $$(echo "$$summary" | cut -d' ' -f3))); \
	    if [ $$status -ne 0 ] && [ "$$(echo "$$summary" | cut -d' ' -f3)" = 0 ]; then \
	      echo "unit-mem: $$run exited with $$status"; failed=$$((failed + 1)); \
	    fi; \
	  fi; \
	done; \
	echo "unit-mem: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

unit-mem-mutants:
	@mkdir -p $(MEM_BUILD)/mutants
	python3 tb/unit/mem_mutants.py $(MEM_BUILD)/mutants

# Synthesis of the whole unit with its pads
synth-mem: $(MEM_BUILD)/memory.json

$(MEM_BUILD)/memory.json: $(MEM_RTL)
	@mkdir -p $(MEM_BUILD)
	yosys -q -l $(MEM_BUILD)/synth.log \
	    -p "$(MEM_YOSYS_LIB) --top memory $(MEM_RTL)" \
	    -p "synth_ecp5 -top memory -nowidelut -json $@" \
	    -p "tee -q -o $(MEM_BUILD)/utilization.txt stat"
	@grep -E '^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_DPR16X4|TRELLIS_FF|DP16KD|MULT18X18D|DELAYF|ODDRX1F|TRELLIS_IO)$$' \
	    $(MEM_BUILD)/utilization.txt | tail -n 9

# Out-of-context timing of everything but the pads, which nextpnr places only on pins
$(MEM_BUILD)/mem_core.json: $(MEM_COMMON) $(MEM_CORE)
	@mkdir -p $(MEM_BUILD)
	yosys -q -l $(MEM_BUILD)/core_synth.log \
	    -p "read_slang -DSYNTHESIS --top mem_core $(MEM_COMMON) $(MEM_CORE)" \
	    -p "synth_ecp5 -top mem_core -nowidelut -json $@"

# Each seed keeps its own log and report, so seeds can run side by side in
# one build folder. Only the figures after routing are judged, because the
# placer's estimate comes first in the log and is often lower.
MEM_CORE_PNR := $(MEM_BUILD)/core_pnr_seed$(MEM_SEED)

pnr-mem: $(MEM_BUILD)/mem_core.json
	rm -f $(MEM_CORE_PNR).log $(MEM_CORE_PNR).fmax
	printf 'ctx.addClock("clk_mem", %s)\nctx.addClock("clk_render", %s)\nctx.addClock("clk_ctl", %s)\n' \
	    $(MEM_FREQ_MEM) $(MEM_FREQ_RENDER) $(MEM_FREQ_CTL) > $(MEM_CORE_PNR)_clocks.py
	-nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $< --out-of-context --placer static \
	    --seed $(MEM_SEED) --pre-pack $(MEM_CORE_PNR)_clocks.py \
	    --report $(MEM_CORE_PNR).json --log $(MEM_CORE_PNR).log > /dev/null 2>&1
	@sed -n '/Routing complete/,$$p' $(MEM_CORE_PNR).log | grep 'Max frequency' > $(MEM_CORE_PNR).fmax || true
	@test "$$(wc -l < $(MEM_CORE_PNR).fmax)" -eq 3 || { echo "pnr-mem: no routed timing report for seed $(MEM_SEED)"; exit 1; }
	@echo "pnr-mem: seed $(MEM_SEED) after routing"; cat $(MEM_CORE_PNR).fmax
	@! grep -q 'FAIL at' $(MEM_CORE_PNR).fmax || { echo "pnr-mem: a clock misses its target"; exit 1; }

# Route the seeds side by side from one netlist, one core each
pnr-mem-seeds: $(MEM_BUILD)/mem_core.json
	@for seed in $(SEEDS); do \
	  ( $(MAKE) --no-print-directory pnr-mem MEM_SEED=$$seed > $(MEM_BUILD)/core_pnr_seed$$seed.out 2>&1; \
	    echo $$? > $(MEM_BUILD)/core_pnr_seed$$seed.status ) & done; wait
	@met=0; for seed in $(SEEDS); do \
	  tail -n 5 $(MEM_BUILD)/core_pnr_seed$$seed.out; \
	  test "$$(cat $(MEM_BUILD)/core_pnr_seed$$seed.status)" = 0 && met=$$((met + 1)); done; \
	echo "pnr-mem-seeds: $$met of $(words $(SEEDS)) seeds meet every clock"; \
	test $$met -eq $(words $(SEEDS))

# Pads on the project pins, and a check that every pad register is in its I/O logic
$(MEM_BUILD)/place/mem_place.json: $(MEM_PLACE)
	@mkdir -p $(MEM_BUILD)/place
	yosys -q -l $(MEM_BUILD)/place/synth.log \
	    -p "$(MEM_YOSYS_LIB) --top mem_place_top $(MEM_PLACE)" \
	    -p "synth_ecp5 -top mem_place_top -nowidelut -json $@"

place-mem: $(MEM_BUILD)/place/mem_place.json
	-nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $< --lpf constraints/pilcomayo.lpf \
	    --placer static --seed $(MEM_SEED) --write $(MEM_BUILD)/place/routed.json \
	    --report $(MEM_BUILD)/place/report.json --detailed-timing-report \
	    --log $(MEM_BUILD)/place/pnr.log > /dev/null 2>&1
	@grep 'Max frequency' $(MEM_BUILD)/place/pnr.log | tail -n 4
	python3 tb/unit/mem_iologic_check.py $(MEM_BUILD)/place/routed.json $(MEM_DELAY) $(MEM_DELAY) \
	    $(MEM_BUILD)/place/report.json
	@! grep -q 'FAIL at' $(MEM_BUILD)/place/pnr.log || { echo "place-mem: a clock misses its target"; exit 1; }

# The check must reject pads whose address flops run on the forwarded clock and
# whose CE_N flop is an ordinary fabric flop, both of which nextpnr accepts
place-mem-bad:
	@mkdir -p $(MEM_BUILD)/place_bad
	rm -f $(MEM_BUILD)/place_bad/routed.json
	sed -e 's/OFS1P3DX addr_reg (.SCLK(clk_mem),/OFS1P3DX addr_reg (.SCLK(clk_mem_fwd),/' \
	    -e 's/OFS1P3BX ce_reg .*/reg ce_q; always @(posedge clk_mem) ce_q <= ce_n_next; assign sram_ce_n = ce_q;/' \
	    rtl/mem/mem_pads.sv > $(MEM_BUILD)/place_bad/mem_pads.sv
	yosys -q -l $(MEM_BUILD)/place_bad/synth.log \
	    -p "$(MEM_YOSYS_LIB) --top mem_place_top $(filter-out rtl/mem/mem_pads.sv,$(MEM_PLACE)) $(MEM_BUILD)/place_bad/mem_pads.sv" \
	    -p "synth_ecp5 -top mem_place_top -nowidelut -json $(MEM_BUILD)/place_bad/mem_place.json"
	-nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(MEM_BUILD)/place_bad/mem_place.json \
	    --lpf constraints/pilcomayo.lpf --placer static --seed $(MEM_SEED) \
	    --write $(MEM_BUILD)/place_bad/routed.json --log $(MEM_BUILD)/place_bad/pnr.log > /dev/null 2>&1
	@test -s $(MEM_BUILD)/place_bad/routed.json || { echo "place-mem-bad: no routed netlist"; exit 1; }
	@if python3 tb/unit/mem_iologic_check.py $(MEM_BUILD)/place_bad/routed.json $(MEM_DELAY) $(MEM_DELAY); then \
	  echo "place-mem-bad: the check passed a bad netlist"; echo "0 passed, 1 failed"; exit 1; \
	else \
	  echo "place-mem-bad: the check rejected the bad netlist"; echo "1 passed, 0 failed"; \
	fi
