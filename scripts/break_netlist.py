#!/usr/bin/env python3
"""Copy of a netlist with one fault planted, for testing the equivalence check

The output link_dl_up is cut from its driver and tied to 1, which differs
from the design as soon as reset has acted.
"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
port = "link_dl_up"
text = open(source).read()
driver = re.compile(r"\.(Y|Q|QN)\(" + port + r"\)")
if len(driver.findall(text)) != 1:
    raise SystemExit(f"{source}: expected one driver of {port}")
text = driver.sub(lambda match: f".{match.group(1)}({port}_cut)", text)
declaration = re.search(r"\boutput\s+" + port + r"\s*;", text)
if not declaration:
    raise SystemExit(f"{source}: no declaration of {port}")
text = text[:declaration.end()] + f"\n wire {port}_cut;" + text[declaration.end():]
end = text.rindex("endmodule")
text = text[:end] + f" assign {port} = 1'b1;\n" + text[end:]
open(target, "w").write(text)
print(f"break_netlist: {port} tied to 1 in {target}")
