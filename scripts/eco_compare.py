import argparse
import re
import sys

import layout_files


def net_entries(lines):
    bounds = layout_files.section(lines, "NETS")
    if not bounds:
        raise SystemExit("eco compare: FAIL, no NETS section")
    return {name.replace("\\", ""): "".join(lines[start:end])
            for name, start, end in layout_files.entries(lines, bounds)}


def special_lines(lines):
    bounds = layout_files.section(lines, "SPECIALNETS")
    return lines[bounds[0]:bounds[1] + 1] if bounds else []


def plant(lines, kind, listed):
    """Moves one wire by 36 database units, of the first unlisted net or of the first special net, or strips the
    wiring of every listed net."""
    if kind == "strip":
        for name, start, end in layout_files.entries(lines, layout_files.section(lines, "NETS")):
            if name.replace("\\", "") in listed:
                plain, _ = layout_files.split_net("".join(lines[start:end]))
                lines[start:end] = ["    " + " ".join(plain[:-1]) + " ;\n"] + [""] * (end - start - 1)
        return " ".join(sorted(listed))
    bounds = layout_files.section(lines, "SPECIALNETS" if kind == "special" else "NETS")
    point = re.compile(r"\( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
    for name, start, end in layout_files.entries(lines, bounds):
        if name.replace("\\", "") in listed:
            continue
        for index in range(start, end):
            match = point.search(lines[index])
            if not match:
                continue
            x0, y0, x1, y1 = match.groups()
            if y1 in ("*", y0):
                moved = f"( {x0} {int(y0) + 36} ) ( {x1} {y1 if y1 == '*' else int(y1) + 36} )"
            else:
                moved = f"( {int(x0) + 36} {y0} ) ( {x1 if x1 == '*' else int(x1) + 36} {y1} )"
            lines[index] = lines[index][:match.start()] + moved + lines[index][match.end():]
            return name
    raise SystemExit(f"eco compare: no wire to move for --plant {kind}")


def main():
    parser = argparse.ArgumentParser(description="Holds an ECO route's other nets to the layout before it.")
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", help="DEF after the ECO route")
    parser.add_argument("--nets", required=True, help="nets that may be routed again, one a line")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF")
    parser.add_argument("--plant", choices=("wire", "special", "strip"),
                        help="write a copy of --start with a planted fault")
    parser.add_argument("--out", help="the planted copy")
    args = parser.parse_args()

    listed = {line.split()[0].replace("\\", "") for line in open(args.nets) if line.strip() and line[0] != "#"}
    start_lines = layout_files.read_lines(args.start)
    if args.plant:
        name = plant(start_lines, args.plant, listed)
        with open(args.out, "w") as handle:
            handle.writelines(start_lines)
        print(f"eco compare: planted copy {args.out}, " + (f"wiring of {name} stripped" if args.plant == "strip"
              else f"one wire of {name} moved by 36"))
        return 0
    final_lines = layout_files.read_lines(args.final)
    units = int(next(line.split()[3] for line in start_lines if line.startswith("UNITS DISTANCE MICRONS")))
    technology = layout_files.lef_technology(args.lef, units)
    layer_order = list(technology["kinds"])
    via_layers = dict(technology["vias"], **layout_files.def_vias(start_lines, technology["kinds"]))
    via_layers.update(layout_files.def_vias(final_lines, technology["kinds"]))

    failures = []

    # SPECIAL NETS
    before, after = special_lines(start_lines), special_lines(final_lines)
    if before != after:
        first = next((index for index, pair in enumerate(zip(before, after)) if pair[0] != pair[1]),
                     min(len(before), len(after)))
        failures.append(f"SPECIALNETS differ, first at line {first + 1} of the section")

    # UNLISTED NETS
    start_nets, final_nets = net_entries(start_lines), net_entries(final_lines)
    held = 0
    for name in sorted(set(start_nets) | set(final_nets)):
        if name in listed:
            continue
        if name not in final_nets:
            failures.append(f"{name} is gone from the final DEF and not listed")
        elif name not in start_nets:
            failures.append(f"{name} is new in the final DEF and not listed")
        elif start_nets[name] != final_nets[name]:
            old_plain, old_wiring = layout_files.split_net(start_nets[name])
            new_plain, new_wiring = layout_files.split_net(final_nets[name])
            what = "wiring" if old_wiring != new_wiring else "pins" if old_plain != new_plain else "text"
            failures.append(f"{name} is not listed, but its {what} changed")
        else:
            held += 1

    # LISTED NETS
    rerouted, unchanged, unrouted = [], [], []
    figures = {"before": ({}, {}), "after": ({}, {})}
    new_layers, old_layers = set(), set()
    for name in sorted(listed):
        old = layout_files.split_net(start_nets[name]) if name in start_nets else ([], [])
        new = layout_files.split_net(final_nets[name]) if name in final_nets else ([], [])
        if name in final_nets and not new[1] and len(layout_files.connections(new[0])) > 1:
            unrouted.append(name)
        (unchanged if old[1] == new[1] else rerouted).append(name)
        for when, wiring, layers in (("before", old[1], old_layers), ("after", new[1], new_layers)):
            lengths, vias, touched = layout_files.wiring_figures(wiring, via_layers)
            if old[1] != new[1]:
                layers |= touched
            for layer, length in lengths.items():
                figures[when][0][layer] = figures[when][0].get(layer, 0) + length
            for cut, count in vias.items():
                figures[when][1][cut] = figures[when][1].get(cut, 0) + count
    if unrouted:
        failures.append(f"{len(unrouted)} listed nets have no wiring in the final DEF: {' '.join(unrouted[:20])}")

    # REPORT
    print(f"eco compare: {len(rerouted)} listed nets rerouted, {len(unchanged)} listed nets as they were, "
          f"{held} other nets held")
    print(f"{'listed nets':<11} {'before':>10} {'after':>10}")
    for layer in sorted(set(figures["before"][0]) | set(figures["after"][0]), key=layer_order.index):
        print(f"{layer:<11} {figures['before'][0].get(layer, 0) / units:>10.2f} "
              f"{figures['after'][0].get(layer, 0) / units:>10.2f} um")
    for cut in sorted(set(figures["before"][1]) | set(figures["after"][1]), key=layer_order.index):
        print(f"{cut:<11} {figures['before'][1].get(cut, 0):>10} {figures['after'][1].get(cut, 0):>10} vias")
    for what, layers in (("the rerouted nets' new wiring", new_layers), ("their old wiring", old_layers)):
        print(f"eco compare: layers of {what} {' '.join(sorted(layers, key=layer_order.index)) or 'none'}")
    for failure in failures[:50]:
        print(f"eco compare: FAIL, {failure}")
    if len(failures) > 50:
        print(f"eco compare: FAIL, {len(failures) - 50} more")
    if failures:
        return 1
    print("eco compare: pass, SPECIALNETS and every unlisted net as they were")
    return 0


if __name__ == "__main__":
    sys.exit(main())
