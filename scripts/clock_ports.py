#!/usr/bin/env python3
"""Clock ports of a design description, as a comma-separated list"""
import json
import sys

design = json.load(open(sys.argv[1]))
ports = [clock["port"] for clock in design["clocks"]]
if not ports:
    raise SystemExit(f"{sys.argv[1]}: no clocks")
print(", ".join(ports))
