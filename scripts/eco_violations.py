"""Sorts the violations that the router left in an ECO's scratch session by their sources.

The scratch DEF grows each held clock wire by its rule's extra spacing as a routing blockage (eco_scratch.py). The
router then also reports each such blockage against the held wire inside it and against held wires near it; those
exist only in the scratch session. A violation on a routed (listed) net, or one between held wires with no blockage
among its sources, fails. So does a report whose entries do not add up to the router's own count.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True, help="the router's violation report of the scratch session")
    parser.add_argument("--nets", required=True, help="the routed nets, one a line")
    parser.add_argument("--total", required=True, type=int, help="the router's own count of violations")
    args = parser.parse_args()

    routed = set()
    for line in open(args.nets):
        if line.strip() and not line.startswith("#"):
            routed.add(line.split()[0].replace("\\", ""))
    try:
        text = open(args.report).read()
    except OSError as error:
        if args.total == 0:
            text = ""
        else:
            print(f"eco violations: FAIL, {error}")
            return 1
    on_routed, held, scratch, first = 0, 0, 0, None
    for entry in text.split("violation type:")[1:]:
        names = {name.replace("\\", "") for name in re.findall(r"net:(\S+)", entry)}
        if names & routed:
            on_routed += 1
            first = first or entry.strip().splitlines()[0] + " on " + " ".join(sorted(names & routed))
        elif "obstruction" in entry:
            scratch += 1
        else:
            held += 1
            first = first or entry.strip().splitlines()[0] + " between " + " ".join(sorted(names))
    print(f"eco violations: {args.total} in the scratch session: {on_routed} on routed nets, {held} between held "
          f"wires, {scratch} of held wires against the clock rule's scratch blockages")
    if on_routed + held + scratch != args.total:
        print(f"eco violations: FAIL, the report holds {on_routed + held + scratch} entries, the router counted "
              f"{args.total}")
        return 1
    if on_routed or held:
        print(f"eco violations: FAIL, first: {first}")
        return 1
    print("eco violations: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
