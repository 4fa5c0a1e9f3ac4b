# RELEASE 1.3: THE RELAXED CHANNEL MASK AS A WIRING PATCH ON RELEASE 1.2
# Release 1.2's layouts are rebuilt from its commit and must match its recorded final DEF checksums. The patch plan maps
# the change onto their spare cells; the trial connects the planned cells on the routed top and times it on placement
# estimates; the equivalence compares the trial's netlist with the synthesis of the patched RTL (synth-rru_top_eco).
PATCH_BUILD       ?= $(BUILD)/patch
PATCH_BASE_COMMIT := 6d0c043d26554ffeccf4ad9fe709ee4c94434ddd
PATCH_BASE        ?= $(PATCH_BUILD)/base
PATCH_BASE_RECORD ?= runs/release-1.2.txt
PATCH_TOP         ?= $(PATCH_BASE)/build/rru_top
PATCH_BANK        ?= $(PATCH_BASE)/build/rru_bank
PATCH_SYNTH       ?= $(BUILD)/rru_top_eco/synth.v
PATCH_CPUS        ?= 12-14
PATCH_THREADS     ?= 3
PATCH_LIBERTY      = $(ASAP7_LIB_DIR)/asap7sc7p5t_*_SS_nldm_*.lib*
PATCH_TIMING_LIBS  = $(call asap7-libs,SS,RVT LVT SLVT) $(abspath $(PATCH_BANK))/abstract/rru_bank_SS.lib

.PHONY: patch-base patch-plan patch-trial patch-equiv

# BASE: RELEASE 1.2 FROM ITS COMMIT
# Each level at the release's thread counts, so the layouts repeat exactly.
patch-base:
	mkdir -p $(PATCH_BASE)/src
	git archive $(PATCH_BASE_COMMIT) | tar -x -C $(PATCH_BASE)/src
	$(MAKE) -C $(PATCH_BASE)/src BUILD=$(abspath $(PATCH_BASE))/build gds-rru_bank abstract-rru_bank gds-rru_top
	@for level in rru_top rru_bank; do \
	  recorded=$$(awk -v level=$$level '$$1 == level && $$2 == "final.def" {print $$3}' $(PATCH_BASE_RECORD)); \
	  built=$$(sha256sum $(PATCH_BASE)/build/$$level/final.def | cut -c1-64); \
	  if [ -z "$$recorded" ]; then echo "patch base: FAIL, $(PATCH_BASE_RECORD) records no final.def of $$level"; exit 1; fi; \
	  if [ "$$recorded" != "$$built" ]; then echo "patch base: FAIL, $$level final.def is $$built, release 1.2 recorded $$recorded"; exit 1; fi; \
	  echo "patch base: $$level final.def $$built, as recorded"; \
	done

# PLAN
# Three ways of taking the spares: groups within 100 um of each use, any group with a whole multiplexer, and cells of
# several groups. The trial takes the last plan.
patch-plan:
	@mkdir -p $(PATCH_BUILD)
	@status=0; for way in "near:--reach 100" "group:" "split:--split"; do \
	  name=$${way%%:*}; options=$${way#*:}; \
	  echo "=== patch plan $$name"; \
	  $(PYTHON) scripts/patch_plan.py --netlist $(PATCH_TOP)/final.v --def $(PATCH_TOP)/final.def \
	    --liberty '$(PATCH_LIBERTY)' $$options --edits $(PATCH_BUILD)/$$name.tcl --list $(PATCH_BUILD)/$$name.tsv \
	    | tee $(PATCH_BUILD)/$$name.txt || status=1; \
	done; exit $$status

# TRIAL ON THE ROUTED TOP
patch-trial:
	@test -s $(PATCH_BUILD)/split.tcl || { echo "patch trial: FAIL, no $(PATCH_BUILD)/split.tcl; make patch-plan"; exit 1; }
	RRU_TOP_SDC_DIR=$(CURDIR)/constraints RRU_LIBS='$(PATCH_TIMING_LIBS)' RRU_DB=$(PATCH_TOP)/final.odb \
	RRU_SDC=$(RRU_TOP_SDC_FLOW) PLATFORM_DIR=$(PLATFORM_DIR) PATCH_EDITS=$(PATCH_BUILD)/split.tcl \
	PATCH_OUT=$(abspath $(PATCH_BUILD))/trial \
	  taskset -c $(PATCH_CPUS) $(LAYPNR) -threads $(PATCH_THREADS) -exit flow/rru_top/patch_trial.tcl \
	  > $(PATCH_BUILD)/trial.log 2>&1 || { tail -20 $(PATCH_BUILD)/trial.log; exit 1; }
	@grep '^patch trial' $(PATCH_BUILD)/trial.log; ! grep -q '^patch trial: FAIL' $(PATCH_BUILD)/trial.log

# EQUIVALENCE OF THE TRIAL WITH THE CURRENT RTL
# Sign-off's own configuration with the trial's layout and the current synthesis; the base layout itself must fail.
patch-equiv: $(PATCH_SYNTH)
	@test -s $(PATCH_BUILD)/trial.def || { echo "patch equiv: FAIL, no trial layout; make patch-trial"; exit 1; }
	set -e; for layout in trial:$(abspath $(PATCH_BUILD))/trial.def base:$(abspath $(PATCH_TOP))/final.def; do \
	  name=$${layout%%:*}; def=$${layout#*:}; \
	  sed -e 's|^synth = .*|synth = "$(abspath $(PATCH_SYNTH))"|' -e "s|^def = .*|def = \"$$def\"|" \
	    -e 's|build/rru_bank/|$(abspath $(PATCH_BANK))/|g' signoff/rru_top.toml > $(PATCH_BUILD)/equiv_$$name.toml; \
	  $(SIGNOFF) run $(PATCH_BUILD)/equiv_$$name.toml --only equiv --out $(PATCH_BUILD)/equiv_$$name \
	    > $(PATCH_BUILD)/equiv_$$name.log 2>&1 || true; \
	  grep -E '^(PASS|FAIL) +equiv|^ +fail' $(PATCH_BUILD)/equiv_$$name.log | cut -c1-200; \
	done
	@grep -q '^PASS  equiv' $(PATCH_BUILD)/equiv_trial.log && grep -q '^FAIL  equiv' $(PATCH_BUILD)/equiv_base.log \
	  && echo "patch equiv: pass, the trial equals the RTL and the base does not" \
	  || { echo "patch equiv: FAIL"; exit 1; }
