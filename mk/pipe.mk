# Span pipeline unit: lint, testbench, model comparison, synthesis, timing

BUILD ?= build

PIPE_DIR   := $(BUILD)/pipe
PIPE_RTL   := $(sort $(wildcard rtl/pipe/*.sv))
PIPE_TB    := tb/unit/span_pipeline_tb.sv
PIPE_SIM   := $(PIPE_DIR)/verilator/span_pipeline_tb
PIPE_VVP   := $(PIPE_DIR)/icarus/span_pipeline_tb.vvp
PIPE_SCENE := $(PIPE_DIR)/model/features
PIPE_SHADOW := $(PIPE_DIR)/model/shadow_window
PIPE_SHADOW_SCENE := $(PIPE_DIR)/model/walker_basic
PIPE_LINES := $(PIPE_DIR)/pipe_model_lines
PIPE_FREQ  ?= 120
PIPE_SEED  ?= 1

.PHONY: unit-pipe lint-pipe synth-pipe pnr-pipe pnr-pipe-seeds mutants-pipe

lint-pipe:
	@mkdir -p $(PIPE_DIR)
	verilator --lint-only -Wall --top-module span_pipeline $(PIPE_RTL)

$(PIPE_SIM): $(PIPE_TB) $(PIPE_RTL)
	@mkdir -p $(PIPE_DIR)/verilator
	verilator --binary --timing -j 2 --top-module span_pipeline_tb \
	  -Mdir $(PIPE_DIR)/verilator/obj -o ../span_pipeline_tb $(PIPE_TB) $(PIPE_RTL) \
	  > $(PIPE_DIR)/verilator/build.log 2>&1 || { tail -20 $(PIPE_DIR)/verilator/build.log; exit 1; }

$(PIPE_VVP): $(PIPE_TB) $(PIPE_RTL)
	@mkdir -p $(PIPE_DIR)/icarus
	iverilog -g2012 -s span_pipeline_tb -o $@ $(PIPE_TB) $(PIPE_RTL)

# Model run of the features scene at the short frame size
$(PIPE_SCENE).dump/spans.hex: $(CMODEL_BIN) model/tools/make_scene.py
	@mkdir -p $(PIPE_DIR)/model
	python3 model/tools/make_scene.py --kind features --out $(PIPE_SCENE).hs --lines 48
	$(CMODEL_BIN) --script $(PIPE_SCENE).hs --out $(PIPE_SCENE).out --dump $(PIPE_SCENE).dump \
	  --lines 48 --lines-total 93

# Model run of the walker's basic case, in which every third material is a
# shadow
$(PIPE_SHADOW_SCENE).dump/spans.hex: $(CMODEL_BIN) tests/cases/walker/basic.hs
	@mkdir -p $(PIPE_DIR)/model
	$(CMODEL_BIN) --script tests/cases/walker/basic.hs --out $(PIPE_SHADOW_SCENE).out \
	  --dump $(PIPE_SHADOW_SCENE).dump --lines 48 --lines-total 93

# Shadow and ordinary fragments of one pixel inside the forwarding window,
# drawn by the model from the same spans
$(PIPE_LINES): tb/unit/pipe_model_lines.cpp $(CMODEL_LIB) $(CMODEL_HEADERS)
	@mkdir -p $(PIPE_DIR)
	$(CXX) $(CMODEL_CXXFLAGS) -Imodel/include $< $(CMODEL_LIB) -o $@

$(PIPE_SHADOW)/lines.hex: $(PIPE_LINES) tb/unit/pipe_shadow_spans.py
	python3 tb/unit/pipe_shadow_spans.py --out $(PIPE_SHADOW)
	$(PIPE_LINES) $(PIPE_SHADOW)

# The shadow run queues each group behind a cold miss that returns after 30
# cycles or more, with no entry gaps and no treq stall, and fails unless
# every distance of both orders went through the head
PIPE_WINDOW := +gap=0 +ready=100 +latency=30 +window

# Every run must print its own summary line, and a run without one fails.
# Icarus carries on after $error, so an error line fails the run too.
unit-pipe: $(PIPE_SIM) $(PIPE_VVP) $(PIPE_SCENE).dump/spans.hex $(PIPE_SHADOW)/lines.hex \
           $(PIPE_SHADOW_SCENE).dump/spans.hex
	@passed=0; failed=0; \
	echo "unit-pipe: lint"; \
	if verilator --lint-only -Wall --top-module span_pipeline $(PIPE_RTL) > $(PIPE_DIR)/lint.log 2>&1; then \
	  passed=$$((passed + 1)); \
	else \
	  cat $(PIPE_DIR)/lint.log; failed=$$((failed + 1)); \
	fi; \
	for run in directed.verilator directed.icarus model.verilator model.icarus \
	           shadow.verilator shadow.icarus scene.verilator pipeline0 pipeline1 pipeline2 pipeline3; do \
	  log=$(PIPE_DIR)/$$run.log; \
	  echo "unit-pipe: $$run"; \
	  case $$run in \
	    directed.verilator) $(PIPE_SIM) +verilator+quiet > $$log 2>&1 ;; \
	    directed.icarus) vvp -n $(PIPE_VVP) > $$log 2>&1 ;; \
	    model.verilator) $(PIPE_SIM) +verilator+quiet +dump=$(PIPE_SCENE).dump > $$log 2>&1 ;; \
	    model.icarus) vvp -n $(PIPE_VVP) +dump=$(PIPE_SCENE).dump > $$log 2>&1 ;; \
	    shadow.verilator) $(PIPE_SIM) +verilator+quiet +dump=$(PIPE_SHADOW) $(PIPE_WINDOW) > $$log 2>&1 ;; \
	    shadow.icarus) vvp -n $(PIPE_VVP) +dump=$(PIPE_SHADOW) $(PIPE_WINDOW) > $$log 2>&1 ;; \
	    scene.verilator) $(PIPE_SIM) +verilator+quiet +dump=$(PIPE_SHADOW_SCENE).dump > $$log 2>&1 ;; \
	    pipeline*) $(PIPE_SIM) +verilator+quiet +dump=$(PIPE_SCENE).dump +pipeline=$${run#pipeline} \
	                 +cache=$(PIPE_SCENE).out/cache.txt > $$log 2>&1 ;; \
	  esac; \
	  status=$$?; \
	  grep -E '^  [a-z].*(stalls|FAIL|model fetches|within four cycles|inside the window)' $$log; \
	  if grep -qE '^(ERROR|%Error)' $$log; then \
	    grep -E '^(ERROR|%Error)' $$log | head -5; echo "unit-pipe: $$run raised a design check"; \
	    failed=$$((failed + 1)); \
	  fi; \
	  summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log | tail -n 1); \
	  if [ -z "$$summary" ]; then \
	    tail -5 $$log; echo "unit-pipe: $$run ended without a result"; failed=$$((failed + 1)); \
	  else \
	    echo "  $$summary"; \
	    passed=$$((passed + $$(echo "$$summary" | cut -d' ' -f1))); \
	    failed=$$((failed + $$(echo "$$summary" | cut -d' ' -f3))); \
	    if [ $$status -ne 0 ] && [ "$$(echo "$$summary" | cut -d' ' -f3)" = 0 ]; then \
	      echo "unit-pipe: $$run exited with $$status"; failed=$$((failed + 1)); \
	    fi; \
	  fi; \
	done; \
	echo "unit-pipe: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

synth-pipe:
	@mkdir -p $(PIPE_DIR)/synth
	yosys -q -l $(PIPE_DIR)/synth/yosys.log \
	  -p "read_slang $(PIPE_RTL) --top span_pipeline; synth_ecp5 -nowidelut -top span_pipeline -json $(PIPE_DIR)/synth/span_pipeline.json; tee -o $(PIPE_DIR)/synth/stat.txt stat"
	@grep -E '^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|PDPW16KD|MULT18X18D)$$' $(PIPE_DIR)/synth/stat.txt

# Out-of-context timing of one instance, one folder per seed
PIPE_PNR = nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(PIPE_DIR)/synth/span_pipeline.json \
  --out-of-context --placer static --freq $(PIPE_FREQ)

pnr-pipe: synth-pipe
	@mkdir -p $(PIPE_DIR)/seed$(PIPE_SEED)
	$(PIPE_PNR) --seed $(PIPE_SEED) --report $(PIPE_DIR)/seed$(PIPE_SEED)/timing.json \
	  > $(PIPE_DIR)/seed$(PIPE_SEED)/nextpnr.log 2>&1; \
	status=$$?; grep -E 'Max frequency|Critical path report' $(PIPE_DIR)/seed$(PIPE_SEED)/nextpnr.log | tail -2; exit $$status

# Seeds placed side by side from one synthesis
PIPE_SEEDS ?= 1 2 3 4

pnr-pipe-seeds: synth-pipe
	@failed=0; \
	for seed in $(PIPE_SEEDS); do \
	  mkdir -p $(PIPE_DIR)/seed$$seed; \
	  echo "pnr-pipe-seeds: seed $$seed started"; \
	  ( $(PIPE_PNR) --seed $$seed --report $(PIPE_DIR)/seed$$seed/timing.json \
	      > $(PIPE_DIR)/seed$$seed/nextpnr.log 2>&1; echo $$? > $(PIPE_DIR)/seed$$seed/status ) & \
	done; wait; \
	for seed in $(PIPE_SEEDS); do \
	  line=$$(grep -E "Max frequency for clock" $(PIPE_DIR)/seed$$seed/nextpnr.log | tail -1); \
	  if [ "$$(cat $(PIPE_DIR)/seed$$seed/status)" = 0 ] && [ -n "$$line" ]; then \
	    echo "pnr-pipe-seeds: seed $$seed met: $$line"; \
	  else \
	    echo "pnr-pipe-seeds: seed $$seed FAIL: $${line:-no routed figure}"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "pnr-pipe-seeds: $$(( $(words $(PIPE_SEEDS)) - failed )) passed, $$failed failed"

# Every mutant goes through the runs of unit-pipe, PIPE_MUTANTS_PARALLEL at a
# time, each build on PIPE_MUTANTS_JOBS compile jobs
PIPE_MUTANTS_PARALLEL ?= 1
PIPE_MUTANTS_JOBS     ?= 2

mutants-pipe: $(PIPE_SCENE).dump/spans.hex $(PIPE_SHADOW)/lines.hex $(PIPE_SHADOW_SCENE).dump/spans.hex
	python3 tb/unit/pipe_mutants.py --build $(PIPE_DIR)/mutants --parallel $(PIPE_MUTANTS_PARALLEL) \
	  --jobs $(PIPE_MUTANTS_JOBS) --features $(PIPE_SCENE).dump --cache $(PIPE_SCENE).out/cache.txt \
	  --shadow $(PIPE_SHADOW) --scene $(PIPE_SHADOW_SCENE).dump $(if $(PIPE_MUTANTS_ONLY),--only $(PIPE_MUTANTS_ONLY))
