"""Tables of the ECO's run record: each new cell and each spare flip-flop taken, with its place and the distance to
its loads, and the fill of the start and of the final layout.

The distance is taken between cell origins, as the DEF places them, along x plus y. Reads the start and final DEFs
and the plan's list of cells; writes one tab-separated table and prints a summary.
"""
import argparse
import collections
import sys

from layout_files import Def

FILL = ("FILLER_", "FILLER")


def is_fill(name):
    return name.startswith("FILLER_")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="release 1.2's routed top (DEF)")
    parser.add_argument("--final", required=True, help="the ECO's final DEF")
    parser.add_argument("--plan", required=True, help="the plan's list of cells and spares (plan.tsv)")
    parser.add_argument("--out", required=True, help="table to write")
    args = parser.parse_args()

    start, final = Def(args.start), Def(args.final)
    uses = {}
    for line in open(args.plan).read().splitlines()[1:]:
        fields = line.split("\t")
        uses[fields[0]] = fields[2]
    new = sorted(name for name in final.components if name not in start.components and not is_fill(name))
    spares = sorted(name for name in uses if name in start.components)
    missing = [name for name in spares if name not in final.components]
    if missing:
        print(f"eco record: FAIL, spare flip-flops taken but not in the final DEF: {' '.join(missing)}")
        return 1

    loads = collections.defaultdict(list)
    for links in final.nets.values():
        drivers = [inst for inst, pin in links if pin in ("Y", "QN") and inst in final.components]
        for driver in drivers:
            loads[driver] += [inst for inst, pin in links if inst != driver and inst != "PIN"]

    rows, far = [], []
    for name in new + spares:
        cell = final.components[name]
        targets = [final.components[inst] for inst in loads.get(name, []) if inst in final.components]
        distances = [abs(t["x"] - cell["x"]) + abs(t["y"] - cell["y"]) for t in targets]
        use = uses.get(name, "repair buffer" if name.startswith("eco_buffer_") else "")
        if not use:
            print(f"eco record: FAIL, {name} is neither in the plan nor a repair buffer")
            return 1
        rows.append((name, cell["master"], use, cell["x"], cell["y"], len(targets), max(distances, default=0.0)))
        far.append((max(distances, default=0.0), name))

    with open(args.out, "w") as handle:
        handle.write("# Written by scripts/eco_record.py from the ECO's final DEF and plan; distances between cell "
                     "origins, x plus y\n")
        handle.write("cell\tmaster\tuse\tx_um\ty_um\tloads\tfarthest_load_um\n")
        for row in rows:
            handle.write("%s\t%s\t%s\t%.3f\t%.3f\t%d\t%.1f\n" % row)

    fill_start = sum(1 for name in start.components if is_fill(name))
    fill_final = sum(1 for name in final.components if is_fill(name))
    gone = sum(1 for name in start.components if is_fill(name) and name not in final.components)
    added = sum(1 for name in final.components if is_fill(name) and name not in start.components)
    kinds = collections.Counter(final.components[name]["master"] for name in new)
    print(f"eco record: {len(new)} new cells, {len(spares)} spare flip-flops taken")
    print("eco record: new cells by master: " + ", ".join(f"{m} {n}" for m, n in sorted(kinds.items())))
    print(f"eco record: fill {fill_start} in the start, {fill_final} in the final layout; {gone} start fill cells "
          f"removed, {added} new fill cells")
    print("eco record: farthest loads: " + ", ".join(f"{name} {d:.1f} um" for d, name in sorted(far)[-5:]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
