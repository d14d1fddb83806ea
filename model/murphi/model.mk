# Protocol models, checked with rumur (Debian package rumur)

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(or $(BUILD),build)/model
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_RUMUR_FLAGS := --threads 1 --deadlock-detection stuttering --pack-state off

model_source = $(MODEL_DIR)/$(firstword $(subst _, ,$(1))).m

# MODEL_BUG=NAME builds every model that defines the fault NAME with it
# switched on, so that the run fails with its counterexample.
MODEL_BUG ?=
ifeq ($(MODEL_BUG),)
MODEL_RUNS := messages pipeline pipeline_stream work work_fill
MODEL_OUT := $(MODEL_BUILD)
else
MODEL_RUNS := $(strip $(foreach run,messages pipeline work work_fill,$(if $(shell grep -l '^  $(MODEL_BUG): ' $(call model_source,$(run))),$(run))))
MODEL_OUT := $(MODEL_BUILD)/$(MODEL_BUG)
ifeq ($(MODEL_RUNS),)
$(error no model defines the fault $(MODEL_BUG))
endif
endif

model_stream = $(if $(findstring _stream,$(1)),1,0)
model_fill = $(if $(findstring _fill,$(1)),1,0)

.PHONY: model
model: $(foreach run,$(MODEL_RUNS),$(MODEL_OUT)/$(run).log)
	@echo "model: $(words $(MODEL_RUNS)) run(s) passed: $(MODEL_RUNS)"

define model_rules
$(MODEL_OUT)/$(1).m: $(call model_source,$(1)) $(MODEL_DIR)/model.mk
	@mkdir -p $(MODEL_OUT)
	sed -e 's/^  BUG: NO_BUG;/  BUG: $(or $(MODEL_BUG),NO_BUG);/' \
	    -e 's/^  STREAM: 0;/  STREAM: $(call model_stream,$(1));/' \
	    -e 's/^  FILL_PATH: 0;/  FILL_PATH: $(call model_fill,$(1));/' $$< > $$@

$(MODEL_OUT)/$(1).c: $(MODEL_OUT)/$(1).m
	$(RUMUR) --quiet $(MODEL_RUMUR_FLAGS) --output $$@ $$<

$(MODEL_OUT)/$(1): $(MODEL_OUT)/$(1).c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $$@ $$< -lpthread

$(MODEL_OUT)/$(1).log: $(MODEL_OUT)/$(1)
	@status=0; timeout $(MODEL_TIMEOUT) $$(abspath $$<) > $$@.part 2>&1 || status=$$$$?; \
	tail -n 4 $$@.part | sed -n 's/^[[:space:]]*\([0-9]* states,.*\)/model: $(1): \1/p'; \
	if [ $$$$status -eq 124 ]; then \
	  echo "model: $(1) ran past $(MODEL_TIMEOUT) s"; exit 1; \
	elif [ $$$$status -ne 0 ]; then \
	  sed -n -e '/error trace for the error/{n;n;p;}' -e '/not hit\|violated/p' $$@.part; \
	  echo "model: $(1) failed, see $$@.part"; exit 1; \
	fi; \
	mv $$@.part $$@
endef

$(foreach run,$(MODEL_RUNS),$(eval $(call model_rules,$(run))))
