#!/usr/bin/env python3
"""Check that a block's timing views of three corners come from three sessions.

Usage: view_corners.py FAST.lib TYPICAL.lib SLOW.lib

A view written with several corners loaded can carry the slow corner's delays
in its fast view, which hides hold misses at the level above. Every delay arc
(cell_rise and cell_fall of each timing group of each pin) must therefore be
present in all three views, and its mean delay must rise from fast to typical
to slow by at least STEP of the slower figure. The check fails on a missing
file, a view without delay arcs, arcs that differ between the views, a value
that does not parse, or an arc out of order.
"""

import re
import sys

# Least relative step between two corners' mean delays of one arc
STEP = 0.05

PIN_RE = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
TIMING_RE = re.compile(r'^\s*timing\s*\(\s*\)\s*\{')
RELATED_RE = re.compile(r'^\s*related_pin\s*:\s*"?([^";]+)"?\s*;')
TYPE_RE = re.compile(r'^\s*timing_type\s*:\s*"?([^";]+)"?\s*;')
TABLE_RE = re.compile(r'^\s*(cell_rise|cell_fall)\s*\(')


def read_arcs(path):
    """Mean delay of each arc: (pin, related pin, timing type, n, table) -> mean."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"view-corners: FAIL cannot read {path}: {error}")
    arcs = {}
    pin = None
    depth = 0
    pin_depth = None
    timing = None
    timing_depth = None
    table = None
    values = []
    counts = {}
    for number, line in enumerate(lines, 1):
        match = PIN_RE.match(line)
        if match and pin is None:
            pin = match.group(1)
            pin_depth = depth
        elif pin is not None and TIMING_RE.match(line):
            key = (pin,)
            counts[key] = counts.get(key, 0) + 1
            timing = {"related": None, "type": "combinational", "index": counts[key]}
            timing_depth = depth
        elif timing is not None:
            match = RELATED_RE.match(line)
            if match:
                timing["related"] = match.group(1)
            match = TYPE_RE.match(line)
            if match:
                timing["type"] = match.group(1)
            match = TABLE_RE.match(line)
            if match:
                table = match.group(1)
                values = []
        if table is not None:
            for text in re.findall(r'"([^"]*)"', line):
                for item in text.split(","):
                    item = item.strip()
                    if not item:
                        continue
                    try:
                        values.append(float(item))
                    except ValueError:
                        sys.exit(f"view-corners: FAIL {path}:{number}: value '{item}' does not parse")
        depth += line.count("{") - line.count("}")
        if table is not None and "}" in line and depth <= timing_depth + 1:
            if not values:
                sys.exit(f"view-corners: FAIL {path}:{number}: {table} of pin {pin} holds no values")
            key = (pin, timing["related"], timing["type"], timing["index"], table)
            arcs[key] = sum(values) / len(values)
            table = None
        if timing is not None and depth <= timing_depth:
            timing = None
        if pin is not None and depth <= pin_depth:
            pin = None
    if depth != 0:
        sys.exit(f"view-corners: FAIL {path}: braces do not balance ({depth})")
    if not arcs:
        sys.exit(f"view-corners: FAIL {path}: no delay arcs found")
    return arcs


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: view_corners.py FAST.lib TYPICAL.lib SLOW.lib")
    names = ["fast", "typical", "slow"]
    views = [read_arcs(path) for path in sys.argv[1:]]
    keys = set(views[0])
    for name, view in zip(names[1:], views[1:]):
        if set(view) != keys:
            missing = sorted(keys ^ set(view))[:5]
            sys.exit(f"view-corners: FAIL the {name} view's arcs differ from the fast view's, e.g. {missing}")
    bad = []
    least = None
    for key in sorted(keys):
        fast, typical, slow = (view[key] for view in views)
        for lower, higher in ((fast, typical), (typical, slow)):
            step = (higher - lower) / higher if higher > 0 else -1.0
            least = step if least is None else min(least, step)
            if step < STEP:
                bad.append((key, fast, typical, slow))
                break
    pins = len({key[0] for key in keys})
    for key, fast, typical, slow in bad[:10]:
        print(f"view-corners: out of order {key[0]} ({key[1]}, {key[2]}, {key[4]}): "
              f"fast {fast:.1f}, typical {typical:.1f}, slow {slow:.1f} ps")
    if bad:
        sys.exit(f"view-corners: FAIL {len(bad)} of {len(keys)} delay arcs are not ordered "
                 f"fast < typical < slow by {STEP:.0%} each")
    print(f"view-corners: PASS {len(keys)} delay arcs on {pins} pins rise from fast to typical to slow "
          f"by at least {least:.1%} a step (at least {STEP:.0%} asked)")


if __name__ == "__main__":
    main()
