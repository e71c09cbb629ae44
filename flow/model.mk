# ============================================================================
# model.mk : protocol model checks with rumur
# ============================================================================

MODEL_SRC     := model/murphi
MODEL_OUT     := build/model
MODEL_NAMES   := jbs_desc
MODEL_THREADS := 2
MODEL_LIMIT   := 300

RUMUR       ?= rumur
MODEL_CC    ?= cc
MODEL_FLAGS := -O2 -mcx16

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_OUT)/%.log)

# The verifier exits non-zero on any error, and timeout makes an overrun fail.
$(MODEL_OUT)/%.log: $(MODEL_SRC)/%.m
	@mkdir -p $(MODEL_OUT)
	$(RUMUR) --deadlock-detection off --threads $(MODEL_THREADS) --pack-state off --output $(MODEL_OUT)/$*.c $<
	$(MODEL_CC) $(MODEL_FLAGS) -o $(MODEL_OUT)/$* $(MODEL_OUT)/$*.c -lpthread
	timeout $(MODEL_LIMIT) $(MODEL_OUT)/$* > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	grep -q 'No error found' $@.tmp
	mv $@.tmp $@
	tail -4 $@
