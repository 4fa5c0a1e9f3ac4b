"""Copy an RTL file with the synchronous reset of one register taken out."""
import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("register")
args = parser.parse_args()

text = open(args.source).read()
pattern = rf"if\s*\(\s*!\s*\w+\s*\)\s*{re.escape(args.register)}\s*<=\s*[^;]+;\s*else\s*"
text, count = re.subn(pattern, "", text)
if count != 1:
    raise SystemExit(f"drop reset: {count} resets of {args.register} in {args.source}, expected one")
open(args.target, "w").write(text)
print(f"drop reset: {args.register} in {args.target} has no reset")
