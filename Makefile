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
  "handoff" "handoff-compare" "check-rru_bank" "check-rru_top RRU_TOP_CHECKED=final" "port-budgets" "hold-gap" "flat-timing" "boundary-skew" \
  "grant-loop" \
  "risks RISKS_RECORDS=" "unit-figures" "cell-kinds" "spares" "clock-spread" "xcheck" "scan-shift-rru_bank" \
  "scan-shift-rru_top" "review-cases" "selftests"
SIGNOFF_ARGS ?= --release

# With SIGNOFF_KEEP_GOING set, a step that fails does not stop the run, which still fails at its end.
SIGNOFF_KEEP_GOING ?=

# PENDING LIST
# A miss that is not met yet stands in signoff/pending, a row each with its figure and cause. Rows whose key has a
# colon are the installed sign-off's; the others are the own checks' (scripts/pending.py). An own check passes a miss
# only where its key is listed and the figure it reads is no worse than the listed one, and prints it as PENDING; a
# listed row under which the check finds no miss fails. Each listed miss that a step of make signoff passes is written
# to SIGNOFF_PENDING_STOOD, and the run then ends OPEN, not signed off.
PENDING_LIST ?= signoff/pending
SIGNOFF_PENDING_STOOD ?= $(BUILD)/signoff-pending-stood.txt

signoff:
	@mkdir -p $(dir $(SIGNOFF_PENDING_STOOD)) && : > $(SIGNOFF_PENDING_STOOD); failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== make $$step ($$(date -u +%H:%M:%S))"; \
	  if PENDING_STOOD=$(abspath $(SIGNOFF_PENDING_STOOD)) $(MAKE) --no-print-directory $$step; then continue; fi; \
	  echo "=== make $$step: FAIL"; failed="$$failed $$step"; \
	  [ -n "$(SIGNOFF_KEEP_GOING)" ] || break; \
	done; \
	stood=$$(sort -u $(SIGNOFF_PENDING_STOOD) | tr '\n' ' '); \
	if [ -n "$$failed" ]; then echo "=== make signoff: FAIL, not signed off; failed:$$failed ($$(date -u +%H:%M:%S))"; exit 1; \
	elif [ -n "$$stood" ]; then \
	  echo "=== make signoff: OPEN, not signed off; listed misses stood: $$stood($$(date -u +%H:%M:%S))"; \
	else echo "=== make signoff: PASS, every level SIGNOFF PASS and every own check passed ($$(date -u +%H:%M:%S))"; fi

# Each own check must fail on its planted bad inputs.
SELFTESTS := xcheck-selftest scan-shift-selftest flat-timing-selftest grant-loop-selftest review-selftest \
  check-rru_top-selftest port-budgets-selftest unit-figures-selftest cell-kinds-selftest \
  hold-gap-selftest clock-spread-selftest handoff-selftest risks-selftest spares-selftest pending-selftest
.PHONY: selftests
selftests:
	@for step in $(SELFTESTS); do \
	  echo "=== make $$step"; $(MAKE) --no-print-directory $$step || { echo "=== make $$step: FAIL"; exit 1; }; \
	done

# A verdict of SIGNOFF OPEN, which exits 0, counts as a listed miss that stood.
.PHONY: signoff-rru_bank signoff-rru_top
signoff-rru_bank signoff-rru_top: signoff-%:
	@mkdir -p $(BUILD)/signoff
	{ $(SIGNOFF) run signoff/$*.toml $(SIGNOFF_ARGS); echo $$? > $(BUILD)/signoff/$*.status; } 2>&1 \
	  | tee $(BUILD)/signoff/$*.log
	@status=$$(cat $(BUILD)/signoff/$*.status); \
	if [ "$$status" -eq 0 ] && tail -n 1 $(BUILD)/signoff/$*.log | grep -q '^SIGNOFF OPEN'; then \
	  echo "$*:signoff OPEN"; [ -z "$$PENDING_STOOD" ] || echo "$*:signoff" >> "$$PENDING_STOOD"; fi; \
	exit $$status

# MIGRATION MODELS
# Run outside CI; each model must finish within five minutes.
model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)/rru_bank $(BUILD)/rru_top $(BUILD)/signoff
