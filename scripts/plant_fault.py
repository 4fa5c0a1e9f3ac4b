#!/usr/bin/env python3
"""Write a copy of the RTL with one planted fault, for the self-tests of the design review's cases.

Usage: plant_fault.py FAULT RTL_DIR OUT_DIR

Each fault removes one fix that the design review asked for (doc/design_review.rst). Every edit must match its
file exactly once, so a fault that no longer fits the RTL stops with an error instead of planting nothing.
"""
import pathlib
import shutil
import sys

# name: [(file, text in the design, text of the fault)]
FAULTS = {
    # R2-1: the migration register's override ends at COMMIT, so the table's new entry is used while R is open.
    "override_lifted_at_commit": [
        ("rru_bank_lookup.sv",
         "(mig_state == MIG_COPIED) | (mig_state == MIG_DRAIN);",
         "(mig_state == MIG_COPIED);"),
    ],
    # R2-1: after COMMIT every request to R is held at its port, not only a new ACTIVATE.
    "drain_holds_every_request": [
        ("rru_req_xbar.sv",
         "op_match  = head_key[p][28] ? head_activate[p] :",
         "op_match  = head_key[p][28] ? 1'b1 :"),
    ],
    # R2-3: free-list entries are taken without their channel and DRAM bank.
    "free_list_any_bank": [
        ("rru_bank_freelist.sv",
         "(entry_valid[i] & (entry_ch[i] == query_ch) & (entry_dbank[i] == query_dbank))",
         "entry_valid[i]"),
        ("rru_bank_freelist.sv",
         "push & (push_ch == query_ch) & (push_dbank == query_dbank)",
         "push"),
    ],
    # R2-4: port 0 translates every request before ENABLE.
    "port0_translates_before_enable": [
        ("rru_hash.sv",
         "if (CHANNEL == 0 && !enabled && !is_config)",
         "if (CHANNEL == 0 && 1'b0 && !enabled && !is_config)"),
    ],
    # R2-5: the bank checks for matching requests as soon as it sets a hold.
    "no_hold_settle": [
        ("rru_pkg.sv",
         "localparam int HOLD_SETTLE     = 4;",
         "localparam int HOLD_SETTLE     = 0;"),
    ],
}


def main() -> int:
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        print(f"usage: plant_fault.py FAULT RTL_DIR OUT_DIR, FAULT one of {', '.join(FAULTS)}", file=sys.stderr)
        return 2
    name, rtl, out = sys.argv[1], pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3])
    out.mkdir(parents=True, exist_ok=True)
    for path in rtl.glob("*.sv"):
        shutil.copy(path, out / path.name)
    for file, good, bad in FAULTS[name]:
        text = (out / file).read_text()
        count = text.count(good)
        if count != 1:
            print(f"plant_fault: {name}: '{good}' found {count} times in {file}, expected once", file=sys.stderr)
            return 1
        (out / file).write_text(text.replace(good, bad))
    print(f"plant_fault: {name} planted in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
