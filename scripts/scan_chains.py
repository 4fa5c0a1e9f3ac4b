"""Trace the scan chains of a structural netlist through its SI and QN pins, and write the shift bench's settings."""
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")

# Cell kinds by master name
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
LATCH = re.compile(r"^(DLL|DHL)")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []             # port names in header order
        self.direction = {}         # port name: input or output
        self.ranges = {}            # port or wire name: (msb, lsb)
        self.instances = {}         # instance name: (master, {pin: net bits})
        self.assigns = []           # (left bit, right bit)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def expression(stream, module):
    """Bits of one connection, most significant first; None stands for a constant bit."""
    token = next(stream)
    if token == "{":
        bits = []
        while True:
            bits += expression(stream, module)
            token = next(stream)
            if token == "}":
                return bits
            if token != ",":
                raise ValueError(f"{module.name}: unexpected '{token}' in a concatenation")
    if token == ")":
        stream.push(token)
        return []
    if "'" in token:
        width = int(token.split("'")[0] or 32)
        return [None] * width
    name = token
    token = next(stream)
    if token != "[":
        stream.push(token)
        return module.bits(name)
    first = int(next(stream))
    token = next(stream)
    if token == "]":
        return [f"{name}[{first}]"]
    second = int(next(stream))
    if next(stream) != "]":
        raise ValueError(f"{module.name}: bad part select of {name}")
    step = -1 if first >= second else 1
    return [f"{name}[{index}]" for index in range(first, second + step, step)]


class Stream:
    def __init__(self, items):
        self.items = iter(items)
        self.back = []

    def __iter__(self):
        return self

    def __next__(self):
        return self.back.pop() if self.back else next(self.items)

    def push(self, token):
        self.back.append(token)


def skip_to(stream, end):
    for token in stream:
        if token == end:
            return
    raise ValueError(f"missing '{end}'")


def parse(paths):
    modules = {}
    for path in paths:
        stream = Stream(tokens(open(path).read()))
        for token in stream:
            if token != "module":
                continue
            module = Module(next(stream))
            modules[module.name] = module
            token = next(stream)
            if token == "(":
                for token in stream:
                    if token == ")":
                        break
                    if token != ",":
                        module.ports.append(token)
                skip_to(stream, ";")
            elif token != ";":
                raise ValueError(f"{module.name}: parameters or ANSI ports are not read")
            declarations(stream, module)
    return modules


def declarations(stream, module):
    for token in stream:
        if token == "endmodule":
            return
        if token in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            span = None
            names = []
            for item in stream:
                if item == ";":
                    break
                if item == "[":
                    msb = int(next(stream))
                    next(stream)
                    lsb = int(next(stream))
                    next(stream)
                    span = (msb, lsb)
                elif item not in (",", "wire", "reg", "logic", "signed"):
                    names.append(item)
            for name in names:
                if span:
                    module.ranges[name] = span
                if token in ("input", "output", "inout"):
                    module.direction[name] = token
        elif token == "assign":
            left = expression(stream, module)
            if next(stream) != "=":
                raise ValueError(f"{module.name}: bad assign")
            right = expression(stream, module)
            skip_to(stream, ";")
            if len(left) != len(right):
                raise ValueError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
            module.assigns += [(lbit, rbit) for lbit, rbit in zip(left, right) if lbit and rbit]
        else:
            master, name = token, next(stream)
            if name == "#":
                raise ValueError(f"{module.name}: parameterised instance of {master} is not read")
            if next(stream) != "(":
                raise ValueError(f"{module.name}: cannot read the statement at '{master} {name}'")
            pins = {}
            for item in stream:
                if item == ")":
                    break
                if item == ",":
                    continue
                if item != ".":
                    raise ValueError(f"{module.name}: instance {name} has a connection by order")
                pin = next(stream)
                next(stream)
                bits = expression(stream, module)
                next(stream)
                pins[pin] = bits
            skip_to(stream, ";")
            module.instances[name] = (master, pins)


class Netlist:
    def __init__(self, modules, scan_in, scan_out):
        self.modules = modules
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.loads = {}
        self.flops = {}
        self.sub_chains = {}

    def pin_bits(self, master, pin, bits):
        """Names of a pin's bits, matched to the submodule's declaration where there is one."""
        if master in self.modules:
            names = self.modules[master].bits(pin)
            if len(names) != len(bits):
                raise ValueError(f"{master}.{pin}: {len(bits)} bits connected to {len(names)}")
            return names
        if len(bits) == 1:
            return [pin]
        return [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]

    def index(self, name):
        """Loads of every net bit, and the output net of every cell that the chain may pass."""
        if name in self.loads:
            return
        module = self.modules[name]
        loads, outputs, flops = {}, {}, []
        for instance, (master, pins) in module.instances.items():
            connected = {}
            for pin, bits in pins.items():
                for pin_bit, net in zip(self.pin_bits(master, pin, bits), bits):
                    connected[pin_bit] = net
            outputs[instance] = connected
            submodule = self.modules.get(master)
            for pin_bit, net in connected.items():
                if net is None:
                    continue
                if submodule:
                    if submodule.direction.get(pin_bit.split("[")[0]) == "input":
                        loads.setdefault(net, []).append((instance, pin_bit))
                else:
                    loads.setdefault(net, []).append((instance, pin_bit))
            if submodule:
                self.index(master)
            elif FLOP.match(master):
                flops.append(instance)
        for left, right in module.assigns:
            loads.setdefault(right, []).append(("=", left))
        self.loads[name] = (loads, outputs)
        self.flops[name] = flops

    def all_flops(self, name, prefix=""):
        found = [prefix + flop for flop in self.flops[name]]
        for instance, (master, _) in self.modules[name].instances.items():
            if master in self.modules:
                found += self.all_flops(master, f"{prefix}{instance}/")
        return found

    def sinks(self, name, net, parity):
        """Chain stages reachable from a net through buffers, inverters, lockup latches and assigns."""
        module = self.modules[name]
        loads, outputs = self.loads[name]
        found, seen, latches = [], set(), []
        stack = [(net, parity)]
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.split("[")[0] == self.scan_out and module.direction.get(self.scan_out) == "output":
                found.append(("port", net, parity))
            for instance, pin in loads.get(net, []):
                if instance == "=":
                    stack.append((pin, parity))
                    continue
                master = module.instances[instance][0]
                pins = outputs[instance]
                if master in self.modules:
                    if pin.split("[")[0] == self.scan_in:
                        found.append(("partition", (instance, pin), parity))
                elif FLOP.match(master):
                    if pin == "SI":
                        found.append(("flop", instance, parity))
                elif pin == "A" and BUFFER.match(master) and pins.get("Y"):
                    stack.append((pins["Y"], parity))
                elif pin == "A" and INVERTER.match(master) and pins.get("Y"):
                    stack.append((pins["Y"], parity ^ 1))
                elif pin == "D" and LATCH.match(master) and pins.get("Q"):
                    latches.append(instance)
                    stack.append((pins["Q"], parity))
        return found, latches

    def chain(self, name, start):
        """Follow one chain from an input port bit to a scan output; returns stages, parity, end and partitions."""
        self.index(name)
        module = self.modules[name]
        outputs = self.loads[name][1]
        net, parity = start, 0
        stages, partitions, latches = [], [], []
        visited = set()
        while True:
            found, passed = self.sinks(name, net, parity)
            latches += passed
            if not found:
                raise ChainError(f"{name}: chain from {start} is broken after {len(stages)} stages "
                                 f"(net {net} reaches no SI pin and no {self.scan_out} port)")
            if len(found) > 1:
                where = ", ".join(str(item[1]) for item in found[:4])
                raise ChainError(f"{name}: chain from {start} forks after {len(stages)} stages into {where}")
            kind, target, parity = found[0]
            if kind == "port":
                return stages, parity, target, partitions, latches
            if kind == "flop":
                if target in visited:
                    raise ChainError(f"{name}: chain from {start} loops back to {target}")
                visited.add(target)
                stages.append(target)
                pins = outputs[target]
                if pins.get("QN"):
                    net, parity = pins["QN"], parity ^ 1
                elif pins.get("Q"):
                    net = pins["Q"]
                else:
                    raise ChainError(f"{name}: {target} on the chain from {start} drives nothing")
                continue
            instance, pin = target
            master = module.instances[instance][0]
            key = (master, pin)
            if key not in self.sub_chains:
                self.sub_chains[key] = self.chain(master, pin)
            inner, inner_parity, end, _, inner_latches = self.sub_chains[key]
            stages += [f"{instance}/{stage}" for stage in inner]
            latches += [f"{instance}/{latch}" for latch in inner_latches]
            partitions.append(f"{instance}.{pin}>{end}")
            parity ^= inner_parity
            net = outputs[instance].get(end)
            if net is None:
                raise ChainError(f"{name}: {instance}.{end} is not connected")


class ChainError(Exception):
    pass


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True, help="chain table")
    parser.add_argument("--bench", help="folder for the shift bench's includes")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--extra", type=int, default=32, help="pattern bits beyond the longest chain")
    parser.add_argument("--through", type=int, help="partition chains that every chain must pass")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    try:
        modules = parse(args.netlists)
    except (ValueError, StopIteration) as error:
        sys.exit(f"scan chains: cannot read the netlist: {error}")
    if args.top not in modules:
        sys.exit(f"scan chains: no module {args.top} in {' '.join(args.netlists)}")
    top = modules[args.top]
    netlist = Netlist(modules, args.scan_in, args.scan_out)
    try:
        netlist.index(args.top)
    except ValueError as error:
        sys.exit(f"scan chains: {error}")

    errors, chains, owner = [], [], {}
    inputs = top.bits(args.scan_in) if args.scan_in in top.direction else []
    if not inputs:
        errors.append(f"{args.top} has no port {args.scan_in}")
    for number, start in enumerate(reversed(inputs)):
        try:
            stages, parity, end, partitions, latches = netlist.chain(args.top, start)
        except ChainError as error:
            errors.append(str(error))
            continue
        expected = start.replace(args.scan_in, args.scan_out, 1)
        if end != expected:
            errors.append(f"chain {number} enters at {start} and leaves at {end}, not at {expected}")
        if not stages:
            errors.append(f"chain {number} has no flip-flop")
        if args.through is not None and len(partitions) != args.through:
            errors.append(f"chain {number} passes {len(partitions)} partition chains, not {args.through}")
        for stage in stages:
            owner.setdefault(stage, []).append(number)
        chains.append(dict(number=number, start=start, end=end, length=len(stages), inverts=parity,
                           partitions=partitions, latches=len(latches),
                           first=stages[0] if stages else "-", last=stages[-1] if stages else "-"))

    flops = netlist.all_flops(args.top)
    missing = [flop for flop in flops if flop not in owner]
    shared = [flop for flop, numbers in owner.items() if len(numbers) > 1]
    if missing:
        errors.append(f"{len(missing)} flip-flops are on no chain, such as {', '.join(missing[:3])}")
    if shared:
        errors.append(f"{len(shared)} flip-flops are on more than one chain, such as {', '.join(shared[:3])}")

    with open(args.report, "w") as report:
        report.write(f"{'chain':>5} {'length':>7} {'inverts':>7} {'latches':>7}  ports, partitions, first and last\n")
        for chain in chains:
            report.write(f"{chain['number']:>5} {chain['length']:>7} {chain['inverts']:>7} {chain['latches']:>7}  "
                         f"{chain['start']} > {chain['end']}  {' '.join(chain['partitions']) or '-'}  "
                         f"{chain['first']} ... {chain['last']}\n")
        report.write(f"flip-flops {len(flops)}, on chains {len(owner)}\n")
        for error in errors:
            report.write(f"error: {error}\n")
    print(open(args.report).read(), end="")
    if errors:
        sys.exit(1)

    if args.bench:
        write_bench(args, top, chains)


def write_bench(args, top, chains):
    """Two includes: the chain settings, and the DUT with every other input held low."""
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverts = ", ".join(str(chain["inverts"]) for chain in chains)
    with open(f"{args.bench}/scan_chains.svh", "w") as settings:
        settings.write(f"localparam int CHAINS = {len(chains)};\n")
        settings.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        settings.write(f"localparam bit INVERTS [CHAINS] = '{{{inverts}}};\n")
        settings.write(f"localparam int EXTRA = {args.extra};\n")
    connections = []
    for port in top.ports:
        if port in ("clk", "scan_en", args.scan_in, args.scan_out):
            connections.append(f"    .{port}({port})")
        elif top.direction.get(port) == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    with open(f"{args.bench}/scan_dut.svh", "w") as dut:
        dut.write(f"{args.top} dut (\n" + ",\n".join(connections) + "\n);\n")


if __name__ == "__main__":
    main()
