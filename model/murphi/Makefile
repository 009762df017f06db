RUMUR ?= rumur
CC ?= gcc
CFLAGS = -O2 -mcx16 -std=c11
RUMURFLAGS = --threads 1 --deadlock-detection stuck --colour off
OUT ?= $(abspath ../../build/model)

# Each run is a model file and the constants it overrides. A run listed under
# FINDINGS must fail with the message given, because it keeps a rule that the
# model showed to be wrong.
PASSES = replay_messages scheduler_pipeline
FINDINGS = replay_messages_strict scheduler_tracker_late scheduler_hold_empty replay_messages_no_war

replay_messages.source = replay_messages.m
replay_messages.set =

replay_messages_strict.source = replay_messages.m
replay_messages_strict.set = STRICT_DATA=1
replay_messages_strict.expect = read returned stale or wrong data

# Drops the read-before-write clause of eligibility to show that the order check fires.
replay_messages_no_war.source = replay_messages.m
replay_messages_no_war.set = WRITE_AFTER_READ_RULE=0
replay_messages_no_war.expect = same-address order broken

replay_messages_large.source = replay_messages.m
replay_messages_large.set = REQUESTS=4 RETRY_LIMIT=1

scheduler_pipeline.source = scheduler_pipeline.m
scheduler_pipeline.set =

scheduler_progress.source = scheduler_pipeline.m
scheduler_progress.set = WATCH=1 POWER_DOWN=0 BANK_STALL=0

scheduler_tracker_late.source = scheduler_pipeline.m
scheduler_tracker_late.set = TRACKER_AT_PICK=0
scheduler_tracker_late.expect = same-address order broken

scheduler_hold_empty.source = scheduler_pipeline.m
scheduler_hold_empty.set = WATCH=1 POWER_DOWN=0 BANK_STALL=0 SWITCH_NEEDS_WORK=0
scheduler_hold_empty.expect = released in bounded time


.PHONY: model model-large model-progress clean
.SECONDEXPANSION:
model: $(PASSES:%=$(OUT)/%.pass) $(FINDINGS:%=$(OUT)/%.fail)

model-large: $(OUT)/replay_messages_large.pass

# Runs past five minutes and fails at WAIT_BOUND 18 on a legal trace.
model-progress: $(OUT)/scheduler_progress.pass

$(OUT)/%.m: $$($$*.source) Makefile
	@mkdir -p $(OUT)
	cp $< $@
	for setting in $($*.set); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name: " $@ || { echo "$$name not found in $<"; exit 1; }; \
	  sed -i "s/^  $$name: [0-9]*;/  $$name: $$value;/" $@; \
	done

$(OUT)/%.bin: $(OUT)/%.m
	$(RUMUR) $(RUMURFLAGS) --output $(OUT)/$*.c $<
	$(CC) $(CFLAGS) -o $@ $(OUT)/$*.c -lpthread

$(OUT)/%.pass: $(OUT)/%.bin
	/usr/bin/time -f "$* %e s" $< > $(OUT)/$*.log 2>&1 || { tail -40 $(OUT)/$*.log; exit 1; }
	grep -q "No error found" $(OUT)/$*.log
	grep -E "states, .* rules fired" $(OUT)/$*.log | tee $@

$(OUT)/%.fail: $(OUT)/%.bin
	! $< > $(OUT)/$*.log 2>&1
	grep -q "$($*.expect)" $(OUT)/$*.log || { tail -40 $(OUT)/$*.log; exit 1; }
	grep -E "$($*.expect)" $(OUT)/$*.log | head -1 | tee $@

clean:
	rm -rf $(OUT)
