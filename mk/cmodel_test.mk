# Unit tests of the bit-exact model

BUILD ?= build

# Pull in the library rules when this file is used on its own
ifeq ($(origin CMODEL_LIB),undefined)
include mk/cmodel.mk
.DEFAULT_GOAL := cmodel-test
endif

MTEST_BUILD    := $(BUILD)/mtest
MTEST_CXX      ?= g++
MTEST_CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra
MTEST_HEADERS  := $(wildcard model/tests/*.h) $(wildcard model/include/*.h)
MTEST_COMMON   := model/tests/reference.cpp model/tests/bridge.cpp model/tests/test_main.cpp
MTEST_CASES    := $(sort $(wildcard model/tests/test_*.cpp))
MTEST_CASES    := $(filter-out model/tests/test_main.cpp,$(MTEST_CASES))
MTEST_BAD      := model/tests/bad_expectation.cpp

mtest_objects = $(patsubst model/tests/%.cpp,$(MTEST_BUILD)/obj/%.o,$(1))

.PHONY: cmodel-test cmodel-test-bad cmodel-test-harness cmodel-words cmodel-ledger-probe

$(MTEST_BUILD)/obj/%.o: model/tests/%.cpp $(MTEST_HEADERS)
	@mkdir -p $(dir $@)
	$(MTEST_CXX) $(MTEST_CXXFLAGS) -Imodel/include -Imodel/tests -c $< -o $@

$(MTEST_BUILD)/model_tests: $(call mtest_objects,$(MTEST_COMMON) $(MTEST_CASES)) $(CMODEL_LIB)
	$(MTEST_CXX) $(MTEST_CXXFLAGS) $^ -o $@

$(MTEST_BUILD)/bad_tests: $(call mtest_objects,$(MTEST_COMMON) $(MTEST_BAD)) $(CMODEL_LIB)
	$(MTEST_CXX) $(MTEST_CXXFLAGS) $^ -o $@

# Run every case; the last line is the tally and any miss fails the target
cmodel-test: $(MTEST_BUILD)/model_tests
	@echo "cmodel-test: model unit tests against the specification"
	$(MTEST_BUILD)/model_tests --out $(MTEST_BUILD)/run

# A deliberately wrong expectation, so this target must fail
cmodel-test-bad: $(MTEST_BUILD)/bad_tests
	@echo "cmodel-test-bad: one expectation is wrong on purpose and this target must fail"
	$(MTEST_BUILD)/bad_tests --out $(MTEST_BUILD)/bad

# Pass only when the wrong expectation is caught and reported in the tally
cmodel-test-harness: $(MTEST_BUILD)/bad_tests
	@echo "cmodel-test-harness: the harness must report the wrong expectation"
	@mkdir -p $(MTEST_BUILD)/bad
	@if $(MTEST_BUILD)/bad_tests --out $(MTEST_BUILD)/bad > $(MTEST_BUILD)/bad/log.txt; then \
	  cat $(MTEST_BUILD)/bad/log.txt; echo "cmodel-test-harness: wrong expectation passed"; exit 1; \
	fi
	@cat $(MTEST_BUILD)/bad/log.txt
	@tail -n 1 $(MTEST_BUILD)/bad/log.txt | grep -qx "1 passed, 1 failed" || \
	  { echo "cmodel-test-harness: unexpected tally"; exit 1; }
	@echo "cmodel-test-harness: wrong expectation caught"

# Hold the ledger's texel word bound against the cold-cache words of random spans
WORD_BOUND_BIN := $(MTEST_BUILD)/word_bound

$(WORD_BOUND_BIN): model/tools/word_bound.cpp $(CMODEL_LIB) $(MTEST_HEADERS)
	@mkdir -p $(dir $@)
	$(MTEST_CXX) $(MTEST_CXXFLAGS) -Imodel/include $< $(CMODEL_LIB) -o $@

cmodel-words: $(WORD_BOUND_BIN)
	@echo "cmodel-words: cold-cache words of every span against the ledger's bound"
	-$(WORD_BOUND_BIN) > $(MTEST_BUILD)/word_bound.txt
	@cat $(MTEST_BUILD)/word_bound.txt
	@grep -Eq '^[0-9]+ passed, [0-9]+ failed$$' $(MTEST_BUILD)/word_bound.txt || \
	  { echo "cmodel-words: the check did not run to its end"; exit 1; }
	@python3 scripts/known_misses.py $(MTEST_BUILD)/word_bound.txt

# Hold the revised ledger against a fragment-level run of four paced pipelines, and show the
# check failing when the pipelines run ahead of their clocks
LEDGER_PROBE_BIN := $(MTEST_BUILD)/ledger_probe

$(LEDGER_PROBE_BIN): model/tools/ledger_probe.cpp $(CMODEL_LIB) $(MTEST_HEADERS)
	@mkdir -p $(dir $@)
	$(MTEST_CXX) $(MTEST_CXXFLAGS) -Imodel/include $< $(CMODEL_LIB) -o $@

cmodel-ledger-probe: $(LEDGER_PROBE_BIN)
	@echo "cmodel-ledger-probe: revised ledger against a fragment-level run of paced pipelines"
	@$(LEDGER_PROBE_BIN) > $(MTEST_BUILD)/ledger_probe.txt; status=$$?; cat $(MTEST_BUILD)/ledger_probe.txt; \
	grep -Eq '^[0-9]+ passed, [0-9]+ failed$$' $(MTEST_BUILD)/ledger_probe.txt || \
	  { echo "cmodel-ledger-probe: the probe did not run to its end"; exit 1; }; exit $$status
	@echo "cmodel-ledger-probe: the same runs without pacing must fail"
	@if $(LEDGER_PROBE_BIN) --no-pacing > $(MTEST_BUILD)/ledger_probe_unpaced.txt; then \
	  cat $(MTEST_BUILD)/ledger_probe_unpaced.txt; echo "cmodel-ledger-probe: unpaced runs passed"; exit 1; fi
	@cat $(MTEST_BUILD)/ledger_probe_unpaced.txt
	@grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(MTEST_BUILD)/ledger_probe_unpaced.txt || \
	  { echo "cmodel-ledger-probe: the unpaced probe did not run to its end"; exit 1; }
	@echo "cmodel-ledger-probe: unpaced runs rejected"
