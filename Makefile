include tools/common.mk

# ECO COPY
# Release 1.3 is built from a copy of the frozen sources with eco/refresh_mask.patch applied (eco-source below).
ECO_BUILD := $(BUILD)/rru_top_eco
ECO_SRC   := $(ECO_BUILD)/src
ECO_FILES := $(ECO_BUILD)/rru_tb.f

-include $(filter-out tools/common.mk,$(sort $(wildcard tools/*.mk)))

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
# Release 1.3, from a clean checkout: the partition to GDS, its views and its sign-off; release 1.2's top rebuilt
# from this tree and checked against release 1.2's recorded final DEFs (eco-base); the patched copy and its synthesis;
# the ECO on release 1.2's routed top and the placement check against its start; the hand-off views from the ECO
# layout; the ECO's sign-off (signoff/rru_top_eco.toml) with the release bars; then every own check, each reading the
# ECO's layout (TOP_RELEASE, eco by default). It stops at the first step that fails.
SIGNOFF_STEPS := "gds-rru_bank abstract-rru_bank" "signoff-rru_bank" "gds-rru_top" "eco-base" \
  "eco-source synth-rru_top_eco" "eco-final" "eco-placement" "handoff-views" "signoff-rru_top_eco" \
  "handoff" "handoff-compare" "check-rru_top RRU_TOP_CHECKED=final" "port-budgets" "hold-gap" "flat-timing" "boundary-skew" \
  "grant-loop" \
  "risks RISKS_RECORDS=" "unit-figures" "cell-kinds" "spares" "clock-spread" "xcheck" "scan-shift-rru_bank" \
  "scan-shift-rru_top" "review-cases" "selftests"
SIGNOFF_ARGS ?= --release

# A step named in SIGNOFF_WAIVED still runs and prints its verdict, but its failure does not stop the run. One is
# waived, listed open in the README with its figure (runs/rru_top-07-closure.rst): the boundary skew, which missed
# the plan's 30 ps in every trunk layout.
SIGNOFF_WAIVED ?= boundary-skew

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
  hold-gap-selftest clock-spread-selftest handoff-selftest risks-selftest spares-selftest eco-placement-selftest \
  eco-source-selftest eco-route-selftest
.PHONY: selftests
selftests:
	@for step in $(SELFTESTS); do \
	  echo "=== make $$step"; $(MAKE) --no-print-directory $$step || { echo "=== make $$step: FAIL"; exit 1; }; \
	done

.PHONY: signoff-rru_bank signoff-rru_top signoff-rru_top_eco
signoff-rru_bank signoff-rru_top signoff-rru_top_eco: signoff-%:
	$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_ARGS)

# ECO SOURCES
# The copy holds rtl/, tb/ and the models that the bench's file list names, and is remade whenever their contents or
# the patch change. Its file list names the copy by the path in BUILD, so a change of BUILD remakes it too. A hunk that needs an offset or fuzz fails the copy, because the patch then no longer matches the
# frozen sources line for line and has to be made again.
ECO_PATCH   := eco/refresh_mask.patch
ECO_SOURCES := $(sort $(wildcard rtl/* tb/* models/*))

.PHONY: eco-source
eco-source: $(ECO_FILES)

$(ECO_BUILD)/src.sum: FORCE
	$(call content-stamp,$@,$(ECO_SOURCES) $(ECO_PATCH),$(ECO_SRC) | $(ECO_SOURCES))

$(ECO_FILES): $(ECO_BUILD)/src.sum
	rm -rf $(ECO_SRC) $@ && mkdir -p $(ECO_SRC)
	cp --parents $(ECO_SOURCES) $(ECO_SRC)/
	patch -p1 -d $(ECO_SRC) --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $(ECO_PATCH) \
	  > $(ECO_BUILD)/patch.log 2>&1 || { cat $(ECO_BUILD)/patch.log; echo "eco-source: FAIL, $(ECO_PATCH) does not apply"; exit 1; }
	@if grep -E -i 'offset|fuzz' $(ECO_BUILD)/patch.log; then \
	  echo "eco-source: FAIL, $(ECO_PATCH) applies only with an offset or fuzz"; exit 1; fi
	sed 's|^|$(ECO_SRC)/|' $(ECO_SRC)/tb/rru_tb.f > $@
	@echo "eco-source: $(ECO_PATCH) applied to $(ECO_SRC)"

# A patch with one context line changed must fail, and so must one whose hunks all start two lines early.
ECO_SOURCE_FAULT := $(ECO_BUILD)/selftest
.PHONY: eco-source-selftest
eco-source-selftest:
	rm -rf $(ECO_SOURCE_FAULT) && mkdir -p $(ECO_SOURCE_FAULT)
	awk 'hunk && !done && /^ / {$$0 = " x" substr($$0, 2); done = 1} /^@@ / {hunk = 1} 1' $(ECO_PATCH) > $(ECO_SOURCE_FAULT)/context.patch
	awk '/^@@ /{split($$2, old, ","); $$2 = "-" (substr(old[1], 2) - 2) "," old[2]} 1' $(ECO_PATCH) > $(ECO_SOURCE_FAULT)/offset.patch
	$(call expect-failure,$(MAKE) --no-print-directory eco-source ECO_BUILD=$(ECO_SOURCE_FAULT)/context \
	  ECO_PATCH=$(ECO_SOURCE_FAULT)/context.patch > $(ECO_SOURCE_FAULT)/context.log 2>&1,$(ECO_SOURCE_FAULT)/context.log,FAIL$(comma) .* does not apply)
	$(call expect-failure,$(MAKE) --no-print-directory eco-source ECO_BUILD=$(ECO_SOURCE_FAULT)/offset \
	  ECO_PATCH=$(ECO_SOURCE_FAULT)/offset.patch > $(ECO_SOURCE_FAULT)/offset.log 2>&1,$(ECO_SOURCE_FAULT)/offset.log,FAIL$(comma) .* offset or fuzz)

# MIGRATION MODELS
# Run outside CI; each model must finish within five minutes.
model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)/rru_bank $(BUILD)/rru_top $(ECO_BUILD) $(BUILD)/signoff
