# =============================================================================
# model.mk  Murphi model checks of the key-change protocol
# =============================================================================

ROOT  ?= $(CURDIR)
BUILD ?= build

MODEL_DIR     := $(ROOT)/models
MODEL_BUILD   := $(BUILD)/models
MODEL_NAMES   := skc_msg skc_pipe
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

RUMUR    ?= rumur
MODEL_CC ?= gcc

.PHONY: model model-tools model-force
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

# ---- checker install --------------------------------------------------------

model-tools:
	@command -v $(RUMUR) >/dev/null 2>&1 || { \
	  apt-get update && apt-get install -y rumur; }
	@command -v $(RUMUR) >/dev/null 2>&1 || { \
	  echo "model: rumur is not installed" >&2; exit 1; }

# ---- generate, compile, run -------------------------------------------------

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | model-tools
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# A run passes only when the verifier exits 0 within the limit and reports
# no error, so a time-out, a crash or an uncovered cover point fails it.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin model-force
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $< > $@.run 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -v '^	 thread\|further liveness' $@.run > $@.summary; \
	tail -n 25 $@.summary; \
	echo "model $*: exit $$status, $$((end - start)) s"; \
	if [ $$status -ne 0 ]; then echo "model $*: FAIL (exit $$status, 124 is a time-out)"; exit 1; fi; \
	if ! grep -q 'No error found' $@.summary; then echo "model $*: FAIL (no clean status line)"; exit 1; fi; \
	if grep -q 'not hit' $@.summary; then echo "model $*: FAIL (cover point not hit)"; exit 1; fi; \
	mv $@.run $@; \
	echo "model $*: PASS"

model-force:

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODEL_NAMES)))
