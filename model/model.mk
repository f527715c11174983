MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MURPHI_MODELS := lcas_messages lcas_pipeline

.PHONY: model
model: $(MURPHI_MODELS:%=$(MODEL_BUILD)/%.log)

.SECONDARY: $(MURPHI_MODELS:%=$(MODEL_BUILD)/%.c) $(MURPHI_MODELS:%=$(MODEL_BUILD)/%.checker)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/murphi/%.m
	mkdir -p $(MODEL_BUILD)
	command -v rumur >/dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	rumur --deadlock-detection stuck --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# the checker exits non-zero on an error or a deadlock
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.checker
	$(abspath $<) > $@.run || { tail -n 40 $@.run; exit 1; }
	grep -q "No error found" $@.run
	mv $@.run $@
	grep -E "[0-9]+ states, [0-9]+ rules fired" $@
