# RELEASE 1.3: THE RELAXED CHANNEL MASK AS AN ECO ON RELEASE 1.2'S ROUTED TOP
# The start is the frozen top as this tree rebuilds it ($(RRU_TOP_BUILD)/final.*), checked against release 1.2's
# recorded final DEF. The plan derives the change from its netlist, the placement stage adds the new cells with every
# start cell locked, the routing stage routes only the new and changed nets with every other wire held, and the final
# stage writes the database, netlist and GDS that the ECO's sign-off (signoff/rru_top_eco.toml) reads.
ECO_BUILD       := $(BUILD)/rru_top_eco
ECO_START_DEF   := $(RRU_TOP_BUILD)/final.def
ECO_START_ODB   := $(RRU_TOP_BUILD)/final.odb
ECO_BASE_RECORD := runs/release-1.2.txt
ECO_SITES_SHARE ?= 0.15
ECO_LIBERTY      = $(ASAP7_LIB_DIR)/asap7sc7p5t_*_SS_nldm_*.lib*
ECO_SLOW_LIBS    = $(RRU_TOP_LAYOUT_LIBS) $(abspath $(RRU_TOP_BANK_LIB))
ECO_FAST_LIBS    = $(call asap7-libs,FF,RVT LVT SLVT) $(abspath $(RRU_TOP_BANK_FAST))
ECO_LAYPNR = PLATFORM_DIR=$(PLATFORM_DIR) RRU_TOP_SDC_DIR=$(CURDIR)/constraints $(RRU_TOP_PIN) $(LAYPNR) \
  -threads $(RRU_TOP_THREADS) -exit

.PHONY: eco-base eco-plan eco-sites eco-place eco-final

eco-base: $(ECO_BUILD)/base.ok
eco-plan: $(ECO_BUILD)/plan.tcl
eco-sites: $(ECO_BUILD)/sites.txt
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

# SITES UNDER HELD WIRES
# Every wired net of the start as a special net of its shapes, as the routing stage holds them, and the bins of rows
# where those wires leave new cells too few ways into their pins.
$(ECO_BUILD)/sites.sum: $(ECO_BUILD)/base.ok FORCE
	$(call content-stamp,$@,$(ECO_START_DEF) scripts/eco_scratch.py scripts/eco_sites.py scripts/layout_files.py,sites $(ECO_SITES_SHARE))

$(ECO_BUILD)/sites.txt: $(ECO_BUILD)/sites.sum
	: > $(ECO_BUILD)/sites.none
	$(PYTHON) scripts/eco_scratch.py --def $(ECO_START_DEF) --nets $(ECO_BUILD)/sites.none \
	  --lef $(firstword $(RRU_TOP_LEFS)) --out $(ECO_BUILD)/sites.scratch.def
	$(PYTHON) scripts/eco_sites.py --scratch $(ECO_BUILD)/sites.scratch.def --share $(ECO_SITES_SHARE) --out $(ECO_BUILD)/sites.work.txt
	rm -f $(ECO_BUILD)/sites.scratch.def
	mv $(ECO_BUILD)/sites.work.txt $@

# PLACEMENT AND REPAIR OF THE NEW CELLS
$(ECO_BUILD)/place.sum: $(ECO_BUILD)/plan.tcl $(ECO_BUILD)/sites.txt FORCE
	$(call content-stamp,$@,$(ECO_START_ODB) $< $(ECO_BUILD)/sites.txt flow/rru_top/eco_mask.tcl flow/rru_top/eco_route.tcl \
	  $(RRU_TOP_SDC_FLOW) $(RRU_TOP_BANK),place $(RRU_TOP_SYNTH_DONT_USE) | $(RRU_TOP_THREADS))

$(ECO_BUILD)/place.def: $(ECO_BUILD)/place.sum
	RRU_DB=$(ECO_START_ODB) RRU_SDC=$(RRU_TOP_SDC_FLOW) RRU_DONT_USE='$(RRU_TOP_SYNTH_DONT_USE)' \
	RRU_SLOW_LIBS='$(ECO_SLOW_LIBS)' RRU_FAST_LIBS='$(ECO_FAST_LIBS)' \
	ECO_EDITS=$(ECO_BUILD)/plan.tcl ECO_BLOCKED=$(ECO_BUILD)/sites.txt ECO_OUT=$(abspath $(ECO_BUILD))/place.work \
	  $(ECO_LAYPNR) flow/rru_top/eco_mask.tcl > $(ECO_BUILD)/place.log 2>&1 || { tail -20 $(ECO_BUILD)/place.log; exit 1; }
	grep -E '^eco mask' $(ECO_BUILD)/place.log
	for kind in odb cells.tsv setup.rpt hold.rpt before_repair.rpt unwired; do \
	  mv $(ECO_BUILD)/place.work.$$kind $(ECO_BUILD)/place.$$kind; done
	mv $(ECO_BUILD)/place.work.nets $(ECO_BUILD)/route.nets
	mv $(ECO_BUILD)/place.work.def $@

# ROUTING OF THE NEW AND CHANGED NETS, TIMING REPAIR, ROUTING AGAIN
# The routing stage (tools/eco_route.mk, eco-route) holds every other wire and compares the result with the placed
# DEF. Its first result is extracted, the new cells are repaired on it, and every net of the change is routed again.
# The last route is also compared with release 1.2's routed top itself, with the nets that lost their only load
# among those that may change.
$(ECO_BUILD)/route.nets: $(ECO_BUILD)/place.def

$(ECO_BUILD)/retime.sum: $(ECO_BUILD)/route.def FORCE
	$(call content-stamp,$@,$< $(ECO_BUILD)/route.nets $(ECO_BUILD)/sites.txt flow/rru_top/eco_retime.tcl \
	  flow/rru_top/eco_route.tcl $(RRU_TOP_SDC_FLOW) $(RRU_TOP_BANK),retime $(RRU_TOP_SYNTH_DONT_USE) | $(RRU_TOP_THREADS))

$(ECO_BUILD)/retime.def: $(ECO_BUILD)/retime.sum
	RRU_LEFS='$(RRU_TOP_LEFS)' RRU_SDC=$(RRU_TOP_SDC_FLOW) RRU_DONT_USE='$(RRU_TOP_SYNTH_DONT_USE)' \
	RRU_SLOW_LIBS='$(ECO_SLOW_LIBS)' ECO_DEF=$(ECO_BUILD)/route.def \
	ECO_NETS=$(ECO_BUILD)/route.nets ECO_BLOCKED=$(ECO_BUILD)/sites.txt ECO_OUT=$(abspath $(ECO_BUILD))/retime.work \
	  $(ECO_LAYPNR) flow/rru_top/eco_retime.tcl > $(ECO_BUILD)/retime.log 2>&1 || { tail -20 $(ECO_BUILD)/retime.log; exit 1; }
	grep -E '^eco retime' $(ECO_BUILD)/retime.log
	mv $(ECO_BUILD)/retime.work.nets $(ECO_BUILD)/retime.nets
	mv $(ECO_BUILD)/retime.work.cells.tsv $(ECO_BUILD)/retime.cells.tsv
	mv $(ECO_BUILD)/retime.work.def $@

$(ECO_BUILD)/retime.nets: $(ECO_BUILD)/retime.def
$(eval $(call eco-route-stage,$(ECO_BUILD)/reroute.def,$(ECO_BUILD)/retime.def,$(ECO_BUILD)/retime.nets))

$(ECO_BUILD)/route.checked: $(ECO_BUILD)/reroute.def
	cat $(ECO_BUILD)/retime.nets $(ECO_BUILD)/place.unwired > $(ECO_BUILD)/changed.nets
	$(PYTHON) scripts/eco_compare.py --start $(ECO_START_DEF) --final $< --nets $(ECO_BUILD)/changed.nets \
	  --lef $(firstword $(RRU_TOP_LEFS)) | tee $(ECO_BUILD)/route.start_compare.txt
	@grep -q '^eco compare: pass' $(ECO_BUILD)/route.start_compare.txt
	touch $@

# FINAL DATABASE, NETLIST AND GDS
# The routed DEF is read into a fresh database; the GDS is merged by the stock flow's step from that DEF in the flow's
# own results folder, so that its layer map finds the LEFs.
ECO_ORFS_RESULTS := $(ECO_BUILD)/orfs/results/asap7/rru_top/base
ECO_TIMING_LIBS   = $(call asap7-libs,$1,RVT LVT SLVT) $(abspath $(RRU_TOP_BANK_VIEWS))/rru_bank_$1.lib

eco-final: $(ECO_BUILD)/final.gds

$(ECO_BUILD)/final.sum: $(ECO_BUILD)/route.checked FORCE
	$(call content-stamp,$@,$(ECO_BUILD)/reroute.def flow/rru_top/eco_final.tcl flow/rru_top/eco_report.tcl \
	  scripts/hold_gap.tcl $(RRU_TOP_BANK_GDS) $(RRU_TOP_BANK),final)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.sum
	RRU_LEFS='$(RRU_TOP_LEFS)' RRU_ECO_DEF=$(ECO_BUILD)/reroute.def RRU_OUT=$(ECO_BUILD)/final \
	  $(ECO_LAYPNR) flow/rru_top/eco_final.tcl > $(ECO_BUILD)/final.log 2>&1 || { tail -20 $(ECO_BUILD)/final.log; exit 1; }
	grep '^eco final' $(ECO_BUILD)/final.log
	rm -rf $(ECO_BUILD)/orfs && mkdir -p $(ECO_ORFS_RESULTS) $(ECO_BUILD)/orfs/logs/asap7/rru_top/base
	cp $(ECO_BUILD)/final.def $(ECO_ORFS_RESULTS)/6_final.def
	$(call RRU_TOP_ORFS,WORK_HOME=$(abspath $(ECO_BUILD))/orfs do-gds) > $(ECO_BUILD)/gds.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/gds.log; exit 1; }
	$(foreach corner,SS FF,RRU_LIBS='$(call ECO_TIMING_LIBS,$(corner))' RRU_DB=$(ECO_BUILD)/final.odb \
	  RRU_SDC=$(RRU_TOP_SDC_FLOW) RRU_OUT=$(abspath $(ECO_BUILD))/timing_$(corner) RRU_CORNER=$(corner) \
	  $(ECO_LAYPNR) flow/rru_top/eco_report.tcl > $(ECO_BUILD)/timing_$(corner).log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/timing_$(corner).log; exit 1; }; grep '^eco report' $(ECO_BUILD)/timing_$(corner).log;)
	HOLD_VIEW=extract HOLD_SDC=$(RRU_TOP_SDC_FLOW) HOLD_OUT=$(ECO_BUILD)/flow_hold.tsv HOLD_DB=$(ECO_BUILD)/final.odb \
	HOLD_LIBS='$(call asap7-libs,FF,RVT LVT SLVT) $(abspath $(RRU_TOP_BANK_FAST))' \
	  $(ECO_LAYPNR) scripts/hold_gap.tcl > $(ECO_BUILD)/flow_hold.log 2>&1 || { tail -20 $(ECO_BUILD)/flow_hold.log; exit 1; }
	cp $(ECO_ORFS_RESULTS)/6_final.gds $@

# RECORD TABLES
# Each new cell and spare flip-flop taken, with its place and farthest load, and the fill of start and ECO
# (runs/refresh-mask-eco.cells.tsv is this table, copied from a run named in the record), and the placement map with
# the ECO's cells in red (doc/rru_top_eco_layout.png).
.PHONY: eco-record
eco-record: $(ECO_BUILD)/final.gds
	@$(call layout-read,$(ECO_BUILD)/final.def)
	$(PYTHON) scripts/eco_record.py --start $(ECO_START_DEF) --final $(ECO_BUILD)/final.def --plan $(ECO_BUILD)/plan.tsv \
	  --out $(ECO_BUILD)/record.cells.tsv
	$(PYTHON) flow/rru_top/place_map.py --def $(ECO_BUILD)/final.def --lef $(RRU_TOP_BANK_LEF) --png $(ECO_BUILD)/final.map.png
