import gzip
import re


def _open(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def _sections(text, name):
    start = re.search(rf"^\s*{name}\s+\d+\s*;", text, re.M)
    if not start:
        return ""
    end = text.index(f"END {name}", start.end())
    return text[start.end():end]


class Def:
    def __init__(self, path):
        with _open(path) as handle:
            text = handle.read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.components = {}
        for entry in _sections(text, "COMPONENTS").split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                              entry, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                name = name.replace("\\", "")
                self.components[name] = dict(master=master, status=status, x=int(x) / self.units,
                                             y=int(y) / self.units, orient=orient)
            elif entry.strip().startswith("-"):
                name, master = entry.split()[1:3]
                name = name.replace("\\", "")
                self.components[name] = dict(master=master, status="UNPLACED", x=None, y=None, orient=None)
        self.pins = {}
        for entry in _sections(text, "PINS").split(";"):
            if not entry.strip().startswith("-"):
                continue
            name = entry.split()[1].replace("\\", "")
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
            use = re.search(r"\+\s+USE\s+(\S+)", entry)
            pin = dict(layer=None, box=None, use=use.group(1) if use else "SIGNAL")
            if layer and place:
                x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
                px, py = int(place.group(2)), int(place.group(3))
                orient = place.group(4)
                if orient in ("N", "FN"):
                    box = (px + min(x0, x1), py + min(y0, y1), px + max(x0, x1), py + max(y0, y1))
                elif orient in ("S", "FS"):
                    box = (px - max(x0, x1), py - max(y0, y1), px - min(x0, x1), py - min(y0, y1))
                else:
                    box = (px + min(y0, y1), py + min(x0, x1), px + max(y0, y1), py + max(x0, x1))
                pin.update(layer=layer.group(1), box=tuple(value / self.units for value in box))
            self.pins.setdefault(name, pin) if pin["layer"] is None else self.pins.__setitem__(name, pin)
        self.nets = {}
        for entry in _sections(text, "NETS").split(";"):
            if not entry.strip().startswith("-"):
                continue
            name = entry.split()[1]
            links = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
            self.nets[name] = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in links]
        self.special_layers = set(re.findall(r"(?:NEW\s+|ROUTED\s+|FIXED\s+|\+\s+)(M\d+|V\d+|Pad)\s",
                                             _sections(text, "SPECIALNETS")))


def lef_macros(paths):
    """Size, class and signal pin directions of each macro in the LEF files."""
    macros = {}
    for path in paths:
        with _open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", body)
            pins = dict(re.findall(r"PIN\s+(\S+)\s+DIRECTION\s+(\w+)", body, re.S))
            pins = {name: direction for name, direction in
                    re.findall(r"^\s*PIN\s+(\S+)\s*\n\s*DIRECTION\s+(\w+)", body, re.M)} or pins
            macros.setdefault(match.group(1), dict(width=float(size.group(1)), height=float(size.group(2)),
                                                   kind=kind.group(1) if kind else "", pins=pins))
    return macros


def make_variables(path):
    """Plain 'export NAME = value' settings of a flow configuration."""
    values = {}
    for line in open(path):
        match = re.match(r"^\s*(?:export\s+|override\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values
