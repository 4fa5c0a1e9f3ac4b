import argparse
import collections
import fnmatch
import hashlib
import sys

from layout_files import Def

# The flow leaves FILL_CELLS at the kit's list (FILLERxp5, FILLER and DECAPx1 to DECAPx10), and release 1.2's top
# holds those masters in all three thresholds, each instance named FILLER_<row>_<site>.
FILL = ("FILLER*", "DECAP*")
SHOWN = 20


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def place(component):
    if component["status"] == "UNPLACED":
        return "unplaced"
    return f"({component['x']:.3f}, {component['y']:.3f}) {component['orient']}"


def compare(start, eco, fill, allow):
    """Each start cell's fate, the new cells and the fill's changes, as rows of (change, name, start, eco)."""
    def is_fill(component):
        return any(fnmatch.fnmatchcase(component["master"], pattern) for pattern in fill)

    rows = []
    for name, before in start.items():
        after = eco.get(name)
        if is_fill(before):
            if after == before:
                rows.append(("fill kept", name, before, after))
            else:
                rows.append(("fill removed", name, before, None))
                if after is not None and is_fill(after):
                    rows.append(("fill added", name, None, after))
            continue
        if after is None:
            rows.append(("removed", name, before, None))
        elif place(after) != place(before):
            rows.append(("moved", name, before, after))
        elif after["master"] != before["master"]:
            allowed = any(fnmatch.fnmatchcase(name, pattern) for pattern in allow)
            rows.append(("resized, allowed" if allowed else "resized", name, before, after))
        else:
            rows.append(("kept", name, before, after))
            if after["status"] != before["status"]:
                rows.append(("status changed", name, before, after))
    for name, after in eco.items():
        if name in start and not is_fill(start[name]):
            continue
        if is_fill(after):
            if name not in start:
                rows.append(("fill added", name, None, after))
        else:
            rows.append(("new", name, None, after))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Compares the cells of an ECO's layout with those of its start.")
    parser.add_argument("--start", required=True, help="the start's DEF")
    parser.add_argument("--eco", required=True, help="the ECO's DEF")
    parser.add_argument("--fill", action="append", help=f"fill masters (patterns), by default {' '.join(FILL)}")
    parser.add_argument("--allow", action="append", default=[], help="instances (patterns) that may change master")
    parser.add_argument("--list", help="write every change to this table")
    args = parser.parse_args()
    fill = args.fill or list(FILL)

    try:
        sums = {path: checksum(path) for path in (args.start, args.eco)}
        start, eco = Def(args.start), Def(args.eco)
    except (OSError, AttributeError, ValueError) as error:
        print(f"eco placement: FAIL, {error}")
        return 1
    print(f"start {args.start} sha256 {sums[args.start]}")
    print(f"eco   {args.eco} sha256 {sums[args.eco]}")
    print(f"fill masters: {' '.join(fill)}")

    rows = compare(start.components, eco.components, fill, args.allow)
    counts = collections.Counter(row[0] for row in rows)
    faults = []
    if start.die != eco.die:
        faults.append(f"the die is {eco.die}, the start's {start.die}")
    for change in ("moved", "removed", "resized"):
        if counts[change]:
            faults.append(f"{counts[change]} {change}")

    print(f"{'start cells':<16}{len(start.components):>9}")
    print(f"{'eco cells':<16}{len(eco.components):>9}")
    for change in ("kept", "moved", "removed", "resized", "resized, allowed", "status changed", "new", "fill kept",
                   "fill removed", "fill added"):
        print(f"{change:<16}{counts[change]:>9}")
    masters = collections.Counter(after["master"] for change, _, _, after in rows if change == "new")
    if masters:
        print("new cells by master: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    shown = collections.Counter()
    for change, name, before, after in rows:
        if change in ("moved", "removed", "resized", "resized, allowed", "status changed"):
            shown[change] += 1
            if shown[change] > SHOWN:
                continue
            old = f"{before['master']} {place(before)} {before['status']}"
            new = f"{after['master']} {place(after)} {after['status']}" if after else "gone"
            print(f"  {change}: {name} {old} -> {new}")
    for change, count in sorted(shown.items()):
        if count > SHOWN:
            print(f"  {change}: {count - SHOWN} more" + (f" in {args.list}" if args.list else ""))

    if args.list:
        with open(args.list, "w") as handle:
            handle.write("change\tname\tstart_master\tstart_place\teco_master\teco_place\n")
            for change, name, before, after in rows:
                if change not in ("kept", "fill kept"):
                    handle.write(f"{change}\t{name}\t{before['master'] if before else ''}\t{place(before) if before else ''}"
                                 f"\t{after['master'] if after else ''}\t{place(after) if after else ''}\n")
    print(f"eco placement: FAIL, {', '.join(faults)}" if faults else "eco placement: PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
