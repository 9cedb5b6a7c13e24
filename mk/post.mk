# Post unit: lint, unit testbench on hand-built and model cases, synthesis,
# out-of-context timing and planted faults

BUILD ?= build

POST_BUILD       := $(BUILD)/post
POST_RTL         := rtl/common/sync_bit.sv rtl/common/gray_encode.sv rtl/common/gray_decode.sv rtl/post/post_ram.sv rtl/post/post_state.sv \
                    rtl/post/post_copy.sv rtl/post/post_process.sv rtl/post/post_cache.sv \
                    rtl/post/post_pads.sv rtl/post/post_panel.sv rtl/post/post.sv
POST_TB          := tb/unit/post_tb.sv
POST_MODEL       := $(BUILD)/bin/pilcomayo_model
POST_SEED        ?= 1
POST_LINES       := 48
POST_LINES_TOTAL := 93

# Model cases: three hand-written scripts and two generated scenes
POST_SCRIPTS     := tests/cases/model/white_triangle.hs tests/cases/model/palette_swap.hs \
                    tests/cases/model/shadow_shade.hs
POST_SCENES      := features load
POST_CASES       := white_triangle palette_swap shadow_shade $(POST_SCENES)

# Out-of-context clock targets, a third above clk_render and clk_pix
POST_RENDER_FREQ ?= 120
POST_PIX_FREQ    ?= 45
POST_PNR_SEED    ?= 1

POST_VERILATOR := verilator --binary --timing -O2 -CFLAGS -O2 --build-jobs 2 --timescale 1ns/1ps \
                  -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY

.PHONY: unit-post lint-post post-model-cases synth-post pnr-post unit-post-mutants

unit-post: lint-post $(POST_BUILD)/vl/post_tb $(POST_BUILD)/post_tb.vvp post-model-cases
	@echo "unit-post: Verilator, hand-built cases"
	$(POST_BUILD)/vl/post_tb +seed=$(POST_SEED)
	@for name in $(POST_CASES); do \
	  echo "unit-post: Verilator, model case $$name"; \
	  $(POST_BUILD)/vl/post_tb +seed=$(POST_SEED) +model_out=$(POST_BUILD)/model/$$name/out \
	    +model_dump=$(POST_BUILD)/model/$$name/dump || exit 1; \
	done
	@echo "unit-post: Icarus, short hand-built cases"
	vvp -n $(POST_BUILD)/post_tb.vvp +seed=$(POST_SEED) +short
	@echo "unit-post: Icarus, model case features"
	vvp -n $(POST_BUILD)/post_tb.vvp +seed=$(POST_SEED) +model_out=$(POST_BUILD)/model/features/out \
	    +model_dump=$(POST_BUILD)/model/features/dump

lint-post:
	@echo "lint-post: verilator on $(words $(POST_RTL)) files"
	verilator --lint-only -Wall --top-module post $(POST_RTL)

$(POST_BUILD)/vl/post_tb: $(POST_RTL) $(POST_TB)
	@mkdir -p $(POST_BUILD)/vl
	$(POST_VERILATOR) --top-module post_tb -Mdir $(POST_BUILD)/vl -o post_tb $(POST_TB) $(POST_RTL)

$(POST_BUILD)/post_tb.vvp: $(POST_RTL) $(POST_TB)
	@mkdir -p $(POST_BUILD)
	iverilog -g2012 -Wno-sensitivity-entire-vector -o $@ -s post_tb $(POST_TB) $(POST_RTL)

# Run the bit-exact model on every case, dumping the line buffer pixels
post-model-cases: $(POST_SCRIPTS) model/tools/make_scene.py
	$(MAKE) -f mk/cmodel.mk cmodel BUILD=$(BUILD)
	@mkdir -p $(POST_BUILD)/scenes
	@for kind in $(POST_SCENES); do \
	  python3 model/tools/make_scene.py --kind $$kind --out $(POST_BUILD)/scenes/$$kind.hs \
	    --lines $(POST_LINES) || exit 1; \
	done
	@for script in $(POST_SCRIPTS) $(foreach kind,$(POST_SCENES),$(POST_BUILD)/scenes/$(kind).hs); do \
	  name=$$(basename $$script .hs); \
	  echo "post-model-cases: $$name"; \
	  rm -rf $(POST_BUILD)/model/$$name; \
	  $(POST_MODEL) --script $$script --out $(POST_BUILD)/model/$$name/out \
	    --dump $(POST_BUILD)/model/$$name/dump --lines $(POST_LINES) --lines-total $(POST_LINES_TOTAL) || exit 1; \
	done

# Synthesis for the device, with the panel registers in the I/O cells
synth-post: $(POST_BUILD)/post.json

$(POST_BUILD)/post.json: $(POST_RTL)
	@mkdir -p $(POST_BUILD)
	yosys -q -l $(POST_BUILD)/synth.log \
	    -p "read_slang -DSYNTHESIS --top post -v $$(yosys-config --datdir)/ecp5/cells_bb.v $(POST_RTL)" \
	    -p "synth_ecp5 -top post -nowidelut -json $@" \
	    -p "tee -o $(POST_BUILD)/utilization.txt stat"
	@grep -E "LUT4|DP16KD|MULT18X18D|TRELLIS_FF|ODDRX1F" $(POST_BUILD)/utilization.txt

# Out-of-context timing. The panel registers stay in the fabric here, because
# nextpnr only packs I/O registers that drive a pad.
pnr-post: $(POST_BUILD)/ooc/post.json
	@mkdir -p $(POST_BUILD)/ooc
	printf 'ctx.addClock("clk_render", %s)\nctx.addClock("clk_pix", %s)\n' \
	    $(POST_RENDER_FREQ) $(POST_PIX_FREQ) > $(POST_BUILD)/ooc/clocks.py
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $< --out-of-context \
	    --placer static --seed $(POST_PNR_SEED) --freq $(POST_RENDER_FREQ) --pre-pack $(POST_BUILD)/ooc/clocks.py \
	    --report $(POST_BUILD)/ooc/report.json --log $(POST_BUILD)/ooc/pnr.log
	@grep "Max frequency" $(POST_BUILD)/ooc/pnr.log

$(POST_BUILD)/ooc/post.json: $(POST_RTL)
	@mkdir -p $(POST_BUILD)/ooc
	yosys -q -l $(POST_BUILD)/ooc/synth.log \
	    -p "read_slang -DSYNTHESIS -DOUT_OF_CONTEXT --top post -v $$(yosys-config --datdir)/ecp5/cells_bb.v $(POST_RTL)" \
	    -p "synth_ecp5 -top post -nowidelut -json $@"

# Planted faults, run outside CI. Every mutant goes through the runs of
# unit-post, POST_MUTANTS_PARALLEL at a time, each build on POST_MUTANTS_JOBS
# compile jobs.
POST_MUTANTS_PARALLEL ?= 1
POST_MUTANTS_JOBS     ?= 2

unit-post-mutants: post-model-cases
	python3 tb/unit/post_mutants.py --build $(POST_BUILD)/mutants --jobs $(POST_MUTANTS_JOBS) --parallel $(POST_MUTANTS_PARALLEL) \
	    --seed $(POST_SEED) --model-root $(POST_BUILD)/model --cases $(POST_CASES) --icarus-cases features \
	    $(if $(POST_MUTANTS_ONLY),--only $(POST_MUTANTS_ONLY))
