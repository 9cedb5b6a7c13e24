# List completion swept across the render frame start

BUILD ?= build

.PHONY: swap-sweep

# Every clk_ctl offset of LIST_END, and of the last list word, across the
# window in which list completion meets the walker's frame-start sample
swap-sweep: cmodel tb-verilator
	@mkdir -p $(BUILD)/swap
	-python3 scripts/swap_sweep.py --model $(TB_MODEL) --bench $(TB_VERILATOR_BIN) --build $(BUILD)/swap \
	  --lines $(LINES) --lines-total $(LINES_TOTAL) --jobs $(JOBS) | tee $(BUILD)/swap/sweep.txt
	@python3 scripts/known_misses.py $(BUILD)/swap/sweep.txt
