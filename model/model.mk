# ----------------------------------------------------------------------------
# model.mk : build and run the Murphi protocol models
# ----------------------------------------------------------------------------

BUILD          ?= build
MODEL_DIR      := $(BUILD)/model
MODEL_NAMES    := ptw_message ptw_message_eco1 ptw_pipeline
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

# ECO 1 run: the message model with its region switch set
$(MODEL_DIR)/ptw_message_eco1.c: model/ptw_message.m
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	sed 's/^\( *REGION_ATTACH *: *\)false;/\1true;/' $< > $(MODEL_DIR)/ptw_message_eco1.m
	grep -q "REGION_ATTACH *: *true;" $(MODEL_DIR)/ptw_message_eco1.m
	rumur --threads $(MODEL_THREADS) --output $@ $(MODEL_DIR)/ptw_message_eco1.m

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A verifier exits non-zero on any error; the log is kept only when it passes
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	$< > $@.run 2>&1 || { tail -n 40 $@.run; exit 1; }
	grep -q "No error found" $@.run || { tail -n 40 $@.run; exit 1; }
	mv $@.run $@
	grep "states," $@
