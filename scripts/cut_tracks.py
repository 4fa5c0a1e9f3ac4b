#!/usr/bin/env python3
"""Routed wires against free tracks at cuts across the channels, bands and columns of the routed top, from its DEF."""
import argparse
import bisect
import re
import sys
from collections import defaultdict

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
BUFFER_MASTER = re.compile(r"^(BUF|INV|CKINV|HB\d)")


def fail(message):
    sys.exit(f"cut tracks: FAIL, {message}")


# TECHNOLOGY AND PARTITION VIEWS
def read_tech(path):
    layers = {}
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
            name = words[1]
        elif name and words[:1] == ["DIRECTION"]:
            layers.setdefault(name, {})["direction"] = words[1]
        elif name and words[:1] == ["PITCH"]:
            layers.setdefault(name, {})["pitch"] = float(words[-2] if words[-1] == ";" else words[-1].rstrip(";"))
    missing = [layer for layer in LAYERS if "direction" not in layers.get(layer, {}) or "pitch" not in layers[layer]]
    if missing:
        fail(f"{path}: no direction or pitch for {', '.join(missing)}")
    return layers


def read_partition(path):
    text = open(path).read()
    size = re.search(r"MACRO (\S+)(?:.|\n)*?SIZE ([\d.]+) BY ([\d.]+)", text)
    if not size:
        fail(f"{path}: no MACRO with a SIZE")
    obstruction = re.search(r"\n\s*OBS\s*\n((?:.|\n)*?)\n\s*END\s*\n", text)
    blocked = {}
    layer = None
    for line in (obstruction.group(1) if obstruction else "").splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer in LAYERS:
            blocked.setdefault(layer, []).append(tuple(float(v) for v in words[1:5]))
    return size.group(1), float(size.group(2)), float(size.group(3)), blocked


# ROUTED DEF
def read_def(path, partition):
    master_name, width, height, obstruction = partition
    units = None
    die = None
    tracks = defaultdict(list)
    masters = {}
    straps = defaultdict(list)
    nets = {}
    section = None
    statement = []
    sections_seen = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(words[i]) / units for i in (2, 3, 6, 7)]
                elif words[0] == "TRACKS" and words[-2] in LAYERS:
                    start, count, step = int(words[2]), int(words[4]), int(words[6])
                    tracks[(words[-2], words[1])].extend((start + step * k) / units for k in range(count))
                elif words[0] in ("COMPONENTS", "SPECIALNETS", "NETS"):
                    section = words[0]
                    sections_seen.add(section)
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-":
                    masters[words[1].replace("\\", "")] = words[2]
                    placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                    if words[2] == master_name and placed:
                        masters.setdefault("__partitions__", []).append(
                            (words[1], int(placed.group(1)) / units, int(placed.group(2)) / units, placed.group(3)))
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            try:
                if section == "SPECIALNETS":
                    read_straps(text, units, straps)
                else:
                    name, net = read_net(text, units)
                    nets[name] = net
            except ValueError as error:
                fail(f"{path}:{number}: {error}")
    for needed in ("COMPONENTS", "SPECIALNETS", "NETS"):
        if needed not in sections_seen:
            fail(f"{path}: no {needed} section")
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA")
    partitions = []
    for name, x, y, orient in masters.pop("__partitions__", []):
        if orient not in ("N", "S", "FN", "FS"):
            fail(f"{path}: partition {name} turned {orient}, which the cuts do not handle")
        blocked = {}
        for layer, rects in obstruction.items():
            for x1, y1, x2, y2 in rects:
                if orient in ("S", "FN"):
                    x1, x2 = width - x2, width - x1
                if orient in ("S", "FS"):
                    y1, y2 = height - y2, height - y1
                blocked.setdefault(layer, []).append((x + x1, y + y1, x + x2, y + y2))
        partitions.append({"name": name, "box": (x, y, x + width, y + height), "blocked": blocked})
    if len(partitions) != 8:
        fail(f"{path}: {len(partitions)} partitions of {master_name}, expected eight")
    for key in tracks:
        tracks[key].sort()
    return die, tracks, masters, straps, nets, partitions


def read_straps(text, units, straps):
    # Only stripes and follow-pin rails block tracks; vias and fill in the grid are left out.
    for layer, width, x1, y1, x2, y2 in re.findall(
            r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE (?:STRIPE|FOLLOWPIN) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)",
            text):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        straps[layer].append(tuple(int(v) / units for v in (width, x1, y1, x2, y2)))


def read_net(text, units):
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    if tokens[:1] != ["-"] or len(tokens) < 2:
        raise ValueError(f"net statement not understood: {text[:80]}")
    name = tokens[1].replace("\\", "")
    net = {"pins": [], "use": "SIGNAL", "segments": []}
    i = 2
    while i < len(tokens) and tokens[i] == "(":
        close = tokens.index(")", i)
        if close - i != 3:
            raise ValueError(f"{name}: connection not understood")
        net["pins"].append((tokens[i + 1].replace("\\", ""), tokens[i + 2]))
        i = close + 1
    layer = None
    last = None
    while i < len(tokens):
        word = tokens[i]
        if word == ";":
            break
        if word == "+":
            key = tokens[i + 1]
            if key == "USE":
                net["use"] = tokens[i + 2]
                i += 3
            elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                layer, last = tokens[i + 2], None
                i += 3
            elif key in ("SOURCE", "WEIGHT", "NONDEFAULTRULE", "PATTERN"):
                i += 3
            else:
                raise ValueError(f"{name}: property {key} not understood")
            continue
        if word == "NEW":
            layer, last = tokens[i + 1], None
            i += 2
            continue
        if word == "(":
            close = tokens.index(")", i)
            values = tokens[i + 1:close]
            if len(values) not in (2, 3):
                raise ValueError(f"{name}: point not understood")
            x = last[0] if values[0] == "*" else int(values[0]) / units
            y = last[1] if values[1] == "*" else int(values[1]) / units
            if last is not None and (x, y) != last:
                net["segments"].append((layer, last[0], last[1], x, y))
            last = (x, y)
            i = close + 1
            continue
        if word == "RECT":
            i += 7
            continue
        if word in ("MASK", "STYLE", "TAPERRULE"):
            i += 2
            continue
        if word in ("TAPER", "VIRTUAL"):
            i += 1
            continue
        if re.match(r"^[A-Za-z]\w*$", word):
            i += 1
            continue
        raise ValueError(f"{name}: routing word {word} not understood")
    return name, net


# PASS-THROUGH NETS
# Each bit is followed back from its station flop to pt_in and from pt_out to its station flop, through buffers and
# inverters only.
def pass_through_nets(nets, masters):
    driver = {}
    input_net = {}
    for name, net in nets.items():
        for instance, pin in net["pins"]:
            if instance == "PIN":
                continue
            if BUFFER_MASTER.match(masters.get(instance, "")):
                if pin == "Y":
                    driver[name] = instance
                elif pin == "A":
                    input_net[instance] = name
            elif pin in ("Q", "QN") and instance.startswith("u_pt_station."):
                driver[name] = instance
    station_d = {}
    port_net = {}
    for name, net in nets.items():
        for instance, pin in net["pins"]:
            bit = re.match(r"^u_pt_station\.pt_out\[(\d+)\]", instance)
            if bit and pin == "D":
                station_d[int(bit.group(1))] = name
            if instance == "PIN" and re.match(r"^pt_out\[\d+\]$", pin):
                port_net[int(pin[7:-1])] = name
    found = {}
    broken = []
    for bit in range(512):
        for side, start, goal in (("pt_in", station_d.get(bit), f"pt_in[{bit}]"),
                                  ("pt_out", port_net.get(bit), f"u_pt_station.pt_out[{bit}]")):
            name = start
            chain = []
            while name is not None and len(chain) < 64:
                chain.append(name)
                pins = nets[name]["pins"]
                if side == "pt_in" and ("PIN", goal) in pins:
                    break
                if side == "pt_out" and any(instance.startswith(goal + "$") or instance == goal
                                            for instance, pin in pins if pin in ("Q", "QN")):
                    break
                source = driver.get(name)
                name = input_net.get(source) if source and not source.startswith("u_pt_station.") else None
            if name is None:
                broken.append(f"{side}[{bit}]")
                continue
            for net_name in chain:
                found[net_name] = (side, bit // 32)
    return found, broken


# CUTS
def regions(die, partitions):
    south = sorted((p for p in partitions if p["box"][1] < (die[1] + die[3]) / 2), key=lambda p: p["box"][0])
    north = sorted((p for p in partitions if p["box"][1] >= (die[1] + die[3]) / 2), key=lambda p: p["box"][0])
    if len(south) != 4 or len(north) != 4:
        fail(f"partitions in rows of {len(south)} and {len(north)}, expected two rows of four")
    centre_lo = max(p["box"][3] for p in south)
    centre_hi = min(p["box"][1] for p in north)
    south_band = min(p["box"][1] for p in south)
    north_band = max(p["box"][3] for p in north)
    found = [
        ("centre channel", "along", (die[0], centre_lo, die[2], centre_hi)),
        ("centre channel", "across", (die[0], centre_lo, die[2], centre_hi)),
        ("south band", "along", (die[0], die[1], die[2], south_band)),
        ("north band", "along", (die[0], north_band, die[2], die[3])),
    ]
    for row_name, row in (("south", south), ("north", north)):
        y1, y2 = min(p["box"][1] for p in row), max(p["box"][3] for p in row)
        found.append((f"{row_name} row, whole width", "across", (die[0], y1, die[2], y2)))
        found.append((f"west side, {row_name} row", "across", (die[0], y1, row[0]["box"][0], y2)))
        for k in range(3):
            found.append((f"plain channel {k + 1}, {row_name} row", "across", (row[k]["box"][2], y1, row[k + 1]["box"][0], y2)))
        found.append((f"east side, {row_name} row", "across", (row[-1]["box"][2], y1, die[2], y2)))
        for p in row:
            found.append((f"over {p['name']}", "across", p["box"]))
    return found


def count_region(kind, box, step, nets, pass_through, tracks, straps, partitions, tech):
    """Wires crossing each cut of a region and the free tracks there, by layer and by pass-through side."""
    x1, y1, x2, y2 = box
    # Along a region the cuts stand across it at each x and meet horizontal wires; across it they lie at each y.
    along = kind == "along"
    low, high = (x1, x2) if along else (y1, y2)
    span = (y1, y2) if along else (x1, x2)
    cuts = [low + step * k for k in range(1, int((high - low) / step))]
    intervals = defaultdict(lambda: defaultdict(set))
    for name, net in nets.items():
        if net["use"] in ("POWER", "GROUND"):
            continue
        side = pass_through.get(name, ("rest",))[0]
        for layer, ax, ay, bx, by in net["segments"]:
            if layer not in LAYERS:
                continue
            if along and ay == by and span[0] <= ay <= span[1]:
                intervals[(layer, side)][(name, ay)].add((min(ax, bx), max(ax, bx)))
            elif not along and ax == bx and span[0] <= ax <= span[1]:
                intervals[(layer, side)][(name, ax)].add((min(ay, by), max(ay, by)))
    starts = {}
    for key, wires in intervals.items():
        begin, end = [], []
        for pieces in wires.values():
            for a, b in merge(sorted(pieces)):
                begin.append(a)
                end.append(b)
        starts[key] = (sorted(begin), sorted(end))
    results = []
    for cut in cuts:
        row = {"cut": cut}
        for layer in LAYERS:
            for side in ("pt_in", "pt_out", "rest"):
                begin, end = starts.get((layer, side), ([], []))
                row[(layer, side)] = bisect.bisect_right(begin, cut) - bisect.bisect_right(end, cut)
            row[(layer, "tracks")] = free_tracks(layer, along, cut, span, tracks, straps, partitions, tech)
        results.append(row)
    return results


def merge(pieces):
    merged = []
    for a, b in pieces:
        if merged and a <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], b)
        else:
            merged.append([a, b])
    return merged


def free_tracks(layer, along, cut, span, tracks, straps, partitions, tech):
    """Tracks of a layer across the cut, less those under a strap or a partition; None where the layer runs along it."""
    direction = tech[layer]["direction"]
    if (direction == "HORIZONTAL") != along:
        return None
    positions = tracks.get((layer, "Y" if along else "X"), [])
    first = bisect.bisect_left(positions, span[0])
    last = bisect.bisect_right(positions, span[1])
    free = set(range(first, last))
    pitch = tech[layer]["pitch"]
    # A track is taken by a strap when it lies within half a pitch of the strap's edge.
    for width, ax, ay, bx, by in straps.get(layer, []):
        if along and ay == by and min(ax, bx) <= cut <= max(ax, bx):
            centre = ay
        elif not along and ax == bx and min(ay, by) <= cut <= max(ay, by):
            centre = ax
        else:
            continue
        reach = width / 2 + pitch / 2
        free -= set(range(bisect.bisect_right(positions, centre - reach), bisect.bisect_left(positions, centre + reach)))
    for partition in partitions:
        for bx1, by1, bx2, by2 in partition["blocked"].get(layer, []):
            if along and bx1 <= cut <= bx2:
                free -= set(range(bisect.bisect_left(positions, by1), bisect.bisect_right(positions, by2)))
            elif not along and by1 <= cut <= by2:
                free -= set(range(bisect.bisect_left(positions, bx1), bisect.bisect_right(positions, bx2)))
    return len(free)


# REPORT
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{w}}" for cell, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{str(cell):<{w}}" for cell, w in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the top")
    parser.add_argument("--lef", required=True, help="LEF of the partition")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--step", type=float, default=1.0, help="distance between cuts, um")
    parser.add_argument("--limit", type=float, default=100.0, help="most use of a layer's free tracks at a cut, percent")
    parser.add_argument("--run", default="not named", help="build and commit, for the tables")
    parser.add_argument("--txt", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--tsv", help="every cut, tab-separated")
    args = parser.parse_args()

    for path in (args.def_path, args.lef, args.tech):
        try:
            open(path).close()
        except OSError:
            fail(f"missing {path}")
    tech = read_tech(args.tech)
    partition = read_partition(args.lef)
    die, tracks, masters, straps, nets, partitions = read_def(args.def_path, partition)
    routed = sum(1 for net in nets.values() if net["segments"])
    if not routed:
        fail(f"{args.def_path}: no routed wires in NETS")
    pass_through, broken = pass_through_nets(nets, masters)
    failures = []
    if broken:
        failures.append(f"{len(broken)} pass-through bits not traced between port and station, such as {broken[0]}")

    source = (f"Made by scripts/cut_tracks.py from {args.def_path} ({routed} routed nets), {args.lef} and "
              f"{args.tech}, cuts every {args.step:g} um, run {args.run}.")
    summary_rows = []
    detail = []
    tsv = ["region\tcut\tat_um\t" + "\t".join(f"{layer}_{kind}" for layer in LAYERS
                                                for kind in ("pt_in", "pt_out", "rest", "tracks"))]
    worst = None
    for name, kind, box in regions(die, partitions):
        results = count_region(kind, box, args.step, nets, pass_through, tracks, straps, partitions, tech)
        if not results:
            failures.append(f"{name}: no cuts")
            continue
        for row in results:
            tsv.append(f"{name}\t{kind}\t{row['cut']:.3f}\t" + "\t".join(
                str(row[(layer, kind_)]) if row[(layer, kind_)] is not None else "-"
                for layer in LAYERS for kind_ in ("pt_in", "pt_out", "rest", "tracks")))
        for layer in LAYERS:
            if results[0][(layer, "tracks")] is None:
                continue
            if name.startswith("over ") and layer != "M7":
                continue

            def use(row):
                wires = sum(row[(layer, side)] for side in ("pt_in", "pt_out", "rest"))
                return wires / row[(layer, "tracks")] if row[(layer, "tracks")] else (float("inf") if wires else 0.0)

            row = max(results, key=use)
            wires = sum(row[(layer, side)] for side in ("pt_in", "pt_out", "rest"))
            passing = row[(layer, "pt_in")] + row[(layer, "pt_out")]
            share = use(row) * 100
            summary_rows.append([name, "x" if kind == "along" else "y", f"{row['cut']:.1f}", layer, wires,
                                 row[(layer, "pt_in")], row[(layer, "pt_out")], row[(layer, "tracks")],
                                 f"{share:.0f}%" if share != float("inf") else "no track"])
            if share > args.limit:
                failures.append(f"{name} {layer} at {row['cut']:.1f} um: {wires} wires on {row[(layer, 'tracks')]} free tracks")
            if layer in ("M5", "M6", "M7") and (worst is None or share > worst[0]):
                worst = (share, name, layer, row["cut"], wires, passing, row[(layer, "tracks")])
        step = max(1, len(results) // 24)
        picked = sorted(set(range(0, len(results), step)) | {len(results) - 1})
        detail.append(f"{name}, cuts at each {'x' if kind == 'along' else 'y'} (um): wires pt_in/pt_out/rest and free tracks")
        detail.append(table(["at um"] + LAYERS, [
            [f"{results[k]['cut']:.1f}"] + [
                f"{results[k][(layer, 'pt_in')]}/{results[k][(layer, 'pt_out')]}/{results[k][(layer, 'rest')]}"
                + (f" of {results[k][(layer, 'tracks')]}" if results[k][(layer, 'tracks')] is not None else "")
                for layer in LAYERS] for k in picked]))
        detail.append("")

    header = ["region", "cut at", "um", "layer", "wires", "pt_in", "pt_out", "free tracks", "use"]
    summary = table(header, summary_rows)
    traced = sum(1 for side, group in pass_through.values())
    note = (f"Pass-through: {traced} nets traced from pt_in to the station and from the station to pt_out "
            f"({len(broken)} bits not traced). Each row is the cut of the region with the highest use of that layer.")
    verdict = ("no cut on M5 to M7" if worst is None else
               f"highest use of M5 to M7 {worst[0]:.0f}% ({worst[4]} wires, {worst[5]} of them pass-through, on "
               f"{worst[6]} free tracks) on {worst[2]} in {worst[1]} at {worst[3]:.1f} um")
    with open(args.txt, "w") as out:
        out.write("Routed wires across the channels, bands and columns of the top\n" + source + "\n\n" + note + "\n"
                  + summary + "\n\n" + "\n".join(detail) + "\n")
        for failure in failures:
            out.write(f"cut tracks: {failure}\n")
        out.write(f"cut tracks: {'FAIL' if failures else 'PASS'}, {verdict}\n")
    with open(args.rst, "w") as out:
        out.write(source + "\n\n" + note + "\n\n" + summary + "\n")
    if args.tsv:
        with open(args.tsv, "w") as out:
            out.write("\n".join(tsv) + "\n")
    for failure in failures:
        print(f"cut tracks: {failure}")
    print(f"cut tracks: {'FAIL' if failures else 'PASS'}, {verdict}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
