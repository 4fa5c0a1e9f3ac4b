"""Copy a netlist with the SI connections of two scan flip-flops exchanged."""
import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--first", type=int, default=100, help="index of the first SI connection in file order")
parser.add_argument("--second", type=int, default=1500)
args = parser.parse_args()

text = open(args.source).read()
pins = list(re.finditer(r"\.SI\(([^()]*)\)", text))
if len(pins) <= max(args.first, args.second):
    raise SystemExit(f"scan fault: {args.source} has only {len(pins)} SI connections")
first, second = pins[args.first], pins[args.second]
text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)] + first.group(1)
        + text[second.end(1):])
open(args.target, "w").write(text)
print(f"scan fault: SI nets {first.group(1)} and {second.group(1)} exchanged")
