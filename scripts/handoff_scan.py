#!/usr/bin/env python3
"""Scan description of a stitched block for the hand-off: its chains traced through the netlists, with their lengths,
ends, partition chains and lockup latches, its scan pins and the shift clock."""
import argparse
import csv
import os
import re
import sys

import scan_chains
from pin_table import Sdc, SdcError, natural


def time_unit(liberty):
    with open(liberty) as handle:
        for line in handle:
            match = re.search(r'time_unit\s*:\s*"1(ps|ns)"', line)
            if match:
                return 1e-12 if match.group(1) == "ps" else 1e-9
    raise ValueError(f"{liberty} names no time_unit")


def segments(stages):
    """Runs of consecutive stages in the top ('') or in one partition instance."""
    runs = []
    for stage in stages:
        owner = stage.split("/")[0] if "/" in stage else ""
        if runs and runs[-1][0] == owner:
            runs[-1][1].append(stage)
        else:
            runs.append((owner, [stage]))
    return runs


def lockup_places(netlist, top, latches):
    """Where each lockup latch stands: before or after a partition chain, or between two of the top's flops."""
    outputs = netlist.loads[top][1]
    module = netlist.modules[top]
    partitions = {name: outputs[name] for name, (master, _) in module.instances.items() if master in netlist.modules}
    places = {}
    for latch in latches:
        pins = outputs.get(latch, {})
        place = "between two of the top's flops"
        for name, bits in partitions.items():
            for pin, net in bits.items():
                if pin.startswith(netlist.scan_in) and net == pins.get("Q"):
                    place = f"before {name}.{pin}"
                elif pin.startswith(netlist.scan_out) and net == pins.get("D"):
                    place = f"after {name}.{pin}"
        places[latch] = place
    return places


def describe(args):
    modules = scan_chains.parse(args.netlists)
    if args.top not in modules:
        raise ValueError(f"no module {args.top} in {' '.join(args.netlists)}")
    top = modules[args.top]
    netlist = scan_chains.Netlist(modules, "scan_in", "scan_out")
    netlist.index(args.top)
    inputs = [bit for port, kind in top.direction.items() if kind == "input" for bit in top.bits(port)]
    outputs = [bit for port, kind in top.direction.items() if kind == "output" for bit in top.bits(port)]
    starts = list(reversed(top.bits("scan_in"))) if "scan_in" in top.direction else []
    if not starts:
        raise ValueError(f"{args.top} has no scan_in port")

    chains = []
    for number, start in enumerate(starts):
        stages, parity, end, partitions, latches = netlist.chain(args.top, start)
        if not stages:
            raise ValueError(f"chain {number} from {start} has no flip-flop")
        chains.append(dict(number=number, start=start, end=end, stages=stages, inverts=parity,
                           partitions=partitions, latches=latches, runs=segments(stages)))
    through = any(chain["partitions"] for chain in chains)
    flops = netlist.all_flops(args.top)
    on_chains = sum(len(chain["stages"]) for chain in chains)
    if on_chains != len(flops) or len({stage for chain in chains for stage in chain["stages"]}) != len(flops):
        raise ValueError(f"{len(flops)} flip-flops, but {on_chains} stages on the chains")
    places = lockup_places(netlist, args.top, [latch for chain in chains for latch in chain["latches"]])

    shift = Sdc(args.shift_sdc, inputs, outputs)
    func = Sdc(args.func_sdc, inputs, outputs) if args.func_sdc else None
    if len(shift.clocks) != 1:
        raise ValueError(f"{args.shift_sdc} has {len(shift.clocks)} clocks, not one")
    clock, period = next(iter(shift.clocks.items()))
    seconds = period * time_unit(args.liberty)

    with open(args.pins) as handle:
        pins = {row["name"]: row for row in csv.DictReader(line for line in handle if not line.startswith("#"))}
    scan_pins = [name for name in pins if re.match(r"scan_(in|out|en)\b", name)]
    if "scan_en" not in pins:
        raise ValueError(f"{args.pins} has no scan_en")

    lines = [f"{args.top} scan description, made by scripts/handoff_scan.py from {args.source}", ""]
    lines.append(f"{len(chains)} chains hold all {len(flops)} flip-flops of {args.top}"
                 + (" and its partitions" if through else "") + ". "
                 "A chain inverts where its scan_out gives the inverse of what was shifted in, counting each QN "
                 "and inverter on the way.")
    lines.append(f"Shift clock: {clock} of the shift SDC ({os.path.basename(args.shift_sdc)}), period {period:g} "
                 f"in the Liberty unit, {seconds * 1e9:g} ns, so {1e-6 / seconds:g} MHz.")
    held = func.held.get("scan_en") if func else None
    if held is not None:
        lines.append(f"The functional SDC ({os.path.basename(args.func_sdc)}) holds scan_en at {held}.")
    lines.append("")

    header = ["chain", "in", "out", "flops", "inverts", "top before", "partition chain", "flops in it", "top after",
              "lockup"]
    table = []
    for chain in chains:
        runs = chain["runs"]
        inner = [(owner, stages) for owner, stages in runs if owner]
        before = len(runs[0][1]) if runs and not runs[0][0] else 0
        after = len(runs[-1][1]) if len(runs) > 1 and not runs[-1][0] else 0
        partition = " ".join(item.split(">")[0] for item in chain["partitions"]) or "-"
        locks = " ".join(f"{latch} ({places[latch]})" for latch in chain["latches"]) or "-"
        table.append([str(chain["number"]), chain["start"], chain["end"], str(len(chain["stages"])),
                      "yes" if chain["inverts"] else "no", str(before), partition,
                      " ".join(str(len(stages)) for _, stages in inner) or "-", str(after), locks])
    if not through:
        header, table = header[:5], [row[:5] for row in table]
    lines += columns(header, table)
    lines.append("")

    lines.append("First and last flop of each chain:")
    lines.append("")
    lines += columns(["chain", "first (after scan_in)", "last (before scan_out)"],
                     [[str(chain["number"]), chain["stages"][0], chain["stages"][-1]] for chain in chains])
    lines.append("")

    if through:
        lines.append("Partition chains as passed:")
        lines.append("")
        rows = []
        for chain in chains:
            for owner, stages in chain["runs"]:
                if owner:
                    rows.append([str(chain["number"]), owner, str(len(stages)), stages[0], stages[-1]])
        lines += columns(["chain", "partition", "flops", "first", "last"], rows)
        lines.append("")

    lines.append("Scan pins (from the pin table):")
    lines.append("")
    lines += columns(["pin", "direction", "edge", "layer", "x um", "y um"],
                     [[name, pins[name]["direction"], pins[name]["edge"], pins[name]["layer"], pins[name]["x_um"],
                       pins[name]["y_um"]] for name in sorted(scan_pins, key=natural)])
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    lengths = sorted({len(chain["stages"]) for chain in chains})
    print(f"scan description: {len(chains)} chains of {', '.join(map(str, lengths))} flops, "
          f"{sum(len(chain['latches']) for chain in chains)} lockups, shift at {1e-6 / seconds:g} MHz")


def columns(header, rows):
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("-" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return text + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--func-sdc", help="the functional SDC, for the value it holds scan_en at")
    parser.add_argument("--liberty", required=True, help="a Liberty view of the block, for its time unit")
    parser.add_argument("--pins", required=True, help="the block's pin table")
    parser.add_argument("--source", required=True, help="the build named on the first line")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()
    try:
        describe(args)
    except (OSError, ValueError, StopIteration, SdcError, scan_chains.ChainError) as error:
        print(f"scan description: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
