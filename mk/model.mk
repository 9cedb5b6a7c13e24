# Protocol model checks

BUILD ?= build

MODEL_OUT := $(BUILD)/model
MURPHI := model/murphi
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300

MODELS := list_ownership texel_cache ledger_order
BROKEN := $(sort $(basename $(notdir $(wildcard $(MURPHI)/bad/*.patch))))

MODEL_RESULTS := $(MODELS:%=$(MODEL_OUT)/%.result) $(BROKEN:%=$(MODEL_OUT)/bad/%.result)

.PHONY: model model-tools
.NOTPARALLEL: model
.PRECIOUS: $(MODEL_OUT)/%.c $(MODEL_OUT)/%.verifier $(MODEL_OUT)/bad/%.m $(MODEL_OUT)/bad/%.c

model: model-tools $(MODEL_RESULTS)
	@echo "model: summary ($$($(RUMUR) --version 2>&1 | head -n 1))"
	@cat $(MODEL_RESULTS)

model-tools:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found, install the rumur package"; exit 1; }
	@command -v $(MODEL_CC) >/dev/null || { echo "model: $(MODEL_CC) not found"; exit 1; }
	@command -v patch >/dev/null || { echo "model: patch not found"; exit 1; }
	@command -v timeout >/dev/null || { echo "model: timeout not found"; exit 1; }
	@test -n "$(BROKEN)" || { echo "model: no broken variants in $(MURPHI)/bad"; exit 1; }

# Generate and compile the verifiers
$(MODEL_OUT)/%.c: $(MURPHI)/%.m | model-tools
	@mkdir -p $(@D)
	@echo "model: rumur $<"
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_OUT)/bad/%.m: $(MURPHI)/bad/%.patch $(MODELS:%=$(MURPHI)/%.m) | model-tools
	@mkdir -p $(@D)
	patch --silent --output=- $(MURPHI)/$(basename $*).m $< > $@.tmp
	mv $@.tmp $@

$(MODEL_OUT)/bad/%.c: $(MODEL_OUT)/bad/%.m
	@echo "model: rumur $<"
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_OUT)/%.verifier: $(MODEL_OUT)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# Run a model that must find no error
$(MODEL_OUT)/%.result: $(MODEL_OUT)/%.verifier
	@echo "model: checking $* (limit $(MODEL_TIMEOUT) s)"
	@status=0; timeout $(MODEL_TIMEOUT) $< > $(MODEL_OUT)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model: $* ran past $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_OUT)/$*.log; then \
	  echo "model: $* FAILED (exit $$status), see $(MODEL_OUT)/$*.log"; \
	  grep -A2 'error trace for the error\|violated:' $(MODEL_OUT)/$*.log | head -n 6; exit 1; fi; \
	counts=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s' $(MODEL_OUT)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	test -n "$$counts" || { echo "model: $* printed no state count"; exit 1; }; \
	echo "$*: no error, $$counts" | tee $@

# Run a broken variant that must be caught with a counterexample
$(MODEL_OUT)/bad/%.result: $(MODEL_OUT)/bad/%.verifier $(MURPHI)/bad/%.patch
	@echo "model: checking broken variant $* (limit $(MODEL_TIMEOUT) s)"
	@sed -n 's/^Expect: //p' $(MURPHI)/bad/$*.patch > $(MODEL_OUT)/bad/$*.expect; \
	test -s $(MODEL_OUT)/bad/$*.expect || { echo "model: $(MURPHI)/bad/$*.patch has no Expect line"; exit 1; }; \
	status=0; timeout $(MODEL_TIMEOUT) $< > $(MODEL_OUT)/bad/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model: $* ran past $(MODEL_TIMEOUT) s"; exit 1; fi; \
	expect=$$(grep -oFf $(MODEL_OUT)/bad/$*.expect $(MODEL_OUT)/bad/$*.log | head -n 1); \
	if [ $$status -eq 0 ] || [ -z "$$expect" ] || ! grep -q 'fired\.$$' $(MODEL_OUT)/bad/$*.log; then \
	  echo "model: broken variant $* NOT caught as any Expect line of its patch (exit $$status), see $(MODEL_OUT)/bad/$*.log"; exit 1; fi; \
	counts=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s' $(MODEL_OUT)/bad/$*.log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	echo "bad/$*: caught, $$expect, $$counts" | tee $@
