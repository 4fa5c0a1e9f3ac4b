# OWN CHECKS: RESET FROM X, SCAN SHIFT AND FLAT TIMING
POPPY ?= poppy
CHECKS_BUILD   := $(BUILD)/checks
CHECKS_SEED    ?= 1
CHECKS_THREADS ?= 2
CHECKS_TIMEOUT ?= 1800
CELL_MODELS    := $(CHECKS_BUILD)/cells/files.f
SRAM_MODELS    := models/fakeram_256x64.v models/fakeram7_64x256.v
comma := ,

.PHONY: xcheck xcheck-bank-rtl xcheck-bank-netlist xcheck-top-rtl xcheck-top-netlist xcheck-selftest \
        scan-shift-rru_bank scan-shift-rru_top scan-shift-selftest flat-timing flat-timing-trial flat-timing-selftest

# The kit has RVT models only; the other thresholds get renamed copies.
$(CELL_MODELS): scripts/cell_models.py
	$(PYTHON) scripts/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $(dir $@)

# $(call four-state,BENCH,LOG,OPTIONS AND FILES) runs a bench from an all-X start. Only the bench's own PASS line passes,
# so a crash, a time-out or a bench that stops early fails.
define four-state
	@mkdir -p $(dir $2)
	@echo "$(POPPY) sim $1 > $2"
	@timeout $(CHECKS_TIMEOUT) $(POPPY) sim --seed $(CHECKS_SEED) --threads $(CHECKS_THREADS) --timescale 1ns/1ps \
	  --top $1 $3 > $2 2>&1; status=$$?; \
	  grep -E '^(edge|chain|bank_ready|req_ready|xcheck|scan shift)|ERROR|[Ee]rror' $2 | head -20; \
	  if [ $$status -ne 0 ] || ! grep -q ': PASS' $2; then echo "$1: FAIL (exit $$status), see $2"; exit 1; fi
endef

# RESET FROM X
XCHECK_BUILD ?= $(CHECKS_BUILD)/xcheck
XCHECK_BANK_RTL ?= rtl/rru_pkg.sv $(filter-out rtl/rru_pkg.sv,$(RRU_BANK_RTL))
XCHECK_TOP_RTL  ?= rtl/rru_pkg.sv $(filter-out rtl/rru_pkg.sv,$(RRU_TOP_RTL))
XCHECK_BANK_NETLIST ?= $(BUILD)/rru_bank/synth.v
XCHECK_TOP_NETLIST  ?= $(BUILD)/rru_top/synth.v
# The top's netlist holds the partitions as black boxes, filled here by the partition's netlist, or else its RTL.
XCHECK_TOP_BANK ?= $(or $(wildcard $(XCHECK_BANK_NETLIST)),$(filter-out rtl/rru_pkg.sv,$(XCHECK_BANK_RTL)))

xcheck: xcheck-bank-rtl xcheck-top-rtl xcheck-bank-netlist xcheck-top-netlist

xcheck-bank-rtl:
	$(call four-state,xcheck_bank_tb,$(XCHECK_BUILD)/bank_rtl.log,$(XCHECK_BANK_RTL) models/*.v \
	  tests/cases/xcheck_bank_tb.sv)

xcheck-top-rtl:
	$(call four-state,xcheck_top_tb,$(XCHECK_BUILD)/top_rtl.log,$(XCHECK_TOP_RTL) models/*.v tests/cases/xcheck_top_tb.sv)

xcheck-bank-netlist: $(CELL_MODELS)
	@if [ ! -f $(XCHECK_BANK_NETLIST) ]; then echo "xcheck: no $(XCHECK_BANK_NETLIST) yet, netlist run left out"; else \
	  $(MAKE) --no-print-directory xcheck-netlist-run XCHECK_BENCH=xcheck_bank_tb XCHECK_LOG=$(XCHECK_BUILD)/bank_netlist.log \
	    XCHECK_FILES='$(XCHECK_BANK_NETLIST)'; fi

xcheck-top-netlist: $(CELL_MODELS)
	@if [ ! -f $(XCHECK_TOP_NETLIST) ]; then echo "xcheck: no $(XCHECK_TOP_NETLIST) yet, netlist run left out"; else \
	  $(MAKE) --no-print-directory xcheck-netlist-run XCHECK_BENCH=xcheck_top_tb XCHECK_LOG=$(XCHECK_BUILD)/top_netlist.log \
	    XCHECK_FILES="$(XCHECK_TOP_NETLIST) $$(grep -q '^module rru_bank\b' $(XCHECK_TOP_NETLIST) || echo $(XCHECK_TOP_BANK))"; fi

.PHONY: xcheck-netlist-run
xcheck-netlist-run:
	$(call four-state,$(XCHECK_BENCH),$(XCHECK_LOG),-nospecify -f $(CELL_MODELS) $(SRAM_MODELS) rtl/rru_pkg.sv \
	  $(XCHECK_FILES) tests/cases/$(XCHECK_BENCH).sv)

# $(call expect-failure,COMMAND,LOG,WORDS): a planted fault must fail the check with the check's own words in its log.
define expect-failure
	@if $1; then echo "selftest: the check passed a bad input"; exit 1; fi
	@grep -q '$3' $2 || { echo "selftest: the check failed, but not with '$3'; see $2"; exit 1; }
	@echo "selftest: the bad input failed as it should, with '$3'"
endef

# The valid registers lose their reset in copies of the RTL: lkr_valid in the partition, ref_valid in the top.
XCHECK_FAULT := $(XCHECK_BUILD)/selftest
xcheck-selftest:
	rm -rf $(XCHECK_FAULT) && mkdir -p $(XCHECK_FAULT)/rtl
	cp $(sort $(XCHECK_TOP_RTL)) $(XCHECK_FAULT)/rtl/
	$(PYTHON) scripts/drop_reset.py rtl/rru_bank_lookup.sv $(XCHECK_FAULT)/rtl/rru_bank_lookup.sv lkr_valid
	$(PYTHON) scripts/drop_reset.py rtl/rru_refresh.sv $(XCHECK_FAULT)/rtl/rru_refresh.sv ref_valid
	$(call expect-failure,$(MAKE) --no-print-directory xcheck-bank-rtl XCHECK_BUILD=$(XCHECK_FAULT) \
	  XCHECK_BANK_RTL='$(addprefix $(XCHECK_FAULT)/rtl/,$(notdir $(XCHECK_BANK_RTL)))',$(XCHECK_FAULT)/bank_rtl.log,xcheck rru_bank: FAIL)
	$(call expect-failure,$(MAKE) --no-print-directory xcheck-top-rtl XCHECK_BUILD=$(XCHECK_FAULT) \
	  XCHECK_TOP_RTL='$(addprefix $(XCHECK_FAULT)/rtl/,$(notdir $(XCHECK_TOP_RTL)))',$(XCHECK_FAULT)/top_rtl.log,xcheck rru_top: FAIL)

# SCAN SHIFT
# The stitched netlists, unless named on the command line: the partition's final one, and the top's final one once
# it exists, before that its newest from the clock tree on.
newest-file = $(firstword $(if $(wildcard $1),$(shell ls -t $(wildcard $1))))
SCAN_BANK_NETLIST ?= $(wildcard $(BUILD)/rru_bank/final.v)
SCAN_TOP_NETLIST  ?= $(or $(wildcard $(TOP_LAYOUT)/final.v),$(call newest-file,$(addprefix $(TOP_LAYOUT)/,cts.v route.v)))
SCAN_TOP_BANK_NETLIST ?= $(SCAN_BANK_NETLIST)
SCAN_BUILD ?= $(CHECKS_BUILD)/scan

# $(call scan-shift,TOP,NETLISTS,FOLDER,OPTIONS): the chains traced through SI and QN, then shifted in simulation.
define scan-shift
	@test -n "$(strip $2)" || { echo "scan shift $1: no stitched netlist"; exit 1; }
	rm -rf $3 && mkdir -p $3
	$(PYTHON) scripts/scan_chains.py --top $1 --report $3/chains.txt --bench $3 $4 $2
	$(call four-state,scan_shift_tb,$3/shift.log,-nospecify +incdir+$3 -f $(CELL_MODELS) $(SRAM_MODELS) $2 \
	  tests/cases/scan_shift_tb.sv)
endef

scan-shift-rru_bank: $(CELL_MODELS)
	$(call scan-shift,rru_bank,$(SCAN_BANK_NETLIST),$(SCAN_BUILD)/rru_bank,--through 0)

scan-shift-rru_top: $(CELL_MODELS)
	@test -n "$(SCAN_TOP_BANK_NETLIST)" || { echo "scan shift rru_top: no stitched partition netlist"; exit 1; }
	$(if $(SCAN_TOP_NETLIST),@$(call layout-read,$(call layout-def,$(SCAN_TOP_NETLIST)),$(SCAN_TOP_NETLIST)))
	$(call scan-shift,rru_top,$(SCAN_TOP_NETLIST) $(if $(SCAN_TOP_NETLIST),$(SCAN_TOP_BANK_NETLIST)),$(SCAN_BUILD)/rru_top,\
	  --through 1)

# A small two-level netlist must pass. Two SI connections exchanged in a copy of the partition must fail the trace,
# and the shift itself when it is given the good netlist's chains.
SCAN_FAULT := $(SCAN_BUILD)/selftest
scan-shift-selftest: $(CELL_MODELS)
	@test -n "$(SCAN_BANK_NETLIST)" || { echo "scan shift: no stitched partition netlist to plant a fault in"; exit 1; }
	rm -rf $(SCAN_FAULT) && mkdir -p $(SCAN_FAULT)/good
	$(call scan-shift,scan_pair,tests/cases/scan_pair.v,$(SCAN_FAULT)/pair,--through 1)
	$(PYTHON) scripts/scan_fault.py $(SCAN_BANK_NETLIST) $(SCAN_FAULT)/rru_bank.v
	$(call expect-failure,$(MAKE) --no-print-directory scan-shift-rru_bank SCAN_BUILD=$(SCAN_FAULT) \
	  SCAN_BANK_NETLIST=$(SCAN_FAULT)/rru_bank.v,$(SCAN_FAULT)/rru_bank/chains.txt,^error:)
	$(PYTHON) scripts/scan_chains.py --top rru_bank --report $(SCAN_FAULT)/good/chains.txt --bench $(SCAN_FAULT)/good \
	  $(SCAN_BANK_NETLIST) > /dev/null
	$(call expect-failure,$(MAKE) --no-print-directory xcheck-netlist-run XCHECK_BENCH=scan_shift_tb \
	  XCHECK_LOG=$(SCAN_FAULT)/good/shift.log XCHECK_FILES='+incdir+$(SCAN_FAULT)/good $(SCAN_FAULT)/rru_bank.v',\
	  $(SCAN_FAULT)/good/shift.log,scan shift: FAIL)

# FLAT TIMING
# The final views of both levels, as a whole sign-off run leaves them, one session a corner.
FLAT_TOP_VIEWS  ?= $(TOP_SIGNOFF)
FLAT_BANK_VIEWS ?= $(BUILD)/signoff/rru_bank
FLAT_TOP_NETLIST  ?= $(FLAT_TOP_VIEWS)/layout/final.v
FLAT_BANK_NETLIST ?= $(FLAT_BANK_VIEWS)/layout/final.v
FLAT_TOP_DEF  ?= $(FLAT_TOP_VIEWS)/layout/final.def
FLAT_BANK_DEF ?= $(FLAT_BANK_VIEWS)/layout/final.def
FLAT_TOP_SPEF  ?= $(FLAT_TOP_VIEWS)/parasitics/CORNER.spef
FLAT_BANK_SPEF ?= $(FLAT_BANK_VIEWS)/parasitics/CORNER.spef
FLAT_MODES   ?= func shift
FLAT_SDC_func  ?= constraints/rru_top.func.sdc
FLAT_SDC_shift ?= constraints/rru_top.shift.sdc
FLAT_CORNERS ?= SS FF
FLAT_SKEW_LIMIT ?= 30
FLAT_BUILD   ?= $(CHECKS_BUILD)/flat
FLAT_TOOL    ?= $(LAYPNR) -threads $(CHECKS_THREADS) -exit
FLAT_LIBS = $(call asap7-libs,CORNER,RVT LVT SLVT) $(RRU_BANK_MACRO_LIBS)

flat-timing:
	@$(call layout-read,$(FLAT_TOP_DEF))
	@status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  mkdir -p $(FLAT_BUILD)/$$mode/$$corner; \
	  { $(call layout-read,$(FLAT_TOP_DEF)); } > $(FLAT_BUILD)/$$mode/$$corner.log; \
	  case $$mode in func) sdc=$(FLAT_SDC_func);; shift) sdc=$(FLAT_SDC_shift);; *) echo "flat timing: no mode $$mode"; exit 1;; esac; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(FLAT_BUILD)/$$mode/$$corner FLAT_SDC=$$sdc FLAT_TRIAL=$(FLAT_TRIAL) \
	  FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) FLAT_PENDING=$(PENDING_LIST) \
	  FLAT_LIBS="$$(echo '$(FLAT_LIBS)' | sed s/CORNER/$$corner/g)" \
	  FLAT_PHYSICAL_VERILOG=$(PLATFORM_DIR)/verilog/stdcell/empty.v \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
	  FLAT_TOP_DEF=$(FLAT_TOP_DEF) FLAT_BANK_DEF=$(FLAT_BANK_DEF) \
	  FLAT_TOP_SPEF=$(subst CORNER,$$corner,$(FLAT_TOP_SPEF)) FLAT_BANK_SPEF=$(subst CORNER,$$corner,$(FLAT_BANK_SPEF)) \
	  RRU_BANK_SDC_DIR=$(CURDIR)/constraints \
	    timeout $(CHECKS_TIMEOUT) $(FLAT_TOOL) scripts/flat_timing.tcl >> $(FLAT_BUILD)/$$mode/$$corner.log 2>&1; \
	  result=$$?; grep '^flat timing' $(FLAT_BUILD)/$$mode/$$corner.log | sed "s/^/$$mode: /"; \
	  grep -q "^flat timing $$corner: PASS" $(FLAT_BUILD)/$$mode/$$corner.log && [ $$result -eq 0 ] \
	    || { echo "flat timing $$mode $$corner: FAIL (exit $$result), see $(FLAT_BUILD)/$$mode/$$corner.log"; status=1; }; \
	done; done; exit $$status

# BOUNDARY SKEW
# The plan's target for registers on the two sides of every partition boundary, read from the last flat timing run
# of each mode and corner. A log without its verdict line fails, and so does a log of another layout than the one
# under check. A group over the target passes only as a row of the pending list that no run found worse than its
# figure, and a row of rru_top.boundary_skew that no mode and corner found over the target fails.
.PHONY: boundary-skew
boundary-skew:
	@$(call layout-read,$(FLAT_TOP_DEF))
	@current=$$($(call layout-read,$(FLAT_TOP_DEF)) | sed -n 's/.* sha256 \([0-9a-f]*\).*/\1/p'); \
	listed=""; status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  log=$(FLAT_BUILD)/$$mode/$$corner.log; \
	  logged=$$(grep -h -m1 '^layout read: ' $$log 2>/dev/null | sed -n 's/.* sha256 \([0-9a-f]*\).*/\1/p'); \
	  test -n "$$current" && test "$$logged" = "$$current" || \
	    { echo "boundary skew $$mode $$corner: FAIL, $$log is of another layout (sha256 $${logged:-none})"; \
	      status=1; continue; }; \
	  line=$$(grep -h "^boundary skew $$corner: " $$log 2>/dev/null); \
	  test -n "$$line" || { echo "boundary skew $$mode $$corner: FAIL, no verdict in $$log"; status=1; continue; }; \
	  echo "$$mode: $$line"; grep '^flat timing .*: skew ' $$log | sed "s/^/$$mode: /"; \
	  case "$$line" in *": PASS") ;; *": PENDING, listed over "*) listed="$$listed $${line#*ps: }";; *) status=1;; esac; \
	done; done; [ $$status -ne 0 ] || \
	$(PYTHON) scripts/pending.py stood --pending $(PENDING_LIST) --prefix rru_top.boundary_skew. \
	  $$(for group in $$listed; do echo rru_top.boundary_skew.$$group; done | sort -u) || status=1; \
	exit $$status

# A try of the script on the views that exist before routing, with parasitics of one level or none, and never a pass.
FLAT_TRIAL_TOP  ?= $(call newest-file,$(addprefix $(TOP_LAYOUT)/,floorplan.v place.v final.v))
FLAT_TRIAL_BANK ?= $(call newest-file,$(addprefix $(BUILD)/rru_bank/,place.v final.v))
FLAT_TRIAL_TOP_SPEF  ?=
FLAT_TRIAL_BANK_SPEF ?=

flat-timing-trial:
	$(MAKE) --no-print-directory flat-timing FLAT_TRIAL=1 FLAT_BUILD=$(FLAT_BUILD)/trial \
	  FLAT_TOP_SPEF=$(FLAT_TRIAL_TOP_SPEF) FLAT_BANK_SPEF=$(FLAT_TRIAL_BANK_SPEF) \
	  FLAT_TOP_NETLIST=$(FLAT_TRIAL_TOP) FLAT_BANK_NETLIST=$(FLAT_TRIAL_BANK)

# A missing view must fail, with the others present. So must, once the routed views exist, a partition read with a
# parasitics file that holds one net, a clock of 300 ps in a copy of the constraints, a skew limit of 10 ps, copies of
# the pending list with a group's figure set to 10 ps and another group's row taken out, and a copy with a row for a
# group that meets the target.
FLAT_FAULT := $(FLAT_BUILD)/selftest

flat-timing-selftest:
	rm -rf $(FLAT_FAULT) && mkdir -p $(FLAT_FAULT)
	touch $(FLAT_FAULT)/empty.spef
	$(call expect-failure,$(MAKE) --no-print-directory flat-timing FLAT_MODES=func FLAT_CORNERS=SS FLAT_BUILD=$(FLAT_FAULT)/missing \
	  FLAT_TOP_NETLIST=$(FLAT_TRIAL_TOP) FLAT_BANK_NETLIST=$(FLAT_TRIAL_BANK) \
	  FLAT_TOP_SPEF=$(FLAT_FAULT)/empty.spef FLAT_BANK_SPEF=$(FLAT_FAULT)/none.spef,\
	  $(FLAT_FAULT)/missing/func/SS.log,FAIL$(comma) missing $(FLAT_FAULT)/none.spef$$)
	sed 's/-period 1000/-period 300/' $(FLAT_SDC_func) > $(FLAT_FAULT)/fast_clock.sdc
	@if [ -f $(FLAT_TOP_NETLIST) ] && [ -f $(FLAT_BANK_NETLIST) ]; then \
	  $(MAKE) --no-print-directory flat-timing-fast-clock; \
	else echo "selftest: no routed views yet, the fast clock is left out"; fi

.PHONY: flat-timing-fast-clock
flat-timing-fast-clock:
	awk '/^\*D_NET/ {nets++} nets < 2' $(subst CORNER,SS,$(FLAT_BANK_SPEF)) > $(FLAT_FAULT)/one_net.spef
	$(call expect-failure,$(MAKE) --no-print-directory flat-timing FLAT_MODES=func FLAT_CORNERS=SS \
	  FLAT_BUILD=$(FLAT_FAULT)/unannotated FLAT_BANK_SPEF=$(FLAT_FAULT)/one_net.spef,$(FLAT_FAULT)/unannotated/func/SS.log,parasitics: [1-9][0-9]* drivers without)
	$(call expect-failure,$(MAKE) --no-print-directory flat-timing FLAT_MODES=func FLAT_CORNERS=SS FLAT_BUILD=$(FLAT_FAULT)/slack \
	  FLAT_SDC_func=$(FLAT_FAULT)/fast_clock.sdc,$(FLAT_FAULT)/slack/func/SS.log,setup  WNS  *-)
	$(MAKE) --no-print-directory flat-timing FLAT_MODES=func FLAT_CORNERS=SS FLAT_BUILD=$(FLAT_FAULT)/skew \
	  FLAT_SKEW_LIMIT=10 || true
	$(call expect-failure,$(MAKE) --no-print-directory boundary-skew FLAT_MODES=func FLAT_CORNERS=SS \
	  FLAT_BUILD=$(FLAT_FAULT)/skew,$(FLAT_FAULT)/skew/func/SS.log,boundary skew SS: FAIL.*over 10 ps)
	sed -e '/^rru_top\.boundary_skew\.ret /d' -e 's/^\(rru_top\.boundary_skew\.lkr  *\)[0-9.]* ps/\110.0 ps/' \
	  $(PENDING_LIST) > $(FLAT_FAULT)/pending_short
	$(MAKE) --no-print-directory flat-timing FLAT_MODES=func FLAT_CORNERS=SS FLAT_BUILD=$(FLAT_FAULT)/listed \
	  PENDING_LIST=$(FLAT_FAULT)/pending_short || true
	$(call expect-failure,$(MAKE) --no-print-directory boundary-skew FLAT_MODES=func FLAT_CORNERS=SS \
	  FLAT_BUILD=$(FLAT_FAULT)/listed PENDING_LIST=$(FLAT_FAULT)/pending_short,\
	  $(FLAT_FAULT)/listed/func/SS.log,boundary skew SS: FAIL$(comma) 2 groups over 30 ps)
	$(call expect-failure,$(MAKE) --no-print-directory boundary-skew FLAT_MODES=func FLAT_CORNERS=SS \
	  FLAT_BUILD=$(FLAT_FAULT)/listed PENDING_LIST=$(FLAT_FAULT)/pending_short,\
	  $(FLAT_FAULT)/listed/func/SS.log,skew lkr .*worse than the 10.0 listed as pending)
	{ cat $(PENDING_LIST); echo "rru_top.boundary_skew.hold  26.0 ps, a row under which nothing fails"; } \
	  > $(FLAT_FAULT)/pending_stale
	$(MAKE) --no-print-directory flat-timing FLAT_MODES=func FLAT_CORNERS=SS FLAT_BUILD=$(FLAT_FAULT)/stale \
	  PENDING_LIST=$(FLAT_FAULT)/pending_stale || true
	$(call expect-failure,$(MAKE) --no-print-directory boundary-skew FLAT_MODES=func FLAT_CORNERS=SS \
	  FLAT_BUILD=$(FLAT_FAULT)/stale PENDING_LIST=$(FLAT_FAULT)/pending_stale > $(FLAT_FAULT)/stale.log 2>&1,\
	  $(FLAT_FAULT)/stale.log,lists rru_top.boundary_skew.hold$(comma) but nothing fails under it)
	$(call expect-failure,$(MAKE) --no-print-directory boundary-skew FLAT_MODES=func FLAT_CORNERS=SS \
	  FLAT_BUILD=$(FLAT_FAULT)/skew FLAT_TOP_DEF=$(FLAT_BANK_DEF) > $(FLAT_FAULT)/other_layout.log 2>&1,\
	  $(FLAT_FAULT)/other_layout.log,boundary skew func SS: FAIL$(comma) .* is of another layout)
	sed 's/-max 3000 $$inputs/-max 9900 $$inputs/' $(FLAT_SDC_shift) > $(FLAT_FAULT)/late_enable.sdc
	$(call expect-failure,$(MAKE) --no-print-directory flat-timing FLAT_MODES=shift FLAT_CORNERS=SS \
	  FLAT_BUILD=$(FLAT_FAULT)/enable FLAT_SDC_shift=$(FLAT_FAULT)/late_enable.sdc,$(FLAT_FAULT)/enable/shift/SS.log,scan enable setup slack *-)

# DESIGN REVIEW CASES
# The second reading of the plan found five cases (doc/design_review.rst, R2-1 to R2-5). review-cases runs the bench
# tests that show them on the RTL; review-selftest plants, in copies of the RTL, a fault that takes out each case's fix
# (scripts/plant_fault.py) and expects the test to fail with the named check. A run passes only on the bench's own
# BENCH PASS line; a planted fault counts as found only with BENCH FAIL and the check's name in the log, so a fault
# that fails to compile or a bench that stops early is not taken for a find. The simulator exits 1 on a failed
# assertion in the RTL, so that fails a run as well, and the run then prints each assertion message once.
REVIEW_BUILD ?= $(CHECKS_BUILD)/review
REVIEW_SEED  ?= 1
REVIEW_TESTS := config migration reset refresh_mask
# Bench tests outside the review cases, run alone by planted faults (signoff/rru_bank.toml, signoff/rru_top.toml)
REVIEW_MORE_TESTS := tracker_full retire_burst
REVIEW_FILES ?= tb/rru_tb.f
REVIEW_LOGS  ?= $(REVIEW_BUILD)/design
# fault:test:check that must fail
REVIEW_FAULTS := override_lifted_at_commit:migration:open_row_write_mirrored \
                 drain_holds_every_request:migration:request_leaves \
                 free_list_any_bank:config:migrate_no_spare_other_channel_bank \
                 port0_translates_before_enable:reset:waiting_read_not_enabled \
                 no_hold_settle:migration:copy_read_after_writes

# $(call review-bench,FILE LIST,TEST,LOG)
define review-bench
	@mkdir -p $(dir $3)
	@echo "$(POPPY) sim +test=$2 > $3"
	@timeout $(CHECKS_TIMEOUT) $(POPPY) sim -f $1 --top rru_tb --seed $(REVIEW_SEED) --threads $(CHECKS_THREADS) \
	  +test=$2 +seed=$(REVIEW_SEED) > $3 2>&1; echo "exit $$?" >> $3
endef

.PHONY: review-cases review-selftest $(addprefix review-case-,$(REVIEW_TESTS) $(REVIEW_MORE_TESTS)) \
        $(addprefix review-fault-,$(foreach f,$(REVIEW_FAULTS),$(word 1,$(subst :, ,$f))))

review-cases: $(addprefix review-case-,$(REVIEW_TESTS))
$(addprefix review-case-,$(REVIEW_TESTS) $(REVIEW_MORE_TESTS)): review-case-%:
	$(call review-bench,$(REVIEW_FILES),$*,$(REVIEW_LOGS)/$*.log)
	@if grep -q '^exit 0$$' $(REVIEW_LOGS)/$*.log && grep -q '^BENCH PASS' $(REVIEW_LOGS)/$*.log; then \
	  echo "review case $*: PASS"; else grep '^ERROR: ' $(REVIEW_LOGS)/$*.log | sort -u | head -5; \
	  grep '^BENCH ERROR' $(REVIEW_LOGS)/$*.log | head -5; \
	  checks=$$(grep -o '^BENCH ERROR edge [0-9]* \[[A-Za-z0-9_]*\]' $(REVIEW_LOGS)/$*.log | \
	    sed 's/.*\[//; s/\]//' | sort -u | tr '\n' ' ' | sed 's/ $$//'); \
	  echo "review case $*: FAIL on [$$checks], see $(REVIEW_LOGS)/$*.log"; exit 1; fi

REVIEW_FAULT_TARGETS := $(addprefix review-fault-,$(foreach f,$(REVIEW_FAULTS),$(word 1,$(subst :, ,$f))))
review-selftest: $(REVIEW_FAULT_TARGETS)
$(REVIEW_FAULT_TARGETS): review-fault-%:
	@set -- $(subst :, ,$(filter $*:%,$(REVIEW_FAULTS))); test -n "$$3" || { echo "review: no fault $*"; exit 1; }
	rm -rf $(REVIEW_BUILD)/$*
	$(PYTHON) scripts/plant_fault.py $* rtl $(REVIEW_BUILD)/$*/rtl
	sed 's|^rtl/|$(REVIEW_BUILD)/$*/rtl/|' tb/rru_tb.f > $(REVIEW_BUILD)/$*/files.f
	@set -- $(subst :, ,$(filter $*:%,$(REVIEW_FAULTS))); \
	  timeout $(CHECKS_TIMEOUT) $(POPPY) sim -f $(REVIEW_BUILD)/$*/files.f --top rru_tb --seed $(REVIEW_SEED) \
	    --threads $(CHECKS_THREADS) +test=$$2 +seed=$(REVIEW_SEED) > $(REVIEW_BUILD)/$*/$$2.log 2>&1; \
	  log=$(REVIEW_BUILD)/$*/$$2.log; \
	  if grep -q '^BENCH FAIL' $$log && grep -q "^BENCH ERROR .*\[$$3\]" $$log; then \
	    echo "selftest: fault $* found by +test=$$2 with [$$3]: $$(grep -m1 "\[$$3\]" $$log)"; \
	  else echo "selftest: fault $* not found by +test=$$2 with [$$3], see $$log"; exit 1; fi

# GRANT LOOP
# The routed top's database with the sign-off run's parasitics, at SS (scripts/grant_loop.tcl).
LOOP_DB   ?= $(TOP_LAYOUT)/final.odb
LOOP_SPEF ?= $(FLAT_TOP_VIEWS)/parasitics/SS.spef
LOOP_SDC  ?= constraints/rru_top.func.sdc
LOOP_OUT  ?= $(CHECKS_BUILD)/grant_loop
LOOP_MAX_WIRE ?= 380
LOOP_LIBS  = $(call asap7-libs,SS,RVT LVT SLVT) $(abspath $(RRU_TOP_BANK_LIB))

.PHONY: grant-loop grant-loop-selftest
grant-loop:
	@mkdir -p $(LOOP_OUT)
	@$(call layout-read,$(call layout-def,$(LOOP_DB)),$(LOOP_DB))
	@$(call layout-read,$(call signoff-def,$(LOOP_SPEF)),$(LOOP_SPEF))
	@LOOP_LIBS='$(LOOP_LIBS)' LOOP_MAX_WIRE=$(LOOP_MAX_WIRE) LOOP_DB=$(LOOP_DB) LOOP_SDC=$(LOOP_SDC) LOOP_SPEF=$(LOOP_SPEF) LOOP_CORNER=SS \
	  LOOP_OUT=$(LOOP_OUT)/SS.rpt timeout $(CHECKS_TIMEOUT) $(LAYPNR) -threads $(CHECKS_THREADS) -exit \
	  scripts/grant_loop.tcl > $(LOOP_OUT)/SS.log 2>&1; result=$$?; grep -E '^(port|grant loop)' $(LOOP_OUT)/SS.log; \
	  grep -q '^grant loop SS: PASS' $(LOOP_OUT)/SS.log && [ $$result -eq 0 ] \
	    || { echo "grant loop SS: FAIL (exit $$result), see $(LOOP_OUT)/SS.log"; exit 1; }

# A clock of 300 ps in a copy of the constraints must fail, and so must a wire limit of 100 um and a missing
# parasitics file.
grant-loop-selftest:
	rm -rf $(LOOP_OUT)/selftest && mkdir -p $(LOOP_OUT)/selftest
	sed 's/-period 1000/-period 300/' $(LOOP_SDC) > $(LOOP_OUT)/selftest/fast_clock.sdc
	$(call expect-failure,$(MAKE) --no-print-directory grant-loop LOOP_OUT=$(LOOP_OUT)/selftest/slack \
	  LOOP_SDC=$(LOOP_OUT)/selftest/fast_clock.sdc,$(LOOP_OUT)/selftest/slack/SS.log,grant loop SS: FAIL$(comma) port 0: slack -)
	$(call expect-failure,$(MAKE) --no-print-directory grant-loop LOOP_OUT=$(LOOP_OUT)/selftest/wire \
	  LOOP_MAX_WIRE=100,$(LOOP_OUT)/selftest/wire/SS.log,um of wire in the loop$(comma) over 100 um)
	$(call expect-failure,$(MAKE) --no-print-directory grant-loop LOOP_OUT=$(LOOP_OUT)/selftest/missing \
	  LOOP_SPEF=$(LOOP_OUT)/selftest/none.spef,$(LOOP_OUT)/selftest/missing/SS.log,FAIL$(comma) missing $(LOOP_OUT)/selftest/none.spef)

# PENDING LIST
# The own checks that read the pending list must fail on copies of it: without the partition's utilization row, with
# that row's figure set below the one the layout has, with a row whose reason does not start with its figure, and, on a
# copy of the partition's configuration whose core is large enough to meet the target, with the row left in.
PENDING_FAULT := $(CHECKS_BUILD)/pending/selftest
PENDING_BANK_DEF ?= $(BUILD)/rru_bank/final.def

.PHONY: pending-selftest
pending-selftest:
	rm -rf $(PENDING_FAULT) && mkdir -p $(PENDING_FAULT)
	grep -v '^rru_bank\.utilization ' $(PENDING_LIST) > $(PENDING_FAULT)/unlisted
	sed 's/^\(rru_bank\.utilization  *\)[0-9.]*%/\160.00%/' $(PENDING_LIST) > $(PENDING_FAULT)/lower
	sed 's/^\(rru_bank\.utilization  *\)[0-9.]*%/\1about two thirds,/' $(PENDING_LIST) > $(PENDING_FAULT)/no_figure
	$(call expect-failure,$(MAKE) --no-print-directory check-rru_bank PENDING_LIST=$(PENDING_FAULT)/unlisted \
	  > $(PENDING_FAULT)/unlisted.log 2>&1,$(PENDING_FAULT)/unlisted.log,FAIL 65.2% of the core at the final layout)
	$(call expect-failure,$(MAKE) --no-print-directory check-rru_bank PENDING_LIST=$(PENDING_FAULT)/lower \
	  > $(PENDING_FAULT)/lower.log 2>&1,$(PENDING_FAULT)/lower.log,worse than the 60 that .* lists under rru_bank.utilization)
	$(call expect-failure,$(MAKE) --no-print-directory check-rru_bank PENDING_LIST=$(PENDING_FAULT)/no_figure \
	  > $(PENDING_FAULT)/no_figure.log 2>&1,$(PENDING_FAULT)/no_figure.log,reason does not start with its figure)
	$(call expect-failure,$(MAKE) --no-print-directory check-rru_top RRU_TOP_CHECKED=final \
	  PENDING_LIST=$(PENDING_FAULT)/unlisted > $(PENDING_FAULT)/top_unlisted.log 2>&1,\
	  $(PENDING_FAULT)/top_unlisted.log,FAIL 65.[0-9]*% of the core .* at the final layout)
	awk '/^export CORE_AREA/ { $$NF = sprintf("%.3f", $$NF * 65.19 / 53.0) } { print }' flow/rru_bank/config.mk \
	  > $(PENDING_FAULT)/large_core.mk
	$(call expect-failure,$(PYTHON) scripts/utilization.py --def $(PENDING_BANK_DEF) --config $(PENDING_FAULT)/large_core.mk \
	  $(foreach lef,$(RRU_BANK_LEFS),--lef $(lef)) --target 53 --key rru_bank.utilization --pending $(PENDING_LIST) \
	  > $(PENDING_FAULT)/stale.log 2>&1,$(PENDING_FAULT)/stale.log,lists rru_bank.utilization$(comma) but nothing fails under it)
