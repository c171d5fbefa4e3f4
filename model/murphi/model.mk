# ============================================================================
# model.mk    Murphi model checks (make model)
# ============================================================================

MODEL_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD   ?= build/model
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  ?= -std=c11 -O2 -mcx16
MODEL_THREADS ?= 2
MODEL_LIMIT   ?= 300

MODEL_NAMES   := ifi_protocol bank_pipeline
MODEL_RUNS    := $(foreach name,$(MODEL_NAMES),$(name) $(name)_progress)

DEADLOCK_ifi_protocol  := stuttering
DEADLOCK_bank_pipeline := stuck

.PHONY: model model-force
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.pass)

$(MODEL_BUILD):
	mkdir -p $@

# ---------------------------------------------------------------------------
# Model sources
# ---------------------------------------------------------------------------

$(MODEL_BUILD)/%.m: $(MODEL_DIR)/%.m | $(MODEL_BUILD)
	cp $< $@

# The progress run turns on PROGRESS_RUN and drops the covers, which the
# full run checks.
$(MODEL_BUILD)/%_progress.m: $(MODEL_DIR)/%.m | $(MODEL_BUILD)
	sed -e 's/PROGRESS_RUN: *false;/PROGRESS_RUN: true;/' -e '/cover "/d' $< > $@
	grep -q 'PROGRESS_RUN: true;' $@

# ---------------------------------------------------------------------------
# Verifier build and run
# ---------------------------------------------------------------------------

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $(DEADLOCK_$(subst _progress,,$*)) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin model-force
	@rm -f $@
	@status=0; timeout $(MODEL_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, over $(MODEL_LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "model $*: FAIL (exit $$status), see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model $*: PASS, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_BUILD)/$*.log)"
	@touch $@
