include = ["signoff/rru_top.limits.toml", "signoff/rru_top.bumps.toml"]
name = "rru_top_eco"
design = "designs/rru_top_eco.json"
patience = 3

[files]
synth = "build/rru_top_eco/synth.v"
def = "build/rru_top_eco/final.def"
gds = "build/rru_top_eco/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rru_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rru_top.shift.sdc"]

# PARTITIONS AND MEMORIES
[[macro]]
name = "rru_bank"
lef = "build/rru_bank/abstract/rru_bank.lef"
gds = "build/rru_bank/final.gds"
lib = { slow = "build/rru_bank/abstract/rru_bank_SS.lib", typical = "build/rru_bank/abstract/rru_bank_TT.lib", fast = "build/rru_bank/abstract/rru_bank_FF.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, "u_bank*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement, each top chain through one partition chain; the partitions' scan inputs are rewired to the chains and, with scan_en low, reach nothing inside the partitions, so they are held for the comparison"

# SCAN LOCKUPS
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches (DLLx1), one where each top chain enters its partition chain, so that shift holds across the two clock trees; a chain leaves the partition without one; they lie on scan paths only"

# HAND-OFF VIEWS
# The committed views are written from the ECO layout by 'make handoff' and copied by 'make handoff-commit'.
[[rebuilt]]
committed = "handoff/*.lef"
built = "build/handoff/*.lef"

[[rebuilt]]
committed = "handoff/*.lib"
built = "build/handoff/*.lib"

[[rebuilt]]
committed = "handoff/*.pins.csv"
built = "build/handoff/*.pins.csv"

[[rebuilt]]
committed = "handoff/*.sdc"
built = "build/handoff/*.sdc"

[[rebuilt]]
committed = "handoff/*.scan.txt"
built = "build/handoff/*.scan.txt"

# PLANTED FAULTS
# Each fault in the mask logic is planted in the patched copy and must fail the refresh_mask test run alone there.
[[fault]]
name = "refresh_mask_ignored"
build = "make eco-source && patch -p1 -d build/rru_top_eco/src < tests/faults/refresh_mask_ignored.patch"
command = "make review-eco-case-refresh_mask"
says = "refresh_rest_spacing"

[[fault]]
name = "refresh_mask_interval_form"
build = "make eco-source && patch -p1 -d build/rru_top_eco/src < tests/faults/refresh_mask_interval_form.patch"
command = "make review-eco-case-refresh_mask"
says = "refresh_rest_spacing"

[[fault]]
name = "refresh_mask_both_forms"
build = "make eco-source && patch -p1 -d build/rru_top_eco/src < tests/faults/refresh_mask_both_forms.patch"
command = "make review-eco-case-refresh_mask"
says = "refresh_rest_spacing"

[[fault]]
name = "refresh_intervals_both_forms"
build = "make eco-source && patch -p1 -d build/rru_top_eco/src < tests/faults/refresh_intervals_both_forms.patch"
command = "make review-eco-case-refresh_mask"
says = "refresh_spare_spacing"

[[fault]]
name = "refresh_mask_reset_zeros"
build = "make eco-source && patch -p1 -d build/rru_top_eco/src < tests/faults/refresh_mask_reset_zeros.patch"
command = "make review-eco-case-refresh_mask"
says = "refresh_rest_spacing"

[[fault]]
name = "refresh_mask_no_reset"
build = "make eco-source && patch -p1 -d build/rru_top_eco/src < tests/faults/refresh_mask_no_reset.patch"
command = "make review-eco-case-refresh_mask"
says = "refresh_rest_spacing"

[[fault]]
name = "refresh_mask_low_bits"
build = "make eco-source && patch -p1 -d build/rru_top_eco/src < tests/faults/refresh_mask_low_bits.patch"
command = "make review-eco-case-refresh_mask"
says = "refresh_rest_spacing"

# FROZEN START AND ECO GOALS
# The start is release 1.2's routed top as this tree rebuilds it (make eco-base checks its final DEF against the
# checksum that release 1.2's run recorded). The ECO adds cells and routes only the nets whose connections changed;
# every other wire, the clock tree and the power grid are held. The power grid's layers and vias above M7 carry no
# wire of a changed net before or after, so they are frozen whole, and so are V9, Pad and V0, which hold nothing in
# either layout; M1 to M7 and their vias carry the changed nets' old and new wiring, and the routing stage's own compare holds every other net and SPECIALNETS there. Fill is not
# counted here: make eco-placement holds it.
[frozen]
start = "build/rru_top/final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8", "V9", "Pad", "V0"]
reason = "release 1.3 is an all-layer ECO on release 1.2's routed top: new cells for the relaxed channel mask, no start cell moved, removed or resized, only the new and changed nets routed again"

# The ECO's own targets, from the plan (runs/refresh-mask-eco.rst): 170 cells of the mask logic and the repair
# buffers that its placement stage adds, 317 in all; 433 new and changed nets routed and one net, the output of the
# gate that the change leaves without a load, left without wires.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 317

[[goal]]
figure = "nets_rerouted"
min = 434
max = 434
