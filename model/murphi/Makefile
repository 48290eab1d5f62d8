# Protocol models

BUILD ?= build
RUMUR ?= rumur
CC ?= cc
MODELS = ring_commit link_rx

# Constants changed for each written case, which must fail
CASES = \
	ring_commit:L1:AHEAD=1,CONFIRM=false,POSTPONE=false,LOSSES=1 \
	ring_commit:L2:AHEAD=3 \
	ring_commit:L3:LOSSES=4 \
	ring_commit:L4:POSTPONE=false,BURST=true,LOSSES=0 \
	ring_commit:L6:SETS=2 \
	ring_commit:L7:CROSS=true \
	link_rx:L8:MARGIN=1 \
	link_rx:L9:DEPTH=MAXLEN \
	link_rx:L10:SCOPE=false

.PHONY: all cases

all: $(MODELS:%=$(BUILD)/%.pass)

# Build and run a model, which passes only when the run finds no error
$(BUILD)/%.pass: %.m
	mkdir -p $(BUILD)
	$(RUMUR) --threads 4 --output $(BUILD)/$*.c $<
	$(CC) -O2 -mcx16 -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	$(BUILD)/$* > $(BUILD)/$*.log 2>&1 || true
	tail -n 4 $(BUILD)/$*.log
	grep -q "No error found" $(BUILD)/$*.log
	touch $@

# Run every case with its constants changed, each of which must find an error
cases:
	mkdir -p $(BUILD)/cases
	set -e; for c in $(CASES); do \
	  model=$${c%%:*}; rest=$${c#*:}; name=$${rest%%:*}; consts=$${rest#*:}; \
	  cp $$model.m $(BUILD)/cases/$$name.m; \
	  for kv in $$(echo $$consts | tr ',' ' '); do \
	    key=$${kv%%=*}; value=$${kv#*=}; \
	    sed -i "s/^  $$key: *[^;]*;/  $$key: $$value;/" $(BUILD)/cases/$$name.m; \
	    grep -q "^  $$key: $$value;" $(BUILD)/cases/$$name.m; \
	  done; \
	  $(RUMUR) --threads 4 --output $(BUILD)/cases/$$name.c $(BUILD)/cases/$$name.m; \
	  $(CC) -O2 -mcx16 -o $(BUILD)/cases/$$name $(BUILD)/cases/$$name.c -lpthread; \
	  $(BUILD)/cases/$$name > $(BUILD)/cases/$$name.log 2>&1 || true; \
	  if grep -q "error(s) found" $(BUILD)/cases/$$name.log; then \
	    echo "$$name: found as expected: $$(grep -A2 'error trace for' $(BUILD)/cases/$$name.log | tail -n 1)"; \
	  else \
	    echo "$$name: not found"; exit 1; \
	  fi; \
	done
