#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# prepare_netlist.py : netlist copy for eqcheck, less scan outputs
# ----------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--drop-cells", default=r"TAPCELL_\w+|FILLER\w*|DECAP\w*")
args = parser.parse_args()

text = open(args.netlist).read()

# top module only
start = re.search(rf"^module\s+\\?{re.escape(args.top)}\b", text, re.M)
if not start:
    sys.exit(f"prepare_netlist: module {args.top} not found in {args.netlist}")
end = text.index("endmodule", start.end())
module = text[start.start():end]

# An output leaves the port list and its declaration becomes a wire, so the
# chain that drives it stays in place but is no longer compared.
header_end = module.index(";")
header, body = module[:header_end], module[header_end:]
for port in args.remove_port:
    declared = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
    if not declared.search(body):
        sys.exit(f"prepare_netlist: {args.top} has no output {port}")
    body = declared.sub(rf"\1wire\2{port};", body)
    header, count = re.subn(rf"\s*,\s*{re.escape(port)}\b|\b{re.escape(port)}\s*,\s*", lambda match: "", header, count=1)
    if not count:
        sys.exit(f"prepare_netlist: {port} is not in the port list of {args.top}")

# Tap and filler cells have no Liberty function and join no signal net.
instance = re.compile(rf"^\s*(?:{args.drop_cells})\s+\S+\s*\((?:[^;]*?)\)\s*;\s*$\n?", re.M)
body, dropped = instance.subn("", body)

open(args.output, "w").write(text[:start.start()] + header + body + text[end:])
print(f"prepare_netlist: removed {len(args.remove_port)} ports and {dropped} tap or filler cells")
