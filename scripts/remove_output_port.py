#!/usr/bin/env python3
"""Copy of a netlist with one output port turned into an internal wire

Usage: remove_output_port.py NETLIST TOP PORT OUT
The port leaves the top module's port list and its output declaration
becomes a wire, so that its drivers stay and nothing else changes.
"""
import re
import sys

netlist, top, port, target = sys.argv[1:5]
text = open(netlist).read()
start = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\b", text)
if not start:
    raise SystemExit(f"{netlist}: no module {top}")
end = text.index("endmodule", start.end())
module = text[start.start():end]
header_end = module.index(");")
header = module[:header_end]
body = module[header_end:]
names = re.findall(r"\b" + re.escape(port) + r"\b", header)
if not names:
    raise SystemExit(f"{netlist}: module {top} has no port {port}")
header = re.sub(r",\s*\b" + re.escape(port) + r"\b(?!\[)", "", header, count=1)
header = re.sub(r"\b" + re.escape(port) + r"\b\s*,", "", header, count=1)
body, count = re.subn(r"\boutput(\s+(?:wire\s+)?\[[^\]]+\]\s+|\s+(?:wire\s+)?)" + re.escape(port) + r"\b",
                      lambda match: "wire" + match.group(1).replace("wire", "") + port, body, count=1)
if count != 1:
    raise SystemExit(f"{netlist}: no output declaration of {port}")
with open(target, "w") as handle:
    handle.write(text[:start.start()] + header + body + text[end:])
print(f"remove_output_port: {port} of {top} is a wire in {target}")
