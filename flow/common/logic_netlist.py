# Logic copy of a layout netlist

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--drop-cells", default="TAPCELL_|FILLER|DECAP")
arguments = parser.parse_args()

with open(arguments.netlist) as source:
    text = source.read()

# Drop cells with no logic
# Taps, fill and decap have no timing view, so nothing could read them.
statement = re.compile(r"^\s*(?:%s)\w*\s+\S+\s*\(.*?\);\n" % arguments.drop_cells, re.M | re.S)
text, dropped = statement.subn("", text)
print(f"logic netlist: dropped {dropped} fill, decap and tap cells")

# Turn each removed port into a plain wire
for port in arguments.remove_port:
    text, found = re.subn(r",\s*\b%s\b(?=[,)])" % re.escape(port), "", text, count=1)
    if not found:
        raise SystemExit(f"logic netlist: no port {port} in the port list")
    text, found = re.subn(r"^(\s*)output(\s+(?:\[[^]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", text, count=1, flags=re.M)
    if not found:
        raise SystemExit(f"logic netlist: no declaration of output {port}")
    print(f"logic netlist: port {port} removed")

with open(arguments.output, "w") as target:
    target.write(text)
print(f"logic netlist: wrote {arguments.output}")
