# RRU_TOP SETTINGS
RRU_TOP_BUILD   := $(BUILD)/rru_top
RRU_TOP_THREADS ?= 4
RRU_TOP_CPUS    ?= 4-7
RRU_TOP_PIN     := taskset -c $(RRU_TOP_CPUS)
RRU_TOP_DESIGN  := designs/rru_top.json
RRU_TOP_RTL ?= $(or $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                 $(RRU_TOP_DESIGN) 2>/dev/null),rtl/rru_pkg.sv $(filter-out rtl/rru_pkg.sv,$(sort $(wildcard rtl/*.sv))))
RRU_TOP_SDC_SYNTH  := constraints/rru_top.func.sdc
RRU_TOP_SDC_FLOW   := constraints/rru_top.flow.sdc
RRU_TOP_SDCS       := constraints/rru_top.func.sdc constraints/rru_top.shift.sdc
RRU_TOP_SDCS_FLOW  := constraints/rru_top.func.sdc $(RRU_TOP_SDC_FLOW)
export RRU_TOP_SDC_DIR := $(CURDIR)/constraints
RRU_TOP_FLOORPLAN_FLOW := $(addprefix flow/rru_top/,config.mk geometry.tcl pins.tcl partitions.tcl pdn.tcl bumps.tcl \
                            set_rc.tcl scan_swap.tcl)
RRU_TOP_PLACE_FLOW     := scripts/spare_cells.tcl $(addprefix flow/rru_top/,config.mk geometry.tcl station.tcl regions.tcl release.tcl spares.tcl \
                            report_timing.tcl ends.tcl)
RRU_TOP_GROUTE_FLOW    := $(addprefix flow/rru_top/,groute.tcl set_rc.tcl ends.tcl count_cuts.py)

# Partition views: the abstract of the partition's flow, one Liberty a corner.
RRU_TOP_BANK_VIEWS ?= $(BUILD)/rru_bank/abstract
RRU_TOP_BANK_LEF   ?= $(RRU_TOP_BANK_VIEWS)/rru_bank.lef
RRU_TOP_BANK_LIB   ?= $(RRU_TOP_BANK_VIEWS)/rru_bank_SS.lib
RRU_TOP_BANK_FAST  ?= $(RRU_TOP_BANK_VIEWS)/rru_bank_FF.lib
RRU_TOP_BANK_GDS   ?= $(BUILD)/rru_bank/final.gds
RRU_TOP_BANK       := $(RRU_TOP_BANK_LEF) $(RRU_TOP_BANK_LIB) $(RRU_TOP_BANK_FAST)

RRU_TOP_SYNTH_LIBS := $(call asap7-libs,SS,RVT LVT)
# Repair may also take SLVT cells, so every session on the layout reads all three.
RRU_TOP_LAYOUT_LIBS := $(call asap7-libs,SS,RVT LVT SLVT)
RRU_TOP_SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*
RRU_TOP_ORFS = RRU_BANK_LEF=$(abspath $(RRU_TOP_BANK_LEF)) RRU_BANK_GDS=$(abspath $(RRU_TOP_BANK_GDS)) \
  RRU_BANK_LIB=$(abspath $(RRU_TOP_BANK_LIB)) RRU_BANK_LIB_FAST=$(abspath $(RRU_TOP_BANK_FAST)) \
  RRU_TOP_FLOW_SDC=$(abspath $(RRU_TOP_SDC_FLOW)) $(RRU_TOP_PIN) $(call orfs,rru_top,$(RRU_TOP_THREADS),$1)
KLAYOUT ?= klayout
RRU_TOP_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(abspath $(RRU_TOP_BANK_LEF))
RRU_TOP_RESULTS := $(RRU_TOP_BUILD)/orfs/results/asap7/rru_top/base
RRU_TOP_LOGS    := $(RRU_TOP_BUILD)/orfs/logs/asap7/rru_top/base

# $(call rru_top_restore,STAGE,STEP) puts a saved stage back where the stock flow's next step reads it, since a
# rerun of an earlier stage clears the flow's folder.
rru_top_restore = mkdir -p $(RRU_TOP_RESULTS) && cp $(RRU_TOP_BUILD)/$1.odb $(RRU_TOP_RESULTS)/$2.odb && \
  cp $(RRU_TOP_BUILD)/$1.sdc $(RRU_TOP_RESULTS)/$2.sdc
RRU_TOP_LAYPNR = PLATFORM_DIR=$(PLATFORM_DIR) RRU_LIBS='$(RRU_TOP_LAYOUT_LIBS) $(abspath $(RRU_TOP_BANK_LIB))' \
  RRU_SDC=$(RRU_TOP_SDC_FLOW) $(RRU_TOP_PIN) $(LAYPNR) -threads $(RRU_TOP_THREADS) -exit
# A session at the fast corner alone, with the partition's fast view.
RRU_TOP_LAYPNR_FAST = PLATFORM_DIR=$(PLATFORM_DIR) \
  RRU_LIBS='$(call asap7-libs,FF,RVT LVT SLVT) $(abspath $(RRU_TOP_BANK_FAST))' \
  RRU_SDC=$(RRU_TOP_SDC_FLOW) $(RRU_TOP_PIN) $(LAYPNR) -threads $(RRU_TOP_THREADS) -exit

.PHONY: synth-rru_top floorplan-rru_top place-rru_top groute-rru_top cts-rru_top route-rru_top eco-rru_top gds-rru_top \
        congestion-rru_top ir-rru_top bumps-rru_top early-rru_top image-rru_top clean-rru_top

synth-rru_top: $(RRU_TOP_BUILD)/synth.v
floorplan-rru_top: $(RRU_TOP_BUILD)/floorplan.def
place-rru_top: $(RRU_TOP_BUILD)/place.def
groute-rru_top: $(RRU_TOP_BUILD)/groute.def
cts-rru_top: $(RRU_TOP_BUILD)/cts.def
route-rru_top: $(RRU_TOP_BUILD)/route.def
eco-rru_top: $(RRU_TOP_BUILD)/eco.def
gds-rru_top: $(RRU_TOP_BUILD)/final.gds

# SYNTHESIS, PARTITIONS AS MACROS
$(RRU_TOP_BUILD)/synth.sum: FORCE
	$(call content-stamp,$@,$(RRU_TOP_RTL) $(RRU_TOP_SDC_SYNTH) tools/synth_rru_top.tcl $(RRU_TOP_BANK_LIB) \
	  $(RRU_TOP_SYNTH_LIBS),$(RRU_TOP_RTL) | $(RRU_TOP_SYNTH_DONT_USE) | $(RRU_TOP_THREADS))

$(RRU_TOP_BUILD)/synth.v: $(RRU_TOP_BUILD)/synth.sum
	rm -rf $(RRU_TOP_BUILD)/synth && mkdir -p $(RRU_TOP_BUILD)/synth
	RRU_TOP_SYNTH_LIBS='$(RRU_TOP_SYNTH_LIBS)' RRU_TOP_SYNTH_DONT_USE='$(RRU_TOP_SYNTH_DONT_USE)' \
	RRU_TOP_BANK_LIB=$(RRU_TOP_BANK_LIB) RRU_TOP_THREADS=$(RRU_TOP_THREADS) \
	  $(RRU_TOP_PIN) $(GATESYN) tools/synth_rru_top.tcl $(RRU_TOP_BUILD)/synth $(RRU_TOP_SDC_SYNTH) $(RRU_TOP_RTL) \
	  > $(RRU_TOP_BUILD)/synth/synth.log 2>&1 || { tail -20 $(RRU_TOP_BUILD)/synth/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]' $(RRU_TOP_BUILD)/synth/synth.log
	cp $(RRU_TOP_BUILD)/synth/synth.v $@

# FLOORPLAN: DIE, PARTITIONS, PINS, TAPS AND GRID
$(RRU_TOP_BUILD)/floorplan.sum: $(RRU_TOP_BUILD)/synth.v FORCE
	$(call content-stamp,$@,$< $(RRU_TOP_SDCS_FLOW) $(RRU_TOP_FLOORPLAN_FLOW) $(RRU_TOP_BANK) tools/rru_top_parts.tcl,\
	  $(RRU_TOP_THREADS))

$(RRU_TOP_BUILD)/floorplan.def: $(RRU_TOP_BUILD)/floorplan.sum
	rm -rf $(RRU_TOP_BUILD)/orfs
	mkdir -p $(RRU_TOP_RESULTS)
	cp $(RRU_TOP_BUILD)/synth.v $(RRU_TOP_RESULTS)/1_2_yosys.v
	cp $(RRU_TOP_SDC_FLOW) $(RRU_TOP_RESULTS)/1_2_yosys.sdc
	$(call RRU_TOP_ORFS,do-1_synth do-floorplan)
	RRU_DB=$(RRU_TOP_RESULTS)/2_floorplan.odb $(RRU_TOP_PIN) $(LAYPNR) -exit tools/rru_top_parts.tcl \
	  > $(RRU_TOP_BUILD)/floorplan.parts.log 2>&1 || { tail -20 $(RRU_TOP_BUILD)/floorplan.parts.log; exit 1; }
	grep -q 'LPN-0371.*noise_cures' $(RRU_TOP_BUILD)/floorplan.parts.log
	cp $(RRU_TOP_RESULTS)/2_floorplan.odb $(RRU_TOP_BUILD)/floorplan.odb
	cp $(RRU_TOP_RESULTS)/2_floorplan.sdc $(RRU_TOP_BUILD)/floorplan.sdc
	cp $(RRU_TOP_RESULTS)/power_sources.toml $(RRU_TOP_BUILD)/power_sources.toml
	cmp -s $(RRU_TOP_BUILD)/power_sources.toml signoff/rru_top.bumps.toml || { \
	  echo "rru_top: the bump sites differ from signoff/rru_top.bumps.toml; 'make bumps-rru_top' copies them"; exit 1; }
	RRU_DB=$(RRU_TOP_BUILD)/floorplan.odb RRU_OUT=$(RRU_TOP_BUILD)/floorplan \
	  $(RRU_TOP_LAYPNR) flow/rru_top/write_views.tcl > $(RRU_TOP_BUILD)/floorplan.views.log 2>&1

# PLACEMENT OF THE TOP'S OWN LOGIC
# Every stage from here times the partitions through their views, so a new partition view redoes it even when the
# floorplan comes out the same.
$(RRU_TOP_BUILD)/place.sum: $(RRU_TOP_BUILD)/floorplan.def FORCE
	$(call content-stamp,$@,$(RRU_TOP_BUILD)/floorplan.odb $(RRU_TOP_PLACE_FLOW) $(RRU_TOP_BANK),place)

$(RRU_TOP_BUILD)/place.def: $(RRU_TOP_BUILD)/place.sum
	$(call rru_top_restore,floorplan,2_floorplan)
	$(call RRU_TOP_ORFS,do-place do-3_6_place_repair_timing)
	cp $(RRU_TOP_RESULTS)/3_6_place_repair_timing.odb $(RRU_TOP_RESULTS)/3_place.odb
	cp $(RRU_TOP_RESULTS)/3_place.odb $(RRU_TOP_BUILD)/place.odb
	cp $(RRU_TOP_RESULTS)/3_place.sdc $(RRU_TOP_BUILD)/place.sdc
	RRU_DB=$(RRU_TOP_BUILD)/place.odb RRU_OUT=$(RRU_TOP_BUILD)/place \
	  $(RRU_TOP_LAYPNR) flow/rru_top/write_views.tcl > $(RRU_TOP_BUILD)/place.views.log 2>&1
	RRU_DB=$(RRU_TOP_BUILD)/place.odb RRU_OUT=$(RRU_TOP_BUILD)/place \
	  $(RRU_TOP_LAYPNR) flow/rru_top/report_timing.tcl > $(RRU_TOP_BUILD)/place.timing.log 2>&1
	grep -E -A2 '^(wns|tns)' $(RRU_TOP_BUILD)/place.timing.log

# GLOBAL ROUTE, CONGESTION AND CUTS OF THE CENTRE CHANNEL
$(RRU_TOP_BUILD)/groute.sum: $(RRU_TOP_BUILD)/place.def FORCE
	$(call content-stamp,$@,$(RRU_TOP_BUILD)/place.odb $(RRU_TOP_GROUTE_FLOW) $(RRU_TOP_BANK),groute)

$(RRU_TOP_BUILD)/groute.def: $(RRU_TOP_BUILD)/groute.sum
	RRU_DB=$(RRU_TOP_BUILD)/place.odb RRU_OUT=$(RRU_TOP_BUILD)/groute \
	  $(RRU_TOP_LAYPNR) flow/rru_top/groute.tcl > $(RRU_TOP_BUILD)/groute.log 2>&1 \
	  || { tail -20 $(RRU_TOP_BUILD)/groute.log; exit 1; }
	$(PYTHON) flow/rru_top/count_cuts.py --guides $(RRU_TOP_BUILD)/groute.guide --def $(RRU_TOP_BUILD)/groute.def \
	  --lef $(RRU_TOP_BANK_LEF) --congestion $(RRU_TOP_BUILD)/groute.congestion.rpt --table $(RRU_TOP_BUILD)/groute.cuts.tsv \
	  --png $(RRU_TOP_BUILD)/groute.congestion.png > $(RRU_TOP_BUILD)/groute.cuts.txt
	cat $(RRU_TOP_BUILD)/groute.cuts.txt

# CLOCK TREE AND REPAIR
$(RRU_TOP_BUILD)/cts.sum: $(RRU_TOP_BUILD)/place.def FORCE
	$(call content-stamp,$@,$(RRU_TOP_BUILD)/place.odb flow/rru_top/clock_trunk.tcl flow/rru_top/post_cts.tcl \
	  flow/rru_top/clock_taps.tcl flow/rru_top/scan_stitch.tcl $(RRU_TOP_BANK),cts)

$(RRU_TOP_BUILD)/cts.def: $(RRU_TOP_BUILD)/cts.sum
	$(call rru_top_restore,place,3_place)
	$(call RRU_TOP_ORFS,do-cts)
	cp $(RRU_TOP_RESULTS)/4_cts.odb $(RRU_TOP_BUILD)/cts.odb
	cp $(RRU_TOP_RESULTS)/4_cts.sdc $(RRU_TOP_BUILD)/cts.sdc
	RRU_DB=$(RRU_TOP_BUILD)/cts.odb RRU_OUT=$(RRU_TOP_BUILD)/cts \
	  $(RRU_TOP_LAYPNR) flow/rru_top/write_views.tcl > $(RRU_TOP_BUILD)/cts.views.log 2>&1
	RRU_DB=$(RRU_TOP_BUILD)/cts.odb RRU_OUT=$(RRU_TOP_BUILD)/cts RRU_TREE=1 \
	  $(RRU_TOP_LAYPNR) flow/rru_top/report_timing.tcl > $(RRU_TOP_BUILD)/cts.timing.log 2>&1
	grep -E -A2 '^(wns|tns)' $(RRU_TOP_BUILD)/cts.timing.log

# ROUTING
$(RRU_TOP_BUILD)/route.sum: $(RRU_TOP_BUILD)/cts.def FORCE
	$(call content-stamp,$@,$(RRU_TOP_BUILD)/cts.odb flow/rru_top/post_groute.tcl flow/rru_top/clock_taps.tcl \
	  flow/rru_top/eco_slew.tcl flow/rru_top/eco_taps.tcl flow/rru_top/eco_route.tcl scripts/hold_table.tcl \
	  $(RRU_TOP_BANK),route)

$(RRU_TOP_BUILD)/route.def: $(RRU_TOP_BUILD)/route.sum
	$(call rru_top_restore,cts,4_cts)
	$(call RRU_TOP_ORFS,do-route)
	@grep -h -E 'GRT-0096|^Total ' $(RRU_TOP_LOGS)/5_1_grt.log | tail -1
	@violations=$$(grep -h 'Number of violations' $(RRU_TOP_LOGS)/5_2_route.log | tail -1 | awk '{print $$NF}' | tr -d .); \
	  test -n "$$violations" || { echo "rru_top: no violation count in the router's log"; exit 1; }; \
	  echo "rru_top: $$violations violations after detailed routing"; test "$$violations" -eq 0
	RRU_DB=$(RRU_TOP_RESULTS)/5_route.odb $(RRU_TOP_LAYPNR) flow/rru_top/eco_slew.tcl > $(RRU_TOP_BUILD)/route.eco.log 2>&1 \
	  || { tail -20 $(RRU_TOP_BUILD)/route.eco.log; exit 1; }
	grep -E '^slew eco: round|^worst slack' $(RRU_TOP_BUILD)/route.eco.log
	RRU_DB=$(RRU_TOP_RESULTS)/5_route.odb RRU_BANK_LIB=$(abspath $(RRU_TOP_BANK_LIB)) \
	  $(RRU_TOP_LAYPNR) flow/rru_top/eco_taps.tcl > $(RRU_TOP_BUILD)/route.taps.log 2>&1 \
	  || { tail -20 $(RRU_TOP_BUILD)/route.taps.log; exit 1; }
	grep -E '^tap eco: round|^worst slack' $(RRU_TOP_BUILD)/route.taps.log
	cp $(RRU_TOP_RESULTS)/5_route.odb $(RRU_TOP_BUILD)/route.odb
	cp $(RRU_TOP_RESULTS)/5_route.sdc $(RRU_TOP_BUILD)/route.sdc
	RRU_DB=$(RRU_TOP_BUILD)/route.odb RRU_OUT=$(RRU_TOP_BUILD)/route \
	  $(RRU_TOP_LAYPNR) flow/rru_top/write_views.tcl > $(RRU_TOP_BUILD)/route.views.log 2>&1

# HOLD, AND HOLD BUDGETS AT THE PARTITIONS' PINS
# Four ECOs on the extracted routed top: hold cells where an endpoint is short of the margin, with both corners
# loaded; the slew ECO again, since hold cells load nets whose drivers it had left alone (8 pins up to 415 ps at SS on
# the first run); faster thresholds on the paths that the hold cells left short of setup, with both corners; then at
# the fast corner alone buffers on the top's side of each boundary pin whose top-side hold time is short of the
# partition's budget. The new cells are routed after each but the threshold swaps, which keep every wire.
$(RRU_TOP_BUILD)/eco.sum: $(RRU_TOP_BUILD)/route.def FORCE
	$(call content-stamp,$@,$(RRU_TOP_BUILD)/route.odb flow/rru_top/eco_hold.tcl flow/rru_top/eco_slew.tcl \
	  flow/rru_top/eco_budgets.tcl flow/rru_top/eco_margin.tcl scripts/eco_setup.tcl \
	  flow/rru_top/eco_route.tcl scripts/budget_procs.tcl constraints/rru_bank.func.sdc $(RRU_TOP_BANK),\
	  eco $(RRU_TOP_SYNTH_DONT_USE))

$(RRU_TOP_BUILD)/eco.def: $(RRU_TOP_BUILD)/eco.sum
	cp $(RRU_TOP_BUILD)/route.odb $(RRU_TOP_BUILD)/eco.work.odb
	cp $(RRU_TOP_BUILD)/route.sdc $(RRU_TOP_BUILD)/eco.sdc
	RRU_DB=$(RRU_TOP_BUILD)/eco.work.odb RRU_SDC=$(RRU_TOP_SDC_FLOW) RRU_DONT_USE='$(RRU_TOP_SYNTH_DONT_USE)' \
	  RRU_SLOW_LIBS='$(RRU_TOP_LAYOUT_LIBS) $(abspath $(RRU_TOP_BANK_LIB))' \
	  RRU_FAST_LIBS='$(call asap7-libs,FF,RVT LVT SLVT) $(abspath $(RRU_TOP_BANK_FAST))' \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(RRU_TOP_PIN) $(LAYPNR) -threads $(RRU_TOP_THREADS) -exit flow/rru_top/eco_hold.tcl \
	  > $(RRU_TOP_BUILD)/eco.hold.log 2>&1 || { tail -20 $(RRU_TOP_BUILD)/eco.hold.log; exit 1; }
	grep -E '^hold eco|^worst slack' $(RRU_TOP_BUILD)/eco.hold.log
	@violations=$$(grep -h 'Number of violations' $(RRU_TOP_BUILD)/eco.hold.log | tail -1 | awk '{print $$NF}' | tr -d .); \
	  test -z "$$violations" || { echo "rru_top: $$violations violations after the hold ECO"; test "$$violations" -eq 0; }
	RRU_DB=$(RRU_TOP_BUILD)/eco.work.odb $(RRU_TOP_LAYPNR) flow/rru_top/eco_slew.tcl > $(RRU_TOP_BUILD)/eco.slew.log 2>&1 \
	  || { tail -20 $(RRU_TOP_BUILD)/eco.slew.log; exit 1; }
	grep -E '^slew eco: round|^worst slack' $(RRU_TOP_BUILD)/eco.slew.log
	@violations=$$(grep -h 'Number of violations' $(RRU_TOP_BUILD)/eco.slew.log | tail -1 | awk '{print $$NF}' | tr -d .); \
	  test -z "$$violations" || { echo "rru_top: $$violations violations after the slew ECO"; test "$$violations" -eq 0; }
	RRU_DB=$(RRU_TOP_BUILD)/eco.work.odb RRU_SDC=$(RRU_TOP_SDC_FLOW) \
	  RRU_SLOW_LIBS='$(RRU_TOP_LAYOUT_LIBS) $(abspath $(RRU_TOP_BANK_LIB))' \
	  RRU_FAST_LIBS='$(call asap7-libs,FF,RVT LVT SLVT) $(abspath $(RRU_TOP_BANK_FAST))' \
	  RRU_ECO_MARGINS=flow/rru_top/eco_margin.tcl PLATFORM_DIR=$(PLATFORM_DIR) $(RRU_TOP_PIN) \
	  $(LAYPNR) -threads $(RRU_TOP_THREADS) -exit scripts/eco_setup.tcl \
	  > $(RRU_TOP_BUILD)/eco.setup.log 2>&1 || { tail -20 $(RRU_TOP_BUILD)/eco.setup.log; exit 1; }
	grep -E '^setup eco|^worst slack' $(RRU_TOP_BUILD)/eco.setup.log
	RRU_DB=$(RRU_TOP_BUILD)/eco.work.odb RRU_BANK_LIB=$(abspath $(RRU_TOP_BANK_FAST)) \
	  RRU_BANK_SDC=constraints/rru_bank.func.sdc \
	  $(RRU_TOP_LAYPNR_FAST) flow/rru_top/eco_budgets.tcl > $(RRU_TOP_BUILD)/eco.log 2>&1 \
	  || { tail -20 $(RRU_TOP_BUILD)/eco.log; exit 1; }
	grep -E '^budget eco|^worst slack' $(RRU_TOP_BUILD)/eco.log
	@violations=$$(grep -h 'Number of violations' $(RRU_TOP_BUILD)/eco.log | tail -1 | awk '{print $$NF}' | tr -d .); \
	  test -n "$$violations" || { echo "rru_top: the budget ECO routed nothing"; exit 1; }; \
	  echo "rru_top: $$violations violations after the budget ECO"; test "$$violations" -eq 0
	mv $(RRU_TOP_BUILD)/eco.work.odb $(RRU_TOP_BUILD)/eco.odb
	RRU_DB=$(RRU_TOP_BUILD)/eco.odb RRU_OUT=$(RRU_TOP_BUILD)/eco \
	  $(RRU_TOP_LAYPNR) flow/rru_top/write_views.tcl > $(RRU_TOP_BUILD)/eco.views.log 2>&1

# FINAL DATABASE AND GDS, WITH THE PARTITIONS' GDS MERGED
# The final report extracts parasitics, which stops at shorts. The database and DEF are written before that, so the
# GDS is still merged while routing faults remain, and the report's failure is told.
$(RRU_TOP_BUILD)/final.sum: $(RRU_TOP_BUILD)/eco.def FORCE
	$(call content-stamp,$@,$(RRU_TOP_BUILD)/eco.odb $(RRU_TOP_BANK_GDS),final)

$(RRU_TOP_BUILD)/final.gds: $(RRU_TOP_BUILD)/final.sum
	$(call rru_top_restore,eco,5_route)
	$(call RRU_TOP_ORFS,do-finish) || { echo "rru_top: final report failed, see $(RRU_TOP_BUILD)/orfs/logs"; \
	  test -f $(RRU_TOP_RESULTS)/6_final.def; }
	$(call RRU_TOP_ORFS,do-gds)
	cp $(RRU_TOP_RESULTS)/6_final.odb $(RRU_TOP_BUILD)/final.odb
	cp $(RRU_TOP_RESULTS)/6_final.gds $@
	RRU_DB=$(RRU_TOP_BUILD)/final.odb RRU_OUT=$(RRU_TOP_BUILD)/final \
	  $(RRU_TOP_LAYPNR) flow/rru_top/write_views.tcl > $(RRU_TOP_BUILD)/final.views.log 2>&1

# CHECKS AND PICTURES
# Static drop from the bumps at the slow corner, each partition at the power of its own sign-off run.
RRU_TOP_BANK_MW ?= 20.4
ir-rru_top: $(RRU_TOP_BUILD)/cts.def
	RRU_DB=$(RRU_TOP_BUILD)/cts.odb RRU_OUT=$(RRU_TOP_BUILD)/ir RRU_BANK_MW=$(RRU_TOP_BANK_MW) RRU_VDD=0.63 \
	  $(RRU_TOP_LAYPNR) flow/rru_top/ir.tcl > $(RRU_TOP_BUILD)/ir.log 2>&1 || { tail -20 $(RRU_TOP_BUILD)/ir.log; exit 1; }
	grep -E 'PSM|Worstcase|Average|drop|Total' $(RRU_TOP_BUILD)/ir.log

# The final global route's congestion map and the nets at each cut of the centre channel, from the flow's own
# guides and congestion report (the layout's global route, not the exploratory one above).
RRU_TOP_REPORTS := $(RRU_TOP_BUILD)/orfs/reports/asap7/rru_top/base
congestion-rru_top: $(RRU_TOP_BUILD)/final.gds
	$(PYTHON) flow/rru_top/count_cuts.py --guides $(RRU_TOP_RESULTS)/route.guide --def $(RRU_TOP_BUILD)/final.def \
	  --lef $(RRU_TOP_BANK_LEF) --congestion $(RRU_TOP_REPORTS)/congestion_post_recover_power.rpt \
	  --table $(RRU_TOP_BUILD)/final.cuts.tsv --png $(RRU_TOP_BUILD)/final.congestion.png > $(RRU_TOP_BUILD)/final.cuts.txt
	grep -h -E '^Total |GRT-9010|GRT-9011' $(RRU_TOP_LOGS)/5_1_grt.log | tail -3 | tee $(RRU_TOP_BUILD)/final.overflow.txt
	cat $(RRU_TOP_BUILD)/final.cuts.txt

# The committed feed points of sign-off, from the floorplan's bump sites.
bumps-rru_top:
	cp $(RRU_TOP_BUILD)/power_sources.toml signoff/rru_top.bumps.toml

early-rru_top: $(RRU_TOP_BUILD)/place.def
	$(SIGNOFF) run $(or $(RRU_TOP_SIGNOFF),signoff/rru_top.toml) --early $(or $(RRU_TOP_EARLY),$<)

image-rru_top:
	for stage in floorplan place groute cts route final; do \
	  [ -f $(RRU_TOP_BUILD)/$$stage.def ] || continue; \
	  $(KLAYOUT) -zz -r flow/rru_top/picture.py -rd layout=$(RRU_TOP_BUILD)/$$stage.def \
	    -rd png=$(RRU_TOP_BUILD)/$$stage.png -rd lefs='$(RRU_TOP_LEFS)' > $(RRU_TOP_BUILD)/$$stage.image.log 2>&1; \
	done
	for stage in place cts route; do \
	  [ -f $(RRU_TOP_BUILD)/$$stage.def ] || continue; \
	  $(PYTHON) flow/rru_top/place_map.py --def $(RRU_TOP_BUILD)/$$stage.def --lef $(RRU_TOP_BANK_LEF) \
	    --png $(RRU_TOP_BUILD)/$$stage.map.png; \
	done

clean-rru_top:
	rm -rf $(RRU_TOP_BUILD)
