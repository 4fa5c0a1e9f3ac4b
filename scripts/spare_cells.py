import argparse
import collections
import math
import re
import sys

from layout_files import Def, lef_macros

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
OUTPUT = {"flop": "QN", "tie": "L"}

# SCAN PATH
# A flip-flop's QN feeds the next scan input, at times through repair or hold buffers, so those loads do not make
# it used.
SCAN_BUFFER = re.compile(r"(BUF|HB|INV)\w*")


class Failure(Exception):
    pass


class Layout:
    def __init__(self, design, macros):
        self.design, self.macros = design, macros
        self.pins = collections.defaultdict(dict)
        for net, links in design.nets.items():
            for inst, pin in links:
                self.pins[inst][pin] = net

    def others(self, net, inst, pin):
        return [link for link in self.design.nets.get(net, []) if link != (inst, pin)]

    def direction(self, inst, pin):
        master = self.design.components[inst]["master"]
        if master not in self.macros:
            raise Failure(f"no LEF holds the master {master} of {inst}")
        return self.macros[master]["pins"].get(pin)

    def driven(self, net, inst, pin):
        """A port or another cell's output on the net; a port counts whichever its direction."""
        return any(other == "PIN" or self.direction(other, other_pin) in ("OUTPUT", "INOUT")
                   for other, other_pin in self.others(net, inst, pin))

    def scan_only(self, net, inst, pin, seen=None):
        seen = set() if seen is None else seen
        if net in seen:
            return True
        seen.add(net)
        for other, other_pin in self.others(net, inst, pin):
            if other_pin == "SI" or other_pin.startswith("scan_in"):
                continue
            if other == "PIN" and other_pin.startswith("scan_out"):
                continue
            if other.startswith("scan_lockup_") and other_pin == "D":
                continue
            master = self.design.components.get(other, {}).get("master", "")
            onward = self.pins.get(other, {}).get("Y")
            if SCAN_BUFFER.match(master) and other_pin == "A" and onward \
                    and self.scan_only(onward, other, "Y", seen):
                continue
            return False
        return True


def read_spares(layout):
    """Spare cells by group, each with its master, place, pins and state, and the faults found."""
    design = layout.design
    groups = collections.defaultdict(dict)
    faults = []
    for name, component in design.components.items():
        match = SPARE.fullmatch(name)
        if not match:
            continue
        group = int(match.group(1))
        kind = "tie" if match.group(2) == "tie" else match.group(3)
        master = KIT.fullmatch(component["master"])
        if component["status"] == "UNPLACED":
            faults.append(f"{name} is not placed")
            continue
        groups[group][name] = dict(kind=kind, master=component["master"], base=master.group(1) if master else None,
                                   x=component["x"], y=component["y"], pins=layout.pins.get(name, {}), used=False)
    if not groups:
        raise Failure("no spare cells in the layout")

    for group, cells in sorted(groups.items()):
        low = f"spare_cell_g{group:03d}_low"
        ties = [cell for cell in cells.values() if cell["kind"] == "tie"]
        if len(ties) != 1 or ties[0]["pins"].get("L") != low:
            faults.append(f"group {group}: its tie cell does not drive {low}")
        counted = collections.Counter(cell["kind"] for cell in cells.values())
        for kind, base, count in MIX:
            if counted[kind] != count:
                faults.append(f"group {group}: {counted[kind]} cells of kind {kind}, the mix has {count}")
            for cell in (cell for cell in cells.values() if cell["kind"] == kind):
                if cell["base"] != base:
                    faults.append(f"group {group}: a {kind} cell is a {cell['master']}, the mix has {base}")
        extra = set(counted) - {kind for kind, _, _ in MIX}
        if extra:
            faults.append(f"group {group}: cells of kinds outside the mix ({', '.join(sorted(extra))})")
        for name, cell in sorted(cells.items()):
            if cell["kind"] in INPUTS:
                faults += connections(layout, name, cell, low)
    return groups, faults


def connections(layout, name, cell, low):
    """Marks a spare used once an input leaves the tie net or its output has a load, the scan chain aside, and
    returns its faults."""
    pins, kind = cell["pins"], cell["kind"]
    if kind == "tie":
        return []
    output = OUTPUT.get(kind, "Y")
    inputs = INPUTS[kind].split()
    net = pins.get(output)
    if kind == "flop":
        loaded = net is not None and not layout.scan_only(net, name, output)
        taken = [pin for pin in ("D",) if pin in pins and pins[pin] != low]
    else:
        loaded = net is not None and bool(layout.others(net, name, output))
        taken = [pin for pin in inputs if pin in pins and pins[pin] != low]
    cell["used"] = loaded or bool(taken)

    prefix = f"{name}: used, " if cell["used"] else f"{name}: "
    open_pins = [pin for pin in inputs if pin not in pins]
    if open_pins:
        return [f"{prefix}input {' and '.join(open_pins)} left open"]
    if cell["used"]:
        undriven = [f"{pin} on {pins[pin]}" for pin in inputs if pins[pin] != low
                    and not layout.driven(pins[pin], name, pin)]
        if undriven:
            return [f"{prefix}input {' and '.join(undriven)}, which nothing drives"]
    return []


def logic_cells(design):
    for name, component in design.components.items():
        master = KIT.fullmatch(component["master"])
        if master and not PHYSICAL.fullmatch(master.group(1)) and not SPARE.fullmatch(name):
            yield name, component


def centre(cells):
    return (sum(cell["x"] for cell in cells.values()) / len(cells), sum(cell["y"] for cell in cells.values()) / len(cells))


def main():
    parser = argparse.ArgumentParser(description="Lists a layout's spare cells, intact and used, and finds the nearest "
                                                 "complete group.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs, for pin directions")
    parser.add_argument("--near", nargs=2, type=float, metavar=("X", "Y"), help="a place in um")
    parser.add_argument("--share", nargs=2, type=float, metavar=("LOW", "HIGH"),
                        help="bounds in percent on the spare cells' share of the placed logic cells")
    parser.add_argument("--list", help="write the table of spare cells to this file")
    args = parser.parse_args()

    try:
        design = Def(args.def_file)
        groups, faults = read_spares(Layout(design, lef_macros(args.lef)))
    except (Failure, OSError, AttributeError, ValueError) as error:
        print(f"spare cells: FAIL, {error}")
        return 1

    cells = {name: dict(cell, group=group) for group, members in groups.items() for name, cell in members.items()}
    used = sorted(name for name, cell in cells.items() if cell["used"])
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("name\tmaster\tx_um\ty_um\tgroup\tstate\tnets\n")
            for name, cell in sorted(cells.items()):
                nets = " ".join(f"{pin}={net}" for pin, net in sorted(cell["pins"].items()))
                handle.write(f"{name}\t{cell['master']}\t{cell['x']:.3f}\t{cell['y']:.3f}\t{cell['group']}\t"
                             f"{'used' if cell['used'] else 'free'}\t{nets}\n")

    complete = {group: centre(members) for group, members in groups.items()
                if not any(cell["used"] for cell in members.values())}
    logic = list(logic_cells(design))
    kinds = collections.Counter(cell["kind"] for cell in cells.values())
    share = 100.0 * len(cells) / (len(logic) + len(cells))
    print(f"spare cells: {len(groups)} groups, {len(cells)} cells, {share:.2f}% of {len(logic) + len(cells)} placed "
          "logic cells")
    print("mix: " + ", ".join(f"{kinds[kind]} {kind}" for kind, _, _ in MIX))
    print(f"intact: {len(cells) - len(used)} cells; used: {len(used)} cells in "
          f"{len({cells[name]['group'] for name in used})} groups; complete groups: {len(complete)}")
    for name in used:
        cell = cells[name]
        print(f"  used {name} {cell['master']} " + " ".join(f"{pin}={net}" for pin, net in sorted(cell["pins"].items())))
    if used:
        free = collections.Counter(cell["kind"] for cell in cells.values() if not cell["used"] and cell["kind"] != "tie")
        print("free: " + ", ".join(f"{free[kind]} {kind}" for kind, _, _ in MIX if kind != "tie"))

    if complete:
        worst, worst_cell = 0.0, None
        points = list(complete.values())
        for name, component in logic:
            distance = min(math.hypot(component["x"] - x, component["y"] - y) for x, y in points)
            if distance > worst:
                worst, worst_cell = distance, name
        print(f"largest distance from a logic cell to a complete group: {worst:.1f} um ({worst_cell})")
    else:
        print("no complete group is left")

    if args.near:
        x, y = args.near
        if complete:
            group, (gx, gy) = min(complete.items(), key=lambda item: math.hypot(item[1][0] - x, item[1][1] - y))
            print(f"nearest complete group to ({x:.1f}, {y:.1f}): {group} at ({gx:.1f}, {gy:.1f}), "
                  f"{math.hypot(gx - x, gy - y):.1f} um")
        else:
            print(f"nearest complete group to ({x:.1f}, {y:.1f}): none left")
    if args.share:
        low, high = args.share
        if not low <= share <= high:
            faults.append(f"{share:.2f}% lies outside {low:g} to {high:g}%")
    for fault in faults:
        print(f"spare cells: FAIL, {fault}")
    print("spare cells: FAIL" if faults else "spare cells: pass")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
