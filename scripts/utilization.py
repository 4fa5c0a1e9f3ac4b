import argparse
import sys

from layout_files import Def, lef_macros, make_variables
import pending as pending_rows

PHYSICAL_ONLY = ("FILLER", "DECAP")


def utilization(design, macros, core):
    area = 0.0
    for name, component in design.components.items():
        master = macros.get(component["master"])
        if master is None:
            raise SystemExit(f"utilization: no LEF for {component['master']} ({name})")
        if component["status"] == "UNPLACED":
            raise SystemExit(f"utilization: {name} is not placed")
        if component["master"].startswith(PHYSICAL_ONLY):
            continue
        area += master["width"] * master["height"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return 100.0 * area / core_area, area, core_area


def main():
    parser = argparse.ArgumentParser(description="Utilization of the core by cells, taps and macros; fill and decap are left out.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="flow configuration that gives CORE_AREA")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--target", type=float, required=True, help="planned utilization in percent")
    parser.add_argument("--below", type=float, default=2.0, help="points allowed under the target")
    parser.add_argument("--above", type=float, default=2.0, help="points allowed over the target")
    parser.add_argument("--key", help="the key under which a miss may stand in the pending list")
    parser.add_argument("--pending", default=pending_rows.DEFAULT)
    args = parser.parse_args()

    core = [float(value) for value in make_variables(args.config)["CORE_AREA"].split()]
    percent, area, core_area = utilization(Def(args.def_file), lef_macros(args.lef), core)
    low, high = args.target - args.below, args.target + args.above
    print(f"utilization: {percent:.2f}% ({area:.0f} of {core_area:.0f} um2), allowed {low:.1f} to {high:.1f}%")
    ok = low <= percent <= high
    if args.key:
        verdict, why = pending_rows.judge(args.key, ok, percent, args.target, args.pending)
    else:
        verdict, why = ("ok" if ok else "FAIL"), ""
    print(f"utilization: {verdict.upper() if verdict != 'ok' else 'pass'}{', ' + why if why else ''}")
    if verdict == "FAIL":
        sys.exit(1)


if __name__ == "__main__":
    main()
