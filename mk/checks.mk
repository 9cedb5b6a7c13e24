# Clock plan and pin checks

BUILD ?= build

CHECKS_DIR := $(BUILD)/checks

.PHONY: check-clock-plan check-clock-plan-bad check-pins check-pins-bad check-pad-registers check-pad-registers-bad \
        check-netlist-crossings check-netlist-crossings-bad check-seeds-bad check-crossings-release-bad \
        check-reset-assertion check-reset-assertion-bad

check-clock-plan:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_clock_plan.py rtl/top/clock_gen.sv > $(CHECKS_DIR)/clock_plan.log 2>&1; \
	status=$$?; cat $(CHECKS_DIR)/clock_plan.log; exit $$status

check-pins:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_pins.py --lpf constraints/pilcomayo.lpf > $(CHECKS_DIR)/pins.log 2>&1; \
	status=$$?; cat $(CHECKS_DIR)/pins.log; exit $$status
	python3 scripts/pin_table.py --check

# Pass only if the checker rejects every bad case with the message the case expects
check-clock-plan-bad:
	@mkdir -p $(CHECKS_DIR)/clock_plan_bad
	@passed=0; failed=0; \
	for case in tests/cases/clock_plan/*.sv; do \
	  name=$$(basename $$case .sv); log=$(CHECKS_DIR)/clock_plan_bad/$$name.log; \
	  options=$$(sed -n 's|^// options: ||p' $$case); \
	  echo "check-clock-plan-bad: $$name"; \
	  if scripts/expect_reject.sh $$case $$log -- python3 scripts/check_clock_plan.py $$case $$options; \
	  then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "check-clock-plan-bad: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -gt 0

check-pins-bad:
	@mkdir -p $(CHECKS_DIR)/pins_bad
	@passed=0; failed=0; \
	for case in tests/cases/pins/*.sed; do \
	  name=$$(basename $$case .sed); lpf=$(CHECKS_DIR)/pins_bad/$$name.lpf; log=$(CHECKS_DIR)/pins_bad/$$name.log; \
	  echo "check-pins-bad: $$name"; \
	  sed -f $$case constraints/pilcomayo.lpf > $$lpf; \
	  if cmp -s $$lpf constraints/pilcomayo.lpf; then echo "  the case changed nothing"; failed=$$((failed + 1)); \
	  elif scripts/expect_reject.sh $$case $$log -- python3 scripts/check_pins.py --lpf $$lpf; \
	  then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "check-pins-bad: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -gt 0

# Every SRAM pin of a full-device placement has its I/O logic, and no pad
# flop of the memory unit is left in the fabric
check-pad-registers:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_pad_registers.py $(PNR_ROOT)/seed$(SEED)/placement.csv > $(CHECKS_DIR)/pad_registers.log 2>&1; \
	status=$$?; cat $(CHECKS_DIR)/pad_registers.log; exit $$status

# Pass only if the checker rejects every bad placement with the message the case expects
check-pad-registers-bad:
	@mkdir -p $(CHECKS_DIR)/pads_bad
	@python3 scripts/check_pad_registers.py --example > $(CHECKS_DIR)/pads_bad/example.csv
	@python3 scripts/check_pad_registers.py $(CHECKS_DIR)/pads_bad/example.csv > $(CHECKS_DIR)/pads_bad/example.log 2>&1 \
	  || { cat $(CHECKS_DIR)/pads_bad/example.log; echo "check-pad-registers-bad: the example placement is rejected"; exit 1; }
	@passed=0; failed=0; \
	for case in tests/cases/pads/*.sed; do \
	  name=$$(basename $$case .sed); csv=$(CHECKS_DIR)/pads_bad/$$name.csv; log=$(CHECKS_DIR)/pads_bad/$$name.log; \
	  echo "check-pad-registers-bad: $$name"; \
	  sed -f $$case $(CHECKS_DIR)/pads_bad/example.csv > $$csv; \
	  if cmp -s $$csv $(CHECKS_DIR)/pads_bad/example.csv; then echo "  the case changed nothing"; failed=$$((failed + 1)); \
	  elif scripts/expect_reject.sh $$case $$log -- python3 scripts/check_pad_registers.py $$csv; \
	  then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "check-pad-registers-bad: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -gt 0

# Every path between two clocks of the synthesized netlist ends in a crossing
# cell or a listed exception, and the crossing list matches the netlist
check-netlist-crossings: synth
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_netlist_crossings.py $(BUILD)/synth/pilcomayo.json > $(CHECKS_DIR)/netlist_crossings.log 2>&1; \
	status=$$?; cat $(CHECKS_DIR)/netlist_crossings.log; exit $$status

# Pass only if the correct case passes and the check rejects every planted case
# with the message the case expects
CROSSING_CELL_FILES := rtl/common/sync_bit.sv rtl/common/gray_encode.sv rtl/common/gray_decode.sv rtl/common/async_fifo.sv

check-netlist-crossings-bad:
	@mkdir -p $(CHECKS_DIR)/crossings_bad
	@passed=0; failed=0; \
	for case in tests/cases/crossings/base.sv tests/cases/crossings/*.sed; do \
	  name=$$(basename $$case | sed 's/\.[a-z]*$$//'); design=$(CHECKS_DIR)/crossings_bad/$$name.sv; \
	  netlist=$(CHECKS_DIR)/crossings_bad/$$name.json; log=$(CHECKS_DIR)/crossings_bad/$$name.log; \
	  echo "check-netlist-crossings-bad: $$name"; \
	  if [ $$name = base ]; then cp $$case $$design; else sed -f $$case tests/cases/crossings/base.sv > $$design; fi; \
	  if [ $$name != base ] && cmp -s $$design tests/cases/crossings/base.sv; then \
	    echo "  the case changed nothing"; failed=$$((failed + 1)); continue; fi; \
	  if ! yosys -q -l $(CHECKS_DIR)/crossings_bad/$$name.synth.log -p "read_slang --top crossing_case \
	       $$design $(CROSSING_CELL_FILES)" -p "synth_ecp5 -top crossing_case -nowidelut -json $$netlist" \
	       > /dev/null 2>&1; then echo "  synthesis failed"; failed=$$((failed + 1)); continue; fi; \
	  check="python3 scripts/check_netlist_crossings.py $$netlist --doc tests/cases/crossings/list.rst"; \
	  if [ $$name = base ]; then \
	    if $$check > $$log 2>&1; then echo "  accepted"; passed=$$((passed + 1)); \
	    else cat $$log; echo "  the correct case is rejected"; failed=$$((failed + 1)); fi; \
	  elif scripts/expect_reject.sh $$case $$log -- $$check; \
	  then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "check-netlist-crossings-bad: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -gt 1

# Pass only if the seed gate accepts the good planted sets and rejects every
# other planted set with the message the case expects, and the timing check
# does the same on a planted routed section. Each seed case holds only the
# files that differ from the good set, and may remove some. The planted
# figures come from no run.
SEED_CASES := tests/cases/seeds
ACCEPTED_SEED_CASES := good one_other

check-seeds-bad:
	@mkdir -p $(CHECKS_DIR)/seeds_bad
	@passed=0; failed=0; \
	for case in $(SEED_CASES)/*/case.txt; do \
	  name=$$(basename $$(dirname $$case)); folder=$(CHECKS_DIR)/seeds_bad/$$name; log=$$folder.log; \
	  echo "check-seeds-bad: $$name"; \
	  rm -rf $$folder && cp -r $(SEED_CASES)/good $$folder && cp -r $(SEED_CASES)/$$name/. $$folder/; \
	  for file in $$(sed -n 's|^# remove: ||p' $$case); do rm $$folder/$$file; done; \
	  if echo " $(ACCEPTED_SEED_CASES) " | grep -q " $$name "; then \
	    expect=$$(sed -n 's|^# expect: ||p' $$case); \
	    if python3 scripts/check_seeds.py $$folder 1 2 3 4 > $$log 2>&1 && grep -qF -- "$$expect" $$log; then \
	      echo "  accepted"; passed=$$((passed + 1)); \
	    else cat $$log; echo "  the good set is rejected"; failed=$$((failed + 1)); fi; \
	  elif scripts/expect_reject.sh $$case $$log -- python3 scripts/check_seeds.py $$folder 1 2 3 4; \
	  then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "check-seeds-bad: timing/routed"; \
	if python3 scripts/check_timing.py $(SEED_CASES)/timing/routed.txt > $(CHECKS_DIR)/seeds_bad/timing.log 2>&1; \
	then echo "  accepted"; passed=$$((passed + 1)); \
	else cat $(CHECKS_DIR)/seeds_bad/timing.log; echo "  the good excerpt is rejected"; failed=$$((failed + 1)); fi; \
	for case in $(SEED_CASES)/timing/*.sed; do \
	  name=$$(basename $$case .sed); text=$(CHECKS_DIR)/seeds_bad/timing_$$name.txt; \
	  echo "check-seeds-bad: timing/$$name"; \
	  sed -f $$case $(SEED_CASES)/timing/routed.txt > $$text; \
	  if cmp -s $$text $(SEED_CASES)/timing/routed.txt; then echo "  the case changed nothing"; failed=$$((failed + 1)); \
	  elif scripts/expect_reject.sh $$case $(CHECKS_DIR)/seeds_bad/timing_$$name.log -- python3 scripts/check_timing.py $$text; \
	  then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "check-seeds-bad: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -gt 2

# Pass only if the CS_N release check accepts the base report and SDF, which
# are planted with delays of the speed-8 data, and rejects every case with
# the message the case expects. A case edits either file.
RELEASE_CASES := tests/cases/crossings/release

check-crossings-release-bad:
	@mkdir -p $(CHECKS_DIR)/release_bad
	@passed=0; failed=0; \
	echo "check-crossings-release-bad: base"; \
	if python3 scripts/check_crossings.py $(RELEASE_CASES)/base_report.json --sdf $(RELEASE_CASES)/base.sdf \
	  > $(CHECKS_DIR)/release_bad/base.log 2>&1; then echo "  accepted"; passed=$$((passed + 1)); \
	else cat $(CHECKS_DIR)/release_bad/base.log; echo "  the base case is rejected"; failed=$$((failed + 1)); fi; \
	for case in $(RELEASE_CASES)/*.sed; do \
	  name=$$(basename $$case .sed); stem=$(CHECKS_DIR)/release_bad/$$name; \
	  echo "check-crossings-release-bad: $$name"; \
	  sed -f $$case $(RELEASE_CASES)/base.sdf > $$stem.sdf; sed -f $$case $(RELEASE_CASES)/base_report.json > $$stem.json; \
	  if cmp -s $$stem.sdf $(RELEASE_CASES)/base.sdf && cmp -s $$stem.json $(RELEASE_CASES)/base_report.json; then \
	    echo "  the case changed nothing"; failed=$$((failed + 1)); \
	  elif scripts/expect_reject.sh $$case $$stem.log -- python3 scripts/check_crossings.py $$stem.json --sdf $$stem.sdf; \
	  then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "check-crossings-release-bad: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -gt 1

# Every asynchronous reset or set is asserted by a register of the flop's own
# clock or by a hard reset source, from a flat generic netlist of the RTL
RESET_CHECK_DIR := $(CHECKS_DIR)/reset_assertion

check-reset-assertion:
	@mkdir -p $(RESET_CHECK_DIR)
	@echo "check-reset-assertion: netlist of $(words $(RTL_FILES)) files"
	@env RTL_FILES="$(RTL_FILES)" OUT=$(RESET_CHECK_DIR) yosys -q -l $(RESET_CHECK_DIR)/yosys.log -c flow/synth_reset.tcl
	@python3 scripts/check_reset_assertion.py $(RESET_CHECK_DIR)/pilcomayo_top.json > $(RESET_CHECK_DIR)/check.log 2>&1; \
	status=$$?; cat $(RESET_CHECK_DIR)/check.log; exit $$status

# Pass only if the correct case passes and the check rejects every planted case
# with the message the case expects
RESET_CASE_FILES := rtl/common/sync_bit.sv rtl/top/clock_gen.sv

check-reset-assertion-bad:
	@mkdir -p $(RESET_CHECK_DIR)/bad
	@passed=0; failed=0; \
	for case in tests/cases/reset_assertion/base.sv tests/cases/reset_assertion/*.sed; do \
	  name=$$(basename $$case | sed 's/\.[a-z]*$$//'); folder=$(RESET_CHECK_DIR)/bad/$$name; \
	  design=$$folder/reset_case.sv; log=$$folder/check.log; mkdir -p $$folder; \
	  echo "check-reset-assertion-bad: $$name"; \
	  if [ $$name = base ]; then cp $$case $$design; else sed -f $$case tests/cases/reset_assertion/base.sv > $$design; fi; \
	  if [ $$name != base ] && cmp -s $$design tests/cases/reset_assertion/base.sv; then \
	    echo "  the case changed nothing"; failed=$$((failed + 1)); continue; fi; \
	  if ! env TOP=reset_case OUT=$$folder RTL_FILES="$(RESET_CASE_FILES) $$design" \
	       yosys -q -l $$folder/yosys.log -c flow/synth_reset.tcl > /dev/null 2>&1; then \
	    echo "  synthesis failed"; failed=$$((failed + 1)); continue; fi; \
	  check="python3 scripts/check_reset_assertion.py $$folder/reset_case.json"; \
	  if [ $$name = base ]; then \
	    if $$check > $$log 2>&1; then echo "  accepted"; passed=$$((passed + 1)); \
	    else cat $$log; echo "  the correct case is rejected"; failed=$$((failed + 1)); fi; \
	  elif scripts/expect_reject.sh $$case $$log -- $$check; \
	  then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "check-reset-assertion-bad: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -gt 1
