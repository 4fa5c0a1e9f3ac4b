import argparse
import sys

import layout_files


def wiring_start(lines, start, end):
    """Index of an entry's first wiring line, or end if it has none."""
    for index in range(start, end):
        words = lines[index].split()
        if index > start and words[:1] == ["+"] and words[1:2] and words[1] in layout_files.WIRING_KINDS:
            return index
        if index > start and words[:1] == ["+"]:
            raise ValueError(f"line {index + 1}: an attribute on a line of its own is not handled")
        if any(word in layout_files.WIRING_KINDS for word in words):
            raise ValueError(f"line {index + 1}: wiring that starts inside the net's first line is not handled")
    return end


def wiring_end_clean(lines, first, end):
    for index in range(first + 1, end):
        if lines[index].split()[:1] == ["+"]:
            raise ValueError(f"line {index + 1}: an attribute after the wiring is not handled")


def main():
    parser = argparse.ArgumentParser(description="Splices the listed nets' routed wiring into the patched DEF.")
    parser.add_argument("--patched", required=True, help="patched DEF")
    parser.add_argument("--routed", required=True, help="routed scratch DEF")
    parser.add_argument("--nets", required=True, help="nets routed, one a line")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF")
    parser.add_argument("--out", required=True, help="final DEF")
    args = parser.parse_args()

    lines = layout_files.read_lines(args.patched)
    routed = layout_files.read_lines(args.routed)
    units = int(next(line.split()[3] for line in lines if line.startswith("UNITS DISTANCE MICRONS")))
    technology = layout_files.lef_technology(args.lef, units)
    layer_order = list(technology["kinds"])
    via_layers = dict(technology["vias"], **layout_files.def_vias(lines, technology["kinds"]))
    listed = {line.split()[0].replace("\\", "") for line in open(args.nets) if line.strip() and line[0] != "#"}

    patched_entries = {name.replace("\\", ""): (start, end)
                       for name, start, end in layout_files.entries(lines, layout_files.section(lines, "NETS"))}
    routed_entries = {name.replace("\\", ""): (start, end)
                      for name, start, end in layout_files.entries(routed, layout_files.section(routed, "NETS"))}

    # CHECKS
    failures = []
    absent = sorted(listed - set(patched_entries))
    if absent:
        failures.append(f"{len(absent)} listed nets are not in the patched DEF: {' '.join(absent[:20])}")
    unwired = []
    for name in sorted(listed & set(patched_entries)):
        if name not in routed_entries:
            unwired.append(name)
            continue
        start, end = routed_entries[name]
        plain, wiring = layout_files.split_net("".join(routed[start:end]))
        patched_plain, _ = layout_files.split_net("".join(lines[slice(*patched_entries[name])]))
        if not wiring:
            unwired.append(name)
        elif sorted(layout_files.connections(plain)) != sorted(layout_files.connections(patched_plain)):
            failures.append(f"{name} has other pins in the routed scratch DEF than in the patched DEF")
    if unwired:
        failures.append(f"the routed scratch DEF has no wiring for {len(unwired)} listed nets: "
                        + " ".join(unwired[:20]))
    if failures:
        for failure in failures:
            print(f"eco splice: FAIL, {failure}")
        return 1

    # SPLICE
    out = list(lines)
    added, removed, vias, layers = {}, {}, {}, set()
    try:
        for name in sorted(listed):
            start, end = patched_entries[name]
            first = wiring_start(lines, start, end)
            header = lines[start:first]
            if first == end:
                header[-1] = header[-1].rstrip()[:-1].rstrip() + "\n"
            else:
                wiring_end_clean(lines, first, end)
                _, stale = layout_files.split_net("".join(lines[start:end]))
                for layer, length in layout_files.wiring_figures(stale, via_layers)[0].items():
                    removed[layer] = removed.get(layer, 0) + length
            new_start, new_end = routed_entries[name]
            new_first = wiring_start(routed, new_start, new_end)
            wiring_end_clean(routed, new_first, new_end)
            _, wiring = layout_files.split_net("".join(routed[new_start:new_end]))
            lengths, cuts, touched = layout_files.wiring_figures(wiring, via_layers)
            for layer, length in lengths.items():
                added[layer] = added.get(layer, 0) + length
            for cut, count in cuts.items():
                vias[cut] = vias.get(cut, 0) + count
            layers |= touched
            out[start] = "".join(header + routed[new_first:new_end])
            for index in range(start + 1, end):
                out[index] = ""
    except ValueError as error:
        print(f"eco splice: FAIL, {error}")
        return 1
    with open(args.out, "w") as handle:
        handle.writelines(out)

    # REPORT
    print(f"eco splice: {len(listed)} nets spliced")
    for layer in sorted(set(added) | set(removed), key=layer_order.index):
        print(f"eco splice: wire {layer} {added.get(layer, 0) / units:.2f} um added, "
              f"{removed.get(layer, 0) / units:.2f} um of stale wiring dropped")
    for cut in sorted(vias, key=layer_order.index):
        print(f"eco splice: vias {cut} {vias[cut]}")
    print(f"eco splice: layers touched {' '.join(sorted(layers, key=layer_order.index))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
