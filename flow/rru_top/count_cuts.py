#!/usr/bin/env python3
"""Nets crossing vertical cuts of the centre channel, from global-route guides, and a map of the router's congestion."""
import argparse
import re
import struct
import sys
import zlib

HORIZONTAL = {"M2": 0.036, "M4": 0.048, "M6": 0.064}


def fail(message):
    sys.exit(f"count_cuts: {message}")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    blocks = []
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (?:FIXED|PLACED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)", text):
        blocks.append((name, master, int(x) / units, int(y) / units, orient))
    return units, die, blocks


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        for master, w, h in re.findall(r"MACRO (\S+)(?:.|\n)*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read()):
            sizes[master] = (float(w), float(h))
    return sizes


def read_guides(path, units):
    guides = {}
    net = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words == ["("]:
            if net is None:
                fail(f"{path}:{number}: '(' without a net")
            continue
        if words == [")"]:
            net = None
            continue
        if len(words) == 1 and net is None:
            net = words[0]
            guides[net] = []
            continue
        if len(words) == 5 and net is not None:
            try:
                x1, y1, x2, y2 = (int(v) / units for v in words[:4])
            except ValueError:
                fail(f"{path}:{number}: unreadable box: {line.strip()}")
            guides[net].append((x1, y1, x2, y2, words[4]))
            continue
        fail(f"{path}:{number}: unreadable line: {line.strip()}")
    if not guides:
        fail(f"{path}: no guides")
    return guides


def read_congestion(path):
    hot = []
    kind = None
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].split()[0]
        elif line.startswith("comment:"):
            numbers = dict(re.findall(r"(\w+):(\d+)", line))
            if "capacity" not in numbers or "usage" not in numbers:
                fail(f"{path}:{number}: unreadable comment: {line}")
            capacity, usage = int(numbers["capacity"]), int(numbers["usage"])
        elif line.startswith("bbox"):
            box = re.match(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if not box or kind not in ("Horizontal", "Vertical"):
                fail(f"{path}:{number}: unreadable box: {line}")
            hot.append((kind, *(float(v) for v in box.groups()), capacity, usage))
        elif line and not line.startswith("srcs:"):
            fail(f"{path}:{number}: unreadable line: {line}")
    return hot


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF of the partitions")
    parser.add_argument("--adjustment", type=float, default=0.25, help="share of each layer held back")
    parser.add_argument("--table", help="file for the counts at every cut, tab-separated")
    parser.add_argument("--congestion", help="the router's congestion report, for --png")
    parser.add_argument("--png")
    args = parser.parse_args()

    units, die, components = read_def(args.def_path)
    sizes = read_lef_sizes(args.lef)
    blocks = []
    for name, master, x, y, orient in components:
        if master in sizes:
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            blocks.append((x, y, x + w, y + h))
    if len(blocks) < 2:
        fail("fewer than two partitions found in the DEF")
    centre_lo = max(b[3] for b in blocks if b[1] < (die[1] + die[3]) / 2)
    centre_hi = min(b[1] for b in blocks if b[1] >= (die[1] + die[3]) / 2)
    guides = read_guides(args.guides, units)

    gcell = min(min(x2 - x1, y2 - y1) for boxes in guides.values() for x1, y1, x2, y2, _ in boxes)
    if gcell <= 0:
        fail("guides of no width")
    columns = int((die[2] - die[0]) / gcell + 0.5)
    rows = int((die[3] - die[1]) / gcell + 0.5)

    # NETS AT EACH CUT
    cuts = [die[0] + gcell * k for k in range(1, columns)]
    crossing = [set() for _ in cuts]
    by_layer = [dict((layer, set()) for layer in HORIZONTAL) for _ in cuts]
    for net, boxes in guides.items():
        for x1, y1, x2, y2, layer in boxes:
            if layer not in HORIZONTAL or y2 <= centre_lo or y1 >= centre_hi:
                continue
            first = int((x1 - die[0]) / gcell + 0.5)
            last = int((x2 - die[0]) / gcell + 0.5)
            for k in range(max(first, 1), min(last, columns)):
                crossing[k - 1].add(net)
                by_layer[k - 1][layer].add(net)
    height = centre_hi - centre_lo
    tracks = {layer: int(height / pitch * (1 - args.adjustment)) for layer, pitch in HORIZONTAL.items()}
    print(f"centre channel y {centre_lo:.2f} to {centre_hi:.2f} um ({height:.2f} um), gcell {gcell:.3f} um, "
          f"{len(cuts)} cuts")
    print("usable tracks across the channel: " + ", ".join(f"{layer} {count}" for layer, count in tracks.items())
          + f", all {sum(tracks.values())}")
    print(f"{'cut x um':>9} {'nets':>6} " + " ".join(f"{layer:>5}" for layer in HORIZONTAL))
    step = max(1, len(cuts) // 32)
    worst = max(range(len(cuts)), key=lambda k: len(crossing[k]))
    for k in sorted(set(range(0, len(cuts), step)) | {worst}):
        mark = "  <- most" if k == worst else ""
        print(f"{cuts[k]:9.2f} {len(crossing[k]):6d} "
              + " ".join(f"{len(by_layer[k][layer]):5d}" for layer in HORIZONTAL) + mark)
    print(f"most nets at one cut: {len(crossing[worst])} at x = {cuts[worst]:.2f} um")
    if args.table:
        with open(args.table, "w") as out:
            out.write("x_um\tnets\t" + "\t".join(HORIZONTAL) + "\n")
            for k, x in enumerate(cuts):
                out.write(f"{x:.3f}\t{len(crossing[k])}\t" + "\t".join(str(len(by_layer[k][layer])) for layer in HORIZONTAL)
                          + "\n")

    # CONGESTION MAP
    # The router's own report of overfull gcells, horizontal on the left and vertical on the right.
    if args.png:
        hot = read_congestion(args.congestion)
        scale = 3
        width = int((die[2] - die[0]) * scale)
        height_px = int((die[3] - die[1]) * scale)
        gap = 12
        pixels = bytearray(b"\xff" * ((2 * width + gap) * height_px * 3))

        def paint(panel, x1, y1, x2, y2, rgb):
            left = panel * (width + gap)
            for py in range(max(0, int(y1 * scale)), min(height_px, int(y2 * scale + 0.999))):
                row = (height_px - 1 - py) * (2 * width + gap)
                for px in range(max(0, int(x1 * scale)), min(width, int(x2 * scale + 0.999))):
                    at = (row + left + px) * 3
                    pixels[at:at + 3] = bytes(rgb)

        for panel in (0, 1):
            for x1, y1, x2, y2 in blocks:
                paint(panel, x1, y1, x2, y2, (225, 240, 225))
            paint(panel, die[0], centre_lo, die[2], centre_lo + 0.5, (150, 150, 150))
            paint(panel, die[0], centre_hi - 0.5, die[2], centre_hi, (150, 150, 150))
        for direction, x1, y1, x2, y2, capacity, usage in hot:
            ratio = usage / capacity if capacity else 2.0
            rgb = (255, 170, 0) if ratio <= 1.25 else (230, 0, 0) if ratio <= 1.5 else (110, 0, 0)
            paint(0 if direction == "Horizontal" else 1, x1, y1, x2, y2, rgb)
        write_png(args.png, pixels, 2 * width + gap, height_px)
        counts = {d: sum(1 for h in hot if h[0] == d) for d in ("Horizontal", "Vertical")}
        print(f"congestion map {args.png}: horizontal left, vertical right; overfull gcells "
              f"{counts['Horizontal']} horizontal, {counts['Vertical']} vertical "
              "(orange up to 125%, red up to 150%, dark red above)")


if __name__ == "__main__":
    main()
