# RRU_BANK SETTINGS
RRU_BANK_BUILD   := $(BUILD)/rru_bank
RRU_BANK_THREADS ?= 8
RRU_BANK_DESIGN  := designs/rru_bank.json
RRU_BANK_RTL ?= $(or $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                  $(RRU_BANK_DESIGN) 2>/dev/null),$(filter-out rtl/rru_top%,$(sort $(wildcard rtl/rru_pkg.sv) $(wildcard rtl/*.sv))))
RRU_BANK_SDC_FLOW := constraints/rru_bank.flow.sdc
RRU_BANK_SDCS     := constraints/rru_bank.func.sdc $(RRU_BANK_SDC_FLOW)
RRU_BANK_CONFIG   := flow/rru_bank/config.mk tools/common.mk tools/rru_bank.mk
RRU_BANK_MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(ASAP7_LIB_DIR)/fakeram7_64x256.lib
RRU_BANK_SYNTH_LIBS := $(call asap7-libs,SS,RVT LVT SLVT) $(RRU_BANK_MACRO_LIBS)
RRU_BANK_SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*
RRU_BANK_ORFS = $(call orfs,rru_bank,$(RRU_BANK_THREADS),$1)
RRU_BANK_RESULTS := $(RRU_BANK_BUILD)/orfs/results/asap7/rru_bank/base
RRU_BANK_LOGS    := $(RRU_BANK_BUILD)/orfs/logs/asap7/rru_bank/base

# DEF and netlist beside a saved database: $(call write-views,STAGE)
write-views = RRU_DB=$(RRU_BANK_BUILD)/$1.odb RRU_OUT=$(RRU_BANK_BUILD)/$1 \
  $(LAYPNR) -exit flow/rru_bank/write_views.tcl > $(RRU_BANK_BUILD)/$1.views.log 2>&1

# A stage starts from the database that the stage before it saved: $(call restore,SAVED,FLOW_NAME)
restore = mkdir -p $(RRU_BANK_RESULTS) && cp $(RRU_BANK_BUILD)/$1.odb $(RRU_BANK_RESULTS)/$2.odb \
  && cp $(RRU_BANK_BUILD)/$1.sdc $(RRU_BANK_RESULTS)/$2.sdc

.PHONY: synth-rru_bank floorplan-rru_bank gplace-rru_bank place-rru_bank cts-rru_bank route-rru_bank eco-rru_bank gds-rru_bank \
        abstract-rru_bank equiv-rru_bank early-rru_bank check-rru_bank image-rru_bank clean-rru_bank

synth-rru_bank: $(RRU_BANK_BUILD)/synth.v
floorplan-rru_bank: $(RRU_BANK_BUILD)/floorplan.odb
gplace-rru_bank: $(RRU_BANK_BUILD)/gplace.def
place-rru_bank: $(RRU_BANK_BUILD)/place.def
cts-rru_bank: $(RRU_BANK_BUILD)/cts.odb
route-rru_bank: $(RRU_BANK_BUILD)/route.odb
eco-rru_bank: $(RRU_BANK_BUILD)/eco.odb
gds-rru_bank: $(RRU_BANK_BUILD)/final.gds
abstract-rru_bank: $(RRU_BANK_BUILD)/abstract/rru_bank.lef

# SYNTHESIS
$(RRU_BANK_BUILD)/synth.sum: FORCE
	$(call content-stamp,$@,$(RRU_BANK_RTL) $(RRU_BANK_SDCS) tools/synth_rru_bank.tcl $(RRU_BANK_SYNTH_LIBS),\
	  $(RRU_BANK_RTL) | $(RRU_BANK_SYNTH_DONT_USE) | $(RRU_BANK_THREADS))

$(RRU_BANK_BUILD)/synth.v: $(RRU_BANK_BUILD)/synth.sum
	rm -rf $(RRU_BANK_BUILD)/synth && mkdir -p $(RRU_BANK_BUILD)/synth
	RRU_BANK_SYNTH_LIBS='$(RRU_BANK_SYNTH_LIBS)' RRU_BANK_SYNTH_DONT_USE='$(RRU_BANK_SYNTH_DONT_USE)' \
	RRU_BANK_THREADS=$(RRU_BANK_THREADS) RRU_BANK_SDC_DIR=$(CURDIR)/constraints \
	  $(GATESYN) tools/synth_rru_bank.tcl $(RRU_BANK_BUILD)/synth $(RRU_BANK_SDC_FLOW) $(RRU_BANK_RTL) \
	  > $(RRU_BANK_BUILD)/synth/synth.log 2>&1 || { tail -20 $(RRU_BANK_BUILD)/synth/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]|^cells|^registers|^area|slack' $(RRU_BANK_BUILD)/synth/synth.log
	cp $(RRU_BANK_BUILD)/synth/synth.v $@

# FLOORPLAN: MACROS, PINS, SCAN FLIP-FLOPS, TAPS AND GRID
$(RRU_BANK_BUILD)/floorplan.sum: $(RRU_BANK_BUILD)/synth.v FORCE
	$(call content-stamp,$@,$< $(RRU_BANK_SDCS) $(RRU_BANK_CONFIG) \
	  $(addprefix flow/rru_bank/,pins.tcl macros.tcl taps.tcl pdn.tcl pdn_checks.tcl scan_swap.tcl),$(RRU_BANK_THREADS))

$(RRU_BANK_BUILD)/floorplan.odb: $(RRU_BANK_BUILD)/floorplan.sum
	rm -rf $(RRU_BANK_BUILD)/orfs
	mkdir -p $(RRU_BANK_RESULTS)
	cp $(RRU_BANK_BUILD)/synth.v $(RRU_BANK_RESULTS)/1_2_yosys.v
	cp $(RRU_BANK_SDC_FLOW) $(RRU_BANK_RESULTS)/1_2_yosys.sdc
	$(call RRU_BANK_ORFS,do-1_synth do-floorplan)
	cp $(RRU_BANK_RESULTS)/2_floorplan.sdc $(RRU_BANK_BUILD)/floorplan.sdc
	cp $(RRU_BANK_RESULTS)/2_floorplan.odb $@

# GLOBAL PLACEMENT
# The flow stops here on a constraint that matches nothing, which the timer only warns of.
$(RRU_BANK_BUILD)/gplace.sum: $(RRU_BANK_BUILD)/floorplan.odb FORCE
	$(call content-stamp,$@,$< $(RRU_BANK_CONFIG) flow/rru_bank/spares.tcl scripts/spare_cells.tcl,\
	  $(RRU_BANK_THREADS))

$(RRU_BANK_BUILD)/gplace.def: $(RRU_BANK_BUILD)/gplace.sum
	$(call restore,floorplan,2_floorplan)
	$(call RRU_BANK_ORFS,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	! grep -hE '\[WARNING STA-(036[0-9]|0471)\]' $(RRU_BANK_LOGS)/[123]_*.log
	cp $(RRU_BANK_RESULTS)/3_3_place_gp.odb $(RRU_BANK_BUILD)/gplace.odb
	cp $(RRU_BANK_RESULTS)/2_floorplan.sdc $(RRU_BANK_BUILD)/gplace.sdc
	$(call write-views,gplace)

# REPAIR AND DETAILED PLACEMENT
$(RRU_BANK_BUILD)/place.sum: $(RRU_BANK_BUILD)/gplace.def FORCE
	$(call content-stamp,$@,$(RRU_BANK_BUILD)/gplace.odb $(RRU_BANK_CONFIG),$(RRU_BANK_THREADS))

$(RRU_BANK_BUILD)/place.def: $(RRU_BANK_BUILD)/place.sum
	$(call restore,gplace,3_3_place_gp)
	cp $(RRU_BANK_BUILD)/floorplan.sdc $(RRU_BANK_RESULTS)/2_floorplan.sdc
	$(call RRU_BANK_ORFS,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	cp $(RRU_BANK_RESULTS)/3_place.odb $(RRU_BANK_BUILD)/place.odb
	cp $(RRU_BANK_RESULTS)/3_place.sdc $(RRU_BANK_BUILD)/place.sdc
	$(call write-views,place)
	RRU_DB=$(RRU_BANK_BUILD)/place.odb RRU_SDC=$(RRU_BANK_BUILD)/place.sdc \
	RRU_LIBS='$(call asap7-libs,SS,RVT LVT SLVT) $(RRU_BANK_MACRO_LIBS)' \
	  $(LAYPNR) -exit flow/rru_bank/report_timing.tcl > $(RRU_BANK_BUILD)/place.timing.log 2>&1
	grep -A3 '^WNS' $(RRU_BANK_BUILD)/place.timing.log

# CLOCK TREE, SCAN CHAINS AND REPAIR AT BOTH CORNERS
$(RRU_BANK_BUILD)/cts.sum: $(RRU_BANK_BUILD)/place.def FORCE
	$(call content-stamp,$@,$(RRU_BANK_BUILD)/place.odb $(RRU_BANK_SDCS) $(RRU_BANK_CONFIG) \
	  $(addprefix flow/rru_bank/,post_cts.tcl scan_stitch.tcl timing_checks.tcl),$(RRU_BANK_THREADS))

$(RRU_BANK_BUILD)/cts.odb: $(RRU_BANK_BUILD)/cts.sum
	$(call restore,place,3_place)
	$(call RRU_BANK_ORFS,do-cts)
	cp $(RRU_BANK_RESULTS)/4_cts.sdc $(RRU_BANK_BUILD)/cts.sdc
	cp $(RRU_BANK_RESULTS)/4_cts.odb $@

# ROUTING
$(RRU_BANK_BUILD)/route.sum: $(RRU_BANK_BUILD)/cts.odb FORCE
	$(call content-stamp,$@,$< $(RRU_BANK_CONFIG),$(RRU_BANK_THREADS))

$(RRU_BANK_BUILD)/route.odb: $(RRU_BANK_BUILD)/route.sum
	$(call restore,cts,4_cts)
	$(call RRU_BANK_ORFS,do-route)
	cp $(RRU_BANK_RESULTS)/5_route.sdc $(RRU_BANK_BUILD)/route.sdc
	cp $(RRU_BANK_RESULTS)/5_route.odb $@

# SETUP ECO ON THE ROUTED DATABASE
$(RRU_BANK_BUILD)/eco.sum: $(RRU_BANK_BUILD)/route.odb FORCE
	$(call content-stamp,$@,$< constraints/rru_bank.func.sdc scripts/eco_setup.tcl flow/rru_bank/eco_margin.tcl,\
	  eco)

$(RRU_BANK_BUILD)/eco.odb: $(RRU_BANK_BUILD)/eco.sum
	cp $(RRU_BANK_BUILD)/route.odb $(RRU_BANK_BUILD)/eco.work.odb
	cp $(RRU_BANK_BUILD)/route.sdc $(RRU_BANK_BUILD)/eco.sdc
	RRU_DB=$(RRU_BANK_BUILD)/eco.work.odb RRU_SDC=constraints/rru_bank.func.sdc RRU_BANK_SDC_DIR=$(CURDIR)/constraints \
	  RRU_ECO_MARGINS=flow/rru_bank/eco_margin.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	  RRU_SLOW_LIBS='$(call asap7-libs,SS,RVT LVT SLVT) $(RRU_BANK_MACRO_LIBS)' \
	  RRU_FAST_LIBS='$(call asap7-libs,FF,RVT LVT SLVT) $(RRU_BANK_MACRO_LIBS)' \
	  $(LAYPNR) -threads $(RRU_BANK_THREADS) -exit scripts/eco_setup.tcl > $(RRU_BANK_BUILD)/eco.log 2>&1 \
	  || { tail -20 $(RRU_BANK_BUILD)/eco.log; exit 1; }
	grep -E '^setup eco' $(RRU_BANK_BUILD)/eco.log
	mv $(RRU_BANK_BUILD)/eco.work.odb $@

# FINAL DATABASE AND GDS
$(RRU_BANK_BUILD)/final.sum: $(RRU_BANK_BUILD)/eco.odb FORCE
	$(call content-stamp,$@,$< $(RRU_BANK_CONFIG),$(RRU_BANK_THREADS))

$(RRU_BANK_BUILD)/final.gds: $(RRU_BANK_BUILD)/final.sum
	$(call restore,eco,5_route)
	$(call RRU_BANK_ORFS,do-finish do-gds)
	cp $(RRU_BANK_RESULTS)/6_final.sdc $(RRU_BANK_BUILD)/final.sdc
	cp $(RRU_BANK_RESULTS)/6_final.odb $(RRU_BANK_BUILD)/final.odb
	cp $(RRU_BANK_RESULTS)/6_final.gds $@
	$(call write-views,final)

# ABSTRACT: LEF, AND LIBERTY FROM ONE SESSION A CORNER
$(RRU_BANK_BUILD)/abstract.sum: $(RRU_BANK_BUILD)/final.gds FORCE
	$(call content-stamp,$@,$(RRU_BANK_BUILD)/final.odb constraints/rru_bank.func.sdc flow/rru_bank/write_abstract.tcl,abstract)

$(RRU_BANK_BUILD)/abstract/rru_bank.lef: $(RRU_BANK_BUILD)/abstract.sum
	mkdir -p $(RRU_BANK_BUILD)/abstract
	set -e; for corner in SS TT FF; do \
	  RRU_DB=$(RRU_BANK_BUILD)/final.odb RRU_CORNER=$$corner RRU_OUT=$(RRU_BANK_BUILD)/abstract \
	  RRU_BANK_SDC_DIR=$(CURDIR)/constraints \
	  RRU_LIBS="$$(echo '$(call asap7-libs,CORNER,RVT LVT SLVT) $(RRU_BANK_MACRO_LIBS)' | sed s/CORNER/$$corner/g)" \
	    $(LAYPNR) -exit flow/rru_bank/write_abstract.tcl > $(RRU_BANK_BUILD)/abstract/$$corner.log 2>&1 \
	    || { tail -20 $(RRU_BANK_BUILD)/abstract/$$corner.log; exit 1; }; \
	done

# EQUIVALENCE OF THE ROUTED NETLIST WITH THE RTL, SCAN OFF
# The chains are stitched after the tree, and an open SI pin of the placed netlist is not compared.
RRU_BANK_EQ := $(RRU_BANK_BUILD)/eqcheck
equiv-rru_bank: $(RRU_BANK_BUILD)/final.gds
	rm -rf $(RRU_BANK_EQ) && mkdir -p $(RRU_BANK_EQ)/in
	$(GATESYN) ref --top rru_bank $(foreach lib,$(RRU_BANK_SYNTH_LIBS),--lib $(lib)) \
	  --remove-port scan_out -o $(RRU_BANK_EQ)/in/ref.v $(RRU_BANK_RTL) > $(RRU_BANK_EQ)/ref.log 2>&1
	$(PYTHON) tools/drop_ports.py scan_out $(RRU_BANK_BUILD)/final.v $(RRU_BANK_EQ)/in/layout.v
	cp -r $(RRU_BANK_BUILD)/synth/stages $(RRU_BANK_EQ)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/layout.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'rru_bank'"; \
	  echo "verilog_design2_top: 'rru_bank'"; \
	  echo "liberty_files: [$$(echo $(abspath $(RRU_BANK_SYNTH_LIBS)) | sed 's/ /, /g')]"; \
	  cat tools/eqcheck_rru_bank.yaml; } > $(RRU_BANK_EQ)/job.yaml
	cd $$(realpath $(RRU_BANK_EQ)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; exit $$status

# CHECKS ON A LAYOUT
# The floorplan checks read the routed layout by default, since the scan rules apply only once the chains are
# stitched after the clock tree; RRU_BANK_CHECKED=place reads the placed one. The early sign-off reads the placed one.
RRU_BANK_CHECKED ?= final
RRU_BANK_EARLY   ?= place
RRU_BANK_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

early-rru_bank: $(RRU_BANK_BUILD)/$(RRU_BANK_EARLY).def
	$(SIGNOFF) run $(or $(RRU_BANK_SIGNOFF),signoff/rru_bank.toml) --early $<

check-rru_bank: $(RRU_BANK_BUILD)/$(RRU_BANK_CHECKED).def
	$(PYTHON) scripts/check_floorplan.py --def $< --config flow/rru_bank/config.mk \
	  $(foreach lef,$(RRU_BANK_LEFS),--lef $(lef)) --stage $(if $(filter final,$(RRU_BANK_CHECKED)),final,placed) \
	  --pending $(PENDING_LIST)
	$(PYTHON) scripts/slvt_share.py $<
	$(PYTHON) scripts/utilization.py --def $< --config flow/rru_bank/config.mk $(foreach lef,$(RRU_BANK_LEFS),--lef $(lef)) \
	  --target 53 $(if $(filter final,$(RRU_BANK_CHECKED)),,--below 8) --key rru_bank.utilization --pending $(PENDING_LIST)

image-rru_bank: $(RRU_BANK_BUILD)/$(RRU_BANK_CHECKED).def
	QT_QPA_PLATFORM=offscreen RRU_DEF=$< RRU_PNG=$(abspath $(RRU_BANK_BUILD)/$(RRU_BANK_CHECKED).png) \
	  FLOW_HOME=$(FLOW_HOME) $(OPENROAD_GUI) -no_init scripts/layout_image.tcl > $(RRU_BANK_BUILD)/image.log 2>&1

clean-rru_bank:
	rm -rf $(RRU_BANK_BUILD)
