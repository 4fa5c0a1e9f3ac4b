import argparse
import re
import sys

from layout_files import Def, lef_macros, make_variables
import pending as pending_rows
from utilization import utilization

# PLAN
PIN_EDGE = "south"
PIN_LAYERS = {"M5", "M6"}
MACRO_ORIENTATIONS = {"fakeram_256x64": "N", "fakeram7_64x256": "FN"}
MACRO_COUNTS = {"fakeram_256x64": 2, "fakeram7_64x256": 1}
TOP_LAYER = 6
SCAN_CHAINS = 2
UTILIZATION_PCT = 53.0
# Clock tree, hold buffers and repair still come after placement, so a placed layout may lie this far below.
PLACED_GROWTH_PCT = 8.0
# The key under which a utilization miss may stand in the pending list.
UTILIZATION_KEY = "rru_bank.utilization"

PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")


class Findings:
    def __init__(self):
        self.failures = []

    def check(self, ok, text):
        print(f"  {'ok  ' if ok else 'FAIL'} {text}")
        if not ok:
            self.failures.append(text)

    def judge(self, key, ok, figure, target, text, pending):
        """An item whose miss may stand in the pending list under key."""
        verdict, why = pending_rows.judge(key, ok, figure, target, pending)
        print(f"  {verdict if verdict != 'ok' else 'ok  '} {text}{': ' + why if why else ''}")
        if verdict == "FAIL":
            self.failures.append(text + (": " + why if why else ""))
        return verdict


def check_pins(design, findings):
    die_lx, die_ly, die_ux, die_uy = design.die
    off_edge, wrong_layer, unplaced = [], [], []
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["box"] is None:
            unplaced.append(name)
            continue
        if abs(pin["box"][1] - die_ly) > 1e-3:
            off_edge.append(name)
        if pin["layer"] not in PIN_LAYERS:
            wrong_layer.append(name)
    signals = [name for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")]
    findings.check(not unplaced, f"{len(signals)} signal pins placed ({len(unplaced)} not, such as {unplaced[:3]})")
    findings.check(not off_edge, f"every pin on the {PIN_EDGE} edge ({len(off_edge)} off it, such as {off_edge[:3]})")
    findings.check(not wrong_layer, f"every pin on {sorted(PIN_LAYERS)} ({len(wrong_layer)} not, such as {wrong_layer[:3]})")
    supplies = [pin for pin in design.pins.values() if pin["use"] in ("POWER", "GROUND")]
    findings.check(bool(supplies), f"{len(supplies)} supply pins")


def box_of(component, size):
    width, height = size["width"], size["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check_macros(design, macros, core, halo_x, halo_y, findings):
    placed = {name: comp for name, comp in design.components.items() if comp["master"] in MACRO_ORIENTATIONS}
    for master, count in MACRO_COUNTS.items():
        found = sorted(name for name, comp in placed.items() if comp["master"] == master)
        findings.check(len(found) == count, f"{count} x {master} ({len(found)} found)")
    boxes = {}
    for name, comp in sorted(placed.items()):
        want = MACRO_ORIENTATIONS[comp["master"]]
        findings.check(comp["orient"] == want, f"{name} faces {comp['orient']}, planned {want}")
        findings.check(comp["status"] in ("FIXED", "FIRM"), f"{name} is fixed ({comp['status']})")
        box = box_of(comp, macros[comp["master"]])
        inside = core[0] - 1e-3 <= box[0] and core[1] - 1e-3 <= box[1] and box[2] <= core[2] + 1e-3 \
            and box[3] <= core[3] + 1e-3
        findings.check(inside, f"{name} inside the core")
        boxes[name] = box
    names = sorted(boxes)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
                if boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2]
                and boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]]
    findings.check(not overlaps, f"no macros overlap {overlaps}")

    intruders = []
    for name, comp in design.components.items():
        if comp["master"] in MACRO_ORIENTATIONS or comp["x"] is None:
            continue
        cell = box_of(comp, macros[comp["master"]])
        for macro, box in boxes.items():
            if cell[0] < box[2] + halo_x - 1e-3 and box[0] - halo_x + 1e-3 < cell[2] \
                    and cell[1] < box[3] + halo_y - 1e-3 and box[1] - halo_y + 1e-3 < cell[3]:
                intruders.append(f"{name} at {macro}")
    findings.check(not intruders, f"no cell within the halo of {halo_x} x {halo_y} um round a macro "
                   f"({len(intruders)}, such as {intruders[:3]})")


def check_layers(design, settings, findings):
    top = settings.get("MAX_ROUTING_LAYER", "")
    findings.check(top == f"M{TOP_LAYER}", f"routing layers end at M{TOP_LAYER} (MAX_ROUTING_LAYER {top})")
    low = settings.get("MIN_ROUTING_LAYER", "")
    findings.check(low in ("M1", "M2"), f"routing starts at M1 or M2 (MIN_ROUTING_LAYER {low})")
    above = sorted(layer for layer in design.special_layers
                   if re.match(r"[MV]\d+$", layer) and int(layer[1:]) > (TOP_LAYER if layer[0] == "M" else TOP_LAYER - 1))
    findings.check(not above, f"supply wires on M1 to M{TOP_LAYER} only ({above})")
    high_pins = sorted({pin["layer"] for pin in design.pins.values()
                        if pin["layer"] and int(pin["layer"][1:]) > TOP_LAYER})
    findings.check(not high_pins, f"pins on M1 to M{TOP_LAYER} only ({high_pins})")


def check_scan(design, findings):
    loads = {}
    driver_of = {}
    for net, links in design.nets.items():
        for inst, pin in links:
            if inst == "PIN":
                continue
            comp = design.components.get(inst)
            if comp is None:
                continue
            if pin in ("QN", "Y", "Q", "H", "L"):
                driver_of[net] = (inst, pin)
            loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, links in design.nets.items():
        for link in links:
            net_of[link] = net

    flops = sorted(name for name, comp in design.components.items() if comp["master"].startswith("SDFH"))
    findings.check(bool(flops), f"{len(flops)} scan flip-flops")

    def next_stages(net, seen):
        """Scan inputs reached from a net through buffers and inverters, and output ports."""
        found = []
        for inst, pin in loads.get(net, []):
            master = design.components[inst]["master"]
            if master.startswith("SDFH") and pin == "SI":
                found.append(("flop", inst))
            elif PASS_THROUGH.match(master) and inst not in seen:
                seen.add(inst)
                out = net_of.get((inst, "Y"))
                if out:
                    found.extend(next_stages(out, seen))
        for inst, pin in design.nets.get(net, []):
            if inst == "PIN":
                found.append(("port", pin))
        return found

    lengths = []
    visited = set()
    for chain in range(SCAN_CHAINS):
        port = f"scan_in[{chain}]"
        start = [net for net, links in design.nets.items() if ("PIN", port) in links]
        if not start:
            findings.check(False, f"{port} drives a chain")
            continue
        stages = [stage for stage in next_stages(start[0], set()) if stage[0] == "flop"]
        length, end = 0, None
        while len(stages) == 1 and stages[0][1] not in visited:
            flop = stages[0][1]
            visited.add(flop)
            length += 1
            following = next_stages(net_of.get((flop, "QN"), ""), set())
            stages = [stage for stage in following if stage[0] == "flop"]
            ports = [stage[1] for stage in following if stage[0] == "port"]
            if not stages:
                end = ports
        findings.check(end == [f"scan_out[{chain}]"] or f"scan_out[{chain}]" in (end or []),
                       f"chain {chain}: {port} through {length} flip-flops to {end}")
        lengths.append(length)
    planned = [(len(flops) + 1) // 2, len(flops) // 2]
    findings.check(sorted(lengths, reverse=True) == planned, f"chain lengths {lengths}, planned {planned}")
    findings.check(len(visited) == len(flops), f"every scan flip-flop in a chain ({len(flops) - len(visited)} left out)")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed or final layout and the flow settings to the floorplan and scan plan.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--stage", choices=("placed", "final"), default="placed")
    parser.add_argument("--pending", default=pending_rows.DEFAULT,
                        help="the pending list, where a utilization miss may stand as " + UTILIZATION_KEY)
    args = parser.parse_args()

    design = Def(args.def_file)
    settings = make_variables(args.config)
    macros = lef_macros(args.lef)
    core = [float(value) for value in settings["CORE_AREA"].split()]
    findings = Findings()

    print("pins")
    check_pins(design, findings)
    print("macros")
    check_macros(design, macros, core, float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"]),
                 findings)
    print("layers")
    check_layers(design, settings, findings)
    print("scan")
    check_scan(design, findings)
    print("utilization")
    percent, area, core_area = utilization(design, macros, core)
    low = UTILIZATION_PCT - (2.0 if args.stage == "final" else PLACED_GROWTH_PCT)
    ok = low <= percent <= UTILIZATION_PCT + 2.0
    text = f"{percent:.1f}% of the core at the {args.stage} layout, allowed {low:.0f} to {UTILIZATION_PCT + 2:.0f}%"
    verdict = findings.judge(UTILIZATION_KEY, ok, percent, UTILIZATION_PCT, text, args.pending)

    if findings.failures:
        print(f"check_floorplan: FAIL, {len(findings.failures)} findings")
        sys.exit(1)
    if verdict == "PENDING":
        print("check_floorplan: PENDING, a listed miss stands")
        return
    print("check_floorplan: pass")


if __name__ == "__main__":
    main()
