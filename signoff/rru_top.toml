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
# The committed views are written from this layout by 'make handoff' and copied by 'make handoff-commit'.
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
# The design review's cases, each with its fix taken out of the RTL, must fail the bench test that shows the case.
[[fault]]
name = "override_lifted_at_commit"
patch = "tests/faults/override_lifted_at_commit.patch"
command = "make review-case-migration"
says = "open_row_write_mirrored"

[[fault]]
name = "drain_holds_every_request"
patch = "tests/faults/drain_holds_every_request.patch"
command = "make review-case-migration"
says = "request_leaves"

[[fault]]
name = "free_list_any_bank"
patch = "tests/faults/free_list_any_bank.patch"
command = "make review-case-config"
says = "migrate_no_spare_other_channel_bank"

[[fault]]
name = "port0_translates_before_enable"
patch = "tests/faults/port0_translates_before_enable.patch"
command = "make review-case-reset"
says = "waiting_read_not_enabled"

[[fault]]
name = "no_hold_settle"
patch = "tests/faults/no_hold_settle.patch"
command = "make review-case-migration"
says = "copy_read_after_writes"

# A valid register without its reset must fail the reset-from-X run.
[[fault]]
name = "ref_valid_no_reset"
patch = "tests/faults/ref_valid_no_reset.patch"
command = "make xcheck-top-rtl"
says = "xcheck rru_top: FAIL"

# Each fault in the channel mask's logic must fail the refresh_mask test run alone.
[[fault]]
name = "refresh_mask_ignored"
patch = "tests/faults/refresh_mask_ignored.patch"
command = "make review-case-refresh_mask"
says = "refresh_rest_spacing"

[[fault]]
name = "refresh_mask_interval_form"
patch = "tests/faults/refresh_mask_interval_form.patch"
command = "make review-case-refresh_mask"
says = "refresh_rest_spacing"

[[fault]]
name = "refresh_mask_both_forms"
patch = "tests/faults/refresh_mask_both_forms.patch"
command = "make review-case-refresh_mask"
says = "refresh_rest_spacing"

[[fault]]
name = "refresh_intervals_both_forms"
patch = "tests/faults/refresh_intervals_both_forms.patch"
command = "make review-case-refresh_mask"
says = "refresh_spare_spacing"

[[fault]]
name = "refresh_mask_reset_zeros"
patch = "tests/faults/refresh_mask_reset_zeros.patch"
command = "make review-case-refresh_mask"
says = "refresh_rest_spacing"

[[fault]]
name = "refresh_mask_no_reset"
patch = "tests/faults/refresh_mask_no_reset.patch"
command = "make review-case-refresh_mask"
says = "refresh_rest_spacing"

[[fault]]
name = "refresh_mask_low_bits"
patch = "tests/faults/refresh_mask_low_bits.patch"
command = "make review-case-refresh_mask"
says = "refresh_rest_spacing"

# Each bank's old count of credits, enough for one retire a cycle, must fail the stall rule under eight retires a cycle.
[[fault]]
name = "stall_rule_one_retire"
patch = "tests/faults/stall_rule_one_retire.patch"
command = "make review-case-retire_burst"
says = "stall_rule"
