# Pilcomayo build and verification

BUILD ?= build
SEED  ?= 1
SEEDS ?= 1 2 3 4
LINES ?= 48
LINES_TOTAL ?= 93
JOBS  ?= 8

RTL_FILES := $(sort $(wildcard rtl/common/*.sv)) \
             $(sort $(filter-out rtl/common/%,$(wildcard rtl/*/*.sv)))
export RTL_FILES

.PHONY: all lint check-docs synth pnr pnr-seeds check-floorplan-bad bit flash impl-ci tb-ci full-frames ci ci-checks full clean
all: ci

include $(sort $(wildcard mk/*.mk))

# Lint with Verilator, then elaborate as synthesis does
lint:
	@mkdir -p $(BUILD)/lint
	@echo "lint: verilator on $(words $(RTL_FILES)) files"
	verilator --lint-only -Wall -Wno-MULTITOP --top-module pilcomayo_top $(RTL_FILES)
	@echo "lint: slang elaboration for synthesis"
	yosys -q -l $(BUILD)/lint/slang.log -p "read_slang -DSYNTHESIS --top pilcomayo_top \
	  -v $$(yosys-config --datdir)/ecp5/cells_bb.v -v flow/ecp5_io_cells.v $(RTL_FILES)"

check-docs:
	python3 scripts/check_docs.py

# Synthesize the whole design; the stage reruns only when an input changes
synth:
	@mkdir -p $(BUILD)/synth
	flow/stage.sh $(BUILD)/synth $(RTL_FILES) flow/synth.tcl flow/ecp5_io_cells.v -- \
	  env RTL_FILES="$(RTL_FILES)" OUT=$(BUILD)/synth yosys -q -l $(BUILD)/synth/yosys.log -c flow/synth.tcl

# Place and route one seed; a missed clock fails the run. The lane regions
# of the floorplan are the default (runs 19 and 25). FLOORPLAN=0 places
# freely and FLOORPLAN=1 on the regions of every unit, each into a folder of
# its own. The unit regions miss clk_render and clk_mem by far (run 15).
FLOORPLAN ?= lanes
PNR_ROOT = $(BUILD)/pnr$(if $(filter-out 0,$(FLOORPLAN)),/floorplan-$(FLOORPLAN))
pnr: synth
	flow/stage.sh $(PNR_ROOT)/seed$(SEED) $(BUILD)/synth/pilcomayo.json constraints/pilcomayo.lpf \
	  flow/pnr.sh flow/floorplan.py flow/lane_regions.txt flow/lane_anchors.csv flow/dump_placement.py -- \
	  env FLOORPLAN=$(FLOORPLAN) flow/pnr.sh $(BUILD)/synth/pilcomayo.json $(PNR_ROOT)/seed$(SEED) $(SEED)

# Run the committed seed and three others side by side, then judge them.
# A seed whose make fails without a fresh nextpnr status failed before
# nextpnr ran, and its folder may hold an older run's reports.
pnr-seeds: synth
	@mkdir -p $(PNR_ROOT)
	@touch $(PNR_ROOT)/seeds.start
	@jobs=""; for seed in $(SEEDS); do \
	  $(MAKE) --no-print-directory pnr SEED=$$seed > $(PNR_ROOT)-seed$$seed.out 2>&1 & jobs="$$jobs $$seed:$$!"; done; \
	status=0; for job in $$jobs; do \
	  seed=$${job%%:*}; code=0; wait $${job#*:} || code=$$?; \
	  echo "pnr-seeds: seed $$seed, make pnr exit $$code"; \
	  if [ $$code -ne 0 ] && [ ! $(PNR_ROOT)/seed$$seed/nextpnr.status -nt $(PNR_ROOT)/seeds.start ]; then \
	    tail -5 $(PNR_ROOT)-seed$$seed.out; echo "pnr-seeds: FAIL seed $$seed stopped before nextpnr ran"; status=1; fi; \
	done; \
	for seed in $(SEEDS); do echo "pnr-seeds: seed $$seed"; cat $(PNR_ROOT)/seed$$seed/timing.txt || true; done; \
	python3 scripts/check_seeds.py $(PNR_ROOT) $(SEEDS) || status=1; \
	exit $$status

# Pass only if the floorplan script rejects the first floorplan's regions
# before placement, and the region check rejects a placement with a cell
# outside its region. The first case loads and packs the whole netlist, so
# it runs outside CI.
FLOORPLAN_CASES := tests/cases/floorplan
check-floorplan-bad: synth
	@mkdir -p $(BUILD)/checks/floorplan_bad
	@passed=0; failed=0; \
	echo "check-floorplan-bad: run01_regions"; \
	if FLOORPLAN=1 FLOORPLAN_REGIONS=$(FLOORPLAN_CASES)/run01_regions.txt scripts/expect_reject.sh \
	  $(FLOORPLAN_CASES)/run01_regions.txt $(BUILD)/checks/floorplan_bad/run01_regions.log -- \
	  flow/pnr.sh $(BUILD)/synth/pilcomayo.json $(BUILD)/checks/floorplan_bad/pnr 1; \
	then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "check-floorplan-bad: outside_region"; \
	if scripts/expect_reject.sh $(FLOORPLAN_CASES)/outside_region.txt $(BUILD)/checks/floorplan_bad/outside_region.log -- \
	  python3 scripts/check_regions.py $(FLOORPLAN_CASES)/outside_region_placement.csv \
	  $(FLOORPLAN_CASES)/outside_region_cells.csv $(FLOORPLAN_CASES)/outside_region.txt; \
	then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "check-floorplan-bad: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

bit: pnr
	ecppack --compress $(PNR_ROOT)/seed$(SEED)/pilcomayo.config $(PNR_ROOT)/seed$(SEED)/pilcomayo.bit

# Update and golden images in one 128 Mbit flash image: the update at the
# start, where the device boots first, and the golden image at 8 MB, which
# the update's boot address points to. The --golden option of the installed
# ecpmulti reads --address even when none is given and aborts, so the golden
# image is given as the second input.
flash: bit
	@mkdir -p $(BUILD)/flash
	ecpmulti --flashsize 128 --input $(PNR_ROOT)/seed$(SEED)/pilcomayo.bit \
	  --input $(PNR_ROOT)/seed$(SEED)/pilcomayo.bit --address 0x800000 \
	  --output $(BUILD)/flash/pilcomayo_flash.bin
	python3 scripts/check_flash.py $(BUILD)/flash/pilcomayo_flash.bin

# CI implementation check: the design synthesizes, routes and packs. Timing
# is reported but judged only by the release run, which must meet it. CI
# routes with router2 on eight threads, which took 3.3 minutes where the
# release runs' router1 took 5.8.
impl-ci: synth
	-env FLOORPLAN=0 PNR_OPTIONS="--router router2 --threads 8" \
	  flow/pnr.sh $(BUILD)/synth/pilcomayo.json $(BUILD)/pnr/ci 1
	@grep -q "Routing complete" $(BUILD)/pnr/ci/nextpnr.log || { echo "impl-ci: routing did not complete"; exit 1; }
	python3 scripts/check_pad_registers.py $(BUILD)/pnr/ci/placement.csv
	ecppack --compress $(BUILD)/pnr/ci/pilcomayo.config $(BUILD)/pnr/ci/pilcomayo.bit
	$(MAKE) --no-print-directory check-netlist-crossings
	@echo "impl-ci: 1 passed, 0 failed (pad registers and netlist crossings checked, bitstream packed; timing in $(BUILD)/pnr/ci/timing.txt)"

# Every directed top-level script on short frames under Verilator
TB_CI_SCRIPTS := $(sort $(wildcard tests/cases/tb/*.hs))
tb-ci: cmodel tb-verilator
	@mkdir -p $(BUILD)/tb
	@ls $(TB_CI_SCRIPTS) | xargs -P $(JOBS) -I{} sh -c \
	  '$(MAKE) --no-print-directory tb-run SCRIPT={} BUILD=$(BUILD) > $(BUILD)/tb/$$(basename {} .hs).log 2>&1 \
	   && echo "tb-ci: pass $$(basename {} .hs)" || echo "tb-ci: FAIL $$(basename {} .hs)"' | tee $(BUILD)/tb/ci.txt
	@python3 scripts/known_misses.py $(BUILD)/tb/ci.txt

# Full-length frames of every scene under Verilator, four at a time, and
# their table
FULL_SCENES ?= $(shell python3 tools/scenegen.py --list)
FULL_JOBS ?= 4
full-frames: cmodel scenes
	@mkdir -p $(BUILD)/tb
	$(MAKE) --no-print-directory tb-verilator LINES=480 LINES_TOTAL=525
	@rm -rf $(foreach scene,$(FULL_SCENES),$(BUILD)/tb/run/$(scene)-verilator-480)
	@echo $(FULL_SCENES) | tr ' ' '\n' | xargs -P $(FULL_JOBS) -I{} sh -c \
	  '$(MAKE) --no-print-directory tb-run SCRIPT=$(BUILD)/scenes/full/{}.hs LINES=480 LINES_TOTAL=525 \
	     PLUSARGS=+timeout_ms=200 > $(BUILD)/tb/full-{}.log 2>&1 \
	   && echo "full-frames: run passed {}" || echo "full-frames: run failed {}"' | tee $(BUILD)/tb/full.txt
	@rm -f $(BUILD)/tb/full_results.txt
	-python3 scripts/scene_table.py --runs $(BUILD)/tb/run --scripts $(BUILD)/scenes/full \
	  --table $(BUILD)/tb/full_table.rst --results $(BUILD)/tb/full_results.txt $(FULL_SCENES)
	@python3 scripts/known_misses.py $(BUILD)/tb/full_results.txt

# Every full-size result from committed files, outside CI. Every stage runs
# whatever another gave, because a listed miss fails nothing and an unlisted
# failure must still reach the summary, which fails at the end. What the
# stages share is built first, in one make, so that stages running side by
# side never build the same file at once.
FULL_STAGES := scene-stats full-frames swap-sweep check-pins check-netlist-crossings release implementation
full:
	@mkdir -p $(BUILD)/full
	@rm -f $(BUILD)/full/*.result
	@echo "full: the model, the scenes, the short-frame testbench and the netlist that several stages share"
	$(MAKE) --no-print-directory cmodel scenes tb-verilator synth
	-$(MAKE) --no-print-directory -k SCENES_BUILT=1 $(FULL_STAGES:%=full-stage-%)
	@cat $(FULL_STAGES:%=$(BUILD)/full/%.result) > $(BUILD)/full/summary.txt
	@cat $(BUILD)/full/summary.txt
	@python3 scripts/known_misses.py $(BUILD)/full/summary.txt

full-stage-%:
	@if $(MAKE) --no-print-directory $*; then echo "full: pass $*" > $(BUILD)/full/$*.result; \
	else echo "full: FAIL $*" > $(BUILD)/full/$*.result; exit 1; fi

# Place the seeds before anything reads their placement, because the flash
# image and the pad check would otherwise start seed 1 a second time. The
# netlist comes first, from this make, so that the sub-makes find it current
# rather than synthesize it beside check-netlist-crossings.
implementation: synth
	$(MAKE) --no-print-directory pnr-seeds
	@status=0; for seed in $(SEEDS); do \
	  $(MAKE) --no-print-directory check-pad-registers SEED=$$seed || status=1; done; exit $$status
	$(MAKE) --no-print-directory flash

# The implementation check, the longest, runs beside all the others
ci:
	$(MAKE) -j 2 -k impl-ci ci-checks
	@echo "ci: 1 passed, 0 failed"

ci-checks:
	$(MAKE) lint check-docs check-clock-plan check-clock-plan-bad check-pins check-pins-bad check-pad-registers-bad \
	  check-netlist-crossings-bad check-seeds-bad check-crossings-release-bad check-reset-assertion \
	  check-reset-assertion-bad
	$(MAKE) cmodel tb-verilator
	$(MAKE) -j $(JOBS) -k cmodel-test cmodel-test-harness cmodel-words cmodel-ledger-probe cmodel-smoke unit-cdc \
	  unit-host unit-geom unit-walker unit-pipe unit-mem unit-post tb-selftest scenes-selftest edge-check \
	  shadow-check tb-ci mutants-ci

clean:
	rm -rf $(BUILD)/*
