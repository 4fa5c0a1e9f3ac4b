"""Run-time copies of the kit's RVT cell models under the LVT and SLVT names."""
import argparse
import glob
import os
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("models", help="folder of the kit's RVT Verilog models")
parser.add_argument("out", help="folder for the copies")
args = parser.parse_args()

sources = sorted(glob.glob(os.path.join(args.models, "*_RVT_*.v")))
if not sources:
    raise SystemExit(f"cell models: no RVT models in {args.models}")
os.makedirs(args.out, exist_ok=True)

# The user primitives are shared by all three flavours, so the copies leave them out.
text = "".join(open(path).read() for path in sources)
cells = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
for flavour in ("L", "SL"):
    with open(os.path.join(args.out, f"asap7_{flavour}.v"), "w") as copy:
        copy.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", cells))
# Taps, fillers and decaps have no function, and come from the kit's empty modules, which exist in RVT alone;
# a routed netlist also holds them in the other flavours.
empty = os.path.join(args.models, "empty.v")
if not os.path.exists(empty):
    raise SystemExit(f"cell models: no {empty}")
physical = [empty]
for flavour in ("L", "SL"):
    path = os.path.join(args.out, f"empty_{flavour}.v")
    with open(path, "w") as copy:
        copy.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", open(empty).read()))
    physical.append(path)
with open(os.path.join(args.out, "files.f"), "w") as listing:
    for path in sources + physical + [os.path.join(args.out, f"asap7_{flavour}.v") for flavour in ("L", "SL")]:
        listing.write(f"-v {os.path.abspath(path)}\n")
