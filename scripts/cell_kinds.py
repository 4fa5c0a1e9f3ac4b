import argparse
import collections
import gzip
import os
import re
import sys

from layout_files import Def, lef_macros

PARTITION = "rru_bank"
KIT = r"\w*_ASAP7_75t_(R|L|SL)"

# KINDS
# Fillers and decaps come last and stay out of the cell total.
KINDS = ("synthesized logic", "scan", "clock tree", "hold buffers", "repair", "port buffers", "ECO cells",
         "spare cells", "taps", "SRAM macros", "partitions", "fillers", "decaps")
PHYSICAL_ONLY = ("fillers", "decaps")

# Spare cell groups, the flip-flops among them too, go by their names alone
SPARE = re.compile(r"spare_cell_g\d{3}_(tie|[a-z]+\d*_\d+)")

# Masters that settle the kind whatever the instance is called
MASTER_RULES = (
    ("fillers", re.compile(r"FILLER" + KIT)),
    ("decaps", re.compile(r"DECAP" + KIT)),
    ("taps", re.compile(r"TAPCELL" + KIT)),
    ("SRAM macros", re.compile(r"fakeram\w+")),
    ("partitions", re.compile(PARTITION)),
    ("clock tree", re.compile(r"ICG" + KIT)),
    ("scan", re.compile(r"SDFH" + KIT)),
)

# Every other cell goes by its name. The flag says whether the DEF must mark the instance + SOURCE TIMING, as it
# does for every cell of insert_buffer and of the layout tool's own repair, and never for a dbInst_create.
NAME_RULES = (
    ("hold buffers", re.compile(r"hold\d+"), True),
    ("repair", re.compile(r"(rebuffer|remap|split|wire|fanout|max_cap|max_length|load_slew)\d+"), True),
    ("port buffers", re.compile(r"(input|output)\d+"), True),
    ("clock tree", re.compile(r"clk(buf|load)_\S+"), True),
    ("clock tree", re.compile(r"clk_(trunk|column|branch|leaf|gates|pad)_\S+"), True),
    ("ECO cells", re.compile(r"budget_hold_\d+"), True),
    ("ECO cells", re.compile(r"eco_buffer_\d+"), True),
    ("ECO cells", re.compile(r"eco_(load|mask|standard|settings)_\w+"), False),
    ("scan", re.compile(r"scan_lockup_\d+(_\d+)?|scan_out_\d+_buffer"), False),
    ("synthesized logic", re.compile(r"_\d+_|\S*[.$]\S*"), False),
)

# HOLD ENDS
# The budget ECO's buffers fix hold as well, so the chains run through them, but they are counted as ECO cells.
ECO_HOLD = re.compile(r"budget_hold_\d+")
END_CLASSES = ("SI", "SE", "D", "SRAM pin", "boundary pin", "other")
SEQUENTIAL = re.compile(r"(SDFH|DFF|DHL|DLL|ICG)\w*")
DATA_PINS = {"SI": "SI", "SE": "SE", "D": "D", "ENA": "D"}


class Failure(Exception):
    pass


# LAYOUT
def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_layout(path):
    """Components and nets of a DEF, the instances marked + SOURCE TIMING, and the design's name."""
    if not os.path.isfile(path):
        raise Failure(f"missing layout {path}")
    with open_text(path) as handle:
        text = handle.read()
    for section in ("COMPONENTS", "NETS"):
        if not re.search(rf"^\s*{section}\s+\d+\s*;", text, re.M):
            raise Failure(f"no {section} section in {path}")
    start = re.search(r"^\s*COMPONENTS\s+\d+\s*;", text, re.M).end()
    end = text.find("END COMPONENTS", start)
    if end < 0:
        raise Failure(f"no END COMPONENTS in {path}")
    added = {name.replace("\\", "") for name in
             re.findall(r"^\s*-\s+(\S+)\s+\S+[^;]*?\+\s+SOURCE\s+TIMING\b", text[start:end], re.M)}
    name = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    del text

    try:
        design = Def(path)
    except (AttributeError, ValueError) as error:
        raise Failure(f"{path} cannot be read as DEF ({error})")
    if not design.components or not design.nets:
        raise Failure(f"no {'components' if not design.components else 'nets'} in {path}")
    unplaced = [inst for inst, component in design.components.items() if component["status"] == "UNPLACED"]
    if unplaced:
        raise Failure(f"{len(unplaced)} instances are not placed in {path}, such as {unplaced[0]}")
    return design, added, name.group(1) if name else os.path.basename(path)


def kind_of(name, master, added, macros):
    if master not in macros:
        raise Failure(f"no rule for the master {master} of {name}, which no LEF holds")
    if SPARE.fullmatch(name) and re.fullmatch(KIT, master) and name not in added:
        return "spare cells"
    for kind, rule in MASTER_RULES:
        if rule.fullmatch(master):
            return kind
    if not re.fullmatch(KIT, master):
        raise Failure(f"no rule for the master {master} of {name}")
    kinds = {kind for kind, rule, tool in NAME_RULES if rule.fullmatch(name) and tool == (name in added)}
    if not kinds:
        source = "marked as added by the layout tool" if name in added else "not marked as added"
        raise Failure(f"no rule for the instance {name} ({master}, {source})")
    if len(kinds) > 1:
        raise Failure(f"{name} fits the rules of {' and '.join(sorted(kinds))}")
    return kinds.pop()


def cell_kinds(design, added, macros, path):
    kinds = {}
    problems = []
    for name, component in design.components.items():
        try:
            kinds[name] = kind_of(name, component["master"], added, macros)
        except Failure as error:
            problems.append(str(error))
    if "hold buffers" not in kinds.values():
        named = sorted(name for name in design.components if "." not in name and "hold" in name.lower())
        if named:
            problems.insert(0, f"no hold buffers in {path}, though {len(named)} cells are named like one "
                               f"({named[0]})")
    if problems:
        more = [f"{len(problems) - 5} more instances without a kind"] if len(problems) > 5 else []
        raise Failure(*problems[:5], *more)
    return kinds


# HOLD CHAINS
def end_class(inst, pin, master):
    if inst == "PIN" or master == PARTITION:
        return "boundary pin"
    if master.startswith("fakeram"):
        return "SRAM pin"
    if SEQUENTIAL.match(master) and pin in DATA_PINS:
        return DATA_PINS[pin]
    return "other"


def block_of(inst, master, design_name):
    if inst == "PIN":
        return "ports"
    if master == PARTITION:
        return re.sub(r"\d+$", "*", inst)
    if "." in inst:
        levels = inst.split(".")
        generate = re.fullmatch(r"(g_\w+)\[\d+\]", levels[0])
        if generate and len(levels) > 2:
            return f"{generate.group(1)}[*].{levels[1]}"
        return levels[0]
    if "$" in inst:
        return design_name
    return "other"


def hold_ends(design, kinds, macros, design_name):
    """Hold buffers by the class and block of the end that each leads to."""
    chain = {name for name, kind in kinds.items() if kind == "hold buffers" or ECO_HOLD.fullmatch(name)}
    outputs = {}
    for net, links in design.nets.items():
        for inst, pin in links:
            if inst in chain and macros[design.components[inst]["master"]]["pins"].get(pin) == "OUTPUT":
                outputs[inst] = (net, pin)

    classes = collections.Counter()
    eco_classes = collections.Counter()
    blocks = collections.Counter()
    mixed = collections.Counter()
    nowhere = []
    strangers = set()
    for buffer in sorted(chain):
        ends = set()
        seen = {buffer}
        front = [buffer]
        while front:
            following = []
            for driver in front:
                net, output = outputs.get(driver, (None, None))
                for inst, pin in design.nets.get(net, ()):
                    if (inst, pin) == (driver, output):
                        continue
                    if inst in chain:
                        if inst not in seen:
                            seen.add(inst)
                            following.append(inst)
                    elif inst == "PIN" or inst in design.components:
                        master = "" if inst == "PIN" else design.components[inst]["master"]
                        ends.add((END_CLASSES.index(end_class(inst, pin, master)), inst, pin, master))
                    else:
                        strangers.add(f"{inst} on {net}")
            front = following
        if not ends:
            nowhere.append(buffer)
            continue

        rank, inst, pin, master = min(ends)
        if ECO_HOLD.fullmatch(buffer):
            eco_classes[END_CLASSES[rank]] += 1
            continue
        classes[END_CLASSES[rank]] += 1
        blocks[block_of(inst, master, design_name)] += 1
        ranks = sorted({end[0] for end in ends})
        if len(ranks) > 1:
            mixed["+".join(END_CLASSES[rank] for rank in ranks)] += 1

    if strangers:
        raise Failure(f"hold chains reach instances that COMPONENTS lacks: {', '.join(sorted(strangers)[:3])}")
    if nowhere:
        raise Failure(f"hold chains that end nowhere, {len(nowhere)} in all, the first from {nowhere[0]}")
    return classes, eco_classes, blocks, mixed


def level(path, macros):
    design, added, design_name = read_layout(path)
    kinds = cell_kinds(design, added, macros, path)
    holds, eco_holds, blocks, mixed = hold_ends(design, kinds, macros, design_name)
    return dict(cells=collections.Counter(kinds.values()), holds=holds, eco_holds=eco_holds, blocks=blocks,
                mixed=mixed)


# REPORT
def table(title, items, columns):
    print()
    print(f"{title:<28}" + "".join(f"{label:>18}" for label in columns))
    for item in items:
        print(f"{item:<28}" + "".join(f"{values[item]:>18,}" if item in values else f"{'-':>18}"
                                      for values in columns.values()))


def main():
    parser = argparse.ArgumentParser(description="Placed cells by kind, and hold buffers by the pin they protect.")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's routed DEF")
    parser.add_argument("--bank-def", required=True, help="the partition's routed DEF")
    parser.add_argument("--lef", action="append", default=[], help="cell, SRAM and partition LEFs")
    parser.add_argument("--tsv", required=True)
    args = parser.parse_args()

    print(f"top {args.def_file}, partition {args.bank_def}")
    try:
        missing = [path for path in args.lef if not os.path.isfile(path)]
        if missing or not args.lef:
            raise Failure(f"missing LEF {missing[0]}" if missing else "no LEF given")
        macros = lef_macros(args.lef)
        bank = level(args.bank_def, macros)
        top = level(args.def_file, macros)
        if not top["cells"]["partitions"]:
            raise Failure(f"no instance of {PARTITION} in {args.def_file}")
    except Failure as error:
        for problem in error.args:
            print(f"cell kinds: {problem}")
        print("cell kinds: FAIL")
        sys.exit(1)

    copies = top["cells"]["partitions"]
    labels = {"partition": "partition, one", "top": "top, own", "unit": f"unit, {copies} + top"}

    def by_part(key):
        unit = collections.Counter()
        for item, count in top[key].items():
            unit[item] += count
        for item, count in bank[key].items():
            unit[item] += copies * count
        return {"partition": bank[key], "top": top[key], "unit": unit}

    # cells
    items = [kind for kind in KINDS if kind not in PHYSICAL_ONLY] + ["cells"] + list(PHYSICAL_ONLY) + ["all"]
    cells = {}
    for part, counts in by_part("cells").items():
        values = {kind: counts[kind] for kind in KINDS if not (part == "unit" and kind == "partitions")}
        values["cells"] = sum(count for kind, count in values.items() if kind not in PHYSICAL_ONLY)
        values["all"] = values["cells"] + sum(values[kind] for kind in PHYSICAL_ONLY)
        cells[part] = values
    table("placed cells by kind", items, {labels[part]: values for part, values in cells.items()})
    rows = [("cells", part, item, values[item]) for part, values in cells.items() for item in items if item in values]

    # hold buffers by end
    pins = list(END_CLASSES) + ["all"]
    holds = {part: {item: counts[item] for item in END_CLASSES} for part, counts in by_part("holds").items()}
    for values in holds.values():
        values["all"] = sum(values.values())
    table("hold buffers by end pin", pins, {labels[part]: values for part, values in holds.items()})
    rows += [("hold_pin", part, item, values[item]) for part, values in holds.items() for item in pins]

    blocks = by_part("blocks")
    names = sorted(set(bank["blocks"]) | set(top["blocks"]),
                   key=lambda name: (name == "other", name not in bank["blocks"], name))
    table("hold buffers by end block", names,
          {labels[part]: {name: counts[name] for name in names} for part, counts in blocks.items()})
    rows += [("hold_block", part, name, counts[name]) for part, counts in blocks.items() for name in names]

    mixed = by_part("mixed")
    eco = by_part("eco_holds")
    for table_name, counted in (("hold_mixed", mixed), ("eco_hold_pin", eco)):
        rows += [(table_name, part, item, count) for part, counts in counted.items()
                 for item, count in sorted(counts.items())]

    # rules
    print()
    print("Clock tree holds the tree builder's buffers (clkbuf, clkload), the trunk and taps of clock_trunk.tcl, "
          "the clock gates and the tap delays (clk_pad), which post_cts.tcl, post_groute.tcl and eco_taps.tcl "
          "all name alike.")
    print("Scan holds the SDFH flops, the lockup latches and the partition's scan output buffers. ECO cells are the "
          "buffers of eco_budgets.tcl (budget_hold) and, in release 1.3, the channel mask ECO's gates (eco_load, "
          "eco_mask, eco_standard, eco_settings) and repair buffers (eco_buffer).")
    print("Each hold buffer is followed through further hold buffers, the ECO's included, to the first loads that "
          "are not. If these ends differ, the buffer counts under the first class in the table's order, and under "
          "the block of the first such end by name.")
    print("D includes the data pins of latches and the enables of clock gates. Boundary pins are ports and the "
          "partitions' pins. Other is the input of any other cell, port and repair buffers included.")
    print("A block is the RTL instance that the end's name begins with. A level's own registers go under its "
          "design, and cells named by synthesis or the layout tool under other.")
    for part, counts in mixed.items():
        if counts:
            found = ", ".join(f"{count:,} {item}" for item, count in sorted(counts.items()))
            print(f"Chains whose ends differ, {labels[part]}: {found}")
    for part, counts in eco.items():
        if counts:
            found = ", ".join(f"{count:,} on {item}" for item, count in sorted(counts.items()))
            print(f"ECO hold buffers, {labels[part]}: {found} (counted as ECO cells, not in the hold tables)")

    with open(args.tsv, "w") as handle:
        handle.write(f"# scripts/cell_kinds.py: {args.def_file}, {args.bank_def}, {', '.join(args.lef)}\n")
        handle.write("table\tpart\titem\tvalue\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")
    print(f"cell kinds: written to {args.tsv}")


if __name__ == "__main__":
    main()
