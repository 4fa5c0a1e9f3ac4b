RRU_TOP_FLOW := $(realpath $(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME = rru_top
export DESIGN_NICKNAME = rru_top
export PLATFORM = asap7
# RVT comes first, so flip-flops and clock buffers are RVT. SLVT is for repair alone: the crossbar's arbitration
# loop, twenty gates deep, missed by 54 ps with RVT and LVT.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

# PARTITION VIEWS AND CONSTRAINTS
# Given by the caller: RRU_BANK_LEF, RRU_BANK_GDS, RRU_BANK_LIB and RRU_BANK_LIB_FAST, and RRU_TOP_FLOW_SDC.
export SDC_FILE = $(RRU_TOP_FLOW_SDC)
export ADDITIONAL_LEFS = $(RRU_BANK_LEF)
export ADDITIONAL_LIBS = $(RRU_BANK_LIB)
export ADDITIONAL_GDS = $(RRU_BANK_GDS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RRU_BANK_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RRU_BANK_LIB_FAST)

# The platform's list is replaced, so the override is needed. DFFHQx4 has no scan twin.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*
export DONT_USE_CELLS

# FLOORPLAN
# Four columns of partitions with 10 um channels and 10 um sides, two rows with a 96 um centre channel, a 14 um
# south band and a 24 um north band. At 64 um the channel's worst cut needed 2,700 of its 3,083 horizontal tracks,
# and the 14 um north band overflowed at the migration pins. The core keeps 1.08 um (20 sites, 4 rows) inside the
# die.
RRU_BANK_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(RRU_BANK_LEF))
RRU_TOP_DIE := $(shell echo $(RRU_BANK_SIZE) | awk '{printf "%.3f %.3f", 4 * $$1 + 3 * 10 + 2 * 10, 2 * $$2 + 96 + 14 + 24}')
export DIE_AREA = 0 0 $(RRU_TOP_DIE)
export CORE_AREA = $(shell echo $(RRU_TOP_DIE) | awk '{m = 1.08; printf "%.3f %.3f %.3f %.3f", m, m, \
  m + int(($$1 - 2 * m) / 0.054) * 0.054, m + int(($$2 - 2 * m) / 0.27) * 0.27}')
export FOOTPRINT_TCL = $(RRU_TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(RRU_TOP_FLOW)/partitions.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export MACRO_PLACE_HALO = 1 1
export PDN_TCL = $(RRU_TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(RRU_TOP_FLOW)/bumps.tcl

# SCAN
# The flops become scan flops after the floorplan; the chains are stitched by clock leaf once the tree stands
# (post_cts.tcl).
export POST_FLOORPLAN_TCL = $(RRU_TOP_FLOW)/scan_swap.tcl

# PLACEMENT
# The pass-through flops are fixed under their pins; the pipeline's registers get regions for global placement.
# The top's cells fill a tenth of its rows, so a low density costs nothing and leaves tracks between the gates.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(RRU_TOP_FLOW)/station.tcl
export POST_GLOBAL_PLACE_TCL = $(RRU_TOP_FLOW)/release.tcl
export RRU_TOP_REGION_TYPE = INCLUSIVE
export PLACE_DENSITY = 0.45

# WIRE ESTIMATES
export LAYER_PARASITICS_FILE = $(RRU_TOP_FLOW)/set_rc.tcl

# REPAIR
# Nets from the centre channel over the north row to the north band came out up to 6% over the 320 ps slew limit at
# sign-off with a tenth kept in hand, since no repeater can stand over a partition; repair keeps a fifth.
export SLEW_MARGIN = 20

# CLOCK TREE
# Port budgets follow the tree, so timing repair waits until the constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1
# The trunk and its taps are built before the tree (clock_trunk.tcl), which adds -clk_nets with the leaf taps and
# the clock gates' outputs, so the builder grows only the leaves, each held to 15 ps. post_cts.tcl then delays each
# tap to the partitions' registers. Grown from the pin as one tree, the registers came 266 ps after the partition
# pins, but the pins themselves only at about 320 ps.
export PRE_CTS_TCL = $(RRU_TOP_FLOW)/clock_trunk.tcl
export CTS_ARGS = -max_skew 15
export POST_CTS_TCL = $(RRU_TOP_FLOW)/post_cts.tcl
export POST_GLOBAL_ROUTE_TCL = $(RRU_TOP_FLOW)/post_groute.tcl
# Hold is repaired on the global routes only, once the taps are balanced on them (post_groute.tcl); the stock repair
# after global routing would come before that balance. On the placement's estimate the trunk's wires read hold at FF
# up to 34 ps above sign-off's (rru_top-09), which the 50 ps margin of release 1.0 paid for on every path. On
# rru_top-10 the global routes read it above sign-off's final reading by 16.6 ps at the 99th percentile of the
# endpoints under 60 ps, mostly at output ports and where the routed tap and slew ECOs move the clock. The margin is
# 15 ps (814 ends, 1,642 hold buffers), and the hold ECO on the extracted routed top (eco_hold.tcl) mends the ends it
# leaves short: 988 on rru_top-10, with 1,420 buffers (runs/hold-recovery.rst).
export SKIP_INCREMENTAL_REPAIR = 1
export HOLD_SLACK_MARGIN = 15
export MIN_CLK_ROUTING_LAYER = M4

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Global routing stops on any overflow, and the make stage stops on any violation that detailed routing leaves.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
