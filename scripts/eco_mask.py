import argparse
import collections
import glob
import itertools
import math
import re
import sys

from layout_files import Def
from patch_plan import ICG, Netlist, Shortfall, read_functions, read_netlist, trace

# THE CHANGE IN NEW CELLS
# The same change as the wiring patch traced (runs/refresh-mask-patch.rst), made with new cells placed beside their
# loads: an AO22 at each pin where a shared load enters a channel, selecting between the shared load and the load with
# the relaxed enable off by the channel's mask bit and its inverse. The mask bits take spare flip-flops nearest their
# channel, which are clock sinks and in the scan chains already, so the tree and the chains stay.
SPARE_FLOP = re.compile(r"spare_cell_g\d{3}_flop_\d+")
MASTER = {
    "mux": "AO22x1_ASAP7_75t_R",
    "inv": "INVx1_ASAP7_75t_R",
    "nand2": "NAND2x1_ASAP7_75t_R",
    "nor2": "NOR2x1_ASAP7_75t_R",
    "ao31": "AO31x2_ASAP7_75t_R",
    "nand3": "NAND3x1_ASAP7_75t_R",
    "aoi221": "AOI221x1_ASAP7_75t_R",
    "and2": "AND2x2_ASAP7_75t_R",
    "and3": "AND3x1_ASAP7_75t_R",
    "nor3": "NOR3x1_ASAP7_75t_R",
    "buf": "BUFx4_ASAP7_75t_R",
}
AND = {2: "and2", 3: "and3"}
NAND = {2: "nand2", 3: "nand3"}
NOR = {2: "nor2", 3: "nor3"}


class Change:
    def __init__(self):
        self.cells = {}
        self.connections = []
        self.flops = {}
        self.swept = []
        self.anchors = {}

    def cell(self, name, kind, use):
        self.cells[name] = dict(master=MASTER[kind], use=use)
        return name

    # A new net takes its driver's name with '_net' after it: Verilog gives cells and nets one name space, so a net
    # named as its cell stops a netlist reader.
    def connect(self, cell, pin, net):
        self.connections.append((cell, pin, f"{net}_net" if net.startswith("eco_") else net))


def plan(netlist, layout):
    place = {name: (c["x"], c["y"]) for name, c in layout.components.items()}
    traced = trace(netlist)
    reset, reset_north = traced["reset"], traced["reset_north"]
    payload, payload_n, standard_n = traced["payload"], traced["payload_n"], traced["standard_n"]
    enable_old, entries, off = traced["enable_old"], traced["entries"], traced["off"]
    change = Change()

    # REFRESH WRITE AND RESET TERMS OF THE SETTINGS GATE'S ENABLE
    # Synthesis made the enable as one AO21, refresh_write = A1 & A2 from the decode and !rst_n_q on B from a deep
    # leaf of the reset tree. The new terms take A1 and A2 early, so that the mask write does not wait for the reset
    # tree. The old AO21 is left in place without a load.
    enable_gate, _ = netlist.drivers[enable_old]
    master, pins = netlist.cells[enable_gate]
    if netlist.functions.get(master, {}).get("Y") != "(A1 * A2) + (B)":
        raise Shortfall(f"the settings gate's enable comes from {master}, not an AO21")
    reset_register = netlist.register(r"rst_n_q\$.*")
    if netlist.cone(pins["B"])[1] != {netlist.cells[reset_register][1]["QN"]}:
        raise Shortfall("the enable's B input is not the reset alone")
    write_a, write_b, reset_leaf = pins["A1"], pins["A2"], pins["B"]
    change.swept = [enable_gate]

    # SETTINGS GATE: refresh_write & !p0 | !rst_n_q
    gate = change.cell("eco_settings_enable", "ao31", "settings gate enable")
    change.connect(gate, "A1", write_a)
    change.connect(gate, "A2", write_b)
    change.connect(gate, "A3", payload_n[0])
    change.connect(gate, "B", reset_leaf)
    change.connect(gate, "Y", "eco_settings_enable")
    change.connect(ICG, "ENA", "eco_settings_enable")

    # MASK WRITE: refresh_write & p0, DECODED AFRESH
    # The shared decode behind A1 and A2 ends about 1.0 ns into the cycle at SS, and from there the write missed the
    # mask flip-flops by up to 72 ps. The same literals are taken again from port 0's registers in two levels: the
    # register outputs that must be 1 into AND gates, those that must be 0 into NOR gates, and both polarities of
    # the write from one AND and one NAND of those terms.
    leaves = sorted(netlist.cone(write_a)[1] | netlist.cone(write_b)[1])
    hits = [values for values in itertools.product((0, 1), repeat=len(leaves))
            if netlist.value(write_a, dict(zip(leaves, values)), {})
            and netlist.value(write_b, dict(zip(leaves, values)), {})]
    if len(hits) != 1:
        raise Shortfall(f"refresh_write is not one product of its {len(leaves)} register outputs")
    ones = [leaf for leaf, value in zip(leaves, hits[0]) if value]
    zeros = [leaf for leaf, value in zip(leaves, hits[0]) if not value] + [payload_n[0]]
    terms = []
    for kind, literals in (("and", ones), ("nor", zeros)):
        for index in range(0, len(literals), 3):
            group = literals[index:index + 3]
            if len(group) == 1 and kind == "and":
                terms.append(group[0])
                continue
            gate = change.cell(f"eco_mask_decode_{kind}_{index // 3}",
                               "inv" if len(group) == 1 else (AND if kind == "and" else NOR)[len(group)], "mask write")
            for pin, net in zip(("A",) if len(group) == 1 else ("A", "B", "C"), group):
                change.connect(gate, pin, net)
            change.connect(gate, "Y", f"eco_mask_decode_{kind}_{index // 3}")
            terms.append(f"eco_mask_decode_{kind}_{index // 3}")
    if not 2 <= len(terms) <= 3:
        raise Shortfall(f"the mask write takes {len(terms)} terms")
    nand = change.cell("eco_mask_write_nand", NAND[len(terms)], "mask write")
    both = change.cell("eco_mask_write_and", AND[len(terms)], "mask write")
    for pin, net in zip(("A", "B", "C"), terms):
        change.connect(nand, pin, net)
        change.connect(both, pin, net)
    change.connect(nand, "Y", "eco_mask_write_n")
    change.connect(both, "Y", "eco_mask_write")

    # RESET OF THE MASK BITS
    # The reset is the root of the reset tree, rst_n_q's own output, which also feeds the partitions' rst_n through
    # the tree. Eight loads on it across the mask flip-flops (its wire from 50 to 159 um) slowed that tree by about
    # 56 ps at SS, and the port budget of u_bank3/rst_n failed by 47 ps. One buffer beside the register takes them,
    # so that the root gains one load next to its driver.
    reset_buffer = change.cell("eco_mask_reset", "buf", "mask reset")
    change.connect(reset_buffer, "A", reset)
    change.connect(reset_buffer, "Y", "eco_mask_reset")
    change.anchors[reset_buffer] = netlist.drivers[reset][0]

    # MASK FLIP-FLOPS
    # The refresh write is decoded late in the cycle (about 1.0 ns at SS on placement estimates), too late to cross
    # the centre channel to a flip-flop beside each scheduler: that way missed setup by up to 89 ps. So each mask bit
    # takes the free spare flip-flop nearest the decode, and the bit crosses the channel in a cycle of its own.
    write_at = place[enable_gate]
    free = sorted(name for name in netlist.cells if SPARE_FLOP.fullmatch(name) and name in place)
    mask, mask_n = {}, {}
    for c in range(8):
        if not free:
            raise Shortfall(f"no spare flip-flop left for mask bit {c}")
        flop = min(free, key=lambda name: (math.dist(place[name], write_at), name))
        free.remove(flop)
        change.flops[flop] = dict(use=f"mask bit {c}", distance=math.dist(place[flop], write_at))
        mask[c] = netlist.cells[flop][1]["QN"]

        # The flip-flop takes !(!rst_n_q | write & p | !write & mask) from one AOI221, so its QN is the mask bit, all
        # ones in reset.
        following = change.cell(f"eco_mask_next_{c}", "aoi221", f"mask bit {c} next")
        invert = change.cell(f"eco_mask_inv_{c}", "inv", f"mask bit {c} inverse")
        change.connect(following, "A1", "eco_mask_write")
        change.connect(following, "A2", payload[c + 1])
        change.connect(following, "B1", "eco_mask_write_n")
        change.connect(following, "B2", mask[c])
        change.connect(following, "C", "eco_mask_reset")
        change.connect(following, "Y", f"eco_mask_d_{c}")
        change.connect(flop, "D", f"eco_mask_d_{c}")
        change.connect(invert, "A", mask[c])
        change.connect(invert, "Y", f"eco_mask_n_{c}")
        mask_n[c] = f"eco_mask_n_{c}"

    # LOADS WITH THE RELAXED ENABLE OFF
    # One gate a bit and function on the north reset copy and the standard interval bit, with an inverter where only
    # the inverse can be made from the polarities at hand.
    reset_north_true = netlist.inverse_of(reset_north)
    standard = {}
    for bit, function in sorted(set(off.values())):
        first = [(reset_north, lambda r: r)] + ([(reset_north_true, lambda r: 1 - r)] if reset_north_true else [])
        true_bit = netlist.inverse_of(standard_n[bit])
        second = [(standard_n[bit], lambda s: s)] + ([(true_bit, lambda s: 1 - s)] if true_bit else [])
        exact, inverted = None, None
        for kind, gate in (("nor2", lambda a, b: 1 - (a | b)), ("nand2", lambda a, b: 1 - (a & b))):
            for (net_a, a), (net_b, b) in itertools.product(first, second):
                table = tuple(gate(a(r), b(s)) for r in (0, 1) for s in (0, 1))
                if table == function:
                    exact = exact or (kind, net_a, net_b)
                elif tuple(1 - v for v in table) == function:
                    inverted = inverted or (kind, net_a, net_b)
        found = exact or inverted
        if found is None:
            raise Shortfall(f"standard load bit {bit}: no NOR2 or NAND2 gives {function}")
        kind, net_a, net_b = found
        code = "".join(map(str, function))
        name = change.cell(f"eco_standard_{bit}_{code}", kind, f"standard load bit {bit}")
        change.connect(name, "A", net_a)
        change.connect(name, "B", net_b)
        if exact:
            change.connect(name, "Y", f"eco_standard_{bit}_{code}")
        else:
            invert = change.cell(f"eco_standard_{bit}_{code}_inv", "inv", f"standard load bit {bit} inverse")
            change.connect(name, "Y", f"eco_standard_{bit}_{code}_n")
            change.connect(invert, "A", f"eco_standard_{bit}_{code}_n")
            change.connect(invert, "Y", f"eco_standard_{bit}_{code}")
        standard[bit, function] = f"eco_standard_{bit}_{code}"

    # ONE MULTIPLEXER AT EACH ENTRY PIN
    for index, (c, name, pin, net) in enumerate(entries):
        bit, function = off[net]
        mux = change.cell(f"eco_load_{c}_{bit}_{index}", "mux", f"channel {c} bit {bit}")
        change.connect(mux, "A1", mask[c])
        change.connect(mux, "A2", net)
        change.connect(mux, "B1", mask_n[c])
        change.connect(mux, "B2", standard[bit, function])
        change.connect(mux, "Y", f"eco_load_{c}_{bit}_{index}")
        change.connect(name, pin, f"eco_load_{c}_{bit}_{index}")
    return change, place, entries


# PLACES
# A new cell whose output drives one pin of a start cell (a multiplexer into an entry pin, the next state of a mask
# flip-flop) cuts the wire into that pin, so it starts on that pin's cell. Every other new cell starts at the middle of
# the pins it connects to: the driver of each input net and the loads of its output net, with the new
# cells' own places from the round before. Legalisation then moves each to the nearest free site.
def places(netlist, change, place):
    output = {}
    pins = collections.defaultdict(list)
    for name, (master, connections) in netlist.cells.items():
        for pin, net in connections.items():
            pins[net].append((name, netlist.direction(master, pin) == "output"))
    for cell, pin, net in change.connections:
        if cell in change.cells:
            is_output = pin == "Y"
            pins[net].append((cell, is_output))
            if is_output:
                output[cell] = net
        else:
            pins[net].append((cell, False))
    drivers = {net: [c for c, is_output in members if is_output] for net, members in pins.items()}
    for net, members in pins.items():
        if any(c in change.cells for c, is_output in members if is_output):
            drivers[net] = [c for c, is_output in members if is_output and c in change.cells]
    inputs = collections.defaultdict(list)
    for cell, pin, net in change.connections:
        if cell in change.cells and pin != "Y":
            inputs[cell].append(net)
    at = dict(place)
    anchored = set()
    for cell, start_cell in change.anchors.items():
        at[cell] = place[start_cell]
        anchored.add(cell)
    for cell in change.cells:
        if cell in anchored:
            continue
        loads = [c for c, is_output in pins[output[cell]] if not is_output]
        if len(loads) == 1 and loads[0] not in change.cells:
            at[cell] = place[loads[0]]
            anchored.add(cell)
    for _ in range(6):
        moved = {}
        for cell in change.cells:
            if cell in anchored:
                continue
            points = [at[d] for net in inputs[cell] for d in drivers.get(net, []) if d in at]
            points += [at[c] for c, is_output in pins[output[cell]] if not is_output and c in at]
            if points:
                moved[cell] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        at.update(moved)
    missing = [cell for cell in change.cells if cell not in at]
    if missing:
        raise Shortfall(f"{len(missing)} new cells with no placed neighbour, e.g. {missing[0]}")
    return {cell: at[cell] for cell in change.cells}


def main():
    parser = argparse.ArgumentParser(description="Writes the relaxed channel mask as new cells on the frozen top.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--edits", required=True, help="Tcl for the layout tool")
    parser.add_argument("--list", required=True, help="new cells and spare flip-flops taken")
    args = parser.parse_args()

    try:
        functions, directions = read_functions(sorted(p for pattern in args.liberty for p in glob.glob(pattern)))
        netlist = Netlist(read_netlist(args.netlist), functions, directions)
        layout = Def(args.def_file)
        change, place, entries = plan(netlist, layout)
        at = places(netlist, change, place)
    except (Shortfall, OSError, KeyError, ValueError) as error:
        print(f"eco mask: FAIL, {error}")
        return 1

    with open(args.edits, "w") as handle:
        for cell, entry in sorted(change.cells.items()):
            handle.write(f"eco_cell {cell} {entry['master']} {at[cell][0]:.3f} {at[cell][1]:.3f}\n")
        handle.writelines(f"eco_connect {{{cell}}} {pin} {{{net}}}\n" for cell, pin, net in change.connections)
    with open(args.list, "w") as handle:
        handle.write("cell\tmaster\tuse\tx_um\ty_um\tspare_distance_um\n")
        for cell, entry in sorted(change.cells.items()):
            handle.write(f"{cell}\t{entry['master']}\t{entry['use']}\t{at[cell][0]:.2f}\t{at[cell][1]:.2f}\t\n")
        for flop, entry in sorted(change.flops.items()):
            x, y = place[flop]
            handle.write(f"{flop}\t{netlist.cells[flop][0]}\t{entry['use']}\t{x:.2f}\t{y:.2f}\t{entry['distance']:.1f}\n")

    kinds = collections.Counter(entry["master"] for entry in change.cells.values())
    print(f"eco mask: {len(entries)} entry pins, {len(change.cells)} new cells, {len(change.flops)} spare flip-flops")
    print("new cells by master: " + ", ".join(f"{m} {n}" for m, n in sorted(kinds.items())))
    for flop, entry in sorted(change.flops.items(), key=lambda item: item[1]["use"]):
        print(f"  {entry['use']}: {flop}, {entry['distance']:.1f} um from the refresh write decode")
    for gate in change.swept:
        print(f"left without a load: {gate} ({netlist.cells[gate][0]})")
    print(f"eco mask: pass, {len(change.connections)} connections")
    return 0


if __name__ == "__main__":
    sys.exit(main())
