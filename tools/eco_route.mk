# ECO ROUTE ON A ROUTED TOP
# Only the listed nets are routed again. Every other wired net becomes a special net of its own shapes in a scratch
# DEF, so laypnr's router can neither rip it up nor move it; the listed nets' new wiring is then spliced into the
# patched DEF, and every other line of that DEF is kept as it was.
ECO_ROUTE_CPUS    ?= 7-10
ECO_ROUTE_THREADS ?= 4
# The changed nets of the relaxed channel mask lose their old wires on M6 and M7 anyway, and with M5 as the top layer
# one gcell edge among the new cells stayed over its tracks after global routing; on M2 to M7 none did.
ECO_ROUTE_TOP     ?= M7
ECO_ROUTE_LEFS    ?= $(RRU_TOP_LEFS)
ECO_ROUTE_PIN     := taskset -c $(ECO_ROUTE_CPUS)
ECO_ROUTE_SCRIPTS := scripts/layout_files.py scripts/eco_scratch.py scripts/eco_splice.py scripts/eco_compare.py scripts/eco_violations.py \
                     flow/rru_top/eco_scratch_route.tcl tools/eco_route_check.tcl
ECO_ROUTE_SESSION  = RRU_LEFS='$(ECO_ROUTE_LEFS)' RRU_ECO_TOP_LAYER=$(ECO_ROUTE_TOP) \
  RRU_ECO_THREADS=$(ECO_ROUTE_THREADS) $(ECO_ROUTE_PIN) $(LAYPNR) -threads $(ECO_ROUTE_THREADS) -exit

.PHONY: eco-route eco-route-trial eco-compare eco-route-selftest

# $(call eco-overflow,LOG) adds the overflow of the session's last congestion report to its log, and fails unless it
# is 0 or if there is no report.
eco-overflow = overflow=$$(grep -A12 'GRT-0096' $1 | awk '$$1 == "Total" {print $$NF}' | tail -1); \
  echo "eco route: overflow after global routing $${overflow:-not reported}" | tee -a $1; test "$${overflow:-1}" -eq 0

# $(call eco-route-stage,OUT,PATCHED,NETS) routes the nets listed in NETS on the patched DEF and writes OUT. Beside
# OUT: the scratch DEF and its routed copy (.scratch.def, .routed.def), and one log (.log) of all steps.
# laypnr warns with DRT-9801 where metal of another net lies inside a clock rule's spacing; the scratch DEF holds no
# rules, so that count is reported, not limited.
define eco-route-stage
$1.sum: $2 $3 FORCE
	$$(call content-stamp,$$@,$2 $3 $$(ECO_ROUTE_SCRIPTS) $$(ECO_ROUTE_LEFS),$$(ECO_ROUTE_TOP) $$(ECO_ROUTE_THREADS))

$1: $1.sum
	@rm -f $1 $(basename $1).log
	$$(ECO_ROUTE_PIN) $$(PYTHON) scripts/eco_scratch.py --def $2 --nets $3 --lef $$(firstword $$(ECO_ROUTE_LEFS)) \
	  --out $(basename $1).scratch.def > $(basename $1).scratch.txt; status=$$$$?; \
	  cat $(basename $1).scratch.txt >> $(basename $1).log; cat $(basename $1).scratch.txt; exit $$$$status
	@start=$$$$(date +%s); RRU_ECO_DEF=$(basename $1).scratch.def RRU_ECO_OUT=$(basename $1).routed \
	  $$(ECO_ROUTE_SESSION) flow/rru_top/eco_scratch_route.tcl >> $(basename $1).log 2>&1 \
	  || { tail -20 $(basename $1).log; exit 1; }; \
	  echo "eco route: scratch session $$$$(($$$$(date +%s) - start)) s" >> $(basename $1).log
	@grep -h -E 'GRT-0018|GRT-0014|DRT-0199|^eco route' $(basename $1).log | tail -5
	@$$(call eco-overflow,$(basename $1).log)
	$$(ECO_ROUTE_PIN) $$(PYTHON) scripts/eco_violations.py --report $(basename $1).routed.drc.rpt --nets $3 \
	  --total "$$$$(sed -n 's/^eco route: \([0-9]*\) violations after.*/\1/p' $(basename $1).log | tail -1)" \
	  > $(basename $1).violations.txt; status=$$$$?; \
	  cat $(basename $1).violations.txt >> $(basename $1).log; cat $(basename $1).violations.txt; exit $$$$status
	$$(ECO_ROUTE_PIN) $$(PYTHON) scripts/eco_splice.py --patched $2 --routed $(basename $1).routed.def --nets $3 \
	  --lef $$(firstword $$(ECO_ROUTE_LEFS)) --out $1.new > $(basename $1).splice.txt; status=$$$$?; \
	  cat $(basename $1).splice.txt >> $(basename $1).log; cat $(basename $1).splice.txt; exit $$$$status
	$$(ECO_ROUTE_PIN) $$(PYTHON) scripts/eco_compare.py --start $2 --final $1.new --nets $3 \
	  --lef $$(firstword $$(ECO_ROUTE_LEFS)) > $(basename $1).compare.txt; status=$$$$?; \
	  cat $(basename $1).compare.txt >> $(basename $1).log; cat $(basename $1).compare.txt; exit $$$$status
	RRU_ECO_DEF=$1.new RRU_ECO_OUT=$(basename $1).check $$(ECO_ROUTE_SESSION) tools/eco_route_check.tcl \
	  >> $(basename $1).log 2>&1 || { tail -20 $(basename $1).log; exit 1; }
	@grep -h -E '^eco check' $(basename $1).log
	@places=$$$$(grep -h 'DRT-9801' $(basename $1).log | tail -1 | sed -n 's/.* at \([0-9]*\) places.*/\1/p'); \
	  echo "eco check: metal of other nets inside a clock rule's spacing at $$$${places:-0} places (DRT-9801)" \
	  | tee -a $(basename $1).log
	mv $1.new $1
endef

# STAGE OF THE ECO
ECO_ROUTE_IN   ?= $(BUILD)/rru_top_eco/place.def
ECO_ROUTE_NETS ?= $(BUILD)/rru_top_eco/route.nets
ECO_ROUTE_OUT  ?= $(BUILD)/rru_top_eco/route.def
eco-route: $(ECO_ROUTE_OUT)

# TRIAL ON RELEASE 1.2'S TOP
# Signal nets of the centre channel, evenly spread over the range of lengths, lose their wiring in a copy of the
# routed top and are routed again.
ECO_TRIAL       ?= $(BUILD)/eco_trial
ECO_TRIAL_BASE  ?= $(BUILD)/rru_top/final.def
ECO_TRIAL_COUNT ?= 150

$(ECO_TRIAL)/patched.def $(ECO_TRIAL)/route.nets &: $(ECO_TRIAL_BASE) scripts/eco_trial.py
	@mkdir -p $(ECO_TRIAL)
	$(ECO_ROUTE_PIN) $(PYTHON) scripts/eco_trial.py --def $(ECO_TRIAL_BASE) $(foreach lef,$(ECO_ROUTE_LEFS),--lef $(lef)) \
	  --count $(ECO_TRIAL_COUNT) --nets $(ECO_TRIAL)/route.nets --out $(ECO_TRIAL)/patched.def

$(eval $(call eco-route-stage,$(ECO_TRIAL)/route.def,$(ECO_TRIAL)/patched.def,$(ECO_TRIAL)/route.nets))
ifneq ($(abspath $(ECO_ROUTE_OUT)),$(abspath $(ECO_TRIAL)/route.def))
$(eval $(call eco-route-stage,$(ECO_ROUTE_OUT),$(ECO_ROUTE_IN),$(ECO_ROUTE_NETS)))
endif

eco-route-trial: $(ECO_TRIAL)/route.def
	$(MAKE) --no-print-directory eco-compare ECO_COMPARE_START=$(ECO_TRIAL_BASE) ECO_COMPARE_FINAL=$< \
	  ECO_COMPARE_NETS=$(ECO_TRIAL)/route.nets

# COMPARE WITH THE LAYOUT BEFORE THE ECO
ECO_COMPARE_START ?= $(BUILD)/rru_top/final.def
ECO_COMPARE_FINAL ?= $(ECO_ROUTE_OUT)
ECO_COMPARE_NETS  ?= $(ECO_ROUTE_NETS)

eco-compare:
	$(ECO_ROUTE_PIN) $(PYTHON) scripts/eco_compare.py --start $(ECO_COMPARE_START) --final $(ECO_COMPARE_FINAL) \
	  --nets $(ECO_COMPARE_NETS) --lef $(firstword $(ECO_ROUTE_LEFS))

# Copies of the start with one wire of an unlisted net moved, and with one power stripe moved, must fail the compare,
# and the start against itself must pass. With the first net's wiring stripped, the scratch DEF must refuse that net
# unlisted, the splice must refuse a routed DEF without its wiring, and the compare a final DEF without it. A session
# log with overflow left, and one without a congestion report, must fail the overflow check.
ECO_ROUTE_FAULT  := $(BUILD)/checks/eco_route_selftest
ECO_SCRIPT  = $(ECO_ROUTE_PIN) $(PYTHON) scripts/$1 --lef $(firstword $(ECO_ROUTE_LEFS))

# $(call eco-compare-fault,NAME,NETS,WORDS)
define eco-compare-fault
	$(call expect-failure,$(MAKE) --no-print-directory eco-compare ECO_COMPARE_FINAL=$(ECO_ROUTE_FAULT)/$1.def \
	  ECO_COMPARE_NETS=$(ECO_ROUTE_FAULT)/$2 > $(ECO_ROUTE_FAULT)/$1.log 2>&1,$(ECO_ROUTE_FAULT)/$1.log,$3)
endef

eco-route-selftest:
	rm -rf $(ECO_ROUTE_FAULT) && mkdir -p $(ECO_ROUTE_FAULT) && touch $(ECO_ROUTE_FAULT)/none.nets
	awk '$$1 == "NETS" {getline; print $$2; exit}' $(ECO_COMPARE_START) > $(ECO_ROUTE_FAULT)/first.nets
	$(MAKE) --no-print-directory eco-compare ECO_COMPARE_FINAL=$(ECO_COMPARE_START) \
	  ECO_COMPARE_NETS=$(ECO_ROUTE_FAULT)/none.nets > $(ECO_ROUTE_FAULT)/same.log 2>&1 \
	  || { echo "selftest: the check failed the unchanged layout; see $(ECO_ROUTE_FAULT)/same.log"; exit 1; }
	for plant in wire:none special:none strip:first; do \
	  $(call ECO_SCRIPT,eco_compare.py) --start $(ECO_COMPARE_START) --nets $(ECO_ROUTE_FAULT)/$${plant#*:}.nets \
	    --plant $${plant%%:*} --out $(ECO_ROUTE_FAULT)/$${plant%%:*}.def || exit 1; \
	done
	$(call eco-compare-fault,wire,none.nets,is not listed$(comma) but its wiring changed)
	$(call eco-compare-fault,special,none.nets,SPECIALNETS differ)
	$(call eco-compare-fault,strip,first.nets,listed nets have no wiring)
	$(call expect-failure,$(call ECO_SCRIPT,eco_scratch.py) --def $(ECO_ROUTE_FAULT)/strip.def \
	  --nets $(ECO_ROUTE_FAULT)/none.nets --out $(ECO_ROUTE_FAULT)/scratch.def > $(ECO_ROUTE_FAULT)/scratch.log 2>&1,\
	  $(ECO_ROUTE_FAULT)/scratch.log,have no wiring and are not listed)
	$(call expect-failure,$(call ECO_SCRIPT,eco_splice.py) --patched $(ECO_COMPARE_START) \
	  --routed $(ECO_ROUTE_FAULT)/strip.def --nets $(ECO_ROUTE_FAULT)/first.nets --out $(ECO_ROUTE_FAULT)/splice.def \
	  > $(ECO_ROUTE_FAULT)/splice.log 2>&1,$(ECO_ROUTE_FAULT)/splice.log,the routed scratch DEF has no wiring for 1 listed nets)
	printf '[INFO GRT-0096] Final congestion report:\nTotal 6762479 5371 0.08%% 0 / 3 / 3\n' > $(ECO_ROUTE_FAULT)/overflow.log
	touch $(ECO_ROUTE_FAULT)/silent.log
	$(call expect-failure,$(call eco-overflow,$(ECO_ROUTE_FAULT)/overflow.log),$(ECO_ROUTE_FAULT)/overflow.log,global routing 3$$)
	$(call expect-failure,$(call eco-overflow,$(ECO_ROUTE_FAULT)/silent.log),$(ECO_ROUTE_FAULT)/silent.log,not reported)
	printf 'violation type: Short\n\tsrcs: net:held_a obstruction:\n' > $(ECO_ROUTE_FAULT)/scratch.rpt
	printf 'violation type: Metal Spacing\n\tsrcs: net:held_a net:held_b\n' > $(ECO_ROUTE_FAULT)/held.rpt
	cat $(ECO_ROUTE_FAULT)/scratch.rpt > $(ECO_ROUTE_FAULT)/routed.rpt
	printf 'violation type: Metal Spacing\n\tsrcs: net:routed_a obstruction:\n' >> $(ECO_ROUTE_FAULT)/routed.rpt
	echo routed_a > $(ECO_ROUTE_FAULT)/routed.nets
	$(ECO_ROUTE_PIN) $(PYTHON) scripts/eco_violations.py --report $(ECO_ROUTE_FAULT)/scratch.rpt --nets $(ECO_ROUTE_FAULT)/routed.nets --total 1 \
	  > $(ECO_ROUTE_FAULT)/scratch.log 2>&1 || { cat $(ECO_ROUTE_FAULT)/scratch.log; echo "selftest: a scratch-only violation failed"; exit 1; }
	$(call expect-failure,$(ECO_ROUTE_PIN) $(PYTHON) scripts/eco_violations.py --report $(ECO_ROUTE_FAULT)/routed.rpt \
	  --nets $(ECO_ROUTE_FAULT)/routed.nets --total 2 > $(ECO_ROUTE_FAULT)/routed.log 2>&1,$(ECO_ROUTE_FAULT)/routed.log,first: Metal Spacing on routed_a)
	$(call expect-failure,$(ECO_ROUTE_PIN) $(PYTHON) scripts/eco_violations.py --report $(ECO_ROUTE_FAULT)/held.rpt \
	  --nets $(ECO_ROUTE_FAULT)/routed.nets --total 1 > $(ECO_ROUTE_FAULT)/held.log 2>&1,$(ECO_ROUTE_FAULT)/held.log,between held_a held_b)
	$(call expect-failure,$(ECO_ROUTE_PIN) $(PYTHON) scripts/eco_violations.py --report $(ECO_ROUTE_FAULT)/scratch.rpt \
	  --nets $(ECO_ROUTE_FAULT)/routed.nets --total 3 > $(ECO_ROUTE_FAULT)/count.log 2>&1,$(ECO_ROUTE_FAULT)/count.log,the router counted 3)
	rm -f $(ECO_ROUTE_FAULT)/*.def
