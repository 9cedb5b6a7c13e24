# Edge walker unit test

BUILD ?= build

WALKER_DIR   := $(BUILD)/walker
WALKER_RTL   := rtl/common/sync_bit.sv rtl/walker/walker_mul.sv rtl/walker/walker_setup.sv \
	rtl/walker/walker_ledger.sv rtl/walker/walker_queue.sv rtl/walker/walker_writer.sv \
	rtl/walker/walker_list.sv rtl/walker/walker.sv
WALKER_CASES := $(basename $(notdir $(wildcard tests/cases/walker/*.hs)))
WALKER_MODEL := $(BUILD)/bin/pilcomayo_model
WALKER_LINES := 48
WALKER_LINES_TOTAL := 93

# Testbench style warnings only, the design files are linted with -Wall alone
WALKER_VERILATOR := verilator --binary --timing -j 2 --timescale 1ns/1ps -Wall \
	-Wno-BLKSEQ -Wno-PROCASSINIT -Wno-INITIALDLY

.PHONY: unit-walker walker-synth walker-timing walker-full

unit-walker:
	@mkdir -p $(WALKER_DIR)
	@passed=0; failed=0; \
	echo "unit-walker: lint"; \
	if verilator --lint-only -Wall --top-module walker $(WALKER_RTL) > $(WALKER_DIR)/lint.log 2>&1; then \
	  passed=$$((passed + 1)); \
	else \
	  cat $(WALKER_DIR)/lint.log; failed=$$((failed + 1)); \
	fi; \
	echo "unit-walker: reference vectors"; \
	sets=""; \
	if python3 tb/unit/walker_ref.py --out $(WALKER_DIR)/vectors --lines $(WALKER_LINES) > $(WALKER_DIR)/vectors.log; then \
	  sets="$(WALKER_DIR)/vectors"; \
	else \
	  cat $(WALKER_DIR)/vectors.log; failed=$$((failed + 1)); \
	fi; \
	echo "unit-walker: model vectors"; \
	if [ -z "$(WALKER_CASES)" ]; then \
	  echo "unit-walker: no cases in tests/cases/walker"; failed=$$((failed + 1)); \
	elif $(MAKE) --no-print-directory -f mk/cmodel.mk cmodel BUILD=$(BUILD) > $(WALKER_DIR)/cmodel.log 2>&1; then \
	  for case in $(WALKER_CASES); do \
	    out=$(WALKER_DIR)/model/$$case; \
	    rm -rf $$out; mkdir -p $$out; \
	    if $(WALKER_MODEL) --script tests/cases/walker/$$case.hs --out $$out --dump $$out/dump \
	         --lines $(WALKER_LINES) --lines-total $(WALKER_LINES_TOTAL) > $$out/model.log 2>&1 && \
	       python3 tb/unit/walker_ref.py --model $$out --out $$out/vectors --lines $(WALKER_LINES) \
	         > $$out/vectors.log 2>&1; then \
	      sets="$$sets $$out/vectors"; \
	    else \
	      cat $$out/model.log $$out/vectors.log; echo "unit-walker: model case $$case gave no vectors"; \
	      failed=$$((failed + 1)); \
	    fi; \
	  done; \
	else \
	  tail -n 20 $(WALKER_DIR)/cmodel.log; echo "unit-walker: the model does not build"; failed=$$((failed + 1)); \
	fi; \
	echo "unit-walker: build"; \
	built=""; \
	if $(WALKER_VERILATOR) --top-module walker_tb -Mdir $(WALKER_DIR)/tb.obj tb/unit/walker_tb.sv $(WALKER_RTL) \
	     > $(WALKER_DIR)/verilator.build.log 2>&1; then \
	  built="verilator"; \
	else \
	  cat $(WALKER_DIR)/verilator.build.log; failed=$$((failed + 1)); \
	fi; \
	if iverilog -g2012 -s walker_tb -o $(WALKER_DIR)/walker_tb.vvp tb/unit/walker_tb.sv $(WALKER_RTL) \
	     > $(WALKER_DIR)/icarus.build.log 2>&1; then \
	  built="$$built icarus"; \
	else \
	  cat $(WALKER_DIR)/icarus.build.log; failed=$$((failed + 1)); \
	fi; \
	for set in $$sets; do \
	  runs="$$built"; \
	  case "$$built" in *verilator*) runs="$$runs verilator:2 verilator:3";; esac; \
	  for run in $$runs; do \
	    sim=$${run%%:*}; seed=1; \
	    case $$run in *:*) seed=$${run##*:};; esac; \
	    name=$$(echo $$set | sed 's|$(WALKER_DIR)/||; s|/|_|g'); \
	    log=$(WALKER_DIR)/$$name.$$sim.$$seed.log; \
	    echo "unit-walker: $$set under $$sim, seed $$seed"; \
	    if [ $$sim = verilator ]; then \
	      $(WALKER_DIR)/tb.obj/Vwalker_tb +verilator+quiet +verilator+seed+$$seed +vectors=$$set > $$log 2>&1; \
	    else \
	      vvp -n $(WALKER_DIR)/walker_tb.vvp +vectors=$$set > $$log 2>&1; \
	    fi; \
	    status=$$?; \
	    grep -E 'miss|cut|passed' $$log | head -n 20; \
	    summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log | tail -n 1); \
	    if [ -z "$$summary" ]; then \
	      tail -n 20 $$log; echo "unit-walker: $$set under $$sim ended without a result"; failed=$$((failed + 1)); \
	    else \
	      passed=$$((passed + $$(echo "$$summary" | cut -d' ' -f1))); \
	      failed=$$((failed + $$(echo "$$summary" | cut -d' ' -f3))); \
	      if [ $$status -ne 0 ] && [ "$$(echo "$$summary" | cut -d' ' -f3)" = 0 ]; then \
	        echo "unit-walker: $$set under $$sim exited with $$status"; failed=$$((failed + 1)); \
	      fi; \
	    fi; \
	  done; \
	done; \
	echo "unit-walker: a corrupted expected item must be caught"; \
	case "$$sets $$built" in \
	  *$(WALKER_DIR)/vectors*verilator*) \
	    rm -rf $(WALKER_DIR)/vectors_bad; cp -r $(WALKER_DIR)/vectors $(WALKER_DIR)/vectors_bad; \
	    python3 tb/unit/walker_ref.py --corrupt $(WALKER_DIR)/vectors_bad --out $(WALKER_DIR)/vectors_bad; \
	    $(WALKER_DIR)/tb.obj/Vwalker_tb +verilator+quiet +vectors=$(WALKER_DIR)/vectors_bad \
	      > $(WALKER_DIR)/vectors_bad.log 2>&1; \
	    if grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$$' $(WALKER_DIR)/vectors_bad.log; then \
	      passed=$$((passed + 1)); \
	    else \
	      echo "unit-walker: the corrupted item was not caught"; failed=$$((failed + 1)); \
	    fi;; \
	  *) echo "unit-walker: no vectors to corrupt"; failed=$$((failed + 1));; \
	esac; \
	echo "unit-walker: a walker charge cut to a quarter must be exceeded"; \
	case "$$sets $$built" in \
	  *$(WALKER_DIR)/vectors*verilator*) \
	    $(WALKER_DIR)/tb.obj/Vwalker_tb +verilator+quiet +vectors=$(WALKER_DIR)/vectors +charge_percent=25 \
	      > $(WALKER_DIR)/vectors_charge.log 2>&1; \
	    if grep -q 'walker cycles, charged' $(WALKER_DIR)/vectors_charge.log; then \
	      passed=$$((passed + 1)); \
	    else \
	      echo "unit-walker: the cut charge was not exceeded"; failed=$$((failed + 1)); \
	    fi;; \
	  *) echo "unit-walker: no vectors for the charge check"; failed=$$((failed + 1));; \
	esac; \
	echo "unit-walker: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Resource and timing runs, outside the unit test
walker-synth:
	@mkdir -p $(WALKER_DIR)/synth
	yosys -q -l $(WALKER_DIR)/synth/yosys.log -p "read_slang $(WALKER_RTL) --top walker; \
	  synth_ecp5 -nowidelut -top walker -json $(WALKER_DIR)/synth/walker.json; \
	  tee -o $(WALKER_DIR)/synth/stat.txt stat"
	@grep -E 'LUT4|CCU2C|DP16KD|MULT18X18D|TRELLIS_FF|TRELLIS_DPR16X4' $(WALKER_DIR)/synth/stat.txt

walker-timing: walker-synth
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(WALKER_DIR)/synth/walker.json \
	  --out-of-context --placer static --freq 120 --threads 1 -l $(WALKER_DIR)/synth/nextpnr.log
	@grep -E "Max frequency|Info: Device utilisation" -A0 $(WALKER_DIR)/synth/nextpnr.log

# Full-size frames, 480 lines, outside the unit test
WALKER_FULL := $(WALKER_DIR)/full

walker-full:
	@mkdir -p $(WALKER_FULL)
	@$(MAKE) --no-print-directory -f mk/cmodel.mk cmodel BUILD=$(BUILD) > $(WALKER_FULL)/cmodel.log 2>&1 || \
	  { tail -n 20 $(WALKER_FULL)/cmodel.log; echo "walker-full: the model does not build"; exit 1; }
	python3 tb/unit/walker_scene.py --out $(WALKER_FULL)/cases --lines 480
	python3 tb/unit/walker_ref.py --out $(WALKER_FULL)/vectors --lines 480
	@for case in $(WALKER_CASES); do \
	  out=$(WALKER_FULL)/$$case; rm -rf $$out; mkdir -p $$out; \
	  $(WALKER_MODEL) --script $(WALKER_FULL)/cases/$$case.hs --out $$out --dump $$out/dump \
	    --lines 480 --lines-total 525 > $$out/model.log 2>&1 || { cat $$out/model.log; exit 1; }; \
	  python3 tb/unit/walker_ref.py --model $$out --out $$out/vectors --lines 480 || exit 1; \
	done
	$(WALKER_VERILATOR) -GLINES=480 --top-module walker_tb -Mdir $(WALKER_FULL)/tb.obj tb/unit/walker_tb.sv \
	  $(WALKER_RTL) > $(WALKER_FULL)/verilator.build.log 2>&1 || { cat $(WALKER_FULL)/verilator.build.log; exit 1; }
	@failed=0; \
	for set in $(WALKER_FULL)/vectors $(addprefix $(WALKER_FULL)/,$(addsuffix /vectors,$(WALKER_CASES))); do \
	  echo "walker-full: $$set"; \
	  $(WALKER_FULL)/tb.obj/Vwalker_tb +verilator+quiet +vectors=$$set > $$set.log 2>&1; \
	  grep -E 'miss|done after|passed' $$set.log | head -n 20; \
	  grep -qE '^[0-9]+ passed, 0 failed$$' $$set.log || failed=1; \
	done; \
	test $$failed -eq 0
