import argparse
import collections
import re
import sys


class Missing(Exception):
    pass


def read_view(paths):
    """Worst hold slack of each endpoint over the given tables, such as one a mode."""
    slacks = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError:
            raise Missing(f"table {path}")
        if len(lines) < 2 or not lines[0].startswith("# scripts/hold_table.tcl") or lines[1] != "endpoint\tslack_ps\tstart":
            raise Missing(f"the header of a hold table in {path}")
        for line in lines[2:]:
            fields = line.split("\t")
            if len(fields) != 3:
                raise Missing(f"three fields in '{line}' of {path}")
            try:
                slack = float(fields[1])
            except ValueError:
                raise Missing(f"a slack in '{line}' of {path}")
            slacks[fields[0]] = min(slack, slacks.get(fields[0], slack))
    if not slacks:
        raise Missing(f"endpoints in {' '.join(paths)}")
    return slacks


def group(endpoint):
    pin = endpoint.rsplit("/", 1)[-1] if "/" in endpoint else "port"
    if pin in ("SI", "SE"):
        kind = "scan input"
    elif pin == "D":
        kind = "register D"
    elif pin == "port":
        kind = "port"
    elif re.match(r"u_bank\d+/", endpoint):
        kind = "partition pin"
    elif "u_sram" in endpoint or "u_macro" in endpoint:
        kind = "SRAM pin"
    else:
        kind = "other"
    instance = endpoint.split("/")[0]
    if "/" not in endpoint:
        block = "ports"
    elif instance.startswith("spare_cell_g"):
        block = "spare cells"
    elif instance.startswith("scan_lockup_"):
        block = "scan lockups"
    elif "." not in instance:
        block = "top registers"
    else:
        block = re.sub(r"\[\d+\]", "[*]", instance.split(".")[0])
    return kind, block


def quantile(values, share):
    values = sorted(values)
    return values[min(len(values) - 1, int(share * len(values)))]


def main():
    parser = argparse.ArgumentParser(description="Hold slack of one view against another, endpoint by endpoint.")
    parser.add_argument("--flow", action="append", required=True, help="table of the flow's view")
    parser.add_argument("--signoff", action="append", required=True, help="tables of sign-off's view, one a mode")
    parser.add_argument("--below", type=float, default=60.0, help="endpoints whose sign-off slack is below this, ps")
    args = parser.parse_args()

    try:
        flow = read_view(args.flow)
        signoff = read_view(args.signoff)
    except Missing as error:
        print(f"hold gap: missing {error}")
        print("hold gap: FAIL")
        sys.exit(1)

    common = [end for end in signoff if end in flow and signoff[end] < args.below]
    if not common:
        print(f"hold gap: no endpoint in both views below {args.below} ps")
        print("hold gap: FAIL")
        sys.exit(1)
    print(f"flow view: {' '.join(args.flow)}; sign-off view: {' '.join(args.signoff)}")
    print(f"{len(common)} endpoints in both views with sign-off hold slack below {args.below} ps; gap = flow - sign-off")
    gaps = collections.defaultdict(list)
    for end in common:
        kind, block = group(end)
        gap = flow[end] - signoff[end]
        gaps[("all", "")].append(gap)
        gaps[("pin", kind)].append(gap)
        gaps[("block", block)].append(gap)
    print(f"{'group':<34}{'ends':>7}{'mean':>8}{'median':>8}{'p99':>8}{'max':>8}{'min':>8}")
    for key in sorted(gaps, key=lambda key: (key[0] != "all", key[0], -len(gaps[key]))):
        values = gaps[key]
        label = key[0] if key[0] == "all" else f"{key[0]} {key[1]}"
        print(f"{label:<34}{len(values):>7}{sum(values) / len(values):>8.1f}{quantile(values, 0.5):>8.1f}"
              f"{quantile(values, 0.99):>8.1f}{max(values):>8.1f}{min(values):>8.1f}")
    worst = sorted(common, key=lambda end: flow[end] - signoff[end], reverse=True)[:10]
    print("largest gaps:")
    for end in worst:
        print(f"  {end:<60} flow {flow[end]:8.1f} sign-off {signoff[end]:8.1f}")


if __name__ == "__main__":
    main()
