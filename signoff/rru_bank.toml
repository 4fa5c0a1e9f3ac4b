include = "signoff/rru_bank.limits.toml"
design = "designs/rru_bank.json"

[files]
synth = "build/rru_bank/synth.v"
def = "build/rru_bank/final.def"
gds = "build/rru_bank/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rru_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rru_bank.shift.sdc"]

# MEMORIES
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"
