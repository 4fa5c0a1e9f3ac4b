# KNOWN RISKS ON THE SIGNED-OFF LAYOUT
# The round trip, the pass-through against the crossbars and the migration bus (runs/risk-*.rst). Each table in
# RISKS_BUILD names the script, the build files and the corner; 'make risks' then puts the tables into the records
# between their 'risks begin' and 'risks end' lines, unless RISKS_RECORDS is empty.
RISKS_BUILD   ?= $(CHECKS_BUILD)/risks
RISKS_CPUS    ?= 14
RISKS_PIN     := taskset -c $(RISKS_CPUS)
RISKS_TIMEOUT ?= 1800
RISKS_SEED    ?= 1
RISKS_DB      ?= $(TOP_LAYOUT)/final.odb
RISKS_DEF     ?= $(TOP_LAYOUT)/final.def
RISKS_GDS     ?= $(TOP_LAYOUT)/final.gds
RISKS_SPEF    ?= $(TOP_SIGNOFF)/parasitics/CORNER.spef
RISKS_BANK_LIB ?= $(BUILD)/rru_bank/abstract/rru_bank_CORNER.lib
RISKS_BANK_LEF ?= $(BUILD)/rru_bank/abstract/rru_bank.lef
RISKS_TECH_LEF ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
RISKS_SDC_func  ?= constraints/rru_top.func.sdc
RISKS_SDC_shift ?= constraints/rru_top.shift.sdc
RISKS_ANALYSES_func  ?= round_trip pass_through migration
RISKS_ANALYSES_shift ?= migration
RISKS_SESSIONS := func.SS func.FF shift.SS shift.FF
RISKS_WORKLOAD_LOG ?= $(RISKS_BUILD)/workload.log
RISKS_RECORDS ?= runs
RISKS_PICTURE ?= doc/rru_top_routed.png
RISKS_PICTURE_MAX_BYTES ?= 1500000
# The build folder, named on the command line after a recorded run (RISKS_RUN=rru_top-05), and the checkout.
RISKS_RUN ?= $(TOP_LAYOUT)
RISKS_CHECKOUT = $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)$(shell \
  git --no-optional-locks status --porcelain --untracked-files=no 2>/dev/null | grep -q . && echo ' with local changes')
RISKS_RUN_TEXT = $(RISKS_RUN), checkout $(RISKS_CHECKOUT)

.PHONY: risks risks-selftest risks-bench risks-latency risks-cuts risks-summary risks-records picture-rru_top \
        $(addprefix risks-paths-,$(RISKS_SESSIONS))

risks:
	@mkdir -p $(RISKS_BUILD) && rm -f $(RISKS_BUILD)/*.txt $(RISKS_BUILD)/*.rst $(RISKS_BUILD)/*.log $(RISKS_BUILD)/*.tsv
	@$(call layout-read,$(RISKS_DEF))
	@$(call layout-read,$(call layout-def,$(RISKS_DB)),$(RISKS_DB))
	@$(call layout-read,$(call signoff-def,$(RISKS_SPEF)),$(RISKS_SPEF))
	@status=0; for step in risks-bench risks-latency risks-cuts $(addprefix risks-paths-,$(RISKS_SESSIONS)); do \
	  $(MAKE) --no-print-directory $$step > $(RISKS_BUILD)/$$step.out 2>&1 || status=1; \
	done; \
	$(MAKE) --no-print-directory risks-summary || status=1; \
	if [ -n "$(RISKS_RECORDS)" ]; then $(MAKE) --no-print-directory risks-records || status=1; fi; \
	exit $$status

# ROUND TRIP: LATENCY FROM THE BENCH
# The bench prints the least and greatest latency over the measured window, the number of port-bank pairs seen and
# a PAIR line with each pair's least and greatest latency.
risks-bench:
	@mkdir -p $(dir $(RISKS_WORKLOAD_LOG))
	timeout $(RISKS_TIMEOUT) $(RISKS_PIN) $(POPPY) sim -f tb/rru_tb.f --top rru_tb --seed $(RISKS_SEED) --threads 1 \
	  +test=workload +seed=$(RISKS_SEED) > $(RISKS_WORKLOAD_LOG) 2>&1; echo "exit $$?" >> $(RISKS_WORKLOAD_LOG)

define RISKS_LATENCY_AWK
$$1 == "FIGURE" { figure[$$2] = $$3 }
$$1 == "PAIR" { pairs++; low[$$3, $$5] = $$7; high[$$3, $$5] = $$9; if ($$7 != $$9 || $$9 > 9) uneven++ }
/^BENCH PASS/ { passed = 1 }
/^exit / { code = $$2 }
END {
  split("lookups_per_cycle latency_min_cycles latency_max_cycles port_bank_pairs", names, " ")
  missing = ""
  for (i = 1; i <= 4; i++) if (!(names[i] in figure)) missing = missing " " names[i]
  if (missing != "") verdict = "FAIL, no FIGURE" missing " in " bench_log
  else if (!passed || code != 0) verdict = "FAIL, the bench did not pass (exit " code "), see " bench_log
  else if (figure["latency_min_cycles"] != figure["latency_max_cycles"] || figure["latency_max_cycles"] > 9) \
    verdict = "FAIL, latency " figure["latency_min_cycles"] " to " figure["latency_max_cycles"] " cycles"
  else if (figure["port_bank_pairs"] < 64) verdict = "FAIL, only " figure["port_bank_pairs"] " port-bank pairs measured"
  else if (pairs < 64) verdict = "FAIL, " pairs + 0 " PAIR lines, not 64, in " bench_log
  else if (uneven) verdict = "FAIL, " uneven " port-bank pairs with a latency other than 9 throughout"
  else verdict = "PASS, latency " figure["latency_max_cycles"] " cycles on every one of " figure["port_bank_pairs"] " port-bank pairs"
  source = "Made by tools/risks.mk from the simulator's run of tb/rru_tb.sv, +test=workload +seed=" seed \
    " on the RTL (" bench_log "), checkout " checkout "."
  rule = "==================  ====="
  table = rule "\nfigure              value\n" rule
  for (i = 1; i <= 4; i++) table = table sprintf("\n%-18s  %s", names[i], (names[i] in figure) ? figure[names[i]] : "-")
  table = table "\n" rule
  grid = "====  " ; head = "port  "
  for (b = 0; b < 8; b++) { grid = grid "======  "; head = head sprintf("bank %d  ", b) }
  table = table "\n\nLatency in cycles of each port-bank pair (least to greatest over the window):\n\n" grid "\n" head "\n" grid
  for (p = 0; p < 8; p++) {
    line = sprintf("%-4d  ", p)
    for (b = 0; b < 8; b++) line = line sprintf("%-6s  ", ((p, b) in low) ? (low[p, b] == high[p, b] ? low[p, b] : low[p, b] "-" high[p, b]) : "-")
    table = table "\n" line
  }
  table = table "\n" grid
  print "Latency of the workload run\n" source "\n\n" table "\n\nlatency: " verdict > txt
  print source "\n\n" table "\n\nWorkload run: " verdict "." > rst
  print "latency: " verdict
  exit (verdict ~ /^PASS/) ? 0 : 1
}
endef
export RISKS_LATENCY_AWK

risks-latency:
	@test -s $(RISKS_WORKLOAD_LOG) || { echo "latency: FAIL, missing $(RISKS_WORKLOAD_LOG)"; exit 1; }
	@awk -v bench_log=$(RISKS_WORKLOAD_LOG) -v seed=$(RISKS_SEED) -v checkout='$(RISKS_CHECKOUT)' \
	  -v txt=$(RISKS_BUILD)/latency.txt -v rst=$(RISKS_BUILD)/latency.rst "$$RISKS_LATENCY_AWK" $(RISKS_WORKLOAD_LOG)

# PASS-THROUGH: ROUTED WIRES AT THE CUTS
risks-cuts:
	@mkdir -p $(RISKS_BUILD)
	@$(call layout-read,$(RISKS_DEF))
	@timeout $(RISKS_TIMEOUT) $(RISKS_PIN) $(PYTHON) scripts/cut_tracks.py --def $(RISKS_DEF) --lef $(RISKS_BANK_LEF) \
	  --tech $(RISKS_TECH_LEF) --run '$(RISKS_RUN_TEXT)' --txt $(RISKS_BUILD)/cuts.txt --rst $(RISKS_BUILD)/cuts.rst \
	  --tsv $(RISKS_BUILD)/cuts.tsv > $(RISKS_BUILD)/cuts.log 2>&1; result=$$?; cat $(RISKS_BUILD)/cuts.log; \
	  grep -q '^cut tracks: PASS' $(RISKS_BUILD)/cuts.log && [ $$result -eq 0 ]

# TIMING OF ALL THREE, ONE LAYOUT SESSION A MODE AND CORNER
# $(call risks-session,MODE,CORNER)
define risks-session
	@mkdir -p $(RISKS_BUILD)
	@$(call layout-read,$(call layout-def,$(RISKS_DB)),$(RISKS_DB))
	@$(call layout-read,$(call signoff-def,$(RISKS_SPEF)),$(RISKS_SPEF))
	@RISK_LIBS='$(call asap7-libs,$2,RVT LVT SLVT) $(subst CORNER,$2,$(RISKS_BANK_LIB))' RISK_DB=$(RISKS_DB) \
	  RISK_SDC=$(RISKS_SDC_$1) RISK_SPEF=$(subst CORNER,$2,$(RISKS_SPEF)) RISK_CORNER=$2 RISK_MODE=$1 \
	  RISK_OUT=$(RISKS_BUILD) RISK_ANALYSES='$(RISKS_ANALYSES_$1)' RISK_RUN='$(RISKS_RUN_TEXT)' \
	  timeout $(RISKS_TIMEOUT) $(RISKS_PIN) $(LAYPNR) -threads 1 -exit scripts/risk_paths.tcl \
	  > $(RISKS_BUILD)/paths.$1.$2.log 2>&1; result=$$?; grep '^risk' $(RISKS_BUILD)/paths.$1.$2.log; \
	  grep -q '^risk paths $1 $2: PASS' $(RISKS_BUILD)/paths.$1.$2.log && [ $$result -eq 0 ] \
	    || { echo "risk paths $1 $2: FAIL (exit $$result), see $(RISKS_BUILD)/paths.$1.$2.log"; exit 1; }
endef

$(addprefix risks-paths-,$(RISKS_SESSIONS)): risks-paths-%:
	$(call risks-session,$(word 1,$(subst ., ,$*)),$(word 2,$(subst ., ,$*)))

# ONE LINE EACH
# A risk passes only when every log it draws on ends with its own PASS line.
define risks-line
	@cd $(RISKS_BUILD) && verdicts=""; status=PASS; \
	for item in $2; do \
	  file=$${item%%:*}; words=$$(echo "$${item#*:}" | tr _ ' '); \
	  line=$$(grep -h "^$$words" $$file 2>/dev/null | tail -1); \
	  case "$$line" in *": PASS"*) ;; *) status=FAIL ;; esac; \
	  verdicts="$$verdicts; $${line:-$$words: no result in $$file}"; \
	done; echo "$1: $$status$$verdicts"
endef

risks-summary:
	$(call risks-line,risk round trip,latency.txt:latency: paths.func.SS.log:risk_round_trip_func_SS: \
	  paths.func.FF.log:risk_round_trip_func_FF:)
	$(call risks-line,risk pass-through,cuts.log:cut_tracks: paths.func.SS.log:risk_pass-through_func_SS: \
	  paths.func.FF.log:risk_pass-through_func_FF:)
	$(call risks-line,risk migration bus,paths.func.SS.log:risk_migration_bus_func_SS: \
	  paths.func.FF.log:risk_migration_bus_func_FF: paths.shift.SS.log:risk_migration_bus_shift_SS: \
	  paths.shift.FF.log:risk_migration_bus_shift_FF:)

# TABLES INTO THE RECORDS
# Each '.. risks begin NAME' line is followed by build/checks/risks/NAME up to its '.. risks end NAME' line. A table
# that was not made leaves the record's old one in place, and the target fails.
define RISKS_SPLICE_AWK
/^\.\. risks begin / {
  print; name = $$4; path = dir "/" name; skip = 0
  if ((getline line < path) > 0) {
    print ""; print line
    while ((getline line < path) > 0) print line
    close(path); print ""; skip = 1
  } else { print "risks: no " path " for " FILENAME > "/dev/stderr"; missing = 1 }
  next
}
/^\.\. risks end / { skip = 0 }
!skip { print }
END { exit missing }
endef
export RISKS_SPLICE_AWK

risks-records:
	@status=0; for record in $(wildcard $(RISKS_RECORDS)/risk-*.rst); do \
	  awk -v dir=$(RISKS_BUILD) "$$RISKS_SPLICE_AWK" $$record > $(RISKS_BUILD)/record.tmp || status=1; \
	  cmp -s $(RISKS_BUILD)/record.tmp $$record || { cp $(RISKS_BUILD)/record.tmp $$record; echo "risks: $$record updated"; }; \
	done; rm -f $(RISKS_BUILD)/record.tmp; exit $$status

# SELF-TEST
# A missing parasitics file, a 300 ps clock in a copy of the constraints, a missing DEF, a DEF without its NETS
# section and a bench log with a latency of 10 must each fail with the check's own words.
RISKS_FAULT := $(RISKS_BUILD)/selftest

risks-selftest:
	rm -rf $(RISKS_FAULT) && mkdir -p $(RISKS_FAULT)
	$(call expect-failure,$(MAKE) --no-print-directory risks-paths-func.SS RISKS_BUILD=$(RISKS_FAULT)/missing \
	  RISKS_SPEF=$(RISKS_FAULT)/none.spef,$(RISKS_FAULT)/missing/paths.func.SS.log,FAIL$(comma) missing $(RISKS_FAULT)/none.spef)
	sed 's/-period 1000/-period 300/' $(RISKS_SDC_func) > $(RISKS_FAULT)/fast_clock.sdc
	$(call expect-failure,$(MAKE) --no-print-directory risks-paths-func.SS RISKS_BUILD=$(RISKS_FAULT)/slack \
	  RISKS_SDC_func=$(RISKS_FAULT)/fast_clock.sdc RISKS_ANALYSES_func=round_trip,$(RISKS_FAULT)/slack/paths.func.SS.log,risk paths func SS: round trip port .* setup: slack -)
	$(call expect-failure,$(MAKE) --no-print-directory risks-cuts RISKS_BUILD=$(RISKS_FAULT)/def \
	  RISKS_DEF=$(RISKS_FAULT)/none.def,$(RISKS_FAULT)/def/cuts.log,cut tracks: FAIL$(comma) missing $(RISKS_FAULT)/none.def)
	sed '/^NETS /,/^END NETS/d' $(RISKS_DEF) > $(RISKS_FAULT)/no_nets.def
	$(call expect-failure,$(MAKE) --no-print-directory risks-cuts RISKS_BUILD=$(RISKS_FAULT)/nets \
	  RISKS_DEF=$(RISKS_FAULT)/no_nets.def,$(RISKS_FAULT)/nets/cuts.log,cut tracks: FAIL$(comma) .*no NETS section)
	rm -f $(RISKS_FAULT)/no_nets.def
	printf 'FIGURE lookups_per_cycle 8.000\nFIGURE latency_min_cycles 9\nFIGURE latency_max_cycles 10\nFIGURE port_bank_pairs 64\nBENCH PASS\nexit 0\n' \
	  > $(RISKS_FAULT)/workload.log
	$(call expect-failure,$(MAKE) --no-print-directory risks-latency RISKS_BUILD=$(RISKS_FAULT) \
	  RISKS_WORKLOAD_LOG=$(RISKS_FAULT)/workload.log,$(RISKS_FAULT)/latency.txt,latency: FAIL$(comma) latency 9 to 10)
	{ printf 'FIGURE lookups_per_cycle 8.000\nFIGURE latency_min_cycles 9\nFIGURE latency_max_cycles 9\nFIGURE port_bank_pairs 64\n'; \
	  for p in 0 1 2 3 4 5 6 7; do for b in 0 1 2 3 4 5 6 7; do \
	    echo "PAIR port $$p bank $$b latency 9 to $$([ $$p$$b = 75 ] && echo 10 || echo 9) cycles"; done; done; \
	  printf 'BENCH PASS\nexit 0\n'; } > $(RISKS_FAULT)/workload.log
	$(call expect-failure,$(MAKE) --no-print-directory risks-latency RISKS_BUILD=$(RISKS_FAULT) \
	  RISKS_WORKLOAD_LOG=$(RISKS_FAULT)/workload.log,$(RISKS_FAULT)/latency.txt,latency: FAIL$(comma) 1 port-bank pairs with)

# PICTURE OF THE ROUTED TOP FROM ITS GDS
picture-rru_top:
	@mkdir -p $(RISKS_BUILD)
	$(RISKS_PIN) $(KLAYOUT) -zz -r scripts/gds_picture.py -rd gds=$(RISKS_GDS) -rd def=$(RISKS_DEF) \
	  -rd png=$(RISKS_PICTURE) > $(RISKS_BUILD)/picture.log 2>&1 || { cat $(RISKS_BUILD)/picture.log; exit 1; }
	@cat $(RISKS_BUILD)/picture.log
	@size=$$(stat -c %s $(RISKS_PICTURE)); [ $$size -le $(RISKS_PICTURE_MAX_BYTES) ] \
	  || { echo "picture: $(RISKS_PICTURE) is $$size bytes, over $(RISKS_PICTURE_MAX_BYTES)"; exit 1; }
