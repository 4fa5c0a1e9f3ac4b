import argparse
import collections
import glob
import gzip
import itertools
import math
import os
import re
import sys

from layout_files import Def

# THE CHANGE
# Channel c's rest counter loads its interval with the relaxed enable and mask bit c both set, where the layout's
# netlist has one shared load per interval bit for all eight channels. By Shannon on the mask bit, each channel's load
# is its mask bit ? the shared load : the shared load with the relaxed enable off. So every pin where a shared load
# enters a channel's own logic gets a 2:1 multiplexer, and each bit's load with the relaxed enable off is made once.
SEQUENTIAL = ("SDFH", "DFF", "DLL", "DHL", "ICG", "fakeram", "rru_bank")
SPARE = re.compile(r"spare_cell_g(\d{3})_([a-z]+\d*)_(\d+)")
ICG = "u_cfg.u_settings_gate.u_icg"

# The multiplexer's forms in the spare mix, in order of preference
MUX_FORMS = (("mux",), ("ao21", "nor2"), ("oa21", "nand2"), ("nand2", "nand2", "nand2"))


class Shortfall(Exception):
    pass


# NETLIST AND LIBRARY
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");", text.index("module ")) + 2:]
    cells = {}
    for match in re.finditer(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", body, re.M | re.S):
        master, name, connections = match.groups()
        if master in ("input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
            net = pin.group(2).strip().lstrip("\\")
            if net:
                pins[pin.group(1)] = net
        cells[name.lstrip("\\")] = (master, pins)
    return cells


def read_functions(liberty_files):
    """Each cell's output functions and pin directions."""
    functions, directions = {}, {}
    for path in liberty_files:
        with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as handle:
            text = handle.read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            end = text.find("\n  cell (", cell.end())
            chunk = text[cell.end(): end if end > 0 else len(text)]
            pins = r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(?:[^{}]|\{[^{}]*\})*?"
            directions[cell.group(1)] = {m.group(1): m.group(2)
                                         for m in re.finditer(pins + r"direction\s*:\s*(\w+)", chunk, re.S)}
            functions[cell.group(1)] = {m.group(1): m.group(2)
                                        for m in re.finditer(pins + r"function\s*:\s*\"([^\"]+)\"", chunk, re.S)}
    return functions, directions


class Netlist:
    def __init__(self, cells, functions, directions):
        self.cells, self.functions, self.directions = cells, functions, directions
        self.drivers, self.loads = {}, collections.defaultdict(list)
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def direction(self, master, pin):
        return self.directions.get(master, {}).get(pin)

    def sequential(self, name):
        return self.cells[name][0].startswith(SEQUENTIAL)

    def register(self, pattern):
        found = [name for name in self.cells if re.fullmatch(pattern, name)]
        if len(found) != 1:
            raise Shortfall(f"{len(found)} registers match {pattern}")
        return found[0]

    def output(self, pattern):
        return self.cells[self.register(pattern)][1]["QN"]

    def inverse_of(self, net):
        """An existing inverter's output on the net, if any."""
        for name, _ in self.loads.get(net, []):
            master, pins = self.cells[name]
            if self.functions.get(master, {}).get("Y") == "!A":
                return pins["Y"]
        return None

    def inputs(self, name):
        master, pins = self.cells[name]
        return [(pin, net) for pin, net in pins.items() if self.direction(master, pin) == "input"]

    def cone(self, net):
        """Combinational gates behind a net, and the nets where the cone starts."""
        gates, leaves, seen, todo = [], set(), set(), [net]
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.drivers.get(net)
            if not driver or self.sequential(driver[0]):
                leaves.add(net)
                continue
            gates.append(driver[0])
            todo.extend(n for _, n in self.inputs(driver[0]))
        return gates, leaves

    def value(self, net, given, memo):
        if net in given:
            return given[net]
        if net not in memo:
            name, pin = self.drivers[net]
            master = self.cells[name][0]
            expression = self.functions[master][pin]
            expression = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
            expression = expression.replace("^", " != ")
            values = {p: self.value(n, given, memo) for p, n in self.inputs(name)}
            memo[net] = bool(eval(expression, {}, values))
        return memo[net]


# SPARES
class Spares:
    def __init__(self, layout, reach, split):
        self.reach, self.split = reach, split
        self.free = collections.defaultdict(lambda: collections.defaultdict(list))
        points = collections.defaultdict(list)
        for name, component in sorted(layout.components.items()):
            match = SPARE.fullmatch(name)
            if match:
                self.free[int(match.group(1))][match.group(2)].append(name)
                points[int(match.group(1))].append((component["x"], component["y"]))
        self.centre = {group: (sum(x for x, _ in p) / len(p), sum(y for _, y in p) / len(p))
                       for group, p in points.items()}
        self.taken = []

    def distance(self, group, at):
        return math.hypot(self.centre[group][0] - at[0], self.centre[group][1] - at[1])

    def take(self, kind, at, use):
        near = [(self.distance(g, at), g) for g in self.free if self.free[g][kind] and self.distance(g, at) <= self.reach]
        if not near:
            return None
        distance, group = min(near)
        name = self.free[group][kind].pop(0)
        self.taken.append((name, use, distance))
        return name

    def give_back(self, name):
        match = SPARE.fullmatch(name)
        self.free[int(match.group(1))][match.group(2)].insert(0, name)
        self.taken = [entry for entry in self.taken if entry[0] != name]

    def take_form(self, forms, at, use):
        """The nearest group that holds a whole form, or, if allowed, the form's cells from several groups."""
        options = []
        for rank, form in enumerate(forms):
            need = collections.Counter(form)
            for group in self.free:
                distance = self.distance(group, at)
                if distance <= self.reach and all(len(self.free[group][k]) >= n for k, n in need.items()):
                    options.append((distance, rank, group, form))
        if options:
            distance, _, group, form = min(options)
            cells = [self.free[group][kind].pop(0) for kind in form]
            self.taken.extend((cell, use, distance) for cell in cells)
            return form, cells
        if self.split:
            for form in forms:
                cells = []
                for kind in form:
                    cell = self.take(kind, at, use)
                    if cell is None:
                        break
                    cells.append(cell)
                if len(cells) == len(form):
                    return form, cells
                for cell in cells:
                    self.give_back(cell)
        return None


# TRACE
# The layout's registers and nets that the change reads, each pin where a shared load enters a channel's own logic,
# and each shared load's function with the relaxed enable off.
def trace(netlist):
    relaxed = netlist.output(r"u_cfg\.relaxed_enable\$.*")
    reset_north = netlist.output(r"rst_n_q_north\$.*")
    reset = netlist.output(r"rst_n_q\$.*")
    payload_n = [netlist.output(rf"g_channel\[0\]\.u_req_port\.s0_data\[{k}\]\$.*") for k in range(9)]
    payload = [netlist.inverse_of(net) for net in payload_n]
    standard_n = [netlist.output(rf"u_cfg\.std_interval\[{b}\]\$.*") for b in range(16)]
    relaxed_n = [netlist.output(rf"u_cfg\.relaxed_interval\[{b}\]\$.*") for b in range(16)]
    enable_old = netlist.cells[ICG][1]["ENA"]
    if None in payload:
        raise Shortfall("no existing inverter gives a payload bit")

    # SHARED LOADS AND THE PINS WHERE THEY ENTER A CHANNEL
    channel_gates = {}
    for channel in range(8):
        gates = set()
        for name in netlist.cells:
            if name.startswith(f"g_channel[{channel}].u_refresh.rest_count["):
                gates |= set(netlist.cone(netlist.cells[name][1]["D"])[0])
        channel_gates[channel] = gates
    member = collections.Counter(g for gates in channel_gates.values() for g in gates)
    behind_enable, seen, todo = set(), set(), [relaxed]
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, _ in netlist.loads.get(net, []):
            if netlist.sequential(name):
                continue
            behind_enable.add(name)
            master, pins = netlist.cells[name]
            todo.extend(n for p, n in pins.items() if netlist.direction(master, p) == "output")
    shared = {g for g in behind_enable if member[g] > 1}
    entries = []
    for channel in range(8):
        for name in sorted(channel_gates[channel]):
            if member[name] != 1:
                continue
            for pin, net in netlist.inputs(name):
                if net == relaxed or (net in netlist.drivers and netlist.drivers[net][0] in shared):
                    entries.append((channel, name, pin, net))

    # EACH SHARED LOAD WITH THE RELAXED ENABLE OFF
    # As a function of the north reset copy's QN and the standard interval bit's QN, in the order 00, 01, 10, 11.
    off = {}
    for _, _, _, net in entries:
        if net in off:
            continue
        leaves = netlist.cone(net)[1]
        bits = [b for b in range(16) if leaves <= {relaxed, reset_north, standard_n[b], relaxed_n[b]}]
        if len(bits) != 1:
            raise Shortfall(f"{net}: its cone is not one interval bit's load")
        bit = bits[0]
        table = {}
        for r, s, x in itertools.product((0, 1), repeat=3):
            table[r, s, x] = int(netlist.value(net, {relaxed: 1, reset_north: r, standard_n[bit]: s,
                                                     relaxed_n[bit]: x}, {}))
        if any(table[r, s, 0] != table[r, s, 1] for r in (0, 1) for s in (0, 1)):
            raise Shortfall(f"{net}: reads the relaxed interval with the relaxed enable off")
        off[net] = (bit, tuple(table[r, s, 0] for r in (0, 1) for s in (0, 1)))

    return dict(relaxed=relaxed, reset_north=reset_north, reset=reset, payload=payload, payload_n=payload_n,
                standard_n=standard_n, relaxed_n=relaxed_n, enable_old=enable_old, entries=entries, shared=shared,
                off=off)


# PLAN
def plan(netlist, layout, spares):
    place = {name: (c["x"], c["y"]) for name, c in layout.components.items()}
    edits, short = [], []
    traced = trace(netlist)
    relaxed, reset_north, reset = traced["relaxed"], traced["reset_north"], traced["reset"]
    payload, payload_n, standard_n = traced["payload"], traced["payload_n"], traced["standard_n"]
    enable_old, entries, shared, off = traced["enable_old"], traced["entries"], traced["shared"], traced["off"]

    def new_net(name):
        return f"patch_{name}"

    icg_at = place[ICG]

    # SETTINGS GATE: (!p0 | !rst_n_q) & the old enable
    enable = new_net("settings_enable")
    cell = spares.take("oa21", icg_at, "settings gate enable")
    if cell is None:
        short.append("settings gate enable")
    else:
        edits += [(cell, "A1", payload_n[0]), (cell, "A2", reset), (cell, "B", enable_old), (cell, "Y", enable),
                  (ICG, "ENA", enable)]

    # MASK WRITE: the old enable & p0, which is REFRESH with p0 set out of reset
    write_n, write = new_net("mask_write_n"), new_net("mask_write")
    nand, inv = spares.take("nand2", icg_at, "mask write"), spares.take("inv", icg_at, "mask write")
    if nand is None or inv is None:
        short.append("mask write")
    else:
        edits += [(nand, "A", enable_old), (nand, "B", payload[0]), (nand, "Y", write_n),
                  (inv, "A", write_n), (inv, "Y", write)]

    # MASK BITS
    # The flip-flop takes !(!rst_n_q | (write ? p : mask)), so its QN is the mask bit, all ones in reset. QN keeps its
    # scan chain net, so the flip-flop stays in its chain.
    entry_at = collections.defaultdict(list)
    for channel, name, _, _ in entries:
        entry_at[channel].append(place[name])
    channel_at = {c: (sum(x for x, _ in p) / len(p), sum(y for _, y in p) / len(p)) for c, p in entry_at.items()}
    mask, mask_n = {}, {}
    for c in range(8):
        flop = spares.take("flop", icg_at, f"mask bit {c}")
        if flop is None:
            short.append(f"mask bit {c}")
            continue
        flop_at = place.get(flop, icg_at)
        mask[c] = netlist.cells[flop][1]["QN"]
        hold, d = new_net(f"mask_next_{c}"), new_net(f"mask_d_{c}")
        pick = spares.take_form(MUX_FORMS[1:3] + MUX_FORMS[:1] + MUX_FORMS[3:], flop_at, f"mask bit {c} next")
        reset_gate = spares.take("nor2", flop_at, f"mask bit {c} reset")
        inverse = spares.take("inv", channel_at[c], f"mask bit {c} inverse")
        if pick is None or reset_gate is None or inverse is None:
            short.append(f"mask bit {c} logic")
            continue
        form, cells = pick
        load = new_net(f"mask_load_{c}")
        p, p_n, m = payload[c + 1], payload_n[c + 1], mask[c]
        if form == ("ao21", "nor2"):
            edits += [(cells[1], "A", write_n), (cells[1], "B", p_n), (cells[1], "Y", load),
                      (cells[0], "A1", write_n), (cells[0], "A2", m), (cells[0], "B", load), (cells[0], "Y", hold)]
        elif form == ("oa21", "nand2"):
            edits += [(cells[1], "A", write), (cells[1], "B", p_n), (cells[1], "Y", load),
                      (cells[0], "A1", write), (cells[0], "A2", m), (cells[0], "B", load), (cells[0], "Y", hold)]
        elif form == ("mux",):
            edits += [(cells[0], "A1", write), (cells[0], "A2", p), (cells[0], "B1", write_n), (cells[0], "B2", m),
                      (cells[0], "Y", hold)]
        else:
            other = new_net(f"mask_keep_{c}")
            edits += [(cells[0], "A", write), (cells[0], "B", p), (cells[0], "Y", load),
                      (cells[1], "A", write_n), (cells[1], "B", m), (cells[1], "Y", other),
                      (cells[2], "A", load), (cells[2], "B", other), (cells[2], "Y", hold)]
        mask_n[c] = new_net(f"mask_n_{c}")
        edits += [(reset_gate, "A", reset), (reset_gate, "B", hold), (reset_gate, "Y", d), (flop, "D", d),
                  (inverse, "A", m), (inverse, "Y", mask_n[c])]

    # LOADS WITH THE RELAXED ENABLE OFF, BOTH POLARITIES
    reset_north_true = netlist.inverse_of(reset_north)
    standard = {}
    for bit, function in sorted(set(off.values())):
        if (bit, function) in standard:
            continue
        at = place[netlist.register(rf"u_cfg\.std_interval\[{bit}\]\$.*")]
        first = [(reset_north, lambda r: r)] + ([(reset_north_true, lambda r: 1 - r)] if reset_north_true else [])
        true_bit = netlist.inverse_of(standard_n[bit])
        second = [(standard_n[bit], lambda s: s)] + ([(true_bit, lambda s: 1 - s)] if true_bit else [])
        found = None
        for kind, gate in (("nor2", lambda a, b: 1 - (a | b)), ("nand2", lambda a, b: 1 - (a & b))):
            for (net_a, a), (net_b, b) in itertools.product(first, second):
                table = tuple(gate(a(r), b(s)) for r in (0, 1) for s in (0, 1))
                if table == function or tuple(1 - v for v in table) == function:
                    found = found or (kind, net_a, net_b, table)
        cell = found and spares.take(found[0], at, f"standard load bit {bit}")
        inverse = cell and spares.take("inv", at, f"standard load bit {bit} inverse")
        if not inverse:
            short.append(f"standard load bit {bit}")
            continue
        kind, net_a, net_b, table = found
        direct, other = new_net(f"standard_{bit}_{''.join(map(str, table))}"), new_net(f"standard_{bit}_n")
        edits += [(cell, "A", net_a), (cell, "B", net_b), (cell, "Y", direct), (inverse, "A", direct),
                  (inverse, "Y", other)]
        standard[bit, table] = direct
        standard[bit, tuple(1 - v for v in table)] = other

    # ONE MULTIPLEXER AT EACH PIN WHERE A SHARED LOAD ENTERS A CHANNEL
    forms = collections.Counter()
    for index, (c, name, pin, net) in enumerate(entries):
        bit, function = off[net]
        inverse_function = tuple(1 - v for v in function)
        if c not in mask_n or (bit, function) not in standard:
            short.append(f"channel {c} bit {bit}: no mask bit or load with the relaxed enable off")
            continue
        pick = spares.take_form(MUX_FORMS, place[name], f"channel {c} bit {bit}")
        if pick is None:
            short.append(f"channel {c} bit {bit}: multiplexer")
            continue
        form, cells = pick
        forms[form] += 1
        y = new_net(f"load_{c}_{bit}_{index}")
        m, m_n = mask[c], mask_n[c]
        s, s_n = standard[bit, function], standard[bit, inverse_function]
        if form == ("mux",):
            edits += [(cells[0], "A1", m), (cells[0], "A2", net), (cells[0], "B1", m_n), (cells[0], "B2", s),
                      (cells[0], "Y", y)]
        elif form == ("ao21", "nor2"):
            t = new_net(f"load_off_{c}_{bit}_{index}")
            edits += [(cells[1], "A", m), (cells[1], "B", s_n), (cells[1], "Y", t),
                      (cells[0], "A1", m), (cells[0], "A2", net), (cells[0], "B", t), (cells[0], "Y", y)]
        elif form == ("oa21", "nand2"):
            t = new_net(f"load_off_{c}_{bit}_{index}")
            edits += [(cells[1], "A", m_n), (cells[1], "B", s_n), (cells[1], "Y", t),
                      (cells[0], "A1", m_n), (cells[0], "A2", net), (cells[0], "B", t), (cells[0], "Y", y)]
        else:
            on, off_net = new_net(f"load_on_{c}_{bit}_{index}"), new_net(f"load_off_{c}_{bit}_{index}")
            edits += [(cells[0], "A", m), (cells[0], "B", net), (cells[0], "Y", on),
                      (cells[1], "A", m_n), (cells[1], "B", s), (cells[1], "Y", off_net),
                      (cells[2], "A", on), (cells[2], "B", off_net), (cells[2], "Y", y)]
        edits.append((name, pin, y))
    return entries, shared, forms, edits, short, place


def main():
    parser = argparse.ArgumentParser(description="Plans the relaxed channel mask onto a layout's spare cells.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--reach", type=float, default=math.inf, help="farthest group from a cell's use, in um")
    parser.add_argument("--split", action="store_true", help="a multiplexer may take cells of several groups")
    parser.add_argument("--edits", help="write the connections as a Tcl script for the layout tool")
    parser.add_argument("--list", help="write the spare cells taken, with their use and distance")
    args = parser.parse_args()

    try:
        functions, directions = read_functions(sorted(p for pattern in args.liberty for p in glob.glob(pattern)))
        netlist = Netlist(read_netlist(args.netlist), functions, directions)
        layout = Def(args.def_file)
        spares = Spares(layout, args.reach, args.split)
        entries, shared, forms, edits, short, place = plan(netlist, layout, spares)
    except (Shortfall, OSError, KeyError, ValueError) as error:
        print(f"patch plan: FAIL, {error}")
        return 1

    total = sum(len(cells) for group in spares.free.values() for cells in group.values()) + len(spares.taken)
    print(f"patch plan: {len(entries)} pins where {len(shared)} shared gates' loads enter the eight channels")
    print(f"reach {args.reach:g} um, {'cells of several groups' if args.split else 'one group'} a multiplexer")
    print("multiplexers by form: " + ", ".join(f"{'+'.join(f)} {n}" for f, n in forms.most_common()))
    distances = [d for _, _, d in spares.taken]
    groups = {int(SPARE.fullmatch(name).group(1)) for name, _, _ in spares.taken}
    print(f"spare cells taken {len(spares.taken)} of {total}, from {len(groups)} of {len(spares.centre)} groups"
          + (f", {sum(distances) / len(distances):.0f} um from their use on average, {max(distances):.0f} um at most"
             if distances else ""))
    left = collections.Counter({kind: sum(len(g[kind]) for g in spares.free.values())
                                for kind in ("nand2", "nor2", "inv", "ao21", "oa21", "mux", "buf2", "buf4", "flop")})
    print("left: " + ", ".join(f"{n} {k}" for k, n in left.items()))
    lengths = collections.defaultdict(list)
    for cell, _, net in edits:
        if net.startswith("patch_") and cell in place:
            lengths[net].append(place[cell])
    spans = [max(x for x, _ in p) - min(x for x, _ in p) + max(y for _, y in p) - min(y for _, y in p)
             for p in lengths.values()]
    if spans:
        print(f"new nets {len(spans)}: {sum(1 for s in spans if s > 100)} span over 100 um, "
              f"{sum(1 for s in spans if s > 200)} over 200 um, {sum(spans) / 1000:.1f} mm in all")
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("spare\tuse\tdistance_um\n")
            handle.writelines(f"{name}\t{use}\t{distance:.1f}\n" for name, use, distance in spares.taken)
    if args.edits:
        with open(args.edits, "w") as handle:
            handle.write("set names {}\nforeach inst [[ord::get_db_block] getInsts] "
                         "{ dict set names [string map {\\\\ {}} [$inst getName]] $inst }\n")
            handle.writelines(f"patch_connect $names {{{cell}}} {pin} {{{net}}}\n" for cell, pin, net in edits)
    for item in short[:10]:
        print(f"  short: {item}")
    if short:
        print(f"patch plan: FAIL, {len(short)} uses find no spare" + (f" ({len(short) - 10} more)" if len(short) > 10 else ""))
        return 1
    print(f"patch plan: pass, {len(edits)} connections")
    return 0


if __name__ == "__main__":
    sys.exit(main())
