# TOP-LEVEL OWN CHECKS: FLOORPLAN, PORT BUDGETS PER PLACEMENT, UNIT FIGURES
TOP_CHECKS_BUILD   ?= $(BUILD)/checks/top
TOP_CHECKS_CPUS    ?= 12-13
TOP_CHECKS_THREADS ?= 2
TOP_CHECKS_TIMEOUT ?= 1800
TOP_CHECKS_PIN     := taskset -c $(TOP_CHECKS_CPUS)

.PHONY: check-rru_top check-rru_top-selftest port-budgets port-budgets-selftest unit-figures unit-figures-selftest \
        cell-kinds cell-kinds-selftest spares spares-selftest

# FLOORPLAN OF THE TOP
# The placed top as CI has it, or with RRU_TOP_CHECKED=final the routed layouts of both levels, as make signoff
# leaves them. The partition is always its final layout, from which the top's abstract was written.
RRU_TOP_CHECKED    ?= place
TOP_CHECK_DEF      ?= $(TOP_LAYOUT)/$(RRU_TOP_CHECKED).def
TOP_CHECK_BANK_DEF ?= $(BUILD)/rru_bank/final.def
TOP_CHECK_LEFS      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(RRU_BANK_LEFS) $(RRU_TOP_BANK_LEF)
TOP_CHECK_ARGS      = --bank-def $(TOP_CHECK_BANK_DEF) --bank-config flow/rru_bank/config.mk \
                      $(foreach lef,$(TOP_CHECK_LEFS),--lef $(lef))

check-rru_top:
	@$(call layout-read,$(TOP_CHECK_DEF))
	$(TOP_CHECKS_PIN) $(PYTHON) scripts/check_top.py --def $(TOP_CHECK_DEF) $(TOP_CHECK_ARGS) \
	  --stage $(if $(filter final,$(RRU_TOP_CHECKED)),final,placed) --pending $(PENDING_LIST)

# Copies of the final top, each with one fact against the plan, must each fail with the check's words for it.
TOP_FAULT     := $(TOP_CHECKS_BUILD)/selftest
TOP_FAULT_DEF ?= $(TOP_LAYOUT)/final.def

# $(call top-fault,FAULT,WORDS)
define top-fault
	$(TOP_CHECKS_PIN) $(PYTHON) scripts/check_top.py --plant $1 --def $(TOP_FAULT_DEF) --out $(TOP_FAULT)/$1.def \
	  $(TOP_CHECK_ARGS)
	$(call expect-failure,$(MAKE) --no-print-directory check-rru_top RRU_TOP_CHECKED=final \
	  TOP_CHECK_DEF=$(TOP_FAULT)/$1.def > $(TOP_FAULT)/$1.log 2>&1,$(TOP_FAULT)/$1.log,$2)
	rm -f $(TOP_FAULT)/$1.def
endef

check-rru_top-selftest:
	rm -rf $(TOP_FAULT) && mkdir -p $(TOP_FAULT)
	$(call top-fault,south-pin-north,FAIL south edge: .* on the north edge)
	$(call top-fault,pin-far-eighth,FAIL channel pins in their eighth: 967 of 968 .*req_valid.0. at x)
	$(call top-fault,north-row-fs,FAIL u_bank0 in FS)
	$(call top-fault,wide-channel,FAIL plain channel u_bank0 to u_bank1: 14.000 um)
	$(call top-fault,wire-m8,FAIL top: signal wires on M1 to M7 only.* on M8)
	$(call top-fault,slvt,FAIL SLVT share top: )

# PORT BUDGETS OF EVERY PARTITION INSTANCE ON THE ROUTED TOP
# One layout-tool session a mode and corner: setup at SS, hold at FF. CORNER and MODE stand for each run's own.
BUDGET_RUNS     ?= func:SS:setup func:FF:hold shift:SS:setup shift:FF:hold
BUDGET_DB       ?= $(TOP_LAYOUT)/final.odb
BUDGET_SPEF     ?= $(TOP_SIGNOFF)/parasitics/CORNER.spef
BUDGET_BANK_LIB ?= $(BUILD)/rru_bank/abstract/rru_bank_CORNER.lib
BUDGET_TOP_SDC  ?= constraints/rru_top.MODE.sdc
BUDGET_BANK_SDC ?= constraints/rru_bank.MODE.sdc
BUDGET_OUT      ?= $(TOP_CHECKS_BUILD)/budgets
BUDGET_TABLE    ?= $(TOP_CHECKS_BUILD)/port_budgets.tsv

port-budgets:
	@mkdir -p $(BUDGET_OUT) $(dir $(BUDGET_TABLE)) && rm -f $(BUDGET_TABLE)
	@$(call layout-read,$(call layout-def,$(BUDGET_DB)),$(BUDGET_DB))
	@$(call layout-read,$(call signoff-def,$(BUDGET_SPEF)),$(BUDGET_SPEF))
	@status=0; for run in $(BUDGET_RUNS); do \
	  mode=$${run%%:*}; rest=$${run#*:}; corner=$${rest%%:*}; check=$${rest#*:}; log=$(BUDGET_OUT)/$$mode.$$corner.log; \
	  BUDGET_MODE=$$mode BUDGET_CORNER=$$corner BUDGET_CHECK=$$check BUDGET_TABLE=$(BUDGET_TABLE) \
	  BUDGET_LIBS="$$(echo '$(call asap7-libs,CORNER,RVT LVT SLVT)' | sed s/CORNER/$$corner/g)" \
	  BUDGET_BANK_LIB=$(subst CORNER,$$corner,$(BUDGET_BANK_LIB)) BUDGET_DB=$(BUDGET_DB) \
	  BUDGET_SPEF=$(subst CORNER,$$corner,$(BUDGET_SPEF)) \
	  BUDGET_TOP_SDC=$(subst MODE,$$mode,$(BUDGET_TOP_SDC)) BUDGET_BANK_SDC=$(subst MODE,$$mode,$(BUDGET_BANK_SDC)) \
	    timeout $(TOP_CHECKS_TIMEOUT) $(TOP_CHECKS_PIN) $(LAYPNR) -threads $(TOP_CHECKS_THREADS) -exit \
	    scripts/port_budgets.tcl > $$log 2>&1; \
	  result=$$?; grep "^port budgets $$mode $$corner:" $$log; \
	  grep -q "^port budgets $$mode $$corner: PASS" $$log && [ $$result -eq 0 ] \
	    || { echo "port budgets $$mode $$corner: FAIL (exit $$result), see $$log"; status=1; }; \
	done; echo "port budgets: table in $(BUDGET_TABLE)"; exit $$status

# A hold budget of 950 ps on the inputs must fail at FF, a setup budget of 100 ps at SS, and a missing parasitics
# file must fail. An input delay of 950 ps as the setup budget would give the top more room, not less.
BUDGET_FAULT := $(TOP_CHECKS_BUILD)/budgets_selftest

port-budgets-selftest:
	rm -rf $(BUDGET_FAULT) && mkdir -p $(BUDGET_FAULT)
	sed 's/^\(set_input_delay .*\) -min [0-9.]* /\1 -min 950 /' constraints/rru_bank.func.sdc > $(BUDGET_FAULT)/late.func.sdc
	sed 's/^\(set_input_delay .*\) -max [0-9.]* /\1 -max 100 /' constraints/rru_bank.func.sdc > $(BUDGET_FAULT)/early.func.sdc
	grep -q -- '-min 950' $(BUDGET_FAULT)/late.func.sdc && grep -q -- '-max 100' $(BUDGET_FAULT)/early.func.sdc
	$(call expect-failure,$(MAKE) --no-print-directory port-budgets BUDGET_RUNS=func:FF:hold \
	  BUDGET_OUT=$(BUDGET_FAULT)/hold BUDGET_TABLE=$(BUDGET_FAULT)/hold.tsv BUDGET_BANK_SDC=$(BUDGET_FAULT)/late.MODE.sdc,\
	  $(BUDGET_FAULT)/hold/func.FF.log,^FAIL u_bank[0-7]/lkq_valid margin -)
	$(call expect-failure,$(MAKE) --no-print-directory port-budgets BUDGET_RUNS=func:SS:setup \
	  BUDGET_OUT=$(BUDGET_FAULT)/setup BUDGET_TABLE=$(BUDGET_FAULT)/setup.tsv BUDGET_BANK_SDC=$(BUDGET_FAULT)/early.MODE.sdc,\
	  $(BUDGET_FAULT)/setup/func.SS.log,^FAIL u_bank[0-7]/lkq_valid margin -)
	$(call expect-failure,$(MAKE) --no-print-directory port-budgets BUDGET_RUNS=func:SS:setup \
	  BUDGET_OUT=$(BUDGET_FAULT)/missing BUDGET_TABLE=$(BUDGET_FAULT)/missing.tsv BUDGET_SPEF=$(BUDGET_FAULT)/none.spef,\
	  $(BUDGET_FAULT)/missing/func.SS.log,FAIL. missing $(BUDGET_FAULT)/none.spef)

# UNIT FIGURES
# Cells of both final layouts and power by part from both levels' sign-off runs.
UNIT_TOP_DEF    ?= $(TOP_LAYOUT)/final.def
UNIT_BANK_DEF   ?= $(BUILD)/rru_bank/final.def
UNIT_POWER      ?= $(TOP_SIGNOFF)/power
UNIT_BANK_POWER ?= $(BUILD)/signoff/rru_bank/power
UNIT_TSV        ?= $(TOP_CHECKS_BUILD)/unit_figures.tsv

unit-figures:
	@mkdir -p $(dir $(UNIT_TSV))
	@$(call layout-read,$(UNIT_TOP_DEF))
	@$(call layout-read,$(call signoff-def,$(UNIT_POWER)/instances.tsv),$(UNIT_POWER))
	$(TOP_CHECKS_PIN) $(PYTHON) scripts/unit_figures.py --def $(UNIT_TOP_DEF) --bank-def $(UNIT_BANK_DEF) \
	  $(foreach lef,$(RRU_BANK_LEFS),--lef $(lef)) --power $(UNIT_POWER) --bank-power $(UNIT_BANK_POWER) \
	  --signoff $(TOP_SIGNOFF_CONFIG) --bank-signoff signoff/rru_bank.toml --tsv $(UNIT_TSV)

# A partition power folder without its clock groups must fail, not count the clock network as nothing.
UNIT_FAULT := $(TOP_CHECKS_BUILD)/unit_selftest

unit-figures-selftest:
	rm -rf $(UNIT_FAULT) && mkdir -p $(UNIT_FAULT)/power
	cp $(UNIT_BANK_POWER)/instances.tsv $(UNIT_FAULT)/power/
	grep -v '^GROUP clock ' $(UNIT_BANK_POWER)/clocks.log > $(UNIT_FAULT)/power/clocks.log
	$(call expect-failure,$(MAKE) --no-print-directory unit-figures UNIT_BANK_POWER=$(UNIT_FAULT)/power \
	  UNIT_TSV=$(UNIT_FAULT)/unit_figures.tsv > $(UNIT_FAULT)/run.log 2>&1,$(UNIT_FAULT)/run.log,unit figures: missing clock)

# CELL KINDS
# Cells of both final layouts by kind, and the hold buffers by the pin and the block that each protects.
CELL_KINDS_LEFS ?= $(RRU_BANK_LEFS) $(RRU_TOP_BANK_LEF)
CELL_KINDS_TSV  ?= $(TOP_CHECKS_BUILD)/cell_kinds.tsv

cell-kinds:
	@mkdir -p $(dir $(CELL_KINDS_TSV))
	@$(call layout-read,$(UNIT_TOP_DEF))
	$(TOP_CHECKS_PIN) $(PYTHON) scripts/cell_kinds.py --def $(UNIT_TOP_DEF) --bank-def $(UNIT_BANK_DEF) \
	  $(foreach lef,$(CELL_KINDS_LEFS),--lef $(lef)) --tsv $(CELL_KINDS_TSV)

# Copies of the partition's layout with a master that no LEF holds, with a hold buffer under a name that no rule
# knows, and without its nets must each fail, not count the odd cell as logic.
KINDS_FAULT := $(TOP_CHECKS_BUILD)/cell_kinds_selftest

# $(call kinds-fault,NAME,WORDS)
define kinds-fault
	$(call expect-failure,$(MAKE) --no-print-directory cell-kinds UNIT_BANK_DEF=$(KINDS_FAULT)/$1.def \
	  CELL_KINDS_TSV=$(KINDS_FAULT)/$1.tsv > $(KINDS_FAULT)/$1.log 2>&1,$(KINDS_FAULT)/$1.log,$2)
	rm -f $(KINDS_FAULT)/$1.def
endef

cell-kinds-selftest:
	rm -rf $(KINDS_FAULT) && mkdir -p $(KINDS_FAULT)
	sed '0,/ INVx1_ASAP7_75t_R /s// INVx1_ASAP7_75t_X /' $(UNIT_BANK_DEF) > $(KINDS_FAULT)/master.def
	sed '0,/^\( *- \)hold\([0-9]*\) /s//\1spare\2 /' $(UNIT_BANK_DEF) > $(KINDS_FAULT)/name.def
	sed '/^NETS /,/^END NETS/d' $(UNIT_BANK_DEF) > $(KINDS_FAULT)/nets.def
	grep -q ' INVx1_ASAP7_75t_X ' $(KINDS_FAULT)/master.def && grep -q '^ *- spare[0-9]* ' $(KINDS_FAULT)/name.def
	$(call kinds-fault,master,cell kinds: no rule for the master INVx1_ASAP7_75t_X)
	$(call kinds-fault,name,cell kinds: no rule for the instance spare[0-9]*)
	$(call kinds-fault,nets,cell kinds: no NETS section)

# HOLD SLACK AGAINST SIGN-OFF'S
# Each endpoint's hold slack at FF on the routed top, read with sign-off's parasitics in both modes, with the layout
# tool's extraction as the ECOs read it, and in the flow's own table, compared endpoint by endpoint. The flow's table
# is release 1.2's on the global routes as its repair left them, and the ECO's on its own layout. The margins of the
# flow and the ECOs come from these gaps.
GAP_DB     ?= $(TOP_LAYOUT)/final.odb
GAP_SPEF   ?= $(TOP_SIGNOFF)/parasitics/FF.spef
GAP_GROUTE ?= $(TOP_FLOW_HOLD)
GAP_OUT    ?= $(TOP_CHECKS_BUILD)/hold_gap
GAP_LIBS    = $(call asap7-libs,FF,RVT LVT SLVT) $(abspath $(RRU_TOP_BANK_FAST))
GAP_SESSION = PLATFORM_DIR=$(PLATFORM_DIR) HOLD_DB=$(GAP_DB) HOLD_LIBS='$(GAP_LIBS)' \
  timeout $(TOP_CHECKS_TIMEOUT) $(TOP_CHECKS_PIN) $(LAYPNR) -threads $(TOP_CHECKS_THREADS) -exit scripts/hold_gap.tcl

.PHONY: hold-gap hold-gap-selftest
hold-gap:
	@mkdir -p $(GAP_OUT)
	@$(call layout-read,$(call layout-def,$(GAP_DB)),$(GAP_DB))
	@$(call layout-read,$(call signoff-def,$(GAP_SPEF)),$(GAP_SPEF))
	@test -f $(GAP_SPEF) || { echo "hold gap: FAIL, no sign-off parasitics $(GAP_SPEF)"; exit 1; }
	set -e; for mode in func shift; do \
	  HOLD_VIEW=spef HOLD_SPEF=$(GAP_SPEF) HOLD_SDC=constraints/rru_top.$$mode.sdc HOLD_OUT=$(GAP_OUT)/signoff_$$mode.tsv \
	    $(GAP_SESSION) > $(GAP_OUT)/signoff_$$mode.log 2>&1 || { tail -5 $(GAP_OUT)/signoff_$$mode.log; exit 1; }; \
	done
	HOLD_VIEW=extract HOLD_SDC=$(RRU_TOP_SDC_FLOW) HOLD_OUT=$(GAP_OUT)/extract.tsv \
	  $(GAP_SESSION) > $(GAP_OUT)/extract.log 2>&1 || { tail -5 $(GAP_OUT)/extract.log; exit 1; }
	$(PYTHON) scripts/hold_gap.py --flow $(GAP_GROUTE) --signoff $(GAP_OUT)/signoff_func.tsv \
	  --signoff $(GAP_OUT)/signoff_shift.tsv | tee $(GAP_OUT)/groute.txt
	$(PYTHON) scripts/hold_gap.py --flow $(GAP_OUT)/extract.tsv --signoff $(GAP_OUT)/signoff_func.tsv \
	  --signoff $(GAP_OUT)/signoff_shift.tsv | tee $(GAP_OUT)/extract.txt

# A flow table that lost its header must fail, not be read as no endpoints.
GAP_FAULT := $(TOP_CHECKS_BUILD)/hold_gap_selftest

hold-gap-selftest:
	rm -rf $(GAP_FAULT) && mkdir -p $(GAP_FAULT)
	tail -n +3 $(GAP_OUT)/extract.tsv > $(GAP_FAULT)/extract.tsv
	$(call expect-failure,$(PYTHON) scripts/hold_gap.py --flow $(GAP_FAULT)/extract.tsv \
	  --signoff $(GAP_OUT)/signoff_func.tsv > $(GAP_FAULT)/run.log 2>&1,$(GAP_FAULT)/run.log,hold gap: missing the header)

# CLOCK SPREAD INSIDE THE PARTITION
# Each register's clock arrival behind the partition's pin at SS, with its sign-off parasitics, by kind, block and
# tree depth. A missing parasitics file must fail.
SPREAD_SPEF ?= $(BUILD)/signoff/rru_bank/parasitics/SS.spef
SPREAD_OUT  ?= $(TOP_CHECKS_BUILD)/clock_spread.txt

.PHONY: clock-spread clock-spread-selftest
clock-spread:
	@mkdir -p $(dir $(SPREAD_OUT))
	SPREAD_LIBS='$(call asap7-libs,SS,RVT LVT SLVT) $(RRU_BANK_MACRO_LIBS)' SPREAD_DB=$(BUILD)/rru_bank/final.odb \
	  SPREAD_SDC=constraints/rru_bank.func.sdc SPREAD_SPEF=$(SPREAD_SPEF) RRU_BANK_SDC_DIR=$(CURDIR)/constraints \
	  timeout $(TOP_CHECKS_TIMEOUT) $(TOP_CHECKS_PIN) $(LAYPNR) -threads $(TOP_CHECKS_THREADS) -exit \
	  scripts/clock_spread.tcl > $(SPREAD_OUT).log 2>&1 || { tail -5 $(SPREAD_OUT).log; exit 1; }
	grep -A30 '^group' $(SPREAD_OUT).log | tee $(SPREAD_OUT)

clock-spread-selftest:
	mkdir -p $(TOP_CHECKS_BUILD)/clock_spread_selftest
	$(call expect-failure,$(MAKE) --no-print-directory clock-spread SPREAD_SPEF=$(TOP_CHECKS_BUILD)/none.spef \
	  SPREAD_OUT=$(TOP_CHECKS_BUILD)/clock_spread_selftest/spread.txt \
	  > $(TOP_CHECKS_BUILD)/clock_spread_selftest/run.log 2>&1,$(TOP_CHECKS_BUILD)/clock_spread_selftest/run.log,clock spread: FAIL$(comma) missing)

# SPARE CELLS
# Each level's spare groups, listed with their state, the largest distance from a logic cell to a complete group, and
# the share of the placed logic cells, which must lie between 1 and 2%. Every spare must be intact, or used by an
# ECO with each input on a driven net. SPARES_NEAR="X Y" also names the nearest complete group to a place.
SPARES_BUILD ?= $(TOP_CHECKS_BUILD)/spares
SPARES_TOP_DEF  ?= $(TOP_LAYOUT)/final.def
SPARES_BANK_DEF ?= $(BUILD)/rru_bank/final.def
SPARES_LEFS     ?= $(RRU_BANK_LEFS) $(RRU_TOP_BANK_LEF)
SPARES_NEAR ?=
SPARES_ARGS = $(foreach lef,$(SPARES_LEFS),--lef $(lef)) --share 1 2 $(if $(SPARES_NEAR),--near $(SPARES_NEAR))

spares:
	@mkdir -p $(SPARES_BUILD)
	$(PYTHON) scripts/spare_cells.py --def $(SPARES_BANK_DEF) $(SPARES_ARGS) --list $(SPARES_BUILD)/rru_bank.tsv
	@$(call layout-read,$(SPARES_TOP_DEF))
	$(PYTHON) scripts/spare_cells.py --def $(SPARES_TOP_DEF) $(SPARES_ARGS) --list $(SPARES_BUILD)/rru_top.tsv

# Copies of the partition's layout with a group's tie cell gone, with a spare gate's input left open, with a spare's
# master swapped, with a spare taken onto rst_n but its second input left open, and with a spare's input moved onto
# a net that nothing drives must each fail.
SPARES_FAULT := $(SPARES_BUILD)/selftest

# $(call spares-fault,NAME,WORDS)
define spares-fault
	$(call expect-failure,$(MAKE) --no-print-directory spares SPARES_BANK_DEF=$(SPARES_FAULT)/$1.def \
	  SPARES_BUILD=$(SPARES_FAULT)/$1 > $(SPARES_FAULT)/$1.log 2>&1,$(SPARES_FAULT)/$1.log,$2)
	rm -f $(SPARES_FAULT)/$1.def
endef

spares-selftest:
	rm -rf $(SPARES_FAULT) && mkdir -p $(SPARES_FAULT)
	sed '/^ *- spare_cell_g003_tie /d' $(SPARES_BANK_DEF) > $(SPARES_FAULT)/tie.def
	sed 's/( spare_cell_g005_nand2_1 A )//' $(SPARES_BANK_DEF) > $(SPARES_FAULT)/open.def
	sed 's/^\( *- spare_cell_g007_ao21_0 \)AO21x1_/\1AO21x2_/' $(SPARES_BANK_DEF) > $(SPARES_FAULT)/master.def
	sed -e 's/ *( spare_cell_g009_nand2_0 [AB] )//g' -e 's/^\( *- rst_n ( PIN rst_n )\)/\1 ( spare_cell_g009_nand2_0 A )/' \
	  $(SPARES_BANK_DEF) > $(SPARES_FAULT)/used_open.def
	sed -e 's/ *( spare_cell_g011_nand2_0 A )//' -e '/^NETS [0-9]* ;/a\    - spare_undriven ( spare_cell_g011_nand2_0 A ) + USE SIGNAL ;' \
	  $(SPARES_BANK_DEF) > $(SPARES_FAULT)/undriven.def
	! cmp -s $(SPARES_BANK_DEF) $(SPARES_FAULT)/tie.def && ! cmp -s $(SPARES_BANK_DEF) $(SPARES_FAULT)/open.def \
	  && ! cmp -s $(SPARES_BANK_DEF) $(SPARES_FAULT)/master.def
	grep -q '( PIN rst_n ) ( spare_cell_g009_nand2_0 A )' $(SPARES_FAULT)/used_open.def \
	  && ! grep -q '( spare_cell_g009_nand2_0 B )' $(SPARES_FAULT)/used_open.def
	test $$(grep -c '( spare_cell_g011_nand2_0 A )' $(SPARES_FAULT)/undriven.def) -eq 1 \
	  && grep -q '^ *- spare_undriven ( spare_cell_g011_nand2_0 A )' $(SPARES_FAULT)/undriven.def
	$(call spares-fault,tie,group 3: its tie cell does not drive)
	$(call spares-fault,open,spare_cell_g005_nand2_1: input A left open)
	$(call spares-fault,master,group 7: a ao21 cell is a AO21x2)
	$(call spares-fault,used_open,spare_cell_g009_nand2_0: used$(comma) input B left open)
	$(call spares-fault,undriven,spare_cell_g011_nand2_0: used$(comma) input A on spare_undriven$(comma) which nothing drives)
