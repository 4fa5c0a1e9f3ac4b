import argparse
import re
import sys

import layout_files


def channel(lines, macros, partition):
    """Lower and upper edge of the channel between the two rows of partitions, in database units."""
    bounds = layout_files.section(lines, "COMPONENTS")
    height = None
    rows = []
    for name, start, end in layout_files.entries(lines, bounds):
        text = lines[start]
        if f" {partition} " not in text:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        rows.append(int(place.group(2)))
        height = macros[partition]["height"]
    if len(set(rows)) != 2:
        raise SystemExit(f"eco trial: FAIL, {partition} does not stand in two rows")
    units = int(next(line.split()[3] for line in lines if line.startswith("UNITS DISTANCE MICRONS")))
    return min(rows) + round(height * units), max(rows)


def main():
    parser = argparse.ArgumentParser(description="Strips the wiring of channel nets in a copy of a routed top.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--partition", default="rru_bank")
    parser.add_argument("--count", type=int, default=150)
    parser.add_argument("--nets", required=True, help="list of the chosen nets")
    parser.add_argument("--out", required=True, help="copy of the DEF without their wiring")
    args = parser.parse_args()

    lines = layout_files.read_lines(args.layout)
    units = int(next(line.split()[3] for line in lines if line.startswith("UNITS DISTANCE MICRONS")))
    technology = layout_files.lef_technology(args.lef, units)
    via_layers = dict(technology["vias"], **layout_files.def_vias(lines, technology["kinds"]))
    low, high = channel(lines, layout_files.lef_macros(args.lef), args.partition)

    # CANDIDATES
    # Plain signal nets whose every wire point lies in the channel; clock nets and nets with a rule are left out.
    nets = layout_files.section(lines, "NETS")
    candidates = []
    for name, start, end in layout_files.entries(lines, nets):
        head = lines[start]
        if "+ USE SIGNAL" not in head or "NONDEFAULTRULE" in head or name.startswith("clk"):
            continue
        text = "".join(lines[start:end])
        plain, wiring = layout_files.split_net(text)
        if not wiring:
            continue
        heights = []
        for item in layout_files.walk_wiring(wiring, via_layers):
            if item[0] == "via":
                heights.append(item[3][1])
            elif item[0] == "rect":
                heights.append(item[4][1])
            else:
                heights += [item[4][1], item[5][1]]
        if min(heights) < low or max(heights) > high:
            continue
        lengths, vias, layers = layout_files.wiring_figures(wiring, via_layers)
        candidates.append((sum(lengths.values()), name, start, end, lengths))
    if len(candidates) < args.count:
        raise SystemExit(f"eco trial: FAIL, only {len(candidates)} nets lie in the channel")

    # CHOICE BY LENGTH
    # Evenly spaced ranks of the sorted lengths, so short, middle and long nets all come in.
    candidates.sort()
    step = (len(candidates) - 1) / (args.count - 1)
    chosen = [candidates[round(rank * step)] for rank in range(args.count)]

    out = list(lines)
    totals = {}
    for length, name, start, end, lengths in chosen:
        plain, _ = layout_files.split_net("".join(lines[start:end]))
        out[start] = "    " + " ".join(plain[:-1]) + " ;\n"
        for index in range(start + 1, end):
            out[index] = ""
        for layer, value in lengths.items():
            totals[layer] = totals.get(layer, 0) + value
    with open(args.out, "w") as handle:
        handle.writelines(out)
    with open(args.nets, "w") as handle:
        handle.writelines(f"{name}\n" for _, name, _, _, _ in chosen)

    print(f"eco trial: {len(chosen)} of {len(candidates)} signal nets in the channel from y = {low / units:.3f} "
          f"to {high / units:.3f} um, {chosen[0][0] / units:.2f} to {chosen[-1][0] / units:.2f} um long")
    for layer in sorted(totals, key=list(technology["kinds"]).index):
        print(f"eco trial: before {layer} {totals[layer] / units:.2f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
