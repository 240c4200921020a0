# ============================================================================
# PROTOCOL MODELS
# ============================================================================

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16 -pthread
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_BUILD ?= build/murphi

MODELS := cache_messages cache_pipeline

# Fault runs switch one protocol rule off and must fail on the named property.
# Each entry is model.CONSTANT, and the text is looked for in the error line.
MODEL_FAULTS := \
	cache_messages.RETAG_WAITS_FOR_FILLS \
	cache_messages.RETAG_WAITS_FOR_HITS \
	cache_messages.WINDOW_MOVES \
	cache_messages.REQUESTED_STATE \
	cache_messages.FRAME_START_DRAINS \
	cache_pipeline.FILL_WAITS_FOR_BANK \
	cache_pipeline.BEAT_LEAVES_WHEN_WRITTEN \
	cache_pipeline.ISSUE_NEEDS_CREDIT \
	cache_pipeline.LANES_ONE_AT_A_TIME \
	cache_pipeline.RETAG_WAITS_FOR_HITS \
	cache_pipeline.RETAG_WAITS_FOR_FILLS

cache_messages.RETAG_WAITS_FOR_FILLS.expect := ownership
cache_messages.RETAG_WAITS_FOR_HITS.expect  := keeps the window
cache_messages.WINDOW_MOVES.expect          := deadlock
cache_messages.REQUESTED_STATE.expect       := order
cache_messages.FRAME_START_DRAINS.expect    := ownership
cache_pipeline.FILL_WAITS_FOR_BANK.expect   := bank read and written
cache_pipeline.BEAT_LEAVES_WHEN_WRITTEN.expect := data: a valid row
cache_pipeline.ISSUE_NEEDS_CREDIT.expect    := pipeline must stall
cache_pipeline.LANES_ONE_AT_A_TIME.expect   := every frame completes
cache_pipeline.RETAG_WAITS_FOR_HITS.expect  := no re-tag under a gather
cache_pipeline.RETAG_WAITS_FOR_FILLS.expect := ownership

MODEL_PASS  := $(addprefix $(MODEL_BUILD)/,$(addsuffix .ok,$(MODELS)))
MODEL_FAULT := $(addprefix $(MODEL_BUILD)/,$(addsuffix .ok,$(MODEL_FAULTS)))

.PHONY: model model-tool model-force

model: $(MODEL_PASS) $(MODEL_FAULT)
	@for run in $(MODELS) $(MODEL_FAULTS); do \
		printf '%-44s %s\n' "$$run" \
			"$$(grep -hE '^[[:space:]]*[0-9]+ states, ' $(MODEL_BUILD)/$$run.log | sed 's/^[[:space:]]*//')"; \
	done | tee $(MODEL_BUILD)/summary.txt

model-tool:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur" >&2; exit 1; }
	@command -v timeout > /dev/null || { echo "model: timeout not found" >&2; exit 1; }

model-force:

# Fault variants
define model_variant
	@mkdir -p $(@D)
	sed 's/^\(  $*:\) true;/\1 false;/' $< > $@
	@grep -q '^  $*: false;' $@ || { echo "model: no rule constant $* in $<" >&2; exit 1; }
endef

$(MODEL_BUILD)/cache_messages.%.m: model/cache_messages.m model-force
	$(model_variant)

$(MODEL_BUILD)/cache_pipeline.%.m: model/cache_pipeline.m model-force
	$(model_variant)

# Verifier build
define model_verifier
	@mkdir -p $(@D)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c
endef

# Nominal runs
$(MODEL_PASS): $(MODEL_BUILD)/%.ok: model/%.m model-tool model-force
	@rm -f $@
	$(model_verifier)
	@status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model: $* ran past $(MODEL_TIMEOUT) s" >&2; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
		echo "model: $* failed (exit $$status), see $(MODEL_BUILD)/$*.log" >&2; exit 1; \
	fi
	@touch $@

# Fault runs
$(MODEL_FAULT): $(MODEL_BUILD)/%.ok: $(MODEL_BUILD)/%.m model-tool model-force
	@rm -f $@
	$(model_verifier)
	@status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model: $* ran past $(MODEL_TIMEOUT) s" >&2; exit 1; fi; \
	error=$$(grep -hE 'invariant ".*" failed|Assertion failed|liveness property ".*" violated|^[[:space:]]*deadlock[[:space:]]*$$' \
		$(MODEL_BUILD)/$*.log | head -n 1 || true); \
	if [ $$status -ne 1 ] || ! printf '%s\n' "$$error" | grep -qF '$($*.expect)'; then \
		echo "model: $* should fail on '$($*.expect)', got exit $$status '$$error'" >&2; exit 1; \
	fi; \
	echo "$*: fails as expected:$$error"
	@touch $@
