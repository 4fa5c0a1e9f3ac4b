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

# PORT BUDGETS
# Every signal pin is registered at the pin, so the top takes 600 ps of each boundary path for its long wires.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
against = "mean"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
against = "mean"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["mig_in_tag[6]", "mig_in_tag[7]", "mig_in_tag[8]"]
reason = "the source-bank field of the broadcast tag is decoded by the hub into each bank's own mig_in_valid, so the bank does not read it"

# PLANTED FAULTS
# A valid register without its reset must fail the reset-from-X run.
[[fault]]
name = "lkr_valid_no_reset"
patch = "tests/faults/lkr_valid_no_reset.patch"
command = "make xcheck-bank-rtl"
says = "xcheck rru_bank: FAIL"

# Two scan flip-flops' SI connections exchanged in the routed netlist must fail the chain trace.
[[fault]]
name = "scan_chain_exchanged"
build = "python3 scripts/scan_fault.py build/rru_bank/final.v build/rru_bank/final.v"
command = "make scan-shift-rru_bank SCAN_BANK_NETLIST=build/rru_bank/final.v"
says = "error:"
needs = ["build/rru_bank/final.v"]

# Each of the partition's own checks must fire on a fault planted outside it, in the bench test that reaches it.
[[fault]]
name = "check_table_slot"
patch = "tests/faults/check_table_slot.patch"
command = "make review-case-config"
says = "table: lookup in a write slot, access during the sweep, or write outside its slot"

[[fault]]
name = "check_tracker_alloc"
patch = "tests/faults/check_tracker_alloc.patch"
command = "make review-case-tracker_full"
says = "tracker: allocation with no free entry"

[[fault]]
name = "check_freelist_push"
patch = "tests/faults/check_freelist_push.patch"
command = "make review-case-config"
says = "free list: push into a full list or beside a take"

[[fault]]
name = "check_freelist_take"
patch = "tests/faults/check_freelist_take.patch"
command = "make review-case-config"
says = "free list: take without a matching entry"

[[fault]]
name = "check_migration_start"
patch = "tests/faults/check_migration_start.patch"
command = "make review-case-config"
says = "migration: start while a migration is active"

[[fault]]
name = "check_migration_commit"
patch = "tests/faults/check_migration_commit.patch"
command = "make review-case-config"
says = "migration: commit outside COPIED"

# A reset that leaves the open-row map set must fail the reset run's case of a row open across the reset.
[[fault]]
name = "open_rows_not_reset"
patch = "tests/faults/open_rows_not_reset.patch"
command = "make review-case-reset"
says = "reset_clears_open_rows"
