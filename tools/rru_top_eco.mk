# ECO COPY
# Release 1.3 is built from a copy of the frozen sources with eco/refresh_mask.patch applied (eco-source below).
ECO_BUILD := $(BUILD)/rru_top_eco
ECO_SRC   := $(ECO_BUILD)/src
ECO_FILES := $(ECO_BUILD)/rru_tb.f

# SYNTHESIS OF THE ECO'S PATCHED COPY
# The rule above on the copy's RTL (make eco-source), with the frozen top's script, libraries, settings and threads.
RRU_TOP_ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RRU_TOP_RTL))

.PHONY: synth-rru_top_eco
synth-rru_top_eco: eco-source
	$(MAKE) --no-print-directory $(ECO_BUILD)/synth.v RRU_TOP_BUILD=$(ECO_BUILD) RRU_TOP_RTL='$(RRU_TOP_ECO_RTL)'

# ECO CASES
# Tests that only the ECO's patched copy holds run there (make eco-source), one test alone and with the same verdict.
REVIEW_ECO_TESTS := refresh_mask
.PHONY: $(addprefix review-eco-case-,$(REVIEW_ECO_TESTS))
$(addprefix review-eco-case-,$(REVIEW_ECO_TESTS)): review-eco-case-%: eco-source
	@$(MAKE) --no-print-directory review-case-$* REVIEW_TESTS=$* REVIEW_FILES=$(ECO_FILES) REVIEW_LOGS=$(REVIEW_BUILD)/eco

# ECO PLACEMENT
# The ECO's cells against its start, release 1.2's routed top: no cell but fill may move, turn or go, and a cell may
# change master only where ECO_PLACEMENT_ALLOW names it. Until the ECO exists the switch points at release 1.2 itself,
# which must pass with no change.
ECO_START_DEF       ?= $(RRU_TOP_BUILD)/final.def
ECO_DEF             ?= $(TOP_LAYOUT)/final.def
ECO_PLACEMENT_ALLOW ?=
ECO_PLACEMENT_LIST  ?= $(TOP_CHECKS_BUILD)/eco_placement.tsv

.PHONY: eco-placement eco-placement-selftest
eco-placement:
	@mkdir -p $(dir $(ECO_PLACEMENT_LIST))
	@$(call layout-read,$(ECO_DEF))
	$(TOP_CHECKS_PIN) $(PYTHON) scripts/eco_placement.py --start $(ECO_START_DEF) --eco $(ECO_DEF) \
	  $(foreach name,$(ECO_PLACEMENT_ALLOW),--allow '$(name)') --list $(ECO_PLACEMENT_LIST)

# Copies of the start with a partition moved by one site, a spare gate turned, a lockup latch gone and a hold buffer
# given another master must each fail. The last must pass once allowed, and so must a fill cell that gives way to a
# new buffer.
ECO_PLACEMENT_FAULT := $(TOP_CHECKS_BUILD)/eco_placement_selftest

# $(call eco-fault,NAME,WORDS)
define eco-fault
	$(call expect-failure,$(MAKE) --no-print-directory eco-placement ECO_DEF=$(ECO_PLACEMENT_FAULT)/$1.def \
	  ECO_PLACEMENT_LIST=$(ECO_PLACEMENT_FAULT)/$1.tsv > $(ECO_PLACEMENT_FAULT)/$1.log 2>&1,$(ECO_PLACEMENT_FAULT)/$1.log,$2)
endef

eco-placement-selftest:
	@test -s $(ECO_START_DEF) || { echo "eco placement selftest: FAIL, no start $(ECO_START_DEF) to plant in"; exit 1; }
	rm -rf $(ECO_PLACEMENT_FAULT) && mkdir -p $(ECO_PLACEMENT_FAULT)
	awk '$$1 == "-" && $$2 == "u_bank5" && $$5 == "FIXED" { $$7 += 54 } 1' $(ECO_START_DEF) > $(ECO_PLACEMENT_FAULT)/moved.def
	sed 's/^\( *- spare_cell_g000_ao21_0 .*\) N ;$$/\1 FN ;/' $(ECO_START_DEF) > $(ECO_PLACEMENT_FAULT)/turned.def
	sed '/^ *- scan_lockup_0 /d' $(ECO_START_DEF) > $(ECO_PLACEMENT_FAULT)/removed.def
	sed 's/^\( *- hold20420 \)BUFx4_/\1BUFx2_/' $(ECO_START_DEF) > $(ECO_PLACEMENT_FAULT)/resized.def
	sed 's/^\( *- \)FILLER_0_1014 DECAPx10_ASAP7_75t_R + SOURCE DIST /\1eco_selftest_buf BUFx2_ASAP7_75t_R /' \
	  $(ECO_START_DEF) > $(ECO_PLACEMENT_FAULT)/fill.def
	@for name in moved turned removed resized fill; do \
	  cmp -s $(ECO_START_DEF) $(ECO_PLACEMENT_FAULT)/$$name.def && { echo "selftest: $$name.def equals the start"; exit 1; }; \
	done; true
	$(call eco-fault,moved,FAIL$(comma) 1 moved)
	$(call eco-fault,turned,moved: spare_cell_g000_ao21_0 .* N PLACED -> .* FN PLACED)
	$(call eco-fault,removed,FAIL$(comma) 1 removed)
	$(call eco-fault,resized,FAIL$(comma) 1 resized)
	$(MAKE) --no-print-directory eco-placement ECO_DEF=$(ECO_PLACEMENT_FAULT)/resized.def ECO_PLACEMENT_ALLOW=hold20420 \
	  ECO_PLACEMENT_LIST=$(ECO_PLACEMENT_FAULT)/allowed.tsv > $(ECO_PLACEMENT_FAULT)/allowed.log 2>&1 \
	  || { tail -5 $(ECO_PLACEMENT_FAULT)/allowed.log; echo "selftest: an allowed new master failed"; exit 1; }
	grep -q '^resized, allowed *1$$' $(ECO_PLACEMENT_FAULT)/allowed.log
	$(MAKE) --no-print-directory eco-placement ECO_DEF=$(ECO_PLACEMENT_FAULT)/fill.def ECO_PLACEMENT_LIST=$(ECO_PLACEMENT_FAULT)/fill.tsv \
	  > $(ECO_PLACEMENT_FAULT)/fill.log 2>&1 || { tail -5 $(ECO_PLACEMENT_FAULT)/fill.log; echo "selftest: a new cell in place of fill failed"; exit 1; }
	grep -q '^new cells by master: BUFx2_ASAP7_75t_R 1$$' $(ECO_PLACEMENT_FAULT)/fill.log && grep -q '^fill removed *1$$' $(ECO_PLACEMENT_FAULT)/fill.log
	@echo "selftest: the allowed new master and the new cell in place of fill passed, as they should"
	rm -f $(ECO_PLACEMENT_FAULT)/*.def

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
