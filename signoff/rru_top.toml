include = "signoff/rru_top.limits.toml"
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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"

# BUMPS
# The feed points are the microbump sites that flow/rru_top/bumps.tcl writes to build/rru_top/power_sources.toml.
[power]
sources.VDD = [["M9", 37.071, 24.270], ["M9", 37.071, 30.270], ["M9", 37.071, 36.270], ["M9", 37.071, 134.270], ["M9", 37.071, 140.270], ["M9", 37.071, 146.270], ["M9", 37.071, 244.270], ["M9", 37.071, 250.270], ["M9", 37.071, 256.270], ["M9", 92.071, 79.270], ["M9", 92.071, 85.270], ["M9", 92.071, 91.270], ["M9", 92.071, 189.270], ["M9", 92.071, 195.270], ["M9", 92.071, 201.270], ["M9", 92.071, 299.270], ["M9", 92.071, 305.270], ["M9", 92.071, 311.270], ["M9", 147.071, 24.270], ["M9", 147.071, 30.270], ["M9", 147.071, 36.270], ["M9", 147.071, 134.270], ["M9", 147.071, 140.270], ["M9", 147.071, 146.270], ["M9", 147.071, 244.270], ["M9", 147.071, 250.270], ["M9", 147.071, 256.270], ["M9", 202.071, 79.270], ["M9", 202.071, 85.270], ["M9", 202.071, 91.270], ["M9", 202.071, 189.270], ["M9", 202.071, 195.270], ["M9", 202.071, 201.270], ["M9", 202.071, 299.270], ["M9", 202.071, 305.270], ["M9", 202.071, 311.270], ["M9", 257.071, 24.270], ["M9", 257.071, 30.270], ["M9", 257.071, 36.270], ["M9", 257.071, 134.270], ["M9", 257.071, 140.270], ["M9", 257.071, 146.270], ["M9", 257.071, 244.270], ["M9", 257.071, 250.270], ["M9", 257.071, 256.270], ["M9", 312.071, 79.270], ["M9", 312.071, 85.270], ["M9", 312.071, 91.270], ["M9", 312.071, 189.270], ["M9", 312.071, 195.270], ["M9", 312.071, 201.270], ["M9", 312.071, 299.270], ["M9", 312.071, 305.270], ["M9", 312.071, 311.270], ["M9", 367.071, 24.270], ["M9", 367.071, 30.270], ["M9", 367.071, 36.270], ["M9", 367.071, 134.270], ["M9", 367.071, 140.270], ["M9", 367.071, 146.270], ["M9", 367.071, 244.270], ["M9", 367.071, 250.270], ["M9", 367.071, 256.270], ["M9", 422.071, 79.270], ["M9", 422.071, 85.270], ["M9", 422.071, 91.270], ["M9", 422.071, 189.270], ["M9", 422.071, 195.270], ["M9", 422.071, 201.270], ["M9", 422.071, 299.270], ["M9", 422.071, 305.270], ["M9", 422.071, 311.270]]
sources.VSS = [["M9", 43.946, 79.270], ["M9", 43.946, 85.270], ["M9", 43.946, 91.270], ["M9", 43.946, 189.270], ["M9", 43.946, 195.270], ["M9", 43.946, 201.270], ["M9", 43.946, 299.270], ["M9", 43.946, 305.270], ["M9", 43.946, 311.270], ["M9", 98.946, 24.270], ["M9", 98.946, 30.270], ["M9", 98.946, 36.270], ["M9", 98.946, 134.270], ["M9", 98.946, 140.270], ["M9", 98.946, 146.270], ["M9", 98.946, 244.270], ["M9", 98.946, 250.270], ["M9", 98.946, 256.270], ["M9", 153.946, 79.270], ["M9", 153.946, 85.270], ["M9", 153.946, 91.270], ["M9", 153.946, 189.270], ["M9", 153.946, 195.270], ["M9", 153.946, 201.270], ["M9", 153.946, 299.270], ["M9", 153.946, 305.270], ["M9", 153.946, 311.270], ["M9", 208.946, 24.270], ["M9", 208.946, 30.270], ["M9", 208.946, 36.270], ["M9", 208.946, 134.270], ["M9", 208.946, 140.270], ["M9", 208.946, 146.270], ["M9", 208.946, 244.270], ["M9", 208.946, 250.270], ["M9", 208.946, 256.270], ["M9", 263.946, 79.270], ["M9", 263.946, 85.270], ["M9", 263.946, 91.270], ["M9", 263.946, 189.270], ["M9", 263.946, 195.270], ["M9", 263.946, 201.270], ["M9", 263.946, 299.270], ["M9", 263.946, 305.270], ["M9", 263.946, 311.270], ["M9", 318.946, 24.270], ["M9", 318.946, 30.270], ["M9", 318.946, 36.270], ["M9", 318.946, 134.270], ["M9", 318.946, 140.270], ["M9", 318.946, 146.270], ["M9", 318.946, 244.270], ["M9", 318.946, 250.270], ["M9", 318.946, 256.270], ["M9", 373.946, 79.270], ["M9", 373.946, 85.270], ["M9", 373.946, 91.270], ["M9", 373.946, 189.270], ["M9", 373.946, 195.270], ["M9", 373.946, 201.270], ["M9", 373.946, 299.270], ["M9", 373.946, 305.270], ["M9", 373.946, 311.270], ["M9", 428.946, 24.270], ["M9", 428.946, 30.270], ["M9", 428.946, 36.270], ["M9", 428.946, 134.270], ["M9", 428.946, 140.270], ["M9", 428.946, 146.270], ["M9", 428.946, 244.270], ["M9", 428.946, 250.270], ["M9", 428.946, 256.270]]
