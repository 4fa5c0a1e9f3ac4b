import argparse
import sys

import layout_files


def read_names(path):
    names = set()
    for line in open(path):
        if line.strip() and not line.startswith("#"):
            names.add(line.split()[0].replace("\\", ""))
    return names


def shape_lines(wiring, technology, rule, via_layers, keep_out=None):
    """DEF special wiring lines with the same shapes as a net's regular wiring. Where the net's non-default rule
    spaces a wire wider than the layer's own rule, the band between the two spacings around that wire is added to
    keep_out (layer, box): the wire grown by the difference, so that a route of other nets, which keeps the layer's own
    spacing from it, stays outside the rule's spacing. The blockage overlaps the held wire itself and may come
    nearer to held wires of other nets than the layer's spacing; the router reports both, and they exist only in the
    scratch session."""
    rects, vias = [], []
    for item in layout_files.walk_wiring(wiring, via_layers):
        if item[0] == "via":
            name, mask, (x, y) = item[1:]
            bottom = via_layers[name][0]
            vias.append(f"{bottom} 0 ( {x} {y} ) " + (f"MASK {mask} " if mask else "") + name)
            continue
        layer, taper, mask = item[1:4]
        if item[0] == "rect":
            (x, y), (dx0, dy0, dx1, dy1) = item[4:]
            box = (x + min(dx0, dx1), y + min(dy0, dy1), x + max(dx0, dx1), y + max(dy0, dy1))
        else:
            width = technology["widths"][layer]
            extension = technology["extensions"].get(layer)
            rule_name = rule if taper is None else None if taper == "TAPER" else taper
            if rule_name:
                rule_width, extension = technology["rules"][rule_name].get(layer, (None, None))
                width = rule_width or width
            if width % 2:
                raise ValueError(f"odd wire width {width} on {layer}")
            half = width // 2
            default = half if extension is None else extension
            (x0, y0, end0), (x1, y1, end1) = item[4:]
            end0 = default if end0 is None else end0
            end1 = default if end1 is None else end1
            if y0 == y1:
                (x0, end0), (x1, end1) = sorted([(x0, end0), (x1, end1)])
                box = (x0 - end0, y0 - half, x1 + end1, y0 + half)
            elif x0 == x1:
                (y0, end0), (y1, end1) = sorted([(y0, end0), (y1, end1)])
                box = (x0 - half, y0 - end0, x0 + half, y1 + end1)
            else:
                raise ValueError(f"diagonal wire on {layer} at ( {x0} {y0} )")
            rule_spacing = technology["rule_spacings"].get(rule_name, {}).get(layer) if rule_name else None
            own_spacing = technology["spacings"].get(layer)
            if keep_out is not None and rule_spacing and own_spacing and rule_spacing > own_spacing:
                extra = rule_spacing - own_spacing
                keep_out.append((layer, (box[0] - extra, box[1] - extra, box[2] + extra, box[3] + extra)))
        rects.append(f"+ RECT {layer} " + (f"+ MASK {mask} " if mask else "")
                     + f"( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )")
    lines = [f"      {rect}\n" for rect in rects]
    for index, via in enumerate(vias):
        lines.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {via}\n")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Scratch DEF of an ECO route, other wired nets held as special nets.")
    parser.add_argument("--def", dest="layout", required=True, help="patched DEF")
    parser.add_argument("--nets", required=True, help="nets to route, one a line")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF, and any LEF with vias")
    parser.add_argument("--out", required=True, help="scratch DEF")
    args = parser.parse_args()

    lines = layout_files.read_lines(args.layout)
    units = int(next(line.split()[3] for line in lines if line.startswith("UNITS DISTANCE MICRONS")))
    technology = layout_files.lef_technology(args.lef, units)
    technology["rules"] = layout_files.def_rules(lines)
    technology["rule_spacings"] = layout_files.def_rule_spacings(lines)
    via_layers = dict(technology["vias"], **layout_files.def_vias(lines, technology["kinds"]))
    listed = read_names(args.nets)

    # NETS: LISTED, HELD, UNWIRED
    nets = layout_files.section(lines, "NETS")
    specials = layout_files.section(lines, "SPECIALNETS")
    kept, kept_names, held, found, unrouted, keep_out = [], [], [], set(), [], []
    for name, start, end in layout_files.entries(lines, nets):
        plain, wiring = layout_files.split_net("".join(lines[start:end]))
        bare = name.replace("\\", "")
        if bare in listed:
            found.add(bare)
            kept_names.append(name)
            kept.append("    " + " ".join(plain[:-1]) + " ;\n")
            continue
        if not wiring:
            if len(layout_files.connections(plain)) > 1:
                unrouted.append(bare)
            kept_names.append(name)
            kept.extend(lines[start:end])
            continue
        if any(word in plain for word in ("SUBNET", "VPIN", "SHIELDNET")):
            raise SystemExit(f"eco scratch: FAIL, {bare} has a SUBNET, VPIN or SHIELDNET, which is not handled")
        header, rule = plain[:-1], None
        if "NONDEFAULTRULE" in header:
            index = header.index("NONDEFAULTRULE")
            rule = header[index + 1]
            del header[index - 1:index + 2]
        try:
            body = shape_lines(wiring, technology, rule, via_layers, keep_out)
        except (ValueError, KeyError) as error:
            raise SystemExit(f"eco scratch: FAIL, {bare}: {error}")
        held.append("    " + " ".join(header) + "\n")
        held.extend(body)
        held.append("    ;\n")

    missing = sorted(listed - found)
    if missing:
        print(f"eco scratch: FAIL, {len(missing)} listed nets are not in the DEF: {' '.join(missing[:20])}")
        return 1
    if unrouted:
        print(f"eco scratch: FAIL, {len(unrouted)} nets with two or more pins have no wiring and are not listed: "
              + " ".join(sorted(unrouted)[:20]))
        return 1

    # SCRATCH DEF
    special_count = len(layout_files.entries(lines, specials)) if specials else 0
    held_count = sum(1 for line in held if line.startswith("    - "))
    net_count = len(kept_names)
    special_lines = [f"SPECIALNETS {special_count + held_count} ;\n"]
    special_lines += (lines[specials[0] + 1:specials[1]] if specials else []) + held + ["END SPECIALNETS\n"]
    net_lines = [f"NETS {net_count} ;\n"] + kept + ["END NETS\n"]

    # A held clock wire's rule spacing becomes routing blockages of the layer's own width rule around it: the new
    # wires keep the layer's spacing from the blockage and so the rule's spacing from the clock wire.
    if layout_files.section(lines, "BLOCKAGES"):
        print("eco scratch: FAIL, the DEF already has BLOCKAGES, which are not merged")
        return 1
    blockage_lines = [f"BLOCKAGES {len(keep_out)} ;\n"] + [
        f"    - LAYER {layer} + DESIGNRULEWIDTH {technology['widths'][layer]} RECT ( {x0} {y0} ) ( {x1} {y1} ) ;\n"
        for layer, (x0, y0, x1, y1) in keep_out] + ["END BLOCKAGES\n"]
    if keep_out:
        pins = layout_files.section(lines, "PINS")
        lines = lines[:pins[1] + 1] + blockage_lines + lines[pins[1] + 1:]
        nets = layout_files.section(lines, "NETS")
        specials = layout_files.section(lines, "SPECIALNETS")
    if not specials:
        out = lines[:nets[0]] + special_lines + net_lines + lines[nets[1] + 1:]
    elif specials[1] < nets[0]:
        out = lines[:specials[0]] + special_lines + lines[specials[1] + 1:nets[0]] + net_lines + lines[nets[1] + 1:]
    else:
        out = lines[:nets[0]] + net_lines + lines[nets[1] + 1:specials[0]] + special_lines + lines[specials[1] + 1:]
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"eco scratch: {len(found)} nets to route, {held_count} held as special nets, "
          f"{net_count - len(found)} without wiring left as they are, {len(keep_out)} blockages for clock rule spacing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
