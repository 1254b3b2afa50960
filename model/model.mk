# Protocol models, checked with rumur (make model)

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc

# The pipeline model is checked in four configurations, each set by
# overriding constants of tex_pipe.m.
PIPE_CONFIGS := traffic errors degraded capture
PIPE_traffic := QUADS=4 NULL_REQUESTS=true PARITY_ERRORS=0 START_SET=0 BANK0_BLOCKS=2 BANK1_BLOCKS=1
PIPE_errors := QUADS=4 NULL_REQUESTS=false PARITY_ERRORS=2 START_SET=0 BANK0_BLOCKS=2 BANK1_BLOCKS=1
PIPE_degraded := QUADS=3 NULL_REQUESTS=false PARITY_ERRORS=2 START_SET=1 BANK0_BLOCKS=2 BANK1_BLOCKS=1
PIPE_capture := QUADS=3 NULL_REQUESTS=false PARITY_ERRORS=2 START_SET=2 BANK0_BLOCKS=1 BANK1_BLOCKS=2 RUN_STOPS=true

MODEL_RUNS := tex_msg $(addprefix tex_pipe_,$(PIPE_CONFIGS))

.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .ok,$(MODEL_RUNS)))

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/tex_msg.m: $(MODEL_DIR)/tex_msg.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/tex_pipe_%.m: $(MODEL_DIR)/tex_pipe.m $(MODEL_DIR)/model.mk | $(MODEL_BUILD)
	cp $< $@.tmp
	for setting in $(PIPE_$*); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  grep -q "^  $$name: [^;]*;" $@.tmp || { echo "constant $$name not found in $<"; exit 1; }; \
	  sed -i "s/^  $$name: [^;]*;/  $$name: $$value;/" $@.tmp; \
	done
	mv $@.tmp $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found (Debian package rumur)"; exit 1; }
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -std=c11 -O2 -mcx16 $< -o $@ -lpthread

# A verifier that finds an error, a deadlock or a failed liveness property
# exits non-zero. A run that times out fails as well.
$(MODEL_BUILD)/%.ok: $(MODEL_BUILD)/%.bin
	rm -f $@
	timeout $(MODEL_TIMEOUT) $(abspath $<) > $(MODEL_BUILD)/$*.log 2>&1 || { grep -v "explored in\|liveness constraints" $(MODEL_BUILD)/$*.log | tail -60; echo "model $* failed, see $(MODEL_BUILD)/$*.log"; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	@echo "$*: `grep -h 'rules fired in' $(MODEL_BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*//'`"
	touch $@
