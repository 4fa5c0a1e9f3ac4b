RRU_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)

# DESIGN
export DESIGN_NAME      = rru_bank
export DESIGN_NICKNAME  = rru_bank
export PLATFORM         = asap7
export SDC_FILE         = $(RRU_ROOT)/constraints/rru_bank.flow.sdc
export SDC_FILE_FLOW    = $(SDC_FILE)
export RRU_BANK_SDC_DIR = $(RRU_ROOT)/constraints

# LIBRARIES AND CORNERS
# RVT comes first, so flip-flops and clock buffers are RVT; LVT and SLVT are for repair.
export ASAP7_USE_VT   = RVT LVT SLVT
export CORNER         = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform's list is replaced, so the override is needed. DFFHQx4 has no scan twin, and the scan
# flip-flops stay free so that repair may size them.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* SDFL*
export DONT_USE_CELLS

# FLOORPLAN
export DIE_AREA      = 0 0 104.004 121.77
export CORE_AREA     = 1.026 1.08 102.978 120.69
export FOOTPRINT_TCL = $(DESIGN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.08
export POST_TAPCELL_TCL    = $(DESIGN_DIR)/taps.tcl
export PDN_TCL             = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL        = $(DESIGN_DIR)/pdn_checks.tcl

# PLACEMENT
export PLACE_DENSITY         = 0.62
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Spare cell groups go in after global placement, for legalisation with the rest.
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/spares.tcl

# CLOCK TREE
# Port budgets follow the tree, so timing repair waits for the constraints to be read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL      = $(DESIGN_DIR)/post_cts.tcl
# On rru_bank-07 the repair's placement estimate read hold at FF above sign-off's by 14.5 ps at the 99th percentile
# of the endpoints under 60 ps (26.7 ps at most, on an SRAM address pin), and the routed extraction within 5.7 ps
# (runs/hold-recovery.rst).
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# ROUTING
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6
