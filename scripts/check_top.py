import argparse
import collections
import gzip
import math
import os
import re
import sys

from layout_files import Def, lef_macros, make_variables
import pending as pending_rows
from slvt_share import PHYSICAL_ONLY
from utilization import utilization

# PLAN
PARTITION = "rru_bank"
NORTH_ROW = ["u_bank0", "u_bank1", "u_bank2", "u_bank3"]
SOUTH_ROW = ["u_bank4", "u_bank5", "u_bank6", "u_bank7"]
ROW_ORIENTATION = {"north": "N", "south": "FS"}
PLAIN_CHANNEL_MAX = 12.0
CENTRE_CHANNEL = 96.0
SOUTH_BAND = 14.0
NORTH_BAND = 24.0
# Partitions snap to the placement grid, so the centre channel and the bands may move by a fraction of a row.
BAND_TOLERANCE = 0.5
TOP_LAYER = 7
PARTITION_LAYER = 6
SLVT_LIMIT_PCT = 32.0
UTILIZATION_PCT = 53.0
PLACED_GROWTH_PCT = 8.0
# The key under which a miss of the partition's utilization may stand in the pending list.
UTILIZATION_KEY = "rru_bank.utilization"

PIN_EDGES = {
    "south": lambda base: base.startswith(("req_", "ret_")) or base == "pt_out",
    "north": lambda base: base.startswith(("xreq_", "mig_", "ref_")) or base == "pt_in",
    "west": lambda base: base in ("clk", "rst_n", "scan_en", "scan_in", "scan_out"),
}
# Channel c's pins lie in the c-th eighth of their long edge from the west (plan, Floorplan).
CHANNELS = 8
CHANNEL_PREFIXES = ("req_", "ret_", "xreq_", "ref_")
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class Findings:
    def __init__(self):
        self.failures = []

    def check(self, ok, text):
        print(f"  {'ok  ' if ok else 'FAIL'} {text}")
        if not ok:
            self.failures.append(text)

    def judge(self, key, ok, figure, target, text, pending):
        """An item whose miss may stand in the pending list under key."""
        verdict, why = pending_rows.judge(key, ok, figure, target, pending)
        print(f"  {verdict if verdict != 'ok' else 'ok  '} {text}{': ' + why if why else ''}")
        if verdict == "FAIL":
            self.failures.append(text + (": " + why if why else ""))
        return verdict

    def note(self, text):
        print(f"  note {text}")


def such_as(names):
    if not names:
        return ""
    return f" ({len(names)} not, such as {'; '.join(names[:3])})"


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def planned_edge(name):
    base = re.sub(r"\[\d+\]$", "", name)
    for edge, rule in PIN_EDGES.items():
        if rule(base):
            return edge
    return None


def pin_edge(box, die):
    epsilon = 1e-3
    if box[1] <= die[1] + epsilon:
        return "south"
    if box[3] >= die[3] - epsilon:
        return "north"
    if box[0] <= die[0] + epsilon:
        return "west"
    if box[2] >= die[2] - epsilon:
        return "east"
    return "inside"


def box_of(component, size):
    width, height = size["width"], size["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check_pins(design, findings):
    by_edge = collections.defaultdict(list)
    wrong, unplanned, unplaced = [], [], []
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        want = planned_edge(name)
        if want is None:
            unplanned.append(name)
            continue
        if pin["box"] is None:
            unplaced.append(name)
            continue
        found = pin_edge(pin["box"], design.die)
        by_edge[want].append(name)
        if found != want:
            wrong.append(f"{name} on the {found} edge, planned {want}")
    findings.check(not unplanned, f"every signal pin has a planned edge{such_as(unplanned)}")
    findings.check(not unplaced, f"every signal pin placed{such_as(unplaced)}")
    for edge in PIN_EDGES:
        off = [text for text in wrong if text.endswith(f"planned {edge}")]
        findings.check(bool(by_edge[edge]) and not off,
                       f"{edge} edge: {len(by_edge[edge]) - len(off)} of {len(by_edge[edge])} pins on it{such_as(off)}")


def check_partitions(design, macros, findings):
    """Returns the boxes of the partitions by row, west to east."""
    placed = {name: comp for name, comp in design.components.items() if comp["master"] == PARTITION}
    planned = NORTH_ROW + SOUTH_ROW
    differ = sorted(set(placed) ^ set(planned))
    findings.check(not differ, f"{len(placed)} instances of {PARTITION}, planned {len(planned)}"
                               + (f" (differ: {' '.join(differ)})" if differ else ""))
    if PARTITION not in macros:
        findings.check(False, f"no LEF for {PARTITION}")
        return {}
    boxes = {name: box_of(comp, macros[PARTITION]) for name, comp in placed.items() if comp["x"] is not None}
    findings.check(len(boxes) == len(placed), f"every partition placed{such_as(sorted(set(placed) - set(boxes)))}")
    middle = (design.die[1] + design.die[3]) / 2
    rows = {"north": [], "south": []}
    for name, box in boxes.items():
        rows["north" if (box[1] + box[3]) / 2 > middle else "south"].append(name)
    for row in rows:
        rows[row].sort(key=lambda name: boxes[name][0])
    for row, names in (("north", NORTH_ROW), ("south", SOUTH_ROW)):
        findings.check(rows[row] == names, f"{row} row west to east: {' '.join(rows[row])}, planned {' '.join(names)}")
        for name in names:
            if name in placed:
                orient = placed[name]["orient"]
                findings.check(orient == ROW_ORIENTATION[row],
                               f"{name} in {orient}, planned {ROW_ORIENTATION[row]} in the {row} row")
    return {row: [(name, boxes[name]) for name in names] for row, names in rows.items()}


def check_channels(design, rows, findings):
    die = design.die
    for row, members in rows.items():
        if not members:
            findings.check(False, f"{row} row: no partition")
            continue
        gaps = [(f"west side to {members[0][0]}", members[0][1][0] - die[0])]
        for (west, west_box), (east, east_box) in zip(members, members[1:]):
            gaps.append((f"plain channel {west} to {east}", east_box[0] - west_box[2]))
        gaps.append((f"east side from {members[-1][0]}", die[2] - members[-1][1][2]))
        for label, gap in gaps:
            findings.check(0.0 <= gap <= PLAIN_CHANNEL_MAX, f"{label}: {gap:.3f} um (at most {PLAIN_CHANNEL_MAX:.0f})")
    if not rows.get("north") or not rows.get("south"):
        return
    north_low = min(box[1] for _, box in rows["north"])
    north_high = max(box[3] for _, box in rows["north"])
    south_low = min(box[1] for _, box in rows["south"])
    south_high = max(box[3] for _, box in rows["south"])
    for label, width, planned in (("centre channel", north_low - south_high, CENTRE_CHANNEL),
                                  ("south band", south_low - die[1], SOUTH_BAND),
                                  ("north band", die[3] - north_high, NORTH_BAND)):
        findings.check(abs(width - planned) <= BAND_TOLERANCE,
                       f"{label}: {width:.3f} um (plan {planned:.0f} um, within {BAND_TOLERANCE})")


# WIRES
def via_metals(lef_paths, def_path):
    """Metal layers of each via, from the LEF files and the DEF's own VIAS section."""
    metals = {}
    for path in lef_paths:
        with open_text(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^VIA\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            metals[match.group(1)] = set(re.findall(r"LAYER\s+(M\d+)\s*;", match.group(2)))
    with open_text(def_path) as handle:
        inside = False
        entry = ""
        for line in handle:
            if not inside:
                inside = bool(re.match(r"\s*VIAS\s+\d+\s*;", line))
                if line.startswith(("NETS", "SPECIALNETS", "COMPONENTS")):
                    break
                continue
            if line.startswith("END VIAS"):
                break
            entry += line
            if entry.rstrip().endswith(";"):
                name = entry.split()[1]
                metals[name] = set(re.findall(r"\b(M\d+)\b", entry))
                entry = ""
    return metals


ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def wiring(def_path, vias):
    """Metal layers reached by each net's wires and vias, in NETS and SPECIALNETS, and the via names not known."""
    nets = {"NETS": {}, "SPECIALNETS": {}}
    unknown = collections.Counter()
    section = None
    name = None
    state = None
    with open_text(def_path) as handle:
        for line in handle:
            if section is None:
                match = re.match(r"(NETS|SPECIALNETS)\s+\d+\s*;", line)
                if match:
                    section = match.group(1)
                continue
            if line.startswith("END "):
                section = None
                continue
            tokens = line.split()
            index = 0
            while index < len(tokens):
                token = tokens[index]
                index += 1
                if name is None:
                    if token == "-" and index < len(tokens):
                        name = tokens[index].replace("\\", "")
                        index += 1
                        nets[section][name] = {"use": "SIGNAL", "layers": collections.Counter()}
                        state = "pins"
                    continue
                net = nets[section][name]
                end = token.endswith(";")
                token = token.rstrip(";")
                if token == "+":
                    state = "keyword"
                elif state == "keyword":
                    if token in ROUTE_STARTS or token in ("RECT", "POLYGON"):
                        state = "layer"
                    elif token == "USE":
                        state = "use"
                    elif token == "SHAPE":
                        state = "shape"
                    else:
                        state = "other"
                elif state == "use":
                    net["use"] = token
                    state = "other"
                elif state == "shape":
                    state = "route"
                elif token == "NEW":
                    state = "layer"
                elif state == "layer":
                    net["layers"][token] += 1
                    state = "route"
                elif state == "route":
                    if token in ("TAPERRULE", "STYLE", "MASK"):
                        state = "route-skip"
                    elif token in ("(", ")", "*", "RECT", "VIRTUAL", "TAPER") or re.fullmatch(r"-?\d+", token):
                        pass
                    elif token in vias:
                        for metal in vias[token]:
                            net["layers"][metal] += 1
                    elif token:
                        unknown[token] += 1
                elif state == "route-skip":
                    state = "route"
                if end:
                    name = None
                    state = None
    return nets, unknown


def metal_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


def check_wires(label, def_path, vias, top_layer, supply_only_above, findings):
    nets, unknown = wiring(def_path, vias)
    findings.check(not unknown, f"{label}: every route token read{such_as(list(unknown))}")
    layers = collections.Counter()
    high = collections.defaultdict(list)
    routed = 0
    for name, net in nets["NETS"].items():
        if net["use"] in ("POWER", "GROUND"):
            continue
        if net["layers"]:
            routed += 1
        for layer, count in net["layers"].items():
            number = metal_number(layer)
            if number is None:
                continue
            layers[layer] += count
            if number > top_layer:
                high[layer].append(name)
    findings.check(routed > 0, f"{label}: {routed} of {len(nets['NETS'])} signal nets routed")
    used = sorted(layers, key=metal_number)
    print(f"       {label}: signal wires and vias by layer: " + ", ".join(f"{layer} {layers[layer]}" for layer in used))
    findings.check(not high, f"{label}: signal wires on M1 to M{top_layer} only"
                              + "".join(f", {len(names)} nets with signal wire segments on {layer} (such as {names[0]})"
                                        for layer, names in sorted(high.items())))
    if supply_only_above:
        others = sorted(name for name, net in nets["SPECIALNETS"].items()
                        if net["use"] not in ("POWER", "GROUND")
                        and any((metal_number(layer) or 0) > top_layer for layer in net["layers"]))
        supplies = sorted(name for name, net in nets["SPECIALNETS"].items()
                          if any((metal_number(layer) or 0) > top_layer for layer in net["layers"]))
        findings.check(not others, f"{label}: above M{top_layer} only supply nets ({', '.join(supplies)})"
                                   + (f", also {', '.join(others[:3])}" if others else ""))


# SLVT SHARE
def vt_counts(design, label, findings):
    counts = collections.Counter()
    strangers = set()
    for component in design.components.values():
        master = component["master"]
        match = VT.search(master)
        if not match:
            if not master.startswith("fakeram") and master != PARTITION:
                strangers.add(master)
            continue
        if master.startswith(PHYSICAL_ONLY):
            continue
        counts[match.group(1)] += 1
    findings.check(not strangers, f"{label}: every cell is a standard cell, a memory or a partition"
                                  f"{such_as(sorted(strangers))}")
    return counts


def check_slvt(top, bank, findings):
    top_counts = vt_counts(top, "top", findings)
    bank_counts = vt_counts(bank, "partition", findings)
    copies = sum(1 for component in top.components.values() if component["master"] == PARTITION)
    unit_counts = collections.Counter({vt: top_counts[vt] + copies * bank_counts[vt] for vt in ("R", "L", "SL")})
    print(f"       counted: standard cells only; {', '.join(PHYSICAL_ONLY)} cells, memories and partitions are left out")
    for label, counts in (("top", top_counts), ("partition", bank_counts),
                          (f"unit ({copies} partitions and the top)", unit_counts)):
        total = sum(counts.values())
        if not total:
            findings.check(False, f"SLVT share {label}: no standard cells")
            continue
        share = 100.0 * counts["SL"] / total
        findings.check(share <= SLVT_LIMIT_PCT, f"SLVT share {label}: {share:.1f}% of {total} cells (RVT {counts['R']}, "
                                                f"LVT {counts['L']}, SLVT {counts['SL']}), at most {SLVT_LIMIT_PCT:.0f}%")


# PLANTED FAULTS
def channel_of(names):
    """Each per-channel pin's channel: a bus of N bits holds N / 8 bits a channel, channel 0 in its low bits."""
    buses = collections.defaultdict(list)
    for name in names:
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        if match and match.group(1).startswith(CHANNEL_PREFIXES):
            buses[match.group(1)].append((int(match.group(2)), name))
    channels, uneven = {}, []
    for base, bits in sorted(buses.items()):
        if len(bits) % CHANNELS:
            uneven.append(f"{base} has {len(bits)} bits")
            continue
        width = len(bits) // CHANNELS
        for index, name in bits:
            channels[name] = index // width
    return channels, uneven


def check_eighths(design, findings):
    names = [name for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND") and pin["box"]]
    channels, uneven = channel_of(names)
    findings.check(not uneven, f"every per-channel bus splits into {CHANNELS} channels{such_as(uneven)}")
    west, east = design.die[0], design.die[2]
    eighth = (east - west) / CHANNELS
    off = []
    for name, channel in sorted(channels.items()):
        box = design.pins[name]["box"]
        centre = (box[0] + box[2]) / 2.0
        low, high = west + channel * eighth, west + (channel + 1) * eighth
        if not low <= centre <= high:
            off.append(f"{name} at x {centre:.3f} um, channel {channel} spans {low:.3f} to {high:.3f}")
    findings.check(bool(channels) and not off,
                   f"channel pins in their eighth: {len(channels) - len(off)} of {len(channels)}{such_as(off)}")


def plant(kind, source, target, macros):
    """A copy of the top's DEF with one fact against the plan."""
    design = Def(source)
    units = design.units
    die = design.die
    with open_text(source) as handle:
        text = handle.read()
    partitions = {name: comp for name, comp in design.components.items() if comp["master"] == PARTITION}

    def move_component(name, x, y, orient):
        pattern = re.compile(rf"(-\s+{re.escape(name)}\s+{PARTITION}\s+\+\s+(?:FIXED|PLACED)\s+\(\s*)-?\d+\s+-?\d+(\s*\)\s+)\S+")
        updated, count = pattern.subn(lambda m: f"{m.group(1)}{x} {y}{m.group(2)}{orient}", text, count=1)
        if count != 1:
            sys.exit(f"plant: {name} not found")
        return updated

    if kind == "south-pin-north":
        name = sorted(pin for pin in design.pins if planned_edge(pin) == "south")[0]
        pattern = re.compile(rf"(-\s+{re.escape(name)}\s+\+\s+NET[^;]*?\+\s+LAYER\s+\S+\s+\(\s*-?\d+\s+(-?\d+)\s*\)\s+\(\s*-?\d+\s+(-?\d+)\s*\)"
                             rf"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+)(-?\d+)(\s*\)\s+)\S+", re.S)
        match = pattern.search(text)
        if not match:
            sys.exit(f"plant: pin {name} not found")
        height = max(int(match.group(2)), int(match.group(3)))
        top = round(die[3] * units) - height
        text = text[:match.start()] + f"{match.group(1)}{top}{match.group(6)}N" + text[match.end():]
        print(f"plant: {name} moved to the north edge")
    elif kind == "pin-far-eighth":
        name = "req_valid[0]"
        pattern = re.compile(rf"(-\s+{re.escape(name)}\s+\+\s+NET[^;]*?\+\s+(?:FIXED|PLACED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\))", re.S)
        match = pattern.search(text)
        if not match:
            sys.exit(f"plant: pin {name} not found")
        x = round((die[0] + (die[2] - die[0]) * 15 / 16) * units)
        text = text[:match.start()] + f"{match.group(1)}{x}{match.group(3)}" + text[match.end():]
        print(f"plant: {name} moved to x {x / units:.3f} um, in the last eighth of its edge")
    elif kind == "north-row-fs":
        name = NORTH_ROW[0]
        comp = partitions[name]
        text = move_component(name, round(comp["x"] * units), round(comp["y"] * units), "FS")
        print(f"plant: {name} turned to FS")
    elif kind == "wide-channel":
        west, east = NORTH_ROW[0], NORTH_ROW[1]
        gap = 14.0
        west_box = box_of(partitions[west], macros[PARTITION])
        text = move_component(east, round((west_box[2] + gap) * units), round(partitions[east]["y"] * units),
                              partitions[east]["orient"])
        print(f"plant: {east} moved east, {gap:.0f} um from {west}")
    elif kind == "wire-m8":
        nets_at = text.index("\nNETS ")
        match = re.compile(r"(\n\s+NEW )M[2-7](\s+\(\s*\d+\s+\d+\s*\)\s+\(\s*[\d*]+\s+[\d*]+\s*\))").search(text, nets_at)
        if not match:
            sys.exit("plant: no signal wire segment found")
        text = text[:match.start()] + f"{match.group(1)}M8{match.group(2)}" + text[match.end():]
        print("plant: one signal wire segment put on M8")
    elif kind == "slvt":
        counts = collections.Counter()
        for component in design.components.values():
            match = VT.search(component["master"])
            if match and not component["master"].startswith(PHYSICAL_ONLY):
                counts[match.group(1)] += 1
        total = sum(counts.values())
        needed = math.ceil(0.40 * total) - counts["SL"]
        start = text.index("\nCOMPONENTS ")
        stop = text.index("\nEND COMPONENTS", start)
        lines = text[start:stop].split("\n")
        renamed = 0
        for index, line in enumerate(lines):
            if renamed >= needed:
                break
            match = re.match(r"(\s*-\s+\S+\s+)(\S+)_ASAP7_75t_R(\s.*)$", line)
            if match and not match.group(2).startswith(PHYSICAL_ONLY):
                lines[index] = f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(3)}"
                renamed += 1
        text = text[:start] + "\n".join(lines) + text[stop:]
        print(f"plant: {renamed} RVT cells renamed to SLVT, {counts['SL'] + renamed} of {total}")
    else:
        sys.exit(f"plant: no fault {kind}")
    with open(target, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Holds the top's placed or final layout and the partition's final "
                                                 "layout to the floorplan of the plan.")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's DEF")
    parser.add_argument("--bank-def", required=True, help="the partition's DEF")
    parser.add_argument("--bank-config", help="the partition's flow configuration, for CORE_AREA")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--stage", choices=("placed", "final"), default="placed", help="stage of the top's DEF")
    parser.add_argument("--bank-stage", choices=("placed", "final"), default="final")
    parser.add_argument("--pending", default=pending_rows.DEFAULT,
                        help="the pending list, where a miss of the partition's utilization may stand as "
                             + UTILIZATION_KEY)
    parser.add_argument("--plant", choices=("south-pin-north", "pin-far-eighth", "north-row-fs", "wide-channel", "wire-m8",
                                            "slvt"))
    parser.add_argument("--out", help="the planted copy")
    args = parser.parse_args()

    if args.plant:
        if not args.out:
            sys.exit("check rru_top: --plant needs --out")
        plant(args.plant, args.def_file, args.out, lef_macros(args.lef))
        return

    absent = [path for path in [args.def_file, args.bank_def, args.bank_config] + args.lef
              if path and not os.path.isfile(path)]
    if absent:
        print(f"missing {', '.join(absent)}")
        print("check rru_top: FAIL")
        sys.exit(1)
    top = Def(args.def_file)
    bank = Def(args.bank_def)
    macros = lef_macros(args.lef)
    findings = Findings()
    print(f"top {args.def_file} ({args.stage}), partition {args.bank_def} ({args.bank_stage})")

    print("pins")
    check_pins(top, findings)
    check_eighths(top, findings)
    print("partitions")
    rows = check_partitions(top, macros, findings)
    print("channels and bands")
    check_channels(top, rows, findings)

    print("wires")
    vias = via_metals(args.lef, args.def_file)
    if args.stage == "final":
        check_wires("top", args.def_file, vias, TOP_LAYER, True, findings)
    else:
        findings.note("top: the wire rule is left out for a placed DEF, which has no wires; this is not a pass of it")
    if args.bank_stage == "final":
        check_wires("partition", args.bank_def, via_metals(args.lef, args.bank_def), PARTITION_LAYER, False, findings)
    else:
        findings.note("partition: the wire rule is left out for a placed DEF, which has no wires; this is not a pass of it")

    print("SLVT")
    check_slvt(top, bank, findings)

    print("partition utilization")
    verdict = "ok"
    if not args.bank_config:
        findings.check(False, "no --bank-config for the partition's core")
    else:
        core = [float(value) for value in make_variables(args.bank_config)["CORE_AREA"].split()]
        percent, area, core_area = utilization(bank, macros, core)
        low = UTILIZATION_PCT - (2.0 if args.bank_stage == "final" else PLACED_GROWTH_PCT)
        ok = low <= percent <= UTILIZATION_PCT + 2.0
        text = (f"{percent:.2f}% of the core ({area:.0f} of {core_area:.0f} um2) at the {args.bank_stage} "
                f"layout, allowed {low:.0f} to {UTILIZATION_PCT + 2:.0f}%")
        verdict = findings.judge(UTILIZATION_KEY, ok, percent, UTILIZATION_PCT, text, args.pending)

    if findings.failures:
        print(f"{len(findings.failures)} findings:")
        for failure in findings.failures:
            print(f"  {failure}")
        print("check rru_top: FAIL")
        sys.exit(1)
    if verdict == "PENDING":
        print("check rru_top: PENDING, a listed miss stands")
        return
    print("check rru_top: PASS")


if __name__ == "__main__":
    main()
