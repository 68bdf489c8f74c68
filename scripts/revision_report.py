#!/usr/bin/env python3
"""Revision B targets that sign-off gives no figure for"""
import argparse
import re
import sys

HOLD_MASTER = re.compile(r"^HB[1-4]xp67_ASAP7_75t_[RLS]+$")
NOT_PLACED = re.compile(r"^(FILLER|DECAP|TAPCELL)")

parser = argparse.ArgumentParser()
parser.add_argument("--tile-def", required=True)
parser.add_argument("--top-def", required=True)
parser.add_argument("--tile-route-log", required=True, help="the tile's route stage log")
parser.add_argument("--top-route-log", required=True, help="the top's global route stage log")
parser.add_argument("--skew", required=True, help="the tile's clock skew report, with its core_clk line")
parser.add_argument("--tile-hold-max", type=int, default=1000)
parser.add_argument("--top-hold-max", type=int, default=2000)
parser.add_argument("--skew-max-ps", type=float, default=50.0)
parser.add_argument("--overflow-max", type=int, default=0)
parser.add_argument("--pending", default="signoff/pending",
                    help="open items; a missed target listed as revision_report:KEY stays open instead of failing")
arguments = parser.parse_args()

failures = []


def fail(text):
    print(f"revision_report: FAIL {text}")
    failures.append(text)


# Count hold cells (hold repair names and delay cells) and placed cells in a DEF
# Placed cells are standard cells without fill, taps and decaps, as sign-off counts them.
def count_cells(path):
    hold = 0
    named = 0
    placed = 0
    components = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                components = int(line.split()[1])
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                continue
            if not inside or not line.lstrip().startswith("- "):
                continue
            fields = line.split()
            name, master = fields[1], fields[2]
            if NOT_PLACED.match(master) or "_ASAP7_75t_" not in master:
                continue
            placed += 1
            if name.startswith("hold") or HOLD_MASTER.match(master):
                hold += 1
            if name.startswith("hold"):
                named += 1
    if components is None:
        raise ValueError(f"{path} has no COMPONENTS section")
    print(f"revision_report: {path}: {placed:,} placed cells, {hold:,} hold cells "
          f"({named:,} named by hold repair, the rest delay cells)")
    return hold, placed


# The overflow of the last global route in a stage log
def overflow_of(path, stage):
    found = None
    with open(path) as handle:
        for line in handle:
            match = re.match(rf"^summary: {stage} +.* overflow +(\S+) ", line)
            if match:
                found = match.group(1)
    if found is None or not found.isdigit():
        raise ValueError(f"{path} has no summary line of {stage} with an overflow")
    return int(found)


# The core clock's register arrival spread at SS from the clock report
def skew_of(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^clock_skew_report: core_clk +\d+ +[0-9.]+ +[0-9.]+ +([0-9.]+) ", line)
            if match:
                return float(match.group(1))
    raise ValueError(f"{path} has no core_clk line with its spread")


print("revision_report: revision B's targets without a sign-off figure")
rows = []
try:
    tile_hold, tile_placed = count_cells(arguments.tile_def)
    rows.append(("hold_cells_tile", "hold cells, tile", tile_hold, arguments.tile_hold_max, ""))
    top_hold, top_placed = count_cells(arguments.top_def)
    rows.append(("hold_cells_top", "hold cells, top level", top_hold, arguments.top_hold_max, ""))
    rows.append(("overflow_tile", "global-route overflow, tile", overflow_of(arguments.tile_route_log, "8_global_route"),
                 arguments.overflow_max, "tracks"))
    rows.append(("overflow_top", "global-route overflow, top", overflow_of(arguments.top_route_log, "6_global_route"),
                 arguments.overflow_max, "tracks"))
    rows.append(("skew_tile", "core-clock register skew, tile, SS", skew_of(arguments.skew), arguments.skew_max_ps, "ps"))
    rows.append(("placed_cells", "placed cells, both levels", top_placed + 8 * tile_placed, 425000, ""))
except (OSError, ValueError) as error:
    fail(f"cannot run: {error}")
    sys.exit(1)

# Open items of the project
pending = set()
try:
    with open(arguments.pending) as handle:
        for line in handle:
            key = line.split(" ", 1)[0].strip()
            if key.startswith("revision_report:"):
                pending.add(key.split(":", 1)[1])
except OSError as error:
    fail(f"cannot run: {error}")
    sys.exit(1)

opened = []
for key, name, value, limit, unit in rows:
    verdict = "pass" if value <= limit else ("open" if key in pending else "miss")
    text = f"{value:,.1f}" if isinstance(value, float) else f"{value:,}"
    print(f"revision_report: {verdict:4s} {name:38s} {text:>10s} {unit:6s} target at most {limit:,}")
    if verdict == "miss":
        failures.append(name)
    elif verdict == "open":
        opened.append(name)
for key in sorted(pending - {row[0] for row in rows}):
    fail(f"pending names revision_report:{key}, which is no target of this report")

if failures:
    print(f"revision_report: FAIL {len(failures)} targets missed: {', '.join(failures)}")
    sys.exit(1)
if opened:
    print(f"revision_report: OPEN {len(opened)} targets missed and listed in {arguments.pending}: {', '.join(opened)}")
else:
    print("revision_report: PASS every target met")
