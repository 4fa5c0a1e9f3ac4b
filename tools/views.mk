# HAND-OFF SET
# Layout, abstract, one Liberty a corner (each from a session of its own), netlists, parasitics, constraints and the
# pin table of the top, with the partition's views. The small views are also committed under handoff/, and sign-off
# compares them with these ([[rebuilt]]); 'make handoff-commit' copies them there.
HANDOFF := $(BUILD)/handoff
HANDOFF_VIEWS := rru_top.lef rru_top_SS.lib rru_top_TT.lib rru_top_FF.lib rru_top.pins.csv \
                 rru_bank.lef rru_bank_SS.lib rru_bank_TT.lib rru_bank_FF.lib
.PHONY: handoff handoff-commit

handoff: $(RRU_TOP_BUILD)/final.gds $(RRU_TOP_BANK_LEF)
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	set -e; for corner in SS TT FF; do \
	  RRU_DB=$(RRU_TOP_BUILD)/final.odb RRU_CORNER=$$corner RRU_OUT=$(HANDOFF) RRU_SDC=$(RRU_TOP_SDC_SYNTH) \
	  RRU_LIBS="$$(echo '$(call asap7-libs,CORNER,RVT LVT SLVT) $(abspath $(RRU_TOP_BANK_VIEWS))/rru_bank_CORNER.lib' | \
	    sed s/CORNER/$$corner/g)" FLOW_HOME=$(FLOW_HOME) \
	    $(RRU_TOP_PIN) $(LAYPNR) -threads $(RRU_TOP_THREADS) -exit flow/rru_top/write_abstract.tcl \
	    > $(HANDOFF)/$$corner.log 2>&1 || { tail -20 $(HANDOFF)/$$corner.log; exit 1; }; \
	  cp $(RRU_TOP_BANK_VIEWS)/rru_bank_$$corner.lib $(RRU_TOP_BANK_VIEWS)/rru_bank_$$corner.spef $(HANDOFF)/; \
	done
	cp $(RRU_TOP_BUILD)/final.gds $(HANDOFF)/rru_top.gds
	cp $(RRU_TOP_BUILD)/final.v $(HANDOFF)/rru_top.v
	cp $(BUILD)/rru_bank/final.v $(HANDOFF)/rru_bank.v
	cp $(RRU_TOP_BANK_LEF) $(HANDOFF)/rru_bank.lef
	cp $(RRU_TOP_BANK_GDS) $(HANDOFF)/rru_bank.gds
	cp $(RRU_TOP_SDCS) $(HANDOFF)/
	$(PYTHON) scripts/pin_table.py $(RRU_TOP_BUILD)/final.def $(HANDOFF)/rru_top.pins.csv
	cd $(HANDOFF) && ls $(HANDOFF_VIEWS) rru_top.gds rru_top.v rru_bank.v rru_bank.gds rru_top_SS.spef > /dev/null

handoff-commit:
	mkdir -p handoff
	cd $(HANDOFF) && cp $(HANDOFF_VIEWS) $(CURDIR)/handoff/
