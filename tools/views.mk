# HAND-OFF SET
# The views of both levels, written from their final layouts, with the pin tables, the scan description and the
# clock and power notes. The small views are also committed under handoff/ and sign-off compares them with these
# ([[rebuilt]]); the manifest covers every view and 'make handoff-compare' compares it with the committed one.
HANDOFF         := $(BUILD)/handoff
HANDOFF_CPUS    ?= $(RRU_TOP_CPUS)
HANDOFF_THREADS ?= $(RRU_TOP_THREADS)
HANDOFF_TIMEOUT ?= 1800
HANDOFF_PIN     := taskset -c $(HANDOFF_CPUS)
HANDOFF_LAYPNR   = timeout $(HANDOFF_TIMEOUT) $(HANDOFF_PIN) $(LAYPNR) -threads $(HANDOFF_THREADS) -exit
HANDOFF_CORNERS := SS TT FF

# The final layouts are taken as they stand and never rebuilt here: 'make gds-rru_bank gds-rru_top' makes them.
HANDOFF_TOP          ?= $(TOP_LAYOUT)
HANDOFF_BANK         ?= $(BUILD)/rru_bank
HANDOFF_TOP_SIGNOFF  ?= $(TOP_SIGNOFF)
HANDOFF_BANK_SIGNOFF ?= $(BUILD)/signoff/rru_bank
HANDOFF_LAYOUTS := $(foreach level,$(HANDOFF_TOP) $(HANDOFF_BANK),$(addprefix $(level)/final.,odb def v gds))

# The kit has no layout of its SRAM models, so the GDS places them by name only.
HANDOFF_SRAMS := fakeram_256x64 fakeram7_64x256

HANDOFF_LEVEL_SMALL = $1.lef $(foreach corner,$(HANDOFF_CORNERS),$1_$(corner).lib) $1.func.sdc $1.shift.sdc \
                      $1.abstract.sdc $1.pins.csv $1.scan.txt
HANDOFF_LEVEL_LARGE = $1.gds $1.def $1.v $(foreach corner,$(HANDOFF_CORNERS),$1_$(corner).spef)
HANDOFF_SMALL := $(call HANDOFF_LEVEL_SMALL,rru_top) $(call HANDOFF_LEVEL_SMALL,rru_bank)
HANDOFF_LARGE := $(call HANDOFF_LEVEL_LARGE,rru_top) $(call HANDOFF_LEVEL_LARGE,rru_bank)
HANDOFF_NOTES := rru_top.clock.txt rru_top.power.txt
# The power note is left out of the manifest: it restates the figures of the sign-off run, which are recorded in
# runs/signoff.csv and compared there.
HANDOFF_VIEWS := $(HANDOFF_SMALL) rru_top.clock.txt $(HANDOFF_LARGE)

HANDOFF_LIBS = $(call asap7-libs,$1,RVT LVT SLVT) $(RRU_BANK_MACRO_LIBS)
handoff-source = $(notdir $(1:/=)) final.def $$(sha256sum $1/final.def | cut -c1-12)

.PHONY: handoff handoff-views handoff-commit handoff-compare handoff-selftest

# VIEWS OF THE LAYOUTS
# The partition's Liberty views come first, so that the top's are written over the same partition model. The writer's
# stamp on the first line of each LEF and Liberty view is dropped, because those views are committed outside tools/.
handoff-views:
	@$(call layout-read,$(HANDOFF_TOP)/final.def,$(HANDOFF_TOP)/final.odb)
	@for file in $(HANDOFF_LAYOUTS); do test -s $$file || \
	  { echo "handoff: FAIL, no $$file; make gds-rru_bank gds-rru_top builds the layouts"; exit 1; }; done
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/logs
	set -e; for corner in $(HANDOFF_CORNERS); do \
	  RRU_DB=$(HANDOFF_BANK)/final.odb RRU_CORNER=$$corner RRU_OUT=$(HANDOFF) RRU_BANK_SDC_DIR=$(CURDIR)/constraints \
	  RRU_LIBS="$$(echo '$(call HANDOFF_LIBS,CORNER)' | sed s/CORNER/$$corner/g)" FLOW_HOME=$(FLOW_HOME) \
	    $(HANDOFF_LAYPNR) flow/rru_bank/write_abstract.tcl > $(HANDOFF)/logs/rru_bank_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF)/logs/rru_bank_$$corner.log; echo "handoff: FAIL, rru_bank views at $$corner"; exit 1; }; \
	done
	set -e; for corner in $(HANDOFF_CORNERS); do \
	  RRU_DB=$(HANDOFF_TOP)/final.odb RRU_CORNER=$$corner RRU_OUT=$(HANDOFF) RRU_SDC=$(RRU_TOP_SDC_SYNTH) \
	  RRU_LIBS="$$(echo '$(call asap7-libs,CORNER,RVT LVT SLVT) $(abspath $(HANDOFF))/rru_bank_CORNER.lib' | \
	    sed s/CORNER/$$corner/g)" FLOW_HOME=$(FLOW_HOME) \
	    $(HANDOFF_LAYPNR) flow/rru_top/write_abstract.tcl > $(HANDOFF)/logs/rru_top_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF)/logs/rru_top_$$corner.log; echo "handoff: FAIL, rru_top views at $$corner"; exit 1; }; \
	done
	sed -i '1{/generated-by: /d}' $(HANDOFF)/*.lef $(HANDOFF)/*.lib
	set -e; for level in rru_top:$(HANDOFF_TOP) rru_bank:$(HANDOFF_BANK); do \
	  name=$${level%%:*}; folder=$${level#*:}; \
	  for kind in gds def v; do cp $$folder/final.$$kind $(HANDOFF)/$$name.$$kind; done; \
	  cp constraints/$$name.func.sdc constraints/$$name.shift.sdc $(HANDOFF)/; \
	done

# Checks of the views: pins and arcs of every Liberty view against the LEF, scan_en's arcs shown, and the cells
# that each GDS must hold.
	$(PYTHON) scripts/handoff_views.py libs --lef $(HANDOFF)/rru_top.lef --watch scan_en --watch clk \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/rru_top_$(corner).lib)
	$(PYTHON) scripts/handoff_views.py libs --lef $(HANDOFF)/rru_bank.lef --watch scan_en --watch clk \
	  --netlist $(HANDOFF)/rru_bank.v --top rru_bank $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/rru_bank_$(corner).lib)
	$(PYTHON) scripts/handoff_views.py gds --top rru_top --holds rru_bank $(addprefix --abstract ,$(HANDOFF_SRAMS)) \
	  $(HANDOFF)/rru_top.gds
	$(PYTHON) scripts/handoff_views.py gds --top rru_bank $(addprefix --abstract ,$(HANDOFF_SRAMS)) \
	  $(HANDOFF)/rru_bank.gds

# Pin tables and scan descriptions
	set -e; for name in rru_top rru_bank; do \
	  $(PYTHON) scripts/pin_table.py $(HANDOFF)/$$name.def $(HANDOFF)/$$name.pins.csv \
	    --sdc func=constraints/$$name.func.sdc --sdc shift=constraints/$$name.shift.sdc \
	    --title "$$name pin table, made by scripts/pin_table.py from $$name.def $$(sha256sum $(HANDOFF)/$$name.def | \
	      cut -c1-12) and the modes' SDCs; budgets in ps from the mean clock arrival"; \
	done
	$(PYTHON) scripts/handoff_scan.py --top rru_top --shift-sdc constraints/rru_top.shift.sdc \
	  --func-sdc constraints/rru_top.func.sdc --liberty $(HANDOFF)/rru_top_SS.lib --pins $(HANDOFF)/rru_top.pins.csv \
	  --source "$(call handoff-source,$(HANDOFF_TOP)) and $(call handoff-source,$(HANDOFF_BANK))" \
	  --out $(HANDOFF)/rru_top.scan.txt $(HANDOFF)/rru_top.v $(HANDOFF)/rru_bank.v
	$(PYTHON) scripts/handoff_scan.py --top rru_bank --shift-sdc constraints/rru_bank.shift.sdc \
	  --func-sdc constraints/rru_bank.func.sdc --liberty $(HANDOFF)/rru_bank_SS.lib --pins $(HANDOFF)/rru_bank.pins.csv \
	  --source "$(call handoff-source,$(HANDOFF_BANK))" --out $(HANDOFF)/rru_bank.scan.txt $(HANDOFF)/rru_bank.v

# NOTES FROM THE SIGN-OFF RUNS, AND THE MANIFEST
# The clock is read flat, with the sign-off run's netlists and parasitics of each corner. Both notes stop if a sign-off
# run is of another layout than the one handed off.
HANDOFF_SAME = --same $(HANDOFF_TOP)/final.def=$(HANDOFF_TOP_SIGNOFF)/layout/final.def \
               --same $(HANDOFF_BANK)/final.def=$(HANDOFF_BANK_SIGNOFF)/layout/final.def

handoff: handoff-views
	@$(call layout-read,$(HANDOFF_TOP_SIGNOFF)/layout/final.def,$(HANDOFF_TOP_SIGNOFF))
	set -e; for corner in $(HANDOFF_CORNERS); do \
	  CLOCK_CORNER=$$corner CLOCK_LIBS="$$(echo '$(call HANDOFF_LIBS,CORNER)' | sed s/CORNER/$$corner/g)" \
	  CLOCK_TOP_NETLIST=$(HANDOFF_TOP_SIGNOFF)/layout/final.v CLOCK_BANK_NETLIST=$(HANDOFF_BANK_SIGNOFF)/layout/final.v \
	  CLOCK_TOP_SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/$$corner.spef \
	  CLOCK_BANK_SPEF=$(HANDOFF_BANK_SIGNOFF)/parasitics/$$corner.spef \
	  CLOCK_SDC=$(RRU_TOP_SDC_SYNTH) CLOCK_OUT=$(HANDOFF)/logs/clock_$$corner.tsv \
	    $(HANDOFF_LAYPNR) scripts/handoff_clock.tcl > $(HANDOFF)/logs/clock_$$corner.log 2>&1 \
	    || { grep '^clock note' $(HANDOFF)/logs/clock_$$corner.log; tail -5 $(HANDOFF)/logs/clock_$$corner.log; \
	         echo "handoff: FAIL, clock session at $$corner"; exit 1; }; \
	  grep '^clock note' $(HANDOFF)/logs/clock_$$corner.log; \
	done
	$(PYTHON) scripts/handoff_notes.py clock $(HANDOFF_SAME) --pins $(HANDOFF)/rru_top.pins.csv \
	  --out $(HANDOFF)/rru_top.clock.txt $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/logs/clock_$(corner).tsv)
	$(PYTHON) scripts/handoff_manifest.py write --folder $(HANDOFF) --out $(HANDOFF)/manifest.csv $(HANDOFF_VIEWS)
	$(PYTHON) scripts/handoff_notes.py power $(HANDOFF_SAME) \
	  --top-report $(HANDOFF_TOP_SIGNOFF)/report.json --bank-report $(HANDOFF_BANK_SIGNOFF)/report.json \
	  --top-instances $(HANDOFF_TOP_SIGNOFF)/power/instances.tsv \
	  --bank-instances $(HANDOFF_BANK_SIGNOFF)/power/instances.tsv \
	  --top-ir $(HANDOFF_TOP_SIGNOFF)/ir --bank-ir $(HANDOFF_BANK_SIGNOFF)/ir \
	  --top-limits signoff/rru_top.limits.toml --bank-limits signoff/rru_bank.limits.toml \
	  --bumps signoff/rru_top.bumps.toml --out $(HANDOFF)/rru_top.power.txt

handoff-compare:
	@$(call layout-read,$(HANDOFF)/rru_top.def,$(HANDOFF)/manifest.csv)
	$(PYTHON) scripts/handoff_manifest.py compare $(HANDOFF)/manifest.csv handoff/manifest.csv

handoff-commit:
	test -s $(HANDOFF)/manifest.csv || { echo "handoff-commit: no manifest; run make handoff first"; exit 1; }
	mkdir -p handoff
	cd $(HANDOFF) && cp $(HANDOFF_SMALL) $(HANDOFF_NOTES) manifest.csv $(CURDIR)/handoff/

# SELF-TESTS
# Each check of the hand-off must fail on a planted fault: a Liberty view that lost scan_en, the partition's Liberty
# read without its netlist (its three unread inputs then have no arc), a GDS that places cells it does not hold, an
# SDC with a command the pin table does not read, a broken scan chain, a sign-off run of another layout, a report
# without its power, a clock session without parasitics and a manifest with one view changed.
HANDOFF_FAULT := $(HANDOFF)/selftest

handoff-selftest:
	@for file in $(HANDOFF)/manifest.csv $(HANDOFF_BANK_SIGNOFF)/report.json; do test -s $$file || \
	  { echo "handoff selftest: no $$file; run make handoff first"; exit 1; }; done
	rm -rf $(HANDOFF_FAULT) && mkdir -p $(HANDOFF_FAULT)
	sed 's/pin("scan_en")/pin("scan_enable")/' $(HANDOFF)/rru_top_SS.lib > $(HANDOFF_FAULT)/rru_top_SS.lib
	$(call expect-failure,$(PYTHON) scripts/handoff_views.py libs --lef $(HANDOFF)/rru_top.lef \
	  $(HANDOFF_FAULT)/rru_top_SS.lib > $(HANDOFF_FAULT)/libs.log 2>&1,$(HANDOFF_FAULT)/libs.log,LEF pins have no pin here$(comma) such as scan_en)
	$(call expect-failure,$(PYTHON) scripts/handoff_views.py libs --lef $(HANDOFF)/rru_bank.lef \
	  $(HANDOFF)/rru_bank_SS.lib > $(HANDOFF_FAULT)/arcs.log 2>&1,$(HANDOFF_FAULT)/arcs.log,pins have no timing arc$(comma) such as mig_in_tag)
	$(call expect-failure,$(PYTHON) scripts/handoff_views.py gds --top rru_bank $(HANDOFF)/rru_bank.gds \
	  > $(HANDOFF_FAULT)/gds.log 2>&1,$(HANDOFF_FAULT)/gds.log,places 2 cells it does not define)
	{ cat constraints/rru_top.func.sdc; echo 'set_input_transition 20 [all_inputs]'; } > $(HANDOFF_FAULT)/func.sdc
	$(call expect-failure,$(PYTHON) scripts/pin_table.py $(HANDOFF)/rru_top.def $(HANDOFF_FAULT)/pins.csv \
	  --sdc func=$(HANDOFF_FAULT)/func.sdc > $(HANDOFF_FAULT)/pins.log 2>&1,$(HANDOFF_FAULT)/pins.log,set_input_transition.* is not read)
	$(PYTHON) scripts/scan_fault.py $(HANDOFF)/rru_bank.v $(HANDOFF_FAULT)/rru_bank.v
	$(call expect-failure,$(PYTHON) scripts/handoff_scan.py --top rru_bank --shift-sdc constraints/rru_bank.shift.sdc \
	  --liberty $(HANDOFF)/rru_bank_SS.lib --pins $(HANDOFF)/rru_bank.pins.csv --source planted \
	  --out $(HANDOFF_FAULT)/scan.txt $(HANDOFF_FAULT)/rru_bank.v > $(HANDOFF_FAULT)/scan.log 2>&1,\
	  $(HANDOFF_FAULT)/scan.log,scan description: FAIL)
	$(call expect-failure,$(PYTHON) scripts/handoff_notes.py clock --same $(HANDOFF)/rru_bank.def=$(HANDOFF)/rru_top.def \
	  --pins $(HANDOFF)/rru_top.pins.csv --out $(HANDOFF_FAULT)/clock.txt $(HANDOFF)/logs/clock_SS.tsv \
	  > $(HANDOFF_FAULT)/layout.log 2>&1,$(HANDOFF_FAULT)/layout.log,is not the layout)
	sed 's/"power_mw": [-0-9.e+]*,//' $(HANDOFF_BANK_SIGNOFF)/report.json > $(HANDOFF_FAULT)/report.json
	$(call expect-failure,$(PYTHON) scripts/handoff_notes.py power $(HANDOFF_SAME) \
	  --top-report $(HANDOFF_TOP_SIGNOFF)/report.json --bank-report $(HANDOFF_FAULT)/report.json \
	  --top-instances $(HANDOFF_TOP_SIGNOFF)/power/instances.tsv \
	  --bank-instances $(HANDOFF_BANK_SIGNOFF)/power/instances.tsv \
	  --top-ir $(HANDOFF_TOP_SIGNOFF)/ir --bank-ir $(HANDOFF_BANK_SIGNOFF)/ir \
	  --top-limits signoff/rru_top.limits.toml --bank-limits signoff/rru_bank.limits.toml \
	  --bumps signoff/rru_top.bumps.toml --out $(HANDOFF_FAULT)/power.txt > $(HANDOFF_FAULT)/power.log 2>&1,\
	  $(HANDOFF_FAULT)/power.log,gives no power_mw)
	$(call expect-failure,CLOCK_CORNER=SS CLOCK_LIBS="$(call HANDOFF_LIBS,SS)" \
	  CLOCK_TOP_NETLIST=$(HANDOFF_TOP_SIGNOFF)/layout/final.v CLOCK_BANK_NETLIST=$(HANDOFF_BANK_SIGNOFF)/layout/final.v \
	  CLOCK_TOP_SPEF=$(HANDOFF_FAULT)/none.spef CLOCK_BANK_SPEF=$(HANDOFF_BANK_SIGNOFF)/parasitics/SS.spef \
	  CLOCK_SDC=$(RRU_TOP_SDC_SYNTH) CLOCK_OUT=$(HANDOFF_FAULT)/clock.tsv $(HANDOFF_LAYPNR) scripts/handoff_clock.tcl \
	  > $(HANDOFF_FAULT)/spef.log 2>&1,$(HANDOFF_FAULT)/spef.log,clock note: FAIL$(comma) missing $(HANDOFF_FAULT)/none.spef)
	awk -F, '$$1 == "rru_top.def" { $$4 = "planted" } 1' OFS=, $(HANDOFF)/manifest.csv \
	  > $(HANDOFF_FAULT)/manifest.csv
	$(call expect-failure,$(PYTHON) scripts/handoff_manifest.py compare $(HANDOFF)/manifest.csv \
	  $(HANDOFF_FAULT)/manifest.csv > $(HANDOFF_FAULT)/compare.log 2>&1,$(HANDOFF_FAULT)/compare.log,differs$(comma) rru_top.def)
