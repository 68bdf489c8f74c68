#!/usr/bin/env python3
"""Vt mix of a gate netlist"""

import argparse
import re
import sys
from collections import Counter

VTS = ("SL", "L", "R")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
# Fillers, decaps and taps carry no logic and come in every Vt to fill rows
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CELL = re.compile(r"^([A-Za-z0-9_]+)_ASAP7_75t_(SL|L|R)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", re.M)


def read_modules(path):
    """Map each module of a netlist to a counter of the masters it instantiates."""
    with open(path) as handle:
        text = handle.read()
    modules = {}
    starts = [(match.start(), match.group(1)) for match in MODULE.finditer(text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        masters = Counter()
        for match in INSTANCE.finditer(body):
            master = match.group(1)
            if master in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
                continue
            masters[master] += 1
        modules[name] = masters
    return modules


def count_vts(masters):
    """Count logic cells by Vt; return the counts and the masters of other kinds."""
    vts = Counter()
    others = Counter()
    for master, number in masters.items():
        match = CELL.match(master)
        if match and not PHYSICAL.match(master):
            vts[match.group(2)] += number
        elif not match:
            others[master] += number
    return vts, others


def share_line(label, vts, limit):
    total = sum(vts.values())
    if total == 0:
        return f"{label:<24} no logic cells", False
    shares = {vt: 100.0 * vts[vt] / total for vt in VTS}
    passed = shares["SL"] <= limit
    fields = "  ".join(f"{vts[vt]:>8,} {shares[vt]:5.1f}%" for vt in VTS)
    return f"{label:<24} {total:>9,}  {fields}  {'pass' if passed else 'over'}", passed


def main():
    parser = argparse.ArgumentParser(description="Vt mix of a gate netlist")
    parser.add_argument("netlist", help="netlist of the level")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--block-netlist", help="netlist of a hardened block instantiated by the level")
    parser.add_argument("--block", help="module of that block")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        modules = read_modules(args.netlist)
        if args.top not in modules:
            raise ValueError(f"no module {args.top} in {args.netlist}")
        top_vts, top_others = count_vts(modules[args.top])
        rows = [(f"{args.top} own cells", top_vts)]
        if args.block:
            copies = top_others.get(args.block, 0)
            if copies == 0:
                raise ValueError(f"{args.top} instantiates no {args.block}")
            blocks = read_modules(args.block_netlist)
            if args.block not in blocks:
                raise ValueError(f"no module {args.block} in {args.block_netlist}")
            block_vts, _ = count_vts(blocks[args.block])
            flat = Counter({vt: top_vts[vt] + copies * block_vts[vt] for vt in VTS})
            rows.append((f"{args.block} (one copy)", block_vts))
            rows.append((f"flat, {copies} x {args.block}", flat))
    except (OSError, ValueError) as error:
        print(f"vt_mix: FAIL cannot run: {error}")
        return 1

    print(f"vt_mix: {args.netlist}, SLVT limit {args.limit:g}% of logic cells (fillers, decaps and taps left out)")
    print(f"{'Level':<24} {'Cells':>9}  " + "  ".join(f"{VT_NAMES[vt]:>15}" for vt in VTS))
    passed = True
    for label, vts in rows:
        line, ok = share_line(label, vts, args.limit)
        print(line)
        passed = passed and ok
    verdict = "PASS" if passed else "FAIL"
    print(f"vt_mix: {verdict} {args.top}: SLVT share within {args.limit:g}% at every level" if passed
          else f"vt_mix: {verdict} {args.top}: SLVT share over {args.limit:g}% or no logic cells")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
