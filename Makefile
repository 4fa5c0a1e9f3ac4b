include tools/common.mk
-include $(filter-out tools/common.mk,$(sort $(wildcard tools/*.mk)))

.PHONY: all ci-flow signoff model clean
all: place-rru_bank

# CI FLOW
# The partition through detailed placement, its equivalence with the RTL, early sign-off and the floorplan checks.
ci-flow: place-rru_bank
	$(MAKE) equiv-rru_bank early-rru_bank check-rru_bank

# SIGN-OFF OF EVERY LEVEL
# From a clean checkout: each level to GDS and its views, the installed sign-off at each level with the release bars,
# then the own checks. It stops at the first step that fails.
SIGNOFF_STEPS := "gds-rru_bank abstract-rru_bank" "signoff-rru_bank" "gds-rru_top" "handoff-views" "signoff-rru_top" \
  "handoff" "handoff-compare" "check-rru_top RRU_TOP_CHECKED=final" "port-budgets" "flat-timing" "grant-loop" \
  "risks RISKS_RECORDS=" "unit-figures" "xcheck" "scan-shift-rru_bank" "scan-shift-rru_top" "review-cases"
SIGNOFF_ARGS ?= --release

signoff:
	@for step in $(SIGNOFF_STEPS); do \
	  echo "=== make $$step ($$(date -u +%H:%M:%S))"; \
	  $(MAKE) --no-print-directory $$step || { echo "=== make $$step: FAIL"; exit 1; }; \
	done; echo "=== make signoff: every step passed ($$(date -u +%H:%M:%S))"

.PHONY: signoff-rru_bank signoff-rru_top
signoff-rru_bank signoff-rru_top: signoff-%:
	$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_ARGS)

# MIGRATION MODELS
# Run outside CI; each model must finish within five minutes.
model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)/rru_bank $(BUILD)/rru_top $(BUILD)/signoff
