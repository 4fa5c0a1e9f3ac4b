#!/usr/bin/env python3
"""Map of where the top's cells lie, coloured by unit, from a placed DEF."""
import argparse
import re
import sys

from count_cuts import read_def, read_lef_sizes, write_png

# unit, pattern on the instance name, colour
UNITS = [
    ("ECO cells", r"^eco_", (255, 0, 0)),
    ("spare cells", r"^spare_cell_g", (0, 0, 0)),
    ("port register S0", r"^g_channel\[\d\]\.u_req_port\.(s0_|req_ready|ret_)", (0, 90, 255)),
    ("port queue S1", r"^g_channel\[\d\]\.u_req_port\.", (0, 200, 255)),
    ("arbiters S2", r"^u_req_xbar\.", (0, 170, 0)),
    ("return S7", r"^u_ret_xbar\.s7_", (255, 140, 0)),
    ("output S8", r"^u_ret_xbar\.", (130, 0, 0)),
    ("refresh", r"^g_channel\[\d\]\.u_refresh\.", (170, 0, 200)),
    ("migration hub", r"^u_mig_hub\.", (140, 90, 40)),
    ("configuration", r"^u_cfg\.", (255, 0, 200)),
    ("pass-through", r"^u_pt_station\.", (120, 120, 120)),
]
OTHER = (215, 215, 215)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF of the partitions")
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    args = parser.parse_args()

    units, die, components = read_def(args.def_path)
    sizes = read_lef_sizes(args.lef)
    width = int((die[2] - die[0]) * args.scale) + 1
    height = int((die[3] - die[1]) * args.scale) + 1
    pixels = bytearray(b"\xff" * (width * height * 3))

    def paint(x1, y1, x2, y2, rgb):
        for py in range(max(0, int(y1 * args.scale)), min(height, int(y2 * args.scale) + 1)):
            row = (height - 1 - py) * width
            for px in range(max(0, int(x1 * args.scale)), min(width, int(x2 * args.scale) + 1)):
                pixels[(row + px) * 3:(row + px) * 3 + 3] = bytes(rgb)

    counts = {name: 0 for name, _, _ in UNITS}
    patterns = [(name, re.compile(pattern), rgb) for name, pattern, rgb in UNITS]
    for name, master, x, y, orient in components:
        if master in sizes:
            w, h = sizes[master]
            paint(x, y, x + w, y + h, (235, 245, 235))
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        clean = name.replace("\\", "")
        rgb = OTHER
        for unit, pattern, colour in patterns:
            if pattern.search(clean):
                rgb = colour
                counts[unit] += 1
                break
        # Spare and ECO cells are drawn larger, so that they show among the logic.
        size = {(0, 0, 0): 1.5, (255, 0, 0): 2.5}.get(rgb, 0.5)
        paint(x, y, x + size, y + max(0.27, size), rgb)
    if not any(counts.values()):
        sys.exit("place_map: no cell of a known unit in the DEF")
    write_png(args.png, pixels, width, height)
    for unit, count in counts.items():
        print(f"{unit:18s} {count:6d}")


if __name__ == "__main__":
    main()
