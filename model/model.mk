# ----------------------------------------------------------------------------
# model.mk : build and run the Murphi protocol models
# ----------------------------------------------------------------------------

BUILD          ?= build
MODEL_DIR      := $(BUILD)/model
MODEL_NAMES    := ptw_message ptw_pipeline
MODEL_CFLAGS   := -O2 -mcx16
MODEL_THREADS  := 8

.PHONY: model
.SECONDARY: $(foreach name,$(MODEL_NAMES),$(MODEL_DIR)/$(name).c $(MODEL_DIR)/$(name))

model: $(foreach name,$(MODEL_NAMES),$(MODEL_DIR)/$(name).log)

# Verifier sources
$(MODEL_DIR)/%.c: model/%.m
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A verifier exits non-zero on any error; the log is kept only when it passes
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	$< > $@.run 2>&1 || { tail -n 40 $@.run; exit 1; }
	grep -q "No error found" $@.run || { tail -n 40 $@.run; exit 1; }
	mv $@.run $@
	grep "states," $@
