# TOOLS
GATESYN ?= gatesyn
LAYPNR  ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
OPENROAD_GUI ?= openroad
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR ?= $(PLATFORM_DIR)/lib/NLDM
SIGNOFF ?= signoff
PYTHON ?= python3

BUILD ?= build

# TOP LAYOUT UNDER CHECK
# Every own check of the top reads its layout, netlist, parasitics, power and sign-off configuration from these.
TOP_LAYOUT         ?= $(BUILD)/rru_top
TOP_SIGNOFF        ?= $(BUILD)/signoff/rru_top
TOP_SIGNOFF_CONFIG ?= signoff/rru_top.toml
TOP_FLOW_HOLD      ?= $(TOP_LAYOUT)/orfs/reports/asap7/rru_top/base/groute_hold.tsv

# $(call layout-read,DEF,FILE) prints the DEF's path and checksum ahead of a check's verdict, one line that a script
# can compare across checks. FILE names what the check reads in the DEF's place (a database, a netlist or a sign-off
# run's parasitics). A missing DEF is printed as such and left to the check itself to fail on.
layout-read = if [ -f $1 ]; then echo "layout read: $1 sha256 $$(sha256sum < $1 | cut -c1-64)$(if $2, for $2)"; \
  else echo "layout read: $1 missing$(if $2, for $2)"; fi
# The DEF of the layout beside a database or netlist, and of the sign-off run that holds a file one folder down.
layout-def  = $(basename $1).def
signoff-def = $(dir $(patsubst %/,%,$(dir $1)))layout/final.def

# The flow's scripts read these from the environment, which a clean CI shell may not set.
export FLOW_HOME PLATFORM_DIR

.PHONY: FORCE
FORCE:

# CONTENT STAMPS
# $(call content-stamp,STAMP,FILES,WORDS) rewrites STAMP only when the files' contents or the words change,
# so a stage that depends on it reruns on a change of content, never of dates alone.
define content-stamp
	@mkdir -p $(dir $1)
	@{ sha256sum $2 | cut -c1-64 ; echo '$(strip $3)' ; } | sha256sum > $1.new
	@if cmp -s $1.new $1; then rm -f $1.new; else mv $1.new $1; echo "stamp: $(notdir $1) changed"; fi
endef

# ASAP7 LIBERTY BY CORNER AND THRESHOLD
# $(call asap7-libs,CORNER,VTS)
asap7-libs = $(foreach vt,$2,\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$1_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$1_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$1_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$1_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$1_nldm_220123.lib)

# LAYOUT FLOW
# $(call orfs,LEVEL,THREADS,TARGETS) runs steps of the stock flow with laypnr in place of openroad.
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$1/config.mk WORK_HOME=$(abspath $(BUILD)/$1/orfs) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$2 $3
