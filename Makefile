include tools/common.mk
-include $(filter-out tools/common.mk,$(sort $(wildcard tools/*.mk)))

.PHONY: all ci-flow model clean
all: place-rru_bank

# CI FLOW
# The partition through detailed placement, its equivalence with the RTL, early sign-off and the floorplan checks.
ci-flow: place-rru_bank
	$(MAKE) eqcheck-rru_bank early-rru_bank check-rru_bank

# MIGRATION MODELS
# Run outside CI; each model must finish within five minutes.
model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)/rru_bank $(BUILD)/rru_top $(BUILD)/signoff
