import argparse
import collections
import re
import sys

# SITES UNDER HELD WIRES
# A new cell under M2 wires that the ECO holds finds few ways into its pins, and side by side such cells broke the
# end-of-line rules of their access wires. Each row is cut into bins of eight sites, and a bin is given back as a
# placement blockage where the held signal wires on M2 cover more than the given share of its tracks. At a fifth, one
# gcell edge among the relaxed channel mask's cells still overflowed in global routing; at a seventh of the tracks
# none did, and at a tenth the cells stood so far off that setup missed by 26 ps on placement estimates.
SITE = 54
ROW = 270
BIN = 8 * SITE
TRACKS = 5


def main():
    parser = argparse.ArgumentParser(description="Bins of rows where held M2 wires leave a new cell's pins little room.")
    parser.add_argument("--scratch", required=True, help="DEF whose held nets are special nets of RECT shapes")
    parser.add_argument("--share", type=float, default=0.15, help="largest share of a bin's M2 tracks that may be covered")
    parser.add_argument("--out", required=True, help="blocked bins, x1 y1 x2 y2 in database units, one a line")
    args = parser.parse_args()

    with open(args.scratch) as handle:
        text = handle.read()
    rows = [tuple(map(int, match.groups())) for match in
            re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP \d+ 0 ;", text, re.M)]
    start, end = text.find("\nSPECIALNETS"), text.find("END SPECIALNETS")
    if not rows or start < 0 or end < 0:
        print("eco sites: FAIL, no rows or no SPECIALNETS in the scratch DEF")
        return 1
    x0, y0 = min(x for x, _, _ in rows), min(y for _, y, _ in rows)

    covered = collections.Counter()
    shapes = 0
    for block in text[start:end].split("\n    - ")[1:]:
        if "+ USE POWER" in block or "+ USE GROUND" in block:
            continue
        for match in re.finditer(r"\+ RECT M2 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
            x1, y1, x2, y2 = map(int, match.groups())
            x1, x2 = min(x1, x2), max(x1, x2)
            row = ((y1 + y2) // 2 - y0) // ROW
            shapes += 1
            for column in range((x1 - x0) // BIN, (x2 - x0) // BIN + 1):
                length = min(x2, x0 + (column + 1) * BIN) - max(x1, x0 + column * BIN)
                if length > 0:
                    covered[row, column] += length
    if not shapes:
        print("eco sites: FAIL, no held M2 wire in the scratch DEF")
        return 1

    blocked = sorted(key for key, length in covered.items() if length > args.share * TRACKS * BIN)
    with open(args.out, "w") as handle:
        for row, column in blocked:
            x, y = x0 + column * BIN, y0 + row * ROW
            handle.write(f"{x} {y} {x + BIN} {y + ROW}\n")
    print(f"eco sites: {shapes} held M2 shapes, {len(blocked)} of {len(covered)} bins with M2 wire blocked "
          f"(over {args.share:.0%} of their tracks)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
