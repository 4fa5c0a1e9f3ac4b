import re
import sys

# Words: the port, the netlist, and the copy in which that output port becomes a plain wire.
prefix, source, target = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

header_end = text.index(");")
header, body = text[:header_end], text[header_end:]
names = [name for name in re.findall(r"[\\\w\[\]$.]+", header) if name.split("[")[0] == prefix]
if not names:
    sys.exit(f"drop_ports: no port {prefix} in {source}")
header = re.sub(r",\s*" + re.escape(prefix) + r"\b", "", header)
body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?" + re.escape(prefix) + r"\s*;)", r"\1wire\2", body,
                      count=1, flags=re.M)
if count != 1:
    sys.exit(f"drop_ports: no output declaration of {prefix} in {source}")
open(target, "w").write(header + body)
