import argparse
import collections
import math
import re
import sys

from layout_files import Def

# GROUP MIX
# As scripts/spare_cells.tcl places it: kind, master without its threshold suffix, count.
MIX = (("tie", "TIELOx1", 1), ("nand2", "NAND2x1", 2), ("nor2", "NOR2x1", 2), ("inv", "INVx1", 3),
       ("ao21", "AO21x1", 1), ("oa21", "OA21x2", 1), ("mux", "AO22x1", 1), ("buf2", "BUFx2", 1),
       ("buf4", "BUFx4", 1), ("flop", "SDFHx1", 2))
SPARE = re.compile(r"spare_cell_g(\d{3})_(tie|([a-z]+\d*)_(\d+))")
KIT = re.compile(r"(\w+)_ASAP7_75t_(R|L|SL)")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)\w*")
INPUTS = {"nand2": "A B", "nor2": "A B", "inv": "A", "ao21": "A1 A2 B", "oa21": "A1 A2 B", "mux": "A1 A2 B1 B2",
          "buf2": "A", "buf4": "A", "flop": "D SE SI CLK", "tie": ""}


class Failure(Exception):
    pass


def read_spares(design):
    """Spare cells by group, each with its master, place, pins and whether a change has taken it."""
    pins = collections.defaultdict(dict)
    for net, links in design.nets.items():
        for inst, pin in links:
            pins[inst][pin] = net
    groups = collections.defaultdict(dict)
    for name, component in design.components.items():
        match = SPARE.fullmatch(name)
        if not match:
            continue
        group = int(match.group(1))
        kind = "tie" if match.group(2) == "tie" else match.group(3)
        master = KIT.fullmatch(component["master"])
        if component["status"] == "UNPLACED":
            raise Failure(f"{name} is not placed")
        groups[group][name] = dict(kind=kind, master=component["master"], base=master.group(1) if master else None,
                                   x=component["x"], y=component["y"], pins=pins.get(name, {}))
    if not groups:
        raise Failure("no spare cells in the layout")

    for group, cells in sorted(groups.items()):
        low = f"spare_cell_g{group:03d}_low"
        ties = [cell for cell in cells.values() if cell["kind"] == "tie"]
        if len(ties) != 1 or ties[0]["pins"].get("L") != low:
            raise Failure(f"group {group}: its tie cell does not drive {low}")
        counted = collections.Counter(cell["kind"] for cell in cells.values())
        for kind, base, count in MIX:
            if counted[kind] != count:
                raise Failure(f"group {group}: {counted[kind]} cells of kind {kind}, the mix has {count}")
            for cell in (cell for cell in cells.values() if cell["kind"] == kind):
                if cell["base"] != base:
                    raise Failure(f"group {group}: a {kind} cell is a {cell['master']}, the mix has {base}")
        extra = set(counted) - {kind for kind, _, _ in MIX}
        if extra:
            raise Failure(f"group {group}: cells of kinds outside the mix ({', '.join(sorted(extra))})")
        for name, cell in cells.items():
            open_pins = [pin for pin in INPUTS[cell["kind"]].split() if pin not in cell["pins"]]
            if open_pins:
                raise Failure(f"{name}: input {' and '.join(open_pins)} left open")
            cell["used"] = used(name, cell, low)
    return groups


def used(name, cell, low):
    """A cell is taken once an input leaves the tie net or an output drives a net, the scan chain aside."""
    pins = cell["pins"]
    if cell["kind"] == "tie":
        return False
    if cell["kind"] == "flop":
        return pins.get("D") != low
    inputs = [pin for pin in pins if pin != "Y"]
    return "Y" in pins or any(pins[pin] != low for pin in inputs)


def logic_cells(design):
    for name, component in design.components.items():
        master = KIT.fullmatch(component["master"])
        if master and not PHYSICAL.fullmatch(master.group(1)) and not SPARE.fullmatch(name):
            yield name, component


def centre(cells):
    return (sum(cell["x"] for cell in cells.values()) / len(cells), sum(cell["y"] for cell in cells.values()) / len(cells))


def main():
    parser = argparse.ArgumentParser(description="Lists a layout's spare cells and finds the nearest complete group.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--near", nargs=2, type=float, metavar=("X", "Y"), help="a place in um")
    parser.add_argument("--share", nargs=2, type=float, metavar=("LOW", "HIGH"),
                        help="bounds in percent on the spare cells' share of the placed logic cells")
    parser.add_argument("--list", help="write the table of spare cells to this file")
    args = parser.parse_args()

    try:
        design = Def(args.def_file)
        groups = read_spares(design)
    except (Failure, OSError, AttributeError, ValueError) as error:
        print(f"spare cells: FAIL, {error}")
        return 1

    rows = []
    for group, cells in sorted(groups.items()):
        for name, cell in sorted(cells.items()):
            rows.append(f"{name}\t{cell['master']}\t{cell['x']:.3f}\t{cell['y']:.3f}\t{group}\t"
                        f"{'used' if cell['used'] else 'free'}")
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("name\tmaster\tx_um\ty_um\tgroup\tstate\n" + "\n".join(rows) + "\n")

    complete = {group: centre(cells) for group, cells in groups.items()
                if not any(cell["used"] for cell in cells.values())}
    spares = sum(len(cells) for cells in groups.values())
    logic = list(logic_cells(design))
    kinds = collections.Counter(cell["kind"] for cells in groups.values() for cell in cells.values())
    taken = sorted(name for cells in groups.values() for name, cell in cells.items() if cell["used"])
    share = 100.0 * spares / (len(logic) + spares)
    print(f"spare cells: {len(groups)} groups, {spares} cells, {share:.2f}% of {len(logic) + spares} placed logic cells")
    print("mix: " + ", ".join(f"{kinds[kind]} {kind}" for kind, _, _ in MIX))
    print(f"complete groups: {len(complete)}; cells taken: {len(taken)}" + (f" ({', '.join(taken[:8])})" if taken else ""))

    failed = False
    if not complete:
        print("spare cells: FAIL, no complete group is left")
        return 1
    worst = 0.0
    worst_cell = None
    points = list(complete.values())
    for name, component in logic:
        distance = min(math.hypot(component["x"] - x, component["y"] - y) for x, y in points)
        if distance > worst:
            worst, worst_cell = distance, name
    print(f"largest distance from a logic cell to a complete group: {worst:.1f} um ({worst_cell})")

    if args.near:
        x, y = args.near
        group, (gx, gy) = min(complete.items(), key=lambda item: math.hypot(item[1][0] - x, item[1][1] - y))
        print(f"nearest complete group to ({x:.1f}, {y:.1f}): {group} at ({gx:.1f}, {gy:.1f}), "
              f"{math.hypot(gx - x, gy - y):.1f} um")
    if args.share:
        low, high = args.share
        if not low <= share <= high:
            print(f"spare cells: FAIL, {share:.2f}% lies outside {low:g} to {high:g}%")
            failed = True
    print("spare cells: FAIL" if failed else "spare cells: pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
