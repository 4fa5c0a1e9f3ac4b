#!/usr/bin/env python3
"""Checks of the hand-off views: every signal pin of a LEF abstract has a pin with timing arcs in each Liberty view,
and a GDS holds the cells it must."""
import argparse
import re
import struct
import sys

import scan_chains


# LEF AND LIBERTY
def lef_pins(path):
    with open(path) as handle:
        text = handle.read()
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        use = re.search(r"USE\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        pins[name] = re.search(r"DIRECTION\s+(\w+)", body).group(1).lower()
    return pins


def liberty_pins(path):
    """{pin: [timing types]} of every pin of the file's cells; a bus's own arcs count for each of its bits."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    pins, stack = {}, []
    for match in re.finditer(r"(\w+)\s*\(([^()]*)\)\s*\{|\}|timing_type\s*:\s*\"?(\w+)\"?", text):
        if match.group(1):
            kind, name = match.group(1), match.group(2).strip().strip('"')
            stack.append([kind, name, []])
            if kind == "pin":
                pins.setdefault(name, [])
        elif match.group(3):
            for group in reversed(stack):
                if group[0] == "timing":
                    group[2].append(match.group(3))
                    break
        else:
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
            kind, name, types = stack.pop()
            if kind == "timing":
                owner = next((group for group in reversed(stack) if group[0] in ("pin", "bus")), None)
                if owner is None:
                    raise ValueError(f"{path}: a timing group outside any pin")
                owner[2].append(types[0] if types else "combinational")
            elif kind == "pin":
                pins[name] += types
            elif kind == "bus":
                for pin in pins:
                    if pin.startswith(f"{name}[") and types:
                        pins[pin] += types
    if stack:
        raise ValueError(f"{path}: unbalanced braces")
    return pins


def unread_inputs(netlists, top):
    """Input port bits of the netlist's top module that reach no instance pin and no assign."""
    modules = scan_chains.parse(netlists)
    if top not in modules:
        raise ValueError(f"no module {top} in {' '.join(netlists)}")
    module = modules[top]
    read = {right for _, right in module.assigns}
    for _, pins in module.instances.values():
        for bits in pins.values():
            read.update(bit for bit in bits if bit)
    return {bit for port, kind in module.direction.items() if kind == "input"
            for bit in module.bits(port) if bit not in read}


def check_libs(lef, libs, watch, netlists, top):
    pins = lef_pins(lef)
    if not pins:
        print(f"views: FAIL, {lef} has no signal pin")
        return 1
    try:
        unread = unread_inputs(netlists, top) if netlists else set()
    except (OSError, ValueError, StopIteration) as error:
        print(f"views: FAIL, cannot read the netlist: {error}")
        return 1
    if unread:
        print(f"views: {top} reads none of {', '.join(sorted(unread, key=natural))}, so they can have no arc")
    failures = 0
    for lib in libs:
        try:
            arcs = liberty_pins(lib)
        except (OSError, ValueError) as error:
            print(f"views: FAIL, cannot read {lib}: {error}")
            failures += 1
            continue
        missing = [pin for pin in pins if pin not in arcs]
        bare = [pin for pin in pins if pin in arcs and not arcs[pin] and pin not in unread]
        extra = [pin for pin in arcs if pin not in pins]
        for text, found in (("LEF pins have no pin here", missing), ("pins have no timing arc", bare),
                            ("pins are not in the LEF", extra)):
            if found:
                print(f"views: FAIL, {lib}: {len(found)} {text}, such as {', '.join(found[:3])}")
                failures += 1
        for pin in watch:
            types = sorted(set(arcs.get(pin, [])))
            print(f"views: {lib}: {pin} has {len(arcs.get(pin, []))} arcs ({', '.join(types) or 'none'})")
        if not (missing or bare or extra):
            spared = f", the {len(unread)} unread inputs aside" if unread else ""
            print(f"views: {lib}: each of the {len(pins)} signal pins of {lef} has timing arcs{spared}")
    return 1 if failures else 0


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# GDS
def gds_structures(path):
    """Names of the structures that a GDS defines, and of those it references."""
    defined, referenced = [], set()
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position < len(data):
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4:
            raise ValueError(f"{path}: bad record at byte {position}")
        body = data[position + 4:position + length]
        if record == 0x06:
            defined.append(body.rstrip(b"\0").decode())
        elif record == 0x12:
            referenced.add(body.rstrip(b"\0").decode())
        elif record == 0x04:
            break
        position += length
    return defined, referenced


def check_gds(path, top, holds, abstract):
    try:
        defined, referenced = gds_structures(path)
    except (OSError, ValueError) as error:
        print(f"views: FAIL, cannot read {path}: {error}")
        return 1
    failures = 0
    for name in [top] + holds:
        if name not in defined:
            print(f"views: FAIL, {path} defines no cell {name}")
            failures += 1
        elif name != top and name not in referenced:
            print(f"views: FAIL, {path} defines {name} but places it nowhere")
            failures += 1
    undefined = sorted(referenced - set(defined) - set(abstract))
    if undefined:
        print(f"views: FAIL, {path} places {len(undefined)} cells it does not define, such as {undefined[0]}")
        failures += 1
    outside = sorted(referenced & set(abstract) - set(defined))
    if outside:
        print(f"views: {path} places {', '.join(outside)} by name only; their layout is not in this GDS")
    if not failures:
        print(f"views: {path}: {len(defined)} cells, {top} and {', '.join(holds) or 'no other named cell'} among "
              f"them")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    libs = commands.add_parser("libs", help="the Liberty views against the LEF's pins")
    libs.add_argument("--lef", required=True)
    libs.add_argument("--watch", action="append", default=[], help="a pin whose arcs are listed")
    libs.add_argument("--netlist", action="append", default=[], help="the block's netlist, for its unread inputs")
    libs.add_argument("--top", default="")
    libs.add_argument("libs", nargs="+")
    gds = commands.add_parser("gds", help="cells of a GDS")
    gds.add_argument("--top", required=True)
    gds.add_argument("--holds", action="append", default=[], help="a cell that the GDS must define and place")
    gds.add_argument("--abstract", action="append", default=[], help="a cell that may be placed by name only")
    gds.add_argument("gds")
    args = parser.parse_args()
    if args.command == "libs":
        return check_libs(args.lef, args.libs, args.watch, args.netlist, args.top)
    return check_gds(args.gds, args.top, args.holds, args.abstract)


if __name__ == "__main__":
    sys.exit(main())
