import argparse
import collections
import re
import sys

from layout_files import Def

PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells; taps, fill and decap are left out.")
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    counts = collections.Counter()
    for component in Def(args.def_file).components.values():
        master = component["master"]
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if not match:
            if not master.startswith("fakeram"):
                sys.exit(f"slvt_share: {master} is neither a standard cell nor a memory")
            continue
        if master.startswith(PHYSICAL_ONLY):
            continue
        counts[match.group(1)] += 1
    total = sum(counts.values())
    if not total:
        sys.exit("slvt_share: no standard cells found")
    share = 100.0 * counts["SL"] / total
    print(f"slvt_share: {total} cells, RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']} ({share:.1f}%,"
          f" limit {args.limit:.0f}%)")
    if share > args.limit:
        print("slvt_share: FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
