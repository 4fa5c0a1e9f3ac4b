#!/usr/bin/env python3
"""Pin table of a placed block for the hand-off: each signal pin's direction, edge, layer and centre in um, with the
port budget of every mode as its SDC sets it, and the mode whose budget binds."""
import argparse
import csv
import re
import sys

from layout_files import Def


class SdcError(Exception):
    pass


# SDC READING
# Only what sets a port budget, a clock or a held port is read. Commands that cannot move a budget are passed over by
# name, and any other command stops the table, so that a new kind of constraint is never skipped in silence.
PASSED_OVER = {"set_clock_uncertainty", "set_timing_derate", "set_driving_cell", "set_load", "set_propagated_clock",
               "set_max_transition", "set_max_fanout", "set_max_capacitance"}
BUDGET_WORDS = ("set_input_delay", "set_output_delay", "set_case_analysis", "create_clock")


def commands(text):
    """Commands of a Tcl file, each a string, with braces and brackets that span lines kept together."""
    found, current, depth = [], "", 0
    for line in text.splitlines():
        if depth == 0 and line.strip().startswith("#"):
            continue
        current += line + "\n"
        depth = 0
        escaped = False
        for char in current:
            if escaped:
                escaped = False
            elif char == "\\":
                escaped = True
            elif char in "{[":
                depth += 1
            elif char in "}]":
                depth -= 1
        if depth == 0 and not current.rstrip().endswith("\\"):
            if current.strip():
                found.append(current.strip())
            current = ""
    if current.strip():
        raise SdcError(f"unbalanced braces in '{current.strip()[:60]}'")
    return found


def words(command):
    """Split a Tcl command into words; a word keeps its braces or brackets."""
    result, index = [], 0
    while index < len(command):
        char = command[index]
        if char.isspace() or char == "\\":
            index += 1
            continue
        start = index
        if command.startswith("{*}", index):
            index += 3
        if index < len(command) and command[index] in "{[":
            opening = command[index]
            closing = "}" if opening == "{" else "]"
            depth = 0
            while index < len(command):
                if command[index] == opening:
                    depth += 1
                elif command[index] == closing:
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            index += 1
        else:
            while index < len(command) and not command[index].isspace():
                index += 1
        result.append(command[start:index])
    return result


class ClockReference:
    def __init__(self, clock, mean):
        self.clock = clock
        self.mean = mean


class Sdc:
    def __init__(self, path, inputs, outputs):
        self.path = path
        self.inputs = inputs
        self.outputs = outputs
        self.ports = inputs + outputs
        self.variables = {}
        self.clocks = {}            # name: period
        self.held = {}              # port: value
        self.delays = {}            # (port, kind, side): delay
        self.reference = {}         # (port, kind): "mean" or "edge"
        with open(path) as handle:
            text = handle.read()
        for command in commands(text):
            self.run(words(command))

    def fail(self, text):
        raise SdcError(f"{self.path}: {text}")

    def match(self, pattern):
        expression = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
        found = [port for port in self.ports if re.fullmatch(expression, port)]
        if not found:
            self.fail(f"get_ports {pattern} matches no port")
        return found

    def value(self, word):
        if word.startswith("[") and word.endswith("]"):
            return self.evaluate(words(word[1:-1]))
        if word.startswith("{") and word.endswith("}"):
            return word[1:-1]
        if word.startswith("$"):
            name = word[1:].lstrip(":")
            if name not in self.variables:
                self.fail(f"${name} is not set")
            if isinstance(self.variables[name], SdcError):
                raise self.variables[name]
            return self.variables[name]
        return word

    def evaluate(self, parts):
        name, arguments = parts[0], [argument for argument in parts[1:] if argument != "-quiet"]
        if name == "get_ports":
            found = []
            for argument in arguments:
                for pattern in str(self.value(argument)).split():
                    found += [port for port in self.match(pattern) if port not in found]
            return found
        if name == "all_inputs":
            return list(self.inputs)
        if name == "all_outputs":
            return list(self.outputs)
        if name == "delete_from_list":
            keep, drop = (self.value(argument) for argument in arguments)
            return [port for port in keep if port not in drop]
        if name == "at_mean_arrival":
            return ClockReference(self.value(arguments[0]), True)
        if name == "get_clocks":
            return self.value(arguments[0])
        self.fail(f"[{' '.join(parts)}] is not read")

    def run(self, parts):
        name = parts[0]
        if name == "set":
            if len(parts) != 3:
                self.fail(f"cannot read '{' '.join(parts)}'")
            try:
                self.variables[parts[1]] = self.value(parts[2])
            except SdcError as error:
                self.variables[parts[1]] = error
        elif name == "source":
            if parts[-1].rstrip("]").endswith(".sdc"):
                self.fail(f"it sources another SDC ({parts[-1]}), which is not read here")
        elif name == "if":
            if any(word in " ".join(parts) for word in BUDGET_WORDS):
                self.fail("a budget, clock or held port inside an if is not read")
        elif name == "create_clock":
            options = self.options(parts[1:], {"-name", "-period", "-waveform"}, set())
            period = float(self.value(options["-period"]))
            clock = self.value(options.get("-name", options["target"]))
            self.clocks[clock if isinstance(clock, str) else clock[0]] = period
        elif name in ("set_case_analysis", "unset_case_analysis"):
            if name == "set_case_analysis":
                for port in self.value(parts[2]):
                    self.held[port] = self.value(parts[1])
            else:
                for port in self.value(parts[1]):
                    self.held.pop(port, None)
        elif name in ("set_input_delay", "set_output_delay"):
            self.delay("input" if name == "set_input_delay" else "output", parts[1:])
        elif name not in PASSED_OVER:
            self.fail(f"'{name}' is not read")

    def options(self, parts, valued, flags):
        options, rest = {}, []
        expanded = []
        for part in parts:
            if part.startswith("{*}"):
                value = self.value(part[3:])
                if isinstance(value, ClockReference):
                    expanded += ["-clock", value.clock, "-reference", "mean" if value.mean else "edge"]
                else:
                    expanded += list(value)
            else:
                expanded.append(part)
        iterator = iter(expanded)
        for part in iterator:
            if part in valued:
                options[part] = next(iterator)
            elif part in flags:
                options[part] = True
            elif part.startswith("-") and not re.fullmatch(r"-[\d.]+", part):
                self.fail(f"option {part} is not read")
            else:
                rest.append(part)
        if len(rest) == 2:
            options["delay"], options["target"] = rest
        elif len(rest) == 1:
            options["target"] = rest[0]
        else:
            self.fail(f"cannot read '{' '.join(parts)}'")
        return options

    def delay(self, kind, parts):
        options = self.options(parts, {"-clock", "-reference", "-reference_pin"},
                               {"-max", "-min", "-add_delay", "-rise", "-fall"})
        if "-clock" not in options:
            self.fail(f"a {kind} delay without a clock is not read")
        sides = [side for side in ("max", "min") if f"-{side}" in options] or ["max", "min"]
        delay = float(self.value(options["delay"]))
        for port in self.value(options["target"]):
            for side in sides:
                self.delays[(port, kind, side)] = delay
            self.reference[(port, kind)] = options.get("-reference", "edge")

    def budget(self, port, kind):
        return self.delays.get((port, kind, "max")), self.delays.get((port, kind, "min"))


# TABLE
def edge_of(box, die):
    x0, y0, x1, y1 = box
    distances = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    return min(distances, key=distances.get)


def directions(def_file):
    with open(def_file) as handle:
        text = handle.read()
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    return {name.replace("\\", ""): direction.lower()
            for name, direction in re.findall(r"-\s+(\S+)\s+\+\s+NET.*?\+\s+DIRECTION\s+(\w+)", section.group(1))}


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def pin_rows(def_file, mode_files):
    """Rows of the table, and the modes as read."""
    layout = Def(def_file)
    direction = directions(def_file)
    pins = {name: pin for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    if not pins:
        raise SdcError(f"{def_file}: no signal pins")
    inputs = sorted((name for name in pins if direction.get(name) == "input"), key=natural)
    outputs = sorted((name for name in pins if direction.get(name) == "output"), key=natural)
    odd = [name for name in pins if name not in inputs and name not in outputs]
    if odd:
        raise SdcError(f"{def_file}: pins neither input nor output, such as {odd[0]}")
    modes = {mode: Sdc(path, inputs, outputs) for mode, path in mode_files}
    clocks = {clock for sdc in modes.values() for clock in sdc.clocks}

    rows = []
    for name in sorted(pins, key=natural):
        pin = pins[name]
        if pin["box"] is None:
            raise SdcError(f"{name} has no shape")
        x0, y0, x1, y1 = pin["box"]
        kind = direction[name]
        row = dict(name=name, direction=kind, edge=edge_of(pin["box"], layout.die), layer=pin["layer"],
                   x_um=f"{(x0 + x1) / 2:.3f}", y_um=f"{(y0 + y1) / 2:.3f}")
        candidates = []
        for mode, sdc in modes.items():
            high, low = sdc.budget(name, kind)
            row[f"{mode}_max_ps"] = "" if high is None else f"{high:g}"
            row[f"{mode}_min_ps"] = "" if low is None else f"{low:g}"
            if high is None:
                continue
            if sdc.reference.get((name, kind)) != "mean":
                raise SdcError(f"{sdc.path}: the budget of {name} does not count from the mean clock arrival")
            if name not in sdc.held:
                candidates.append((high, mode, low))
        row["held"] = " ".join(f"{mode}={sdc.held[name]}" for mode, sdc in modes.items() if name in sdc.held)
        if name in clocks:
            row.update(binds="clock", max_ps="", min_ps="")
        elif not candidates:
            raise SdcError(f"{name} has no budget in a mode that leaves it free")
        else:
            high, mode, low = min(candidates, key=lambda item: item[0])
            row.update(binds=mode, max_ps=f"{high:g}", min_ps=f"{low:g}")
        rows.append(row)
    return rows, modes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("csv_file")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="the SDC of a mode, in the order the modes are listed")
    parser.add_argument("--title", default="", help="first line of the table, after '# '")
    args = parser.parse_args()
    mode_files = [item.split("=", 1) for item in args.sdc]
    if not mode_files or any(len(item) != 2 for item in mode_files):
        print("pin_table: give each mode's SDC as --sdc MODE=FILE", file=sys.stderr)
        return 1

    try:
        rows, modes = pin_rows(args.def_file, mode_files)
    except (SdcError, OSError) as error:
        print(f"pin_table: FAIL, {error}", file=sys.stderr)
        return 1

    fields = ["name", "direction", "edge", "layer", "x_um", "y_um", "binds", "max_ps", "min_ps"]
    for mode in modes:
        fields += [f"{mode}_max_ps", f"{mode}_min_ps"]
    fields.append("held")
    with open(args.csv_file, "w", newline="") as handle:
        if args.title:
            handle.write(f"# {args.title}\n")
        writer = csv.DictWriter(handle, fieldnames=fields, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    bound = {}
    for row in rows:
        bound[row["binds"]] = bound.get(row["binds"], 0) + 1
    print(f"pin_table: {len(rows)} pins; binding mode: "
          + ", ".join(f"{mode} {count}" for mode, count in sorted(bound.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
