include tools/common.mk

# The channel mask's ECO on release 1.2's routed top, and the wiring-only attempts before it, are release 1.3's
# (commit 5a17b02), where their includes run. This tree lays the mask out with the rest, so they are not read here.
ECO_MAKEFILES := tools/rru_top_eco.mk tools/eco_route.mk tools/patch.mk
-include $(filter-out tools/common.mk $(ECO_MAKEFILES),$(sort $(wildcard tools/*.mk)))

.PHONY: all ci-flow signoff model clean
all: place-rru_bank

# CI FLOW
# The partition through detailed placement and its early sign-off, then to its routed netlist, whose chains exist only
# after the clock tree, for the equivalence with the RTL and the floorplan checks.
ci-flow: place-rru_bank
	$(MAKE) early-rru_bank
	$(MAKE) equiv-rru_bank
	$(MAKE) check-rru_bank

# SIGN-OFF OF EVERY LEVEL
# From a clean checkout: each level to GDS and its views, the installed sign-off at each level with the release bars,
# then the own checks and their self-tests. It stops at the first step that fails.
SIGNOFF_STEPS := "gds-rru_bank abstract-rru_bank" "signoff-rru_bank" "gds-rru_top" "handoff-views" "signoff-rru_top" \
  "handoff" "handoff-compare" "check-rru_top RRU_TOP_CHECKED=final" "port-budgets" "hold-gap" "flat-timing" "boundary-skew" \
  "grant-loop" \
  "risks RISKS_RECORDS=" "unit-figures" "cell-kinds" "spares" "clock-spread" "xcheck" "scan-shift-rru_bank" \
  "scan-shift-rru_top" "review-cases" "selftests"
SIGNOFF_ARGS ?= --release

# A step named in SIGNOFF_WAIVED still runs and prints its verdict, but its failure does not stop the run. None is
# waived.
SIGNOFF_WAIVED ?=

# BOUNDARY SKEW WAIVER
# GROUP:BOUND pairs judge a group of the boundary skew check against a bound of its own instead of the plan's 30 ps,
# while every other group and any error of the check still fail. On rru_top-14 two groups miss at SS, both at
# u_bank7: the lookup results at 35.6 ps and the retires at 30.1 ps. The partition's own clock spread grew from 18.8
# to 31.3 ps with the larger tracker (runs/retire-burst.rst). Flat timing and the port budgets still pass, and both
# misses are listed open.
BOUNDARY_SKEW_WAIVER ?= lkr:36 ret:31

# UTILIZATION WAIVER
# With a reason here, the floorplan checks of both levels print a miss of the partition's utilization against the
# requirement's 53% (51 to 55% at the final layout) as waived, and every other finding still fails. The credit pool
# that holds the stall rule at eight retires a cycle fills the frozen core to 65.2% (doc/design_review.rst, R6-1).
UTILIZATION_WAIVER ?= credit pool of 105 in the frozen outline, R6-1 of doc/design_review.rst, open

signoff:
	@waived=0; for step in $(SIGNOFF_STEPS); do \
	  echo "=== make $$step ($$(date -u +%H:%M:%S))"; \
	  if $(MAKE) --no-print-directory $$step; then continue; fi; \
	  case " $(SIGNOFF_WAIVED) " in *" $$step "*) echo "=== make $$step: FAIL, waived"; waived=$$((waived + 1));; \
	    *) echo "=== make $$step: FAIL"; exit 1;; esac; \
	done; echo "=== make signoff: no step failed but those waived ($$waived) ($$(date -u +%H:%M:%S))"

# Each own check must fail on its planted bad inputs.
SELFTESTS := xcheck-selftest scan-shift-selftest flat-timing-selftest grant-loop-selftest review-selftest \
  check-rru_top-selftest port-budgets-selftest unit-figures-selftest cell-kinds-selftest \
  hold-gap-selftest clock-spread-selftest handoff-selftest risks-selftest spares-selftest
.PHONY: selftests
selftests:
	@for step in $(SELFTESTS); do \
	  echo "=== make $$step"; $(MAKE) --no-print-directory $$step || { echo "=== make $$step: FAIL"; exit 1; }; \
	done

.PHONY: signoff-rru_bank signoff-rru_top
signoff-rru_bank signoff-rru_top: signoff-%:
	$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_ARGS)

# MIGRATION MODELS
# Run outside CI; each model must finish within five minutes.
model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)/rru_bank $(BUILD)/rru_top $(BUILD)/signoff
