include = ["signoff/rru_top.limits.toml", "signoff/rru_top.bumps.toml"]
design = "designs/rru_top.json"
patience = 3

[files]
synth = "build/rru_top/synth.v"
def = "build/rru_top/final.def"
gds = "build/rru_top/final.gds"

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
# The committed views are written by 'make handoff' and copied by 'make handoff-commit'.
[[rebuilt]]
committed = "handoff/*.lef"
built = "build/handoff/*.lef"

[[rebuilt]]
committed = "handoff/*.lib"
built = "build/handoff/*.lib"

[[rebuilt]]
committed = "handoff/*.csv"
built = "build/handoff/*.csv"
