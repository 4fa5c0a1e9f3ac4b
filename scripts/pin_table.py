#!/usr/bin/env python3
"""Pin table of a placed block for the hand-off: name, edge, layer and centre in um, one row a pin."""
import argparse
import csv
import sys

from layout_files import Def


def edge_of(box, die):
    x0, y0, x1, y1 = box
    distances = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("csv_file")
    args = parser.parse_args()

    layout = Def(args.def_file)
    rows = []
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["box"] is None:
            print(f"pin_table: {name} has no shape", file=sys.stderr)
            return 1
        x0, y0, x1, y1 = pin["box"]
        rows.append((name, edge_of(pin["box"], layout.die), pin["layer"], f"{(x0 + x1) / 2:.3f}", f"{(y0 + y1) / 2:.3f}"))
    if not rows:
        print("pin_table: no signal pins", file=sys.stderr)
        return 1
    with open(args.csv_file, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["name", "edge", "layer", "x_um", "y_um"])
        writer.writerows(sorted(rows))
    print(f"pin_table: {len(rows)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
