BUILD      ?= ../build/model
RUMUR      ?= rumur
CC         ?= cc
CFLAGS     ?= -O2 -mcx16
THREADS    ?= 2
TIME_LIMIT ?= 300

# RUNS THAT MUST PASS
# name, model, constant overrides
PASS := messages:migration_messages: \
        messages_no_reset:migration_messages:MAX_RESETS=0 \
        pipeline:migration_pipeline: \
        credits:open_row_credits:

# FAULTS THAT MUST BE FOUND
# The first group is the rules as first written, the second group is seeded bugs.
SEEDED := \
  messages_migrate_after_reset:migration_messages:SEED=4 \
  messages_early_commit:migration_messages:SEED=5 \
  credits_activate_credit:open_row_credits:SEED=1 \
  messages_no_hold:migration_messages:SEED=1 \
  messages_no_drain:migration_messages:SEED=2 \
  messages_open_bit_ignored:migration_messages:SEED=3 \
  messages_no_copy_check:migration_messages:SEED=6 \
  messages_head_bypass:migration_messages:SEED=7 \
  messages_done_waits_for_port:migration_messages:SEED=8 \
  pipeline_no_hold:migration_pipeline:SEED=1 \
  pipeline_no_second_slot:migration_pipeline:SEED=2 \
  pipeline_no_settle:migration_pipeline:SEED=3 \
  pipeline_no_drain:migration_pipeline:SEED=4 \
  pipeline_close_at_accept:migration_pipeline:SEED=5 \
  pipeline_no_copy_check:migration_pipeline:SEED=6 \
  pipeline_stale_hold_compare:migration_pipeline:SEED=7 \
  pipeline_done_waits_for_port:migration_pipeline:SEED=8 \
  pipeline_close_at_grant:migration_pipeline:SEED=9 \
  pipeline_open_bit_ignored:migration_pipeline:SEED=10

.PHONY: all check seeded clean

all: check

# Build one verifier: $(1) name, $(2) model, $(3) NAME=VALUE or empty.
define build
	mkdir -p $(BUILD)
	cp $(2).m $(BUILD)/$(1).m
	if [ -n "$(3)" ]; then \
	  name=$$(echo $(3) | cut -d= -f1); value=$$(echo $(3) | cut -d= -f2); \
	  sed -i "s/^  $$name : [0-9]*;/  $$name : $$value;/" $(BUILD)/$(1).m; \
	  grep -q "^  $$name : $$value;" $(BUILD)/$(1).m || { echo "$(1): constant $$name not found"; exit 1; }; \
	fi
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuttering --pack-state off \
	  --colour off --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
endef

check: $(foreach run,$(PASS),pass-$(word 1,$(subst :, ,$(run))))

seeded: $(foreach run,$(SEEDED),seed-$(word 1,$(subst :, ,$(run))))

pass-%:
	@set -e; run=$$(echo "$(PASS)" | tr ' ' '\n' | grep "^$*:"); \
	$(MAKE) --no-print-directory verifier NAME=$* MODEL=$$(echo $$run | cut -d: -f2) OVERRIDE=$$(echo $$run | cut -d: -f3)
	@start=$$(date +%s); rc=0; timeout $(TIME_LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1 || rc=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -E '^[[:space:]]*[0-9]+ states,' $(BUILD)/$*.log | awk '{print $$1}'); \
	if [ $$rc -eq 124 ]; then echo "$*: FAILED, no result within $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$rc -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  echo "$*: FAILED, see $(BUILD)/$*.log"; grep -m1 -E 'failed|deadlock|undefined|rror' $(BUILD)/$*.log; exit 1; fi; \
	echo "$*: passed, $$states states in $$seconds s"

seed-%:
	@set -e; run=$$(echo "$(SEEDED)" | tr ' ' '\n' | grep "^$*:"); \
	$(MAKE) --no-print-directory verifier NAME=$* MODEL=$$(echo $$run | cut -d: -f2) OVERRIDE=$$(echo $$run | cut -d: -f3)
	@rc=0; timeout $(TIME_LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1 || rc=$$?; \
	if [ $$rc -eq 0 ] || [ $$rc -eq 124 ] || ! grep -q 'error trace' $(BUILD)/$*.log; then \
	  echo "$*: NOT FOUND, see $(BUILD)/$*.log"; exit 1; fi; \
	steps=$$(( $$(grep -c ' fired\.' $(BUILD)/$*.log) - 1 )); \
	reason=$$(grep -m1 -E 'failed|deadlock|undefined' $(BUILD)/$*.log | sed 's/^[[:space:]]*//; s/^.*\.m:[0-9.-]*: //'); \
	echo "$*: found in $$steps steps, $$reason"

verifier:
	@$(call build,$(NAME),$(MODEL),$(OVERRIDE))

clean:
	rm -rf $(BUILD)
