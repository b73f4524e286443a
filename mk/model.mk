# Protocol models

MODEL_DIR = $(or $(BUILD),build)/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
MODELS := rua_messages rua_bank

# The message model rests in a self-loop once every update is delivered, so it
# counts only states without any enabled rule as deadlocks
RUMUR_FLAGS_rua_messages := --deadlock-detection stuck
RUMUR_FLAGS_rua_bank := --deadlock-detection stuttering

RUMUR_VERSION := $(shell rumur --version 2>/dev/null)
CC_VERSION := $(shell cc --version 2>/dev/null | head -n 1)

.PHONY: model

model: $(addprefix $(MODEL_DIR)/,$(addsuffix .pass,$(MODELS)))
	@cat $^

# Stamp each model with its own flags
$(foreach model,$(MODELS),$(eval $(MODEL_DIR)/$(model).c: $(call stamp,model_$(model),model/$(model).m, \
    RUMUR_VERSION CC_VERSION MODEL_THREADS RUMUR_FLAGS_$(model))))

# Check one model, keeping a line of figures when it passes
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%
	@echo "model: checking $*"
	@start=$$(date +%s); \
	if ! timeout $(MODEL_TIMEOUT) $< > $<.log 2>&1 || ! grep -q 'No error found' $<.log; then \
	  grep -v -e 'further liveness' -e 'states explored' $<.log | tail -60; \
	  echo "model: $* FAILED, log in $<.log"; \
	  exit 1; \
	fi; \
	echo "model: $* passed, $$(grep -o '[0-9]* states' $<.log | tail -1) in $$(( $$(date +%s) - start )) s" > $@

# The model source is read through its stamp, so it is not a prerequisite
$(MODEL_DIR)/%.c:
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) $(RUMUR_FLAGS_$*) --output $@ model/$*.m

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

.SECONDARY: $(addprefix $(MODEL_DIR)/,$(MODELS))
