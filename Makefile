include tools/common.mk
-include $(filter-out tools/common.mk,$(sort $(wildcard tools/*.mk)))

.PHONY: all ci-flow signoff model clean
all: place-rru_bank

# CI FLOW
# The partition through detailed placement, its equivalence with the RTL, early sign-off and the floorplan checks.
ci-flow: place-rru_bank
	$(MAKE) eqcheck-rru_bank early-rru_bank check-rru_bank

# SIGN-OFF OF EVERY LEVEL
# From a clean checkout: each level to GDS and its views, the installed sign-off at each level, then the own checks.
# Every step runs; the target fails if any did. The top's run ends OPEN while signoff/pending lists its misses.
signoff:
	@status=0; \
	for step in "gds-rru_bank abstract-rru_bank" "signoff-rru_bank" "gds-rru_top handoff" "signoff-rru_top" \
	    "xcheck" "scan-shift-rru_bank" "scan-shift-rru_top" "flat-timing" "grant-loop" "review-cases"; do \
	  echo "=== make $$step"; $(MAKE) --no-print-directory $$step || { echo "=== make $$step: FAIL"; status=1; }; \
	done; exit $$status

.PHONY: signoff-rru_bank signoff-rru_top
signoff-rru_bank signoff-rru_top: signoff-%:
	$(SIGNOFF) run signoff/$*.toml

# MIGRATION MODELS
# Run outside CI; each model must finish within five minutes.
model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)/rru_bank $(BUILD)/rru_top $(BUILD)/signoff
