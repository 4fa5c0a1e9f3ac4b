#!/usr/bin/env python3
"""Clock note and power note of the hand-off set, read from the clock sessions on the final layout and from the
sign-off runs of both levels."""
import argparse
import csv
import hashlib
import json
import os
import re
import statistics
import sys
import tomllib


class NoteError(Exception):
    pass


def sha(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def same_layout(pairs):
    """Each pair BUILT=SIGNED must be one DEF, so that a note never mixes a sign-off run with another layout."""
    names = []
    for pair in pairs:
        built, signed = pair.split("=", 1)
        for path in (built, signed):
            if not os.path.isfile(path):
                raise NoteError(f"missing {path}")
        digest = sha(built)
        if digest != sha(signed):
            raise NoteError(f"the sign-off run's {signed} is not the layout {built}; run sign-off on this layout first")
        names.append(f"{os.path.basename(os.path.dirname(os.path.abspath(built)))} final.def {digest[:12]}")
    return names


def columns(header, rows):
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("-" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(cell.rjust(width) if index else cell.ljust(width) for index, (cell, width)
                       in enumerate(zip(row, widths))).rstrip() for row in rows]
    return text + [rule]


# CLOCK NOTE
def read_arrivals(path):
    with open(path) as handle:
        first = handle.readline()
        header = dict(re.findall(r"(\w+) (\S+)", first.lstrip("# ")))
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "corner" not in header:
        raise NoteError(f"{path} holds no register arrivals")
    for row in rows:
        try:
            row["early"], row["late"] = float(row["early_ps"]), float(row["late_ps"])
        except (KeyError, ValueError):
            raise NoteError(f"{path}: cannot read the line of {row.get('register')}")
        row["mid"] = (row["early"] + row["late"]) / 2
    return header, rows


def clock_note(args):
    layouts = same_layout(args.same)
    with open(args.pins) as handle:
        pins = {row["name"]: row for row in csv.DictReader(line for line in handle if not line.startswith("#"))}
    corners = []
    for path in args.arrivals:
        header, rows = read_arrivals(path)
        corners.append((header, rows))
    clocks = {header["clock"] for header, _ in corners}
    ports = {header["pin"] for header, _ in corners}
    if len(clocks) != 1 or len(ports) != 1:
        raise NoteError(f"the sessions name clocks {sorted(clocks)} at {sorted(ports)}, not one")
    clock, port = clocks.pop(), ports.pop()
    if port not in pins:
        raise NoteError(f"{port} is not in the pin table {args.pins}")
    pin = pins[port]

    lines = [f"rru_top clock note, made by scripts/handoff_notes.py and scripts/handoff_clock.tcl from "
             f"{' and '.join(layouts)}, with the sign-off parasitics of each corner", ""]
    if any(header.get("clocks") != "1" for header, _ in corners):
        raise NoteError("the constraints create more than one clock, which this note does not describe")
    lines.append(f"The block's only clock, {clock}, enters at the pin {port} on the {pin['edge']} edge ({pin['layer']}, "
                 f"x {pin['x_um']} um, y {pin['y_um']} um). Its tree inside the block reaches the top's registers "
                 f"and, through each partition's clock pin, the partition's registers.")
    lines.append("Times are from the clock pin's edge to each flip-flop's clock pin, with propagated clocks on the "
                 "final netlists of both levels read flat, in ps. A register's insertion delay is taken midway "
                 "between its early and late arrival, so that the SDC's derates do not count as spread.")
    lines.append("")
    table, alignment = [], []
    for header, rows in corners:
        top = [row["mid"] for row in rows if row["part"] == "top"]
        banks = [row["mid"] for row in rows if row["part"] != "top"]
        if not top or not banks:
            raise NoteError(f"corner {header['corner']}: {len(top)} top registers and {len(banks)} in partitions")
        every = top + banks
        table.append([header["corner"], str(len(top)), f"{min(top):.1f}", f"{statistics.mean(top):.1f}",
                      f"{max(top):.1f}", f"{max(top) - min(top):.1f}", str(len(banks)), f"{min(banks):.1f}",
                      f"{statistics.mean(banks):.1f}", f"{max(banks):.1f}", f"{max(banks) - min(banks):.1f}",
                      f"{max(every) - min(every):.1f}",
                      f"{min(row['early'] for row in rows):.1f}", f"{max(row['late'] for row in rows):.1f}"])
        alignment.append((header["corner"], statistics.mean(top), statistics.mean(every),
                          int(header.get("unannotated_drivers", -1))))
    lines += columns(["corner", "top regs", "min", "mean", "max", "spread", "partition regs", "min", "mean", "max",
                      "spread", "all spread", "earliest early", "latest late"], table)
    lines.append("")
    lines.append("The port budgets of the pin table count from the mean clock arrival at the top's own registers, "
                 "as the block's SDC sets them where the partitions are read as macros (the layout, its timing "
                 "views and sign-off). A neighbour's register that launches into the block or captures from it must "
                 "therefore be clocked this long after the edge at the block's clk pin, for the budgets to hold as "
                 "written:")
    lines.append("")
    lines += columns(["corner", "align neighbours to", "mean over all registers"],
                     [[corner, f"{mean:.1f}", f"{every:.1f}"] for corner, mean, every, _ in alignment])
    lines.append("")
    off = [f"{corner} {count}" for corner, _, _, count in alignment]
    lines.append("Every driver on the clock network carried parasitics. Drivers off it without parasitics: "
                 f"{', '.join(off)}.")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("clock note: align neighbours to " + ", ".join(f"{corner} {mean:.1f} ps" for corner, mean, _, _ in alignment))


# POWER NOTE
def figures(path):
    with open(path) as handle:
        report = json.load(handle)
    if "figures" not in report:
        raise NoteError(f"{path} has no figures")
    return report


def figure(report, name, path):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)) or value <= 0:
        raise NoteError(f"{path} gives no {name}")
    return float(value)


def instances(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        raise NoteError(f"{path} is not an instance power report")
    for row in rows:
        row["mw"] = float(row["total_w"]) * 1e3
    return rows


def part_of(name):
    if "/" in name or "." in name:
        return re.sub(r"\[\d+\]$", "[*]", re.split(r"[./]", name)[0])
    return "clock tree" if name.startswith("clk") else "top-level cells (buffers, glue, fill)"


def ir_drops(folder):
    drops = {}
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".log") or name.endswith(".cmd"):
            continue
        with open(os.path.join(folder, name)) as handle:
            text = handle.read()
        net = re.search(r"^Net\s*:\s*(\S+)", text, re.M)
        worst = re.search(r"^Worstcase IR drop\s*:\s*(\S+)\s*V", text, re.M)
        share = re.search(r"^Percentage drop\s*:\s*(\S+)\s*%", text, re.M)
        if not (net and worst and share):
            raise NoteError(f"{folder}/{name}: no drop figures")
        drops[net.group(1)] = (float(worst.group(1)) * 1e3, float(share.group(1)))
    if not drops:
        raise NoteError(f"{folder} holds no drop report")
    return drops


def bumps(path):
    with open(path, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    if not sources:
        raise NoteError(f"{path} gives no feed points")
    found = {}
    for net, points in sources.items():
        groups = []
        for layer, x, y in points:
            for group in groups:
                if any(abs(x - gx) <= 16 and abs(y - gy) <= 16 for _, gx, gy in group):
                    group.append((layer, x, y))
                    break
            else:
                groups.append([(layer, x, y)])
        found[net] = [(sorted({layer for layer, _, _ in group}), statistics.mean(x for _, x, _ in group),
                       statistics.mean(y for _, _, y in group), len(group)) for group in groups]
    return found


def power_note(args):
    layouts = same_layout(args.same)
    top_report, bank_report = figures(args.top_report), figures(args.bank_report)
    for report, path in ((top_report, args.top_report), (bank_report, args.bank_report)):
        if report.get("verdict") != "PASS":
            raise NoteError(f"{path} has the verdict {report.get('verdict')}, not PASS")
    with open(args.top_limits, "rb") as handle:
        top_limits = tomllib.load(handle)
    with open(args.bank_limits, "rb") as handle:
        bank_limits = tomllib.load(handle)
    top_mw = figure(top_report, "power_mw", args.top_report)
    bank_mw = figure(bank_report, "power_mw", args.bank_report)
    workload = figure(top_report, "workload_ns", args.top_report)
    sram_added = bank_limits.get("power", {}).get("macro_mw", {})
    if not sram_added:
        raise NoteError(f"{args.bank_limits} tells sign-off no SRAM power (power.macro_mw)")

    # The partition: its own cells, and each SRAM at its Liberty power plus what sign-off adds
    bank_rows = instances(args.bank_instances)
    srams = [row for row in bank_rows if row["cell"] in sram_added]
    sram_ids = {id(row) for row in srams}
    if not srams:
        raise NoteError(f"{args.bank_instances} holds none of the SRAMs {', '.join(sram_added)}")
    bank_parts = {}
    for row in bank_rows:
        key = f"SRAM {row['cell']}" if id(row) in sram_ids else part_of(row["instance"])
        bank_parts[key] = bank_parts.get(key, 0.0) + row["mw"] + (sram_added[row["cell"]] if id(row) in sram_ids else 0.0)
    if abs(sum(bank_parts.values()) - bank_mw) > 0.01:
        raise NoteError(f"the partition's parts add up to {sum(bank_parts.values()):.3f} mW, "
                        f"not its {bank_mw:.3f} mW")

    # The top: its own cells and each partition at its own run's power
    top_rows = instances(args.top_instances)
    partitions = [row for row in top_rows if row["cell"] == args.partition]
    partition_ids = {id(row) for row in partitions}
    if not partitions:
        raise NoteError(f"{args.top_instances} holds no instance of {args.partition}")
    top_parts = {}
    for row in top_rows:
        if id(row) in partition_ids:
            continue
        key = part_of(row["instance"])
        top_parts[key] = top_parts.get(key, 0.0) + row["mw"]
    own = sum(top_parts.values())
    if abs(own + len(partitions) * bank_mw - top_mw) > 0.01:
        raise NoteError(f"the top's own {own:.3f} mW and {len(partitions)} partitions at {bank_mw:.3f} mW do not "
                        f"make its {top_mw:.3f} mW")

    corner = top_limits.get("power", {}).get("corner")
    if not corner:
        raise NoteError(f"{args.top_limits} names no power corner")
    lines = [f"rru_top power and IR note, made by scripts/handoff_notes.py from the sign-off runs of "
             f"{' and '.join(layouts)}", ""]
    lines.append(f"Power is that of the sign-off workload ({workload:g} ns of the bench, corner {corner}) on the "
                 f"final netlists with extracted parasitics. Both runs end {top_report['verdict']}. The block "
                 f"takes {top_mw:.1f} mW: {own:.1f} mW in the top's own cells and {len(partitions)} partitions "
                 f"at {bank_mw:.2f} mW each.")
    lines.append("")
    rows = [[name, f"{value:.2f}"] for name, value in sorted(top_parts.items(), key=lambda item: -item[1])]
    rows.append([f"{args.partition} x {len(partitions)}", f"{len(partitions) * bank_mw:.2f}"])
    rows.append(["total", f"{top_mw:.2f}"])
    lines += columns(["part of rru_top", "mW"], rows)
    lines.append("")
    rows = [[name, f"{value:.2f}"] for name, value in sorted(bank_parts.items(), key=lambda item: -item[1])]
    rows.append(["total", f"{bank_mw:.2f}"])
    lines += columns([f"part of one {args.partition}", "mW"], rows)
    lines.append("")
    lines.append("SRAM power. The requirement assumes each SRAM at full rate: "
                 + ", ".join(f"{mw:g} mW for {cell}" for cell, mw in sram_added.items())
                 + f" ({os.path.basename(args.bank_limits)}, power.macro_mw). Sign-off adds that figure to the "
                 "power that the SRAM's own Liberty view gives at the workload, so each SRAM is counted as:")
    lines.append("")
    per_cell = {}
    for row in srams:
        per_cell.setdefault(row["cell"], []).append(row["mw"])
    lines += columns(["SRAM", "per partition", "Liberty mW", "added mW", "counted mW"],
                     [[cell, str(len(values)), f"{statistics.mean(values):.2f}", f"{sram_added[cell]:g}",
                       f"{statistics.mean(values) + sram_added[cell]:.2f}"] for cell, values in per_cell.items()])
    lines.append("")

    drops = []
    for level, folder, limits in (("rru_top", args.top_ir, top_limits), (args.partition, args.bank_ir, bank_limits)):
        limit = limits.get("limits", {}).get("ir_drop_pct")
        if limit is None:
            raise NoteError(f"no ir_drop_pct limit for {level}")
        for net, (millivolts, share) in ir_drops(folder).items():
            drops.append([level, net, f"{millivolts:.2f}", f"{share:.2f}", f"{limit:g}"])
    lines.append("Static drop per rail at that power, from the sign-off runs:")
    lines.append("")
    lines += columns(["level", "rail", "worst mV", "% of supply", "limit %"], drops)
    lines.append("")
    sites = bumps(args.bumps)
    lines.append(f"Bump map ({os.path.basename(args.bumps)}): the block is fed at these bumps of the die's grid, "
                 "each by several feed points on the top supply layer. A die grid with other bump sites must be "
                 "analysed for drop again.")
    lines.append("")
    rows = []
    for net, groups in sites.items():
        for layers, x, y, count in sorted(groups, key=lambda group: (round(group[2]), group[1])):
            rows.append([net, "/".join(layers), f"{x:.2f}", f"{y:.2f}", str(count)])
    lines += columns(["rail", "layer", "x um", "y um", "feed points"], rows)
    lines.append("")
    lines.append(", ".join(f"{net}: {len(groups)} bumps" for net, groups in sites.items()) + ".")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"power note: {top_mw:.1f} mW, own {own:.1f} mW, {len(partitions)} x {bank_mw:.2f} mW; "
          + ", ".join(f"{row[0]} {row[1]} {row[3]}%" for row in drops))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    clock = commands.add_parser("clock")
    clock.add_argument("--same", action="append", default=[], metavar="BUILT=SIGNED",
                       help="a layout's DEF and the DEF of the sign-off run read with it")
    clock.add_argument("--pins", required=True)
    clock.add_argument("--out", required=True)
    clock.add_argument("arrivals", nargs="+", help="one session's register arrivals per corner")
    power = commands.add_parser("power")
    power.add_argument("--same", action="append", default=[], metavar="BUILT=SIGNED")
    for name in ("top-report", "bank-report", "top-instances", "bank-instances", "top-ir", "bank-ir", "top-limits",
                 "bank-limits", "bumps", "out"):
        power.add_argument(f"--{name}", required=True)
    power.add_argument("--partition", default="rru_bank")
    args = parser.parse_args()
    if not args.same:
        print(f"{args.command} note: FAIL, name the layouts with --same")
        return 1
    try:
        clock_note(args) if args.command == "clock" else power_note(args)
    except (NoteError, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"{args.command} note: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
