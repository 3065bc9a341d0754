# ----------------------------------------------------------------------------
# model.mk    Murphi model checks of the ingress FIFO rules
# ----------------------------------------------------------------------------

MODEL_NAMES   := credit_messages fifo_pipeline
MODEL_OUT     := $(BUILD)/model
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -O2 -mcx16
MODEL_THREADS := 4

# The message model has no idle step, so a state without an enabled rule is
# a deadlock. The pipeline model idles, so an unchanged draining state is.
credit_messages_DEADLOCK := stuck
fifo_pipeline_DEADLOCK   := stuttering

model: $(MODEL_NAMES:%=$(MODEL_OUT)/%.log)

$(MODEL_OUT)/%.c: model/%.m
	mkdir -p $(MODEL_OUT)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $($*_DEADLOCK) \
	  --pack-state off --colour off --output $@ $<

$(MODEL_OUT)/%.verifier: $(MODEL_OUT)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A log is kept only when the verifier finds no error
$(MODEL_OUT)/%.log: $(MODEL_OUT)/%.verifier
	$< > $@.run 2>&1 || { tail -n 60 $@.run; exit 1; }
	grep -q "No error found" $@.run || { tail -n 60 $@.run; exit 1; }
	mv $@.run $@
