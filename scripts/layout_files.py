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


# DEF SECTIONS AND NET ENTRIES
def read_lines(path):
    with _open(path) as handle:
        return handle.readlines()


def section(lines, name):
    """Indices of a section's header line and of its END line, or None."""
    header = re.compile(rf"^\s*{name}\s+\d+\s*;")
    for first, line in enumerate(lines):
        if header.match(line):
            for last in range(first + 1, len(lines)):
                if lines[last].split() == ["END", name]:
                    return first, last
            raise ValueError(f"{name} has no END")
    return None


def entries(lines, bounds):
    """Name, first line and line past the end of each entry of a section."""
    found = []
    index, last = bounds[0] + 1, bounds[1]
    while index < last:
        if not lines[index].strip():
            index += 1
            continue
        if not lines[index].lstrip().startswith("- "):
            raise ValueError(f"line {index + 1}: no entry starts here")
        start = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        found.append((lines[start].split()[1], start, index + 1))
        index += 1
    return found


TOKEN = re.compile(r'"[^"]*"|[()]|[^\s()]+')
WIRING_KINDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


def split_net(text):
    """Tokens of a regular net entry outside its wiring, and the wiring's tokens (each part with its kind)."""
    tokens = TOKEN.findall(text)
    plain, wiring = [], []
    index = 0
    while index < len(tokens):
        if tokens[index] == "+" and index + 1 < len(tokens) and tokens[index + 1] in WIRING_KINDS:
            index += 1
            while index < len(tokens) and tokens[index] not in ("+", ";"):
                wiring.append(tokens[index])
                index += 1
            continue
        plain.append(tokens[index])
        index += 1
    return plain, wiring


def connections(plain):
    """(instance, pin) pairs of a net entry's tokens."""
    pairs = []
    for index, token in enumerate(plain):
        if token == "(" and index + 3 < len(plain) and plain[index + 3] == ")":
            pairs.append((plain[index + 1], plain[index + 2]))
        if token == "+":
            break
    return pairs


def walk_wiring(tokens, via_layers):
    """Wire segments, vias and patches of regular wiring, in database units:
    ("wire", layer, taper, mask, (x, y, extension), (x, y, extension)), ("via", name, mask, (x, y)) and
    ("rect", layer, taper, mask, (x, y), (dx0, dy0, dx1, dy1)). The extension is None where the DEF gives none;
    taper is None, "TAPER" or a rule's name."""
    layer = taper = point = None
    mask, virtual = None, False
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in WIRING_KINDS or token == "NEW":
            layer, taper, point, mask, virtual = tokens[index + 1], None, None, None, False
            index += 2
            while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
                if tokens[index] == "STYLE":
                    raise ValueError("wiring with STYLE is not handled")
                taper = "TAPER" if tokens[index] == "TAPER" else tokens[index + 1]
                index += 1 if tokens[index] == "TAPER" else 2
        elif token == "MASK":
            mask = tokens[index + 1]
            index += 2
        elif token == "VIRTUAL":
            virtual = True
            index += 1
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            new = (x, y, int(values[2]) if len(values) > 2 else None)
            if point is not None and not virtual:
                yield ("wire", layer, taper, mask, point, new)
            point, mask, virtual = new, None, False
            index = close + 1
        elif token == "RECT":
            box = tuple(int(value) for value in tokens[index + 2:index + 6])
            yield ("rect", layer, taper, mask, point[:2], box)
            mask = None
            index += 7
        else:
            if index + 1 < len(tokens) and tokens[index + 1] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                raise ValueError(f"via {token} with an orientation is not handled")
            if token not in via_layers:
                raise ValueError(f"via {token} is in neither the LEF nor the DEF's VIAS")
            yield ("via", token, mask, point[:2])
            bottom, top = via_layers[token][0], via_layers[token][2]
            layer = top if layer == bottom else bottom
            mask = None
            index += 1


# LEF AND DEF TECHNOLOGY
def lef_technology(paths, units):
    """Default width, spacing and wire extension of each routing layer, layer kinds and the three layers of each LEF
    via, in database units."""
    widths, extensions, spacings, kinds, vias = {}, {}, {}, {}, {}
    for path in paths:
        with _open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            kind = re.search(r"^\s*TYPE\s+(\S+)\s*;", body, re.M)
            kinds[name] = kind.group(1) if kind else ""
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            if width and kinds[name] == "ROUTING":
                widths[name] = round(float(width.group(1)) * units)
            spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
            if spacing and kinds[name] == "ROUTING":
                spacings[name] = round(float(spacing.group(1)) * units)
            extension = re.search(r"^\s*WIREEXTENSION\s+([\d.]+)\s*;", body, re.M)
            if extension:
                extensions[name] = round(float(extension.group(1)) * units)
        for match in re.finditer(r"^VIA\s+(\S+)[^\n]*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            vias[match.group(1)] = re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.M)
    ordered = {}
    for name, layers in vias.items():
        cut = [layer for layer in layers if kinds.get(layer) == "CUT"]
        metal = [layer for layer in layers if kinds.get(layer) != "CUT"]
        ordered[name] = sorted(metal, key=list(kinds).index)[:1] + cut[:1] + sorted(metal, key=list(kinds).index)[1:]
    return dict(widths=widths, extensions=extensions, spacings=spacings, kinds=kinds, vias=ordered)


def def_vias(lines, kinds):
    """Bottom, cut and top layer of each via in a DEF's VIAS section."""
    bounds = section(lines, "VIAS")
    vias = {}
    if not bounds:
        return vias
    for name, start, end in entries(lines, bounds):
        text = "".join(lines[start:end])
        named = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text)
        if named:
            vias[name] = list(named.groups())
            continue
        layers = list(dict.fromkeys(re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\S+)", text)))
        cut = [layer for layer in layers if kinds.get(layer) == "CUT"]
        metal = sorted((layer for layer in layers if kinds.get(layer) != "CUT"), key=list(kinds).index)
        vias[name] = metal[:1] + cut[:1] + metal[1:]
    return vias


def def_rules(lines):
    """Width and wire extension of each layer of each non-default rule in a DEF."""
    bounds = section(lines, "NONDEFAULTRULES")
    rules = {}
    if not bounds:
        return rules
    for name, start, end in entries(lines, bounds):
        text = "".join(lines[start:end])
        rules[name] = {}
        for layer, body in re.findall(r"\+\s+LAYER\s+(\S+)((?:\s+(?!\+)\S+)*)", text):
            width = re.search(r"WIDTH\s+(\d+)", body)
            extension = re.search(r"WIREEXT\s+(\d+)", body)
            rules[name][layer] = (int(width.group(1)) if width else None,
                                  int(extension.group(1)) if extension else None)
    return rules


def def_rule_spacings(lines):
    """Spacing of each layer of each non-default rule in a DEF, where the rule gives one."""
    bounds = section(lines, "NONDEFAULTRULES")
    spacings = {}
    if not bounds:
        return spacings
    for name, start, end in entries(lines, bounds):
        text = "".join(lines[start:end])
        spacings[name] = {}
        for layer, body in re.findall(r"\+\s+LAYER\s+(\S+)((?:\s+(?!\+)\S+)*)", text):
            spacing = re.search(r"SPACING\s+(\d+)", body)
            if spacing:
                spacings[name][layer] = int(spacing.group(1))
    return spacings


def wiring_figures(tokens, via_layers):
    """Wire length by layer (database units), vias by cut layer and the layers that a net's wiring touches."""
    lengths, vias, layers = {}, {}, set()
    for item in walk_wiring(tokens, via_layers):
        if item[0] == "via":
            bottom, cut, top = via_layers[item[1]]
            vias[cut] = vias.get(cut, 0) + 1
            layers.update((bottom, cut, top))
            continue
        layers.add(item[1])
        if item[0] == "wire":
            (x0, y0, _), (x1, y1, _) = item[4:]
            lengths[item[1]] = lengths.get(item[1], 0) + abs(x1 - x0) + abs(y1 - y0)
    return lengths, vias, layers
