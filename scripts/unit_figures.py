import argparse
import collections
import csv
import os
import re
import sys
import tomllib

from layout_files import Def, lef_macros

PARTITION = "rru_bank"
# The requirement's size estimates, in cells of logic
ESTIMATES = {"partition": 22000, "top": 18000}
PHYSICAL = (("filler", "FILLER"), ("tap", "TAPCELL"), ("decap", "DECAP"))
SPARE = re.compile(r"spare_cell_g\d{3}_(tie|[a-z]+\d*_\d+)")


class Missing(Exception):
    pass


# CELLS
def clock_nets(path):
    nets = set()
    name = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                name = match.group(1)
            if "+ USE CLOCK" in line and name:
                nets.add(name)
    return nets


def inserted_cells(path):
    """Instances that the layout tool added, by the DEF's SOURCE TIMING."""
    found = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*\+\s+SOURCE\s+TIMING\b", line)
            if match:
                found.add(match.group(1).replace("\\", ""))
    return found


def cell_counts(path, macros):
    if not os.path.isfile(path):
        raise Missing(f"layout {path}")
    design = Def(path)
    inserted = inserted_cells(path)
    clock_drivers = set()
    for net in clock_nets(path):
        for inst, pin in design.nets.get(net, []):
            component = design.components.get(inst)
            if component is None:
                continue
            direction = macros.get(component["master"], {}).get("pins", {}).get(pin)
            if direction == "OUTPUT" and inst in inserted:
                clock_drivers.add(inst)
    counts = collections.Counter()
    unknown = set()
    for name, component in design.components.items():
        master = component["master"]
        if master == PARTITION:
            counts["partitions"] += 1
        elif master.startswith("fakeram"):
            counts["srams"] += 1
        elif not master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")):
            unknown.add(master)
        elif master.startswith(tuple(prefix for _, prefix in PHYSICAL)):
            kind = next(kind for kind, prefix in PHYSICAL if master.startswith(prefix))
            counts[kind] += 1
        else:
            counts["logic"] += 1
            if SPARE.fullmatch(name):
                counts["spares"] += 1
            if name in clock_drivers:
                counts["clock buffers"] += 1
            elif name in inserted:
                counts["repair"] += 1
    if unknown:
        raise Missing(f"a class for the cells {sorted(unknown)[:3]} in {path}")
    if not counts["logic"]:
        raise Missing(f"logic cells in {path}")
    return counts


# POWER
def configuration(path):
    """The sign-off configuration with its included files, as one dictionary of tables."""
    if not os.path.isfile(path):
        raise Missing(f"sign-off configuration {path}")
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    includes = data.pop("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        for key, value in configuration(include).items():
            if isinstance(value, dict) and isinstance(data.get(key), dict):
                data[key] = {**value, **data[key]}
            elif isinstance(value, list) and isinstance(data.get(key), list):
                data[key] = data[key] + value
            else:
                data.setdefault(key, value)
    return data


def power_parts(folder):
    """Total power in mW of each instance, and the instances of the clock network, from a sign-off run's power folder."""
    table = os.path.join(folder, "instances.tsv")
    groups = os.path.join(folder, "clocks.log")
    for path in (table, groups):
        if not os.path.isfile(path):
            raise Missing(f"power file {path}")
    instances = {}
    with open(table) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if not reader.fieldnames or not {"instance", "cell", "total_w"} <= set(reader.fieldnames):
            raise Missing(f"the columns instance, cell and total_w in {table}")
        for row in reader:
            try:
                instances[row["instance"]] = (row["cell"], 1e3 * float(row["total_w"]))
            except ValueError:
                raise Missing(f"a number in {table} for {row['instance']}")
    if not instances:
        raise Missing(f"instances in {table}")
    clocks = set()
    with open(groups) as handle:
        for line in handle:
            if line.startswith("GROUP clock "):
                clocks.add(line.split(None, 2)[2].strip())
    if not clocks:
        raise Missing(f"clock network instances (GROUP clock) in {groups}")
    unknown = clocks - set(instances)
    if unknown:
        raise Missing(f"power of the clock instances {sorted(unknown)[:3]} in {table}")
    return instances, clocks


def bank_power(folder, settings):
    instances, clocks = power_parts(folder)
    srams = {name: cell for name, (cell, _) in instances.items() if cell.startswith("fakeram")}
    if not srams:
        raise Missing(f"SRAM instances in {folder}/instances.tsv")
    added = settings.get("power", {}).get("macro_mw", {})
    parts = {
        "clock network": sum(instances[name][1] for name in clocks),
        "SRAMs, kit Liberty": sum(instances[name][1] for name in srams),
        "SRAMs, assumed": sum(added.get(cell, 0.0) for cell in srams.values()),
    }
    parts["logic"] = sum(power for _, power in instances.values()) - parts["clock network"] - parts["SRAMs, kit Liberty"]
    assumed = collections.Counter(cell for cell in srams.values() if cell in added)
    note = ", ".join(f"{count} x {cell} at {added[cell]} mW" for cell, count in sorted(assumed.items()))
    return parts, note or "none added by sign-off"


def top_power(folder, settings, bank_total):
    instances, clocks = power_parts(folder)
    partitions = [name for name, (cell, _) in instances.items() if cell == PARTITION]
    if not partitions:
        raise Missing(f"partition instances in {folder}/instances.tsv")
    added = settings.get("power", {}).get("macro_mw", {})
    each = added.get(PARTITION, bank_total)
    srams = [name for name, (cell, _) in instances.items() if cell.startswith("fakeram")]
    parts = {
        "clock network": sum(instances[name][1] for name in clocks),
        "SRAMs, kit Liberty": sum(instances[name][1] for name in srams),
        "SRAMs, assumed": sum(added.get(instances[name][0], 0.0) for name in srams),
        "partitions": sum(instances[name][1] for name in partitions) + len(partitions) * each,
    }
    parts["logic"] = sum(power for _, power in instances.values()) - parts["clock network"] \
        - parts["SRAMs, kit Liberty"] - sum(instances[name][1] for name in partitions)
    source = "the top's configuration" if PARTITION in added else "the partition's own run"
    return parts, len(partitions), f"{len(partitions)} x {each:.2f} mW, from {source}"


# REPORT
def main():
    parser = argparse.ArgumentParser(description="Cells as placed and power by part, over the unit.")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF")
    parser.add_argument("--bank-def", required=True, help="the partition's final DEF")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--power", required=True, help="the top's sign-off power folder")
    parser.add_argument("--bank-power", required=True, help="the partition's sign-off power folder")
    parser.add_argument("--signoff", required=True, help="the top's sign-off configuration")
    parser.add_argument("--bank-signoff", required=True, help="the partition's sign-off configuration")
    parser.add_argument("--tsv", required=True)
    args = parser.parse_args()

    rows = []
    missing = []
    print(f"top {args.def_file}, partition {args.bank_def}")
    print(f"power from {args.power} and {args.bank_power}")

    # cells
    try:
        macros = lef_macros(args.lef)
        top = cell_counts(args.def_file, macros)
        bank = cell_counts(args.bank_def, macros)
    except Missing as error:
        missing.append(str(error))
        top = bank = None
    if top and bank:
        copies = top["partitions"]
        unit = collections.Counter({key: top[key] + copies * bank[key] for key in set(top) | set(bank)
                                    if key != "partitions"})
        estimates = dict(ESTIMATES, unit=copies * ESTIMATES["partition"] + ESTIMATES["top"])
        columns = ["logic", "spares", "repair", "clock buffers", "filler", "tap", "decap", "srams"]
        print()
        print(f"{'cells':<22}" + "".join(f"{column:>14}" for column in columns) + f"{'estimate':>12}{'logic/est.':>12}")
        for label, counts in (("partition, one", bank), ("top, own", top), (f"unit, {copies} + top", unit)):
            key = label.split(",")[0]
            estimate = estimates[key]
            print(f"{label:<22}" + "".join(f"{counts[column]:>14,}" for column in columns)
                  + f"{estimate:>12,}{100.0 * counts['logic'] / estimate:>11.0f}%")
            for column in columns:
                rows.append(("cells", key, column, counts[column], ""))
            rows.append(("cells", key, "estimate", estimate, "the requirement's size estimate, logic cells"))
        print("logic holds every standard cell but fillers, taps and decaps; spare cells, and repair and clock buffers "
              "(the cells that the layout tool added, SOURCE TIMING), are counted in logic and shown apart")

    # power
    try:
        bank_parts, sram_note = bank_power(args.bank_power, configuration(args.bank_signoff))
        bank_total = sum(bank_parts.values())
        top_parts, copies, partition_note = top_power(args.power, configuration(args.signoff), bank_total)
    except Missing as error:
        missing.append(str(error))
        bank_parts = None
    if bank_parts:
        columns = ["logic", "clock network", "SRAMs, kit Liberty", "SRAMs, assumed"]
        unit = {column: top_parts[column] + copies * bank_parts[column] for column in columns}
        own = {column: top_parts[column] for column in columns}
        print()
        print(f"{'power, mW':<22}" + "".join(f"{column:>20}" for column in columns) + f"{'total':>10}")
        for label, parts in (("partition, one", bank_parts), ("top, own", own), (f"unit, {copies} + top", unit)):
            print(f"{label:<22}" + "".join(f"{parts[column]:>20.3f}" for column in columns)
                  + f"{sum(parts.values()):>10.3f}")
            key = label.split(",")[0]
            for column in columns:
                rows.append(("power_mw", key, column, f"{parts[column]:.4f}", ""))
            rows.append(("power_mw", key, "total", f"{sum(parts.values()):.4f}", ""))
        print("clock network: the instances that the sign-off run groups as clock (tree buffers and clock gates)")
        print(f"SRAMs, assumed: {sram_note} in each partition (power.macro_mw of the partition's sign-off)")
        print(f"partitions in the top's run: {partition_note}; top's run total {sum(top_parts.values()):.3f} mW")
        rows.append(("power_mw", "top", "partitions as counted", f"{top_parts['partitions']:.4f}", partition_note))

    with open(args.tsv, "w") as handle:
        handle.write(f"# scripts/unit_figures.py: {args.def_file}, {args.bank_def}, {args.power}, {args.bank_power}\n")
        handle.write("table\tpart\titem\tvalue\tnote\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")
        for text in missing:
            handle.write(f"missing\t\t{text}\t\t\n")
    if missing:
        for text in missing:
            print(f"unit figures: missing {text}")
        print("unit figures: FAIL")
        sys.exit(1)
    print(f"unit figures: written to {args.tsv}")


if __name__ == "__main__":
    main()
