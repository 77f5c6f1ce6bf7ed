BUILD ?= $(CURDIR)/../../build/murphi
THREADS ?= 4
TIME_LIMIT ?= 300

RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16

MODELS = messages pipeline

messages_DEADLOCK = stuck
pipeline_DEADLOCK = stuttering

.PHONY: all clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --deadlock-detection $($*_DEADLOCK) --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run that times out, finds an error or prints no verdict fails
$(BUILD)/%.log: $(BUILD)/%
	timeout $(TIME_LIMIT) $< > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	grep -q "No error found" $@.tmp
	mv $@.tmp $@
	@grep -E "states, .* rules fired" $@

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
