# Scene set

BUILD ?= build

SCENE_TOOL        := tools/scenegen.py
SCENE_DIR         := $(BUILD)/scenes
SCENE_MODEL       := $(BUILD)/bin/pilcomayo_model
SCENE_SHORT       := --lines 48 --lines-total 93
SCENE_COMMITTED   := $(wildcard tests/cases/scenes/short/*.hs)
SCENE_BAD         := $(wildcard tests/cases/scenes/bad/*.hs)

# LEDGER=revised runs the revised work ledger into run-revised and stats-revised.txt, and
# reports under its own suite, because the listed misses belong to the release ledger
LEDGER            ?= release
SCENE_RUN         := $(if $(filter revised,$(LEDGER)),run-revised,run)
SCENE_LEDGER      := $(if $(filter revised,$(LEDGER)),--ledger revised,)
SCENE_TABLE       := $(if $(filter revised,$(LEDGER)),stats-revised.txt,stats.txt)
SCENE_RESULTS     := $(if $(filter revised,$(LEDGER)),stats-revised_results.txt,stats_results.txt)
SCENE_SUITE       := $(if $(filter revised,$(LEDGER)),scene-stats-revised,scene-stats)

.PHONY: scenes scene-stats scene-stats-short scenes-selftest

# Generate and check both frame sizes, then compare the committed copies.
# make full generates them once before its stages, which then run side by
# side and must not rewrite files that another stage reads.
ifneq ($(SCENES_BUILT),)
scenes:
	@echo "scenes: generated before the stages of make full"
else
scenes:
	@mkdir -p $(SCENE_DIR)
	@echo "scenes: full size into $(SCENE_DIR)/full"
	python3 $(SCENE_TOOL) --out-dir $(SCENE_DIR)/full
	python3 $(SCENE_TOOL) --check $(SCENE_DIR)/full/*.hs > $(SCENE_DIR)/check_full.log || \
	  { cat $(SCENE_DIR)/check_full.log; exit 1; }
	@tail -1 $(SCENE_DIR)/check_full.log
	@echo "scenes: short frames into $(SCENE_DIR)/short"
	python3 $(SCENE_TOOL) $(SCENE_SHORT) --out-dir $(SCENE_DIR)/short
	python3 $(SCENE_TOOL) $(SCENE_SHORT) --check $(SCENE_DIR)/short/*.hs > $(SCENE_DIR)/check_short.log || \
	  { cat $(SCENE_DIR)/check_short.log; exit 1; }
	@tail -1 $(SCENE_DIR)/check_short.log
	@echo "scenes: $(words $(SCENE_COMMITTED)) committed short scripts against the generator"
	@for script in $(SCENE_COMMITTED); do \
	  cmp $$script $(SCENE_DIR)/short/$$(basename $$script) || exit 1; \
	done
endif

# Run the model on every scene of one size. Remove lines.hex, which takes 12 MB per
# full-size frame and which the table does not use.
define scene_runs
	@set -e; for script in $(SCENE_DIR)/$(1)/*.hs; do \
	  name=$$(basename $$script .hs); out=$(SCENE_DIR)/$(1)/$(SCENE_RUN)/$$name; \
	  echo "scene-stats: model on $(1)/$$name"; \
	  rm -rf $$out; mkdir -p $$out; \
	  $(SCENE_MODEL) --script $$script --out $$out --dump $$out/dump --stats $(2) $(SCENE_LEDGER) > $$out/stats.txt; \
	  rm -f $$out/dump/lines.hex; \
	done
endef

# Hold the scene results against the listed misses, so that a scene that fails as listed
# does not fail the target
scene-stats: scenes
	$(MAKE) --no-print-directory -f mk/cmodel.mk cmodel BUILD=$(BUILD)
	$(call scene_runs,full,)
	@status=0; python3 $(SCENE_TOOL) --collect $(SCENE_DIR)/full/$(SCENE_RUN) --table $(SCENE_DIR)/$(SCENE_TABLE) \
	  --results $(SCENE_DIR)/$(SCENE_RESULTS) \
	  --command "make scene-stats$(if $(filter revised,$(LEDGER)), LEDGER=revised,)" || status=$$?; \
	if [ $$status -ne 0 ] && [ $$status -ne 3 ]; then echo "scene-stats: collection failed (exit $$status)"; exit 1; fi
	@sed -i 's/^scene-stats:/$(SCENE_SUITE):/' $(SCENE_DIR)/$(SCENE_RESULTS)
	python3 scripts/known_misses.py $(SCENE_DIR)/$(SCENE_RESULTS)

scene-stats-short: scenes
	$(MAKE) --no-print-directory -f mk/cmodel.mk cmodel BUILD=$(BUILD)
	$(call scene_runs,short,$(SCENE_SHORT))
	python3 $(SCENE_TOOL) $(SCENE_SHORT) --collect $(SCENE_DIR)/short/$(SCENE_RUN) \
	  --table $(SCENE_DIR)/short/$(SCENE_TABLE) \
	  --command "make scene-stats-short$(if $(filter revised,$(LEDGER)), LEDGER=revised,)"

# Show that each check fails on a bad input: the script check on the committed bad scripts,
# on a scene without its window syncs and on two broken long windows of max_list, the table
# on a run of the wrong scene and on a missing run, the rating check on overload_r13, and the
# full-length table on spoiled testbench logs
scenes-selftest: scenes
	$(MAKE) --no-print-directory -f mk/cmodel.mk cmodel BUILD=$(BUILD)
	@rm -rf $(SCENE_DIR)/selftest; mkdir -p $(SCENE_DIR)/selftest/runs $(SCENE_DIR)/selftest/empty
	@passed=0; failed=0; log=$(SCENE_DIR)/selftest/check.log; \
	for case in $(SCENE_BAD); do \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  if python3 $(SCENE_TOOL) $(SCENE_SHORT) --check $$case > $$log 2>&1; then \
	    echo "scenes-selftest: FAIL $$case passed the check"; failed=$$((failed + 1)); \
	  elif [ -n "$$expect" ] && grep -qF "$$expect" $$log; then \
	    echo "scenes-selftest: $$case rejected ($$expect)"; passed=$$((passed + 1)); \
	  else \
	    cat $$log; echo "scenes-selftest: FAIL $$case rejected without '$$expect'"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	unsynced=$(SCENE_DIR)/selftest/six_per_pixel_unsynced.hs; \
	awk '$$0 == "sync" { if (seen++) next } { print }' $(SCENE_DIR)/short/six_per_pixel.hs > $$unsynced; \
	if python3 $(SCENE_TOOL) $(SCENE_SHORT) --check $$unsynced > $$log 2>&1; then \
	  echo "scenes-selftest: FAIL a scene without window syncs passed the check"; failed=$$((failed + 1)); \
	elif grep -qF "more than a quarter frame" $$log; then \
	  echo "scenes-selftest: a scene without window syncs rejected"; passed=$$((passed + 1)); \
	else \
	  cat $$log; echo "scenes-selftest: FAIL the unsynced scene rejected for another reason"; failed=$$((failed + 1)); \
	fi; \
	for case in "pending:more than a quarter frame" "over_half:more than half a frame"; do \
	  kind=$${case%%:*}; expect=$${case#*:}; long=$(SCENE_DIR)/selftest/max_list_$$kind.hs; \
	  if [ $$kind = pending ]; then \
	    awk '$$0 == "sync" && ++syncs == 2 { next } { print }' $(SCENE_DIR)/full/max_list.hs > $$long; \
	  else \
	    awk '{ print } /^list_data/ { print }' $(SCENE_DIR)/full/max_list.hs > $$long; \
	  fi; \
	  if python3 $(SCENE_TOOL) --check $$long > $$log 2>&1; then \
	    echo "scenes-selftest: FAIL the long window of $$long passed the check"; failed=$$((failed + 1)); \
	  elif grep -qF "$$expect" $$log; then \
	    echo "scenes-selftest: long window rejected ($$expect)"; passed=$$((passed + 1)); \
	  else \
	    cat $$log; echo "scenes-selftest: FAIL $$long rejected without '$$expect'"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	out=$(SCENE_DIR)/selftest/runs/overload_r13; mkdir -p $$out; \
	$(SCENE_MODEL) --script $(SCENE_DIR)/short/six_per_pixel.hs --out $$out --dump $$out/dump --stats \
	  $(SCENE_SHORT) > $$out/stats.txt; \
	if python3 $(SCENE_TOOL) $(SCENE_SHORT) --collect $(SCENE_DIR)/selftest/runs --table $(SCENE_DIR)/selftest/wrong.txt \
	    overload_r13 > $$log 2>&1; then \
	  echo "scenes-selftest: FAIL the table accepted six_per_pixel as overload_r13"; failed=$$((failed + 1)); \
	elif grep -qF "miss: overload_r13: no time overflow" $(SCENE_DIR)/selftest/wrong.txt; then \
	  echo "scenes-selftest: six_per_pixel run as overload_r13 rejected"; passed=$$((passed + 1)); \
	else \
	  cat $$log; echo "scenes-selftest: FAIL the wrong run rejected for another reason"; failed=$$((failed + 1)); \
	fi; \
	rated=$(SCENE_DIR)/selftest/rated/overload_r13; mkdir -p $$rated; \
	$(SCENE_MODEL) --script $(SCENE_DIR)/short/overload_r13.hs --out $$rated $(SCENE_SHORT) > $$log 2>&1; \
	if python3 tools/scene_rating.py --lines 48 $$rated > $$log 2>&1; then \
	  cat $$log; echo "scenes-selftest: FAIL the rating check accepted overload_r13"; failed=$$((failed + 1)); \
	elif grep -qF "overload_r13 exceeds the rating" $$log; then \
	  grep "exceeds" $$log; echo "scenes-selftest: overload_r13 rejected by the rating check"; passed=$$((passed + 1)); \
	else \
	  cat $$log; echo "scenes-selftest: FAIL overload_r13 rejected for another reason"; failed=$$((failed + 1)); \
	fi; \
	if python3 tools/scene_rating.py --lines 48 $(SCENE_DIR)/selftest/runs/overload_r13 > $$log 2>&1; then \
	  echo "scenes-selftest: six_per_pixel within the rating"; passed=$$((passed + 1)); \
	else \
	  cat $$log; echo "scenes-selftest: FAIL the rating check rejected six_per_pixel"; failed=$$((failed + 1)); \
	fi; \
	if python3 $(SCENE_TOOL) --collect $(SCENE_DIR)/selftest/empty --table $(SCENE_DIR)/selftest/empty.txt \
	    characters > $$log 2>&1; then \
	  echo "scenes-selftest: FAIL the table accepted a missing run"; failed=$$((failed + 1)); \
	elif grep -qF "cannot read" $(SCENE_DIR)/selftest/empty.txt; then \
	  echo "scenes-selftest: a missing run rejected"; passed=$$((passed + 1)); \
	else \
	  cat $$log; echo "scenes-selftest: FAIL the missing run rejected for another reason"; failed=$$((failed + 1)); \
	fi; \
	if python3 scripts/scene_table.py --selftest $(SCENE_DIR)/selftest/table --model $(SCENE_MODEL) > $$log 2>&1; then \
	  grep "scene-table-selftest" $$log; passed=$$((passed + 1)); \
	else \
	  cat $$log; echo "scenes-selftest: FAIL the full-length table accepted a spoiled run"; failed=$$((failed + 1)); \
	fi; \
	echo "scenes-selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Edge marking on a closed mesh with one polygon ID, in short frames. The
# split variant gives alternate quads of the torus another ID and must be
# rejected.
EDGE_DIR := $(SCENE_DIR)/edge

.PHONY: edge-check

edge-check:
	$(MAKE) --no-print-directory -f mk/cmodel.mk cmodel BUILD=$(BUILD)
	@rm -rf $(EDGE_DIR); mkdir -p $(EDGE_DIR)
	python3 $(SCENE_TOOL) $(SCENE_SHORT) --out-dir $(EDGE_DIR) closed_mesh closed_mesh_split
	@set -e; for name in closed_mesh closed_mesh_split; do \
	  echo "edge-check: model on $$name"; mkdir -p $(EDGE_DIR)/run/$$name; \
	  $(SCENE_MODEL) --script $(EDGE_DIR)/$$name.hs --out $(EDGE_DIR)/run/$$name --dump $(EDGE_DIR)/run/$$name/dump \
	    $(SCENE_SHORT) > $(EDGE_DIR)/run/$$name/model.log; \
	done
	@results=$(EDGE_DIR)/results.txt; : > $$results; \
	if python3 scripts/edge_check.py $(EDGE_DIR)/run/closed_mesh --lines 48 --captures 2; then \
	  echo "edge-check: pass closed_mesh" >> $$results; else echo "edge-check: FAIL closed_mesh" >> $$results; fi; \
	if python3 scripts/edge_check.py $(EDGE_DIR)/run/closed_mesh_split --lines 48 --captures 2 > $(EDGE_DIR)/split.log; then \
	  cat $(EDGE_DIR)/split.log; echo "edge-check: FAIL split_rejected" >> $$results; \
	elif grep -q "inside one object" $(EDGE_DIR)/split.log; then \
	  echo "edge-check: the split torus is rejected"; echo "edge-check: pass split_rejected" >> $$results; \
	else \
	  cat $(EDGE_DIR)/split.log; echo "edge-check: FAIL split_rejected" >> $$results; fi; \
	cat $$results; python3 scripts/known_misses.py $$results

# Shadow footprint and background checks, in short frames unless SHADOW_SIZE is full. The
# coplanar decals pushed back along their view rays and the shadow_only polygons drawn without
# their shadow flag must be rejected.
SHADOW_SIZE ?= short
SHADOW_DIR := $(SCENE_DIR)/shadow/$(SHADOW_SIZE)
SHADOW_LINES := $(if $(filter full,$(SHADOW_SIZE)),480,48)
SHADOW_OPTIONS := $(if $(filter full,$(SHADOW_SIZE)),,$(SCENE_SHORT))
SHADOW_CASES := shadow_coplanar shadow_coplanar_behind shadow_only shadow_only_drawn

.PHONY: shadow-check

shadow-check:
	$(MAKE) --no-print-directory -f mk/cmodel.mk cmodel BUILD=$(BUILD)
	@rm -rf $(SHADOW_DIR); mkdir -p $(SHADOW_DIR)
	python3 $(SCENE_TOOL) $(SHADOW_OPTIONS) --out-dir $(SHADOW_DIR) $(SHADOW_CASES)
	@set -e; for name in $(SHADOW_CASES); do \
	  echo "shadow-check: model on $$name"; mkdir -p $(SHADOW_DIR)/run/$$name; \
	  $(SCENE_MODEL) --script $(SHADOW_DIR)/$$name.hs --out $(SHADOW_DIR)/run/$$name --dump $(SHADOW_DIR)/run/$$name/dump \
	    $(SHADOW_OPTIONS) > $(SHADOW_DIR)/run/$$name/model.log; \
	done
	@results=$(SHADOW_DIR)/results.txt; : > $$results; run=$(SHADOW_DIR)/run; \
	check="python3 scripts/shadow_check.py --lines $(SHADOW_LINES) --captures 2"; \
	if $$check $$run/shadow_coplanar; then echo "shadow-check: pass coplanar" >> $$results; \
	else echo "shadow-check: FAIL coplanar" >> $$results; fi; \
	if $$check --background $$run/shadow_only; then echo "shadow-check: pass shadow_only" >> $$results; \
	else echo "shadow-check: FAIL shadow_only" >> $$results; fi; \
	for case in "shadow_coplanar_behind::footprint pixels unshaded" \
	            "shadow_only_drawn:--background:differ from BG_COLOR"; do \
	  name=$${case%%:*}; rest=$${case#*:}; option=$${rest%%:*}; expect=$${rest#*:}; \
	  if $$check $$option $$run/$$name > $(SHADOW_DIR)/$$name.log; then \
	    cat $(SHADOW_DIR)/$$name.log; echo "shadow-check: FAIL $${name}_rejected" >> $$results; \
	  elif grep -qF "$$expect" $(SHADOW_DIR)/$$name.log; then \
	    grep -F "$$expect" $(SHADOW_DIR)/$$name.log | head -2; echo "shadow-check: $$name is rejected"; \
	    echo "shadow-check: pass $${name}_rejected" >> $$results; \
	  else \
	    cat $(SHADOW_DIR)/$$name.log; echo "shadow-check: FAIL $${name}_rejected" >> $$results; fi; \
	done; \
	cat $$results; python3 scripts/known_misses.py $$results
