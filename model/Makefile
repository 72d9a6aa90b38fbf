# Murphi models of the ordering rule, checked with Rumur

BUILD ?= ../build/model
THREADS ?= 2
LIMIT ?= 300
MODELS := links release_pipeline

RUMUR_FLAGS := --threads $(THREADS) --colour off --deadlock-detection stuck
CFLAGS := -std=gnu11 -O2 -mcx16

# Each variant turns off one decision of the rule and must give an error.
VARIANTS ?= \
	links:HELD_PROMISE:0 \
	links:HELD_PROMISE:1 \
	links:JOIN_FOLLOWS_MAX:false \
	links:JOIN_WAITS:false \
	links:LOSER_GATE:false \
	links:RESTART_DISCARDS:false \
	links:RESTART_REFRESHES_R:false \
	release_pipeline:HELD_PROMISE:0 \
	release_pipeline:GATE_ANY_LOSER:true \
	release_pipeline:GATE_WINNING_CLOCK:false \
	release_pipeline:ALIGN_DELAY:SORT-1 \
	release_pipeline:STALL_LIMIT:SORT

.PHONY: all rumur variants clean

all: $(addprefix run-,$(MODELS))

rumur:
	@command -v rumur >/dev/null || apt-get install -y rumur \
		|| (apt-get update && apt-get install -y rumur)

$(BUILD)/%.c: %.m | rumur
	@mkdir -p $(BUILD)
	rumur -q $(RUMUR_FLAGS) --output $@ $<

.PRECIOUS: $(BUILD)/%.c $(BUILD)/%

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run fails on a violated property, a deadlock or the time limit.
run-%: $(BUILD)/%
	@timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	grep -v 'states explored' $(BUILD)/$*.log | tail -n 4; \
	if [ $$status -eq 124 ]; then echo "$*: over $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
		echo "$*: FAIL, trace in $(BUILD)/$*.log"; exit 1; fi; \
	echo "$*: pass"

variants: | rumur
	@mkdir -p $(BUILD)/variants
	@failed=0; for v in $(VARIANTS); do \
		model=$${v%%:*}; rest=$${v#*:}; name=$${rest%%:*}; value=$${rest#*:}; \
		base=$(BUILD)/variants/$$model-$$name-$$(echo $$value | tr -c 'A-Za-z0-9\n' '_'); \
		sed "s/^\(  $$name: \).*;/\1$$value;/" $$model.m > $$base.m; \
		rumur -q $(RUMUR_FLAGS) --output $$base.c $$base.m && \
		$(CC) $(CFLAGS) -o $$base $$base.c -lpthread || exit 1; \
		timeout $(LIMIT) $$base > $$base.log 2>&1; status=$$?; \
		message=$$(grep -A2 -m1 'error trace for the error' $$base.log | sed -n 3p); \
		if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q 'error(s) found' $$base.log \
			&& ! echo "$$message" | grep -q 'undefined value'; then \
			echo "$$model $$name=$$value: $$(echo $$message | sed 's/.*: //')"; \
		else \
			echo "$$model $$name=$$value: NO ERROR"; failed=1; fi; \
	done; exit $$failed

clean:
	rm -rf $(BUILD)
