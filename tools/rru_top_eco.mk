# RELEASE 1.3: THE RELAXED CHANNEL MASK AS AN ECO ON RELEASE 1.2'S ROUTED TOP
# The start is the frozen top as this tree rebuilds it ($(RRU_TOP_BUILD)/final.*), checked against release 1.2's
# recorded final DEF. The plan derives the change from its netlist, the placement stage adds the new cells with every
# start cell locked, the routing stage routes only the new and changed nets with every other wire held, and the final
# stage writes the database, netlist and GDS that the ECO's sign-off (signoff/rru_top_eco.toml) reads.
ECO_BUILD       := $(BUILD)/rru_top_eco
ECO_START_DEF   := $(RRU_TOP_BUILD)/final.def
ECO_START_ODB   := $(RRU_TOP_BUILD)/final.odb
ECO_BASE_RECORD := runs/release-1.2.txt
ECO_LIBERTY      = $(ASAP7_LIB_DIR)/asap7sc7p5t_*_SS_nldm_*.lib*
ECO_SLOW_LIBS    = $(RRU_TOP_LAYOUT_LIBS) $(abspath $(RRU_TOP_BANK_LIB))
ECO_FAST_LIBS    = $(call asap7-libs,FF,RVT LVT SLVT) $(abspath $(RRU_TOP_BANK_FAST))
ECO_LAYPNR = PLATFORM_DIR=$(PLATFORM_DIR) RRU_TOP_SDC_DIR=$(CURDIR)/constraints $(RRU_TOP_PIN) $(LAYPNR) \
  -threads $(RRU_TOP_THREADS) -exit

.PHONY: eco-base eco-plan eco-place eco-route-rru_top eco-final

eco-base: $(ECO_BUILD)/base.ok
eco-plan: $(ECO_BUILD)/plan.tcl
eco-place: $(ECO_BUILD)/place.def

# START: RELEASE 1.2'S ROUTED TOP
# The frozen top must be release 1.2's, byte for byte, before anything is built on it.
$(ECO_BUILD)/base.ok: $(RRU_TOP_BUILD)/final.gds
	@mkdir -p $(ECO_BUILD)
	@for level in rru_top rru_bank; do \
	  recorded=$$(awk -v level=$$level '$$1 == level && $$2 == "final.def" {print $$3}' $(ECO_BASE_RECORD)); \
	  built=$$(sha256sum $(BUILD)/$$level/final.def | cut -c1-64); \
	  if [ -z "$$recorded" ]; then echo "eco base: FAIL, $(ECO_BASE_RECORD) records no final.def of $$level"; exit 1; fi; \
	  if [ "$$recorded" != "$$built" ]; then echo "eco base: FAIL, $$level final.def is $$built, release 1.2 recorded $$recorded"; exit 1; fi; \
	  echo "eco base: $$level final.def $$built, as release 1.2 recorded"; \
	done
	@touch $@

# PLAN
$(ECO_BUILD)/plan.sum: $(ECO_BUILD)/base.ok FORCE
	$(call content-stamp,$@,$(ECO_START_DEF) $(RRU_TOP_BUILD)/final.v scripts/eco_mask.py scripts/patch_plan.py \
	  scripts/layout_files.py,plan)

$(ECO_BUILD)/plan.tcl: $(ECO_BUILD)/plan.sum
	$(PYTHON) scripts/eco_mask.py --netlist $(RRU_TOP_BUILD)/final.v --def $(ECO_START_DEF) --liberty '$(ECO_LIBERTY)' \
	  --edits $(ECO_BUILD)/plan.work.tcl --list $(ECO_BUILD)/plan.tsv | tee $(ECO_BUILD)/plan.txt
	mv $(ECO_BUILD)/plan.work.tcl $@

# PLACEMENT AND REPAIR OF THE NEW CELLS
$(ECO_BUILD)/place.sum: $(ECO_BUILD)/plan.tcl FORCE
	$(call content-stamp,$@,$(ECO_START_ODB) $< flow/rru_top/eco_mask.tcl flow/rru_top/eco_route.tcl \
	  $(RRU_TOP_SDC_FLOW) $(RRU_TOP_BANK),place $(RRU_TOP_SYNTH_DONT_USE) | $(RRU_TOP_THREADS))

$(ECO_BUILD)/place.def: $(ECO_BUILD)/place.sum
	RRU_DB=$(ECO_START_ODB) RRU_SDC=$(RRU_TOP_SDC_FLOW) RRU_DONT_USE='$(RRU_TOP_SYNTH_DONT_USE)' \
	RRU_SLOW_LIBS='$(ECO_SLOW_LIBS)' RRU_FAST_LIBS='$(ECO_FAST_LIBS)' \
	ECO_EDITS=$(ECO_BUILD)/plan.tcl ECO_OUT=$(abspath $(ECO_BUILD))/place.work \
	  $(ECO_LAYPNR) flow/rru_top/eco_mask.tcl > $(ECO_BUILD)/place.log 2>&1 || { tail -20 $(ECO_BUILD)/place.log; exit 1; }
	grep -E '^eco mask' $(ECO_BUILD)/place.log
	for kind in odb nets cells.tsv setup.rpt hold.rpt before_repair.rpt; do \
	  mv $(ECO_BUILD)/place.work.$$kind $(ECO_BUILD)/place.$$kind; done
	mv $(ECO_BUILD)/place.work.def $@
