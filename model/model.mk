# ----------------------------------------------------------------------------
# model.mk : build and run the Murphi protocol models
# ----------------------------------------------------------------------------

BUILD          ?= build
MODEL_DIR      := $(BUILD)/model
MODEL_NAMES    := ptw_message ptw_message_eco1 ptw_pipeline ptw_message_eco2
MODEL_CFLAGS   := -O2 -mcx16
MODEL_THREADS  := 8

.PHONY: model
.SECONDARY: $(foreach name,$(MODEL_NAMES),$(MODEL_DIR)/$(name).c $(MODEL_DIR)/$(name)) $(MODEL_DIR)/ptw_message_eco2.m

model: $(foreach name,$(MODEL_NAMES),$(MODEL_DIR)/$(name).log)

# Verifier sources
define run_rumur
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $@ $<
endef

$(MODEL_DIR)/%.c: model/%.m
	$(run_rumur)

$(MODEL_DIR)/ptw_message_eco2.c: $(MODEL_DIR)/ptw_message_eco2.m
	$(run_rumur)

# ECO 2 run: the message model with the no-fill switch on, cut down to two
# pages so that it ends within five minutes; the grep fails the run when the
# constants no longer match
$(MODEL_DIR)/ptw_message_eco2.m: model/ptw_message.m
	@mkdir -p $(MODEL_DIR)
	sed -e 's/^\(  NO_FILL_FLAG  *:\) false;/\1 true;/' -e 's/^\(  PAGES  *:\) 3;/\1 2;/' $< > $@
	grep -q '^  NO_FILL_FLAG  *: true;' $@ && grep -q '^  PAGES  *: 2;' $@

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
