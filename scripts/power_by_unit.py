#!/usr/bin/env python3
"""Power by group and by unit

Reads a sign-off run's power/instances.tsv and report.json, the level's final
netlist and the kit's Liberty, and writes reStructuredText tables (power by
group, by unit, hold cells and repair buffers) to --out.
"""
import argparse
import csv
import fnmatch
import json
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--run-dir", required=True, help="sign-off run folder (report.json, power/)")
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--run", required=True, help="run name the tables cite")
parser.add_argument("--limits", help="limits TOML whose [power] macro_mw is added to each macro")
parser.add_argument("--block", action="append", default=[],
                    help="NAME=report.json: a hardened block counted at its own run's power")
parser.add_argument("--unit", action="append", default=[],
                    help="PATTERN=LABEL: instances of top-level names matching PATTERN form unit LABEL")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
HOLD_NAME = re.compile(r"^hold\d+$")
HOLD_CELL = re.compile(r"^HB[1-4]xp67_")
REPAIR = re.compile(r"^(rebuffer|fanout|load_slew|split|wire|max_length|max_cap)\d+$")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")


def fail(message):
    print(f"power_by_unit: FAIL {message}")
    sys.exit(1)


def milliwatts(value):
    return f"{value * 1e3:,.3f}"


# Read the run
report_path = os.path.join(arguments.run_dir, "report.json")
table_path = os.path.join(arguments.run_dir, "power", "instances.tsv")
for path in (report_path, table_path, arguments.netlist):
    if not os.path.isfile(path):
        fail(f"cannot run: {path} is missing")
with open(report_path) as handle:
    figures = json.load(handle)["figures"]
if "power_mw" not in figures:
    fail(f"cannot run: {report_path} has no power figure")
with open(table_path) as handle:
    rows = list(csv.DictReader(handle, delimiter="\t"))
if not rows or "total_w" not in rows[0]:
    fail(f"cannot run: {table_path} has no instance rows")
print(f"power_by_unit: {len(rows)} instances from {table_path}")

# Fixed macro power, as the sign-off adds it
macro_mw = {}
if arguments.limits:
    with open(arguments.limits, "rb") as handle:
        macro_mw.update(tomllib.load(handle).get("power", {}).get("macro_mw", {}))
for entry in arguments.block:
    name, path = entry.split("=", 1)
    with open(path) as handle:
        macro_mw[name] = json.load(handle)["figures"]["power_mw"]

# Read the netlist and find the clock network
liberty = sorted(os.path.join(arguments.run_dir, "power", name)
                 for name in os.listdir(os.path.join(arguments.run_dir, "power")) if name.endswith(".lib"))
cells = gate_netlist.kit_liberty(extra=liberty)
instances, ports = gate_netlist.read_netlist(arguments.netlist, arguments.top)
graph = gate_netlist.Graph(instances, cells)
print(f"power_by_unit: {len(instances)} instances in {arguments.netlist}")

clock_ports = [name for name in ports if re.search(r"clk$", name) and ports[name] == "input"]
clock_nets = set()
frontier = list(clock_ports)
while frontier:
    net = frontier.pop()
    if net in clock_nets:
        continue
    clock_nets.add(net)
    for instance, pin in graph.loads.get(net, []):
        cell = cells.get(instance.cell)
        if cell is None:
            continue
        if gate_netlist.is_buffer(cell) or gate_netlist.is_inverter(cell):
            frontier.append(instance.pins["Y"])
        elif instance.cell.startswith("ICG") and pin == "CLK":
            frontier.append(instance.pins["GCLK"])
clock_instances = set()
for net in clock_nets:
    driver = graph.driver.get(net)
    if driver:
        clock_instances.add(driver[0].name)


def group_of(name, cell_name):
    cell = cells.get(cell_name)
    if cell_name in macro_mw or (cell is not None and not cell_name.endswith(("_R", "_L", "_SL"))):
        return "macro"
    if name in clock_instances:
        return "clock"
    if cell is not None and cell.sequential:
        return "register"
    return "logic"


# Unit of each instance: its own top-level name, else that of the nearest
# register, macro or output port its output reaches
patterns = [entry.split("=", 1) for entry in arguments.unit]


def unit_label(top_name):
    for pattern, label in patterns:
        if fnmatch.fnmatch(top_name, pattern):
            return label
    return top_name


def own_unit(name):
    return name.split(".", 1)[0] if "." in name else None


unit = {}
frontier = []
for name, instance in instances.items():
    owner = own_unit(name)
    if owner and instance.cell in cells or owner and instance.cell in macro_mw:
        unit[name] = owner
        frontier.append(name)
    elif not owner and not instance.cell.endswith(("_R", "_L", "_SL")) and not PHYSICAL.match(instance.cell):
        unit[name] = name
        frontier.append(name)
depth = 0
while frontier:
    depth += 1
    following = []
    for name in frontier:
        instance = instances.get(name)
        if instance is None:
            continue
        cell = cells.get(instance.cell)
        for pin, nets in instance.pins.items():
            if cell is not None and cell.direction.get(pin) == "output":
                continue
            for net in (nets if isinstance(nets, list) else [nets]):
                driver = graph.driver.get(net)
                if driver is None:
                    continue
                source = driver[0]
                if source.name in unit or source.name in clock_instances:
                    continue
                unit[source.name] = unit[name]
                following.append(source.name)
    frontier = following
# Cells that reach only output ports
for name in list(graph.driver):
    if ports.get(re.sub(r"\[\d+\]$", "", name)) != "output":
        continue
    frontier = [name]
    while frontier:
        following = []
        for net in frontier:
            driver = graph.driver.get(net)
            if driver is None or driver[0].name in unit or driver[0].name in clock_instances:
                continue
            unit[driver[0].name] = "ports"
            for pin, nets in driver[0].pins.items():
                if cells[driver[0].cell].direction.get(pin) != "output":
                    following += nets if isinstance(nets, list) else [nets]
        frontier = following

# Sum the table
group_power = Counter()
group_total = Counter()
leakage = 0.0
unit_power = defaultdict(Counter)
kind_power = defaultdict(Counter)
kind_count = Counter()
unmatched = 0
missing = set(instances) - {row["instance"] for row in rows}
for row in rows:
    name, cell_name = row["instance"], row["cell"]
    if PHYSICAL.match(cell_name):
        continue
    dynamic = float(row["internal_w"]) + float(row["switching_w"])
    leak = float(row["leakage_w"])
    group = group_of(name, cell_name)
    if group == "macro":
        dynamic += macro_mw.get(cell_name, 0.0) * 1e-3
    group_power[group] += dynamic
    group_total[group] += dynamic + leak
    leakage += leak
    total = dynamic + leak
    label = "clock network" if group == "clock" else unit_label(unit.get(name, "unattributed"))
    if name not in unit and group != "clock":
        unmatched += 1
    unit_power[label]["named" if own_unit(name) or group == "macro" else "gates"] += total
    unit_power[label]["total"] += total
    base = gate_netlist.base_cell(cell_name)
    for kind, matched in (("hold cells (hold*)", HOLD_NAME.match(name)),
                          ("HB1-HB4 cells", HOLD_CELL.match(cell_name)),
                          ("repair buffers (rebuffer*, fanout*, load_slew*)", REPAIR.match(name)),
                          ("port buffers (input*, output*)", PORT_BUFFER.match(name))):
        if matched:
            kind_power[kind]["total"] += total
            kind_power[kind]["leakage"] += leak
            kind_count[kind] += 1
            kind_power[kind][base] += total

total = sum(group_power.values()) + leakage
print(f"power_by_unit: total {total * 1e3:.2f} mW, report {figures['power_mw']:.2f} mW")
checks = [("total", total * 1e3, figures["power_mw"]),
          ("clock", group_total["clock"] * 1e3, figures["clock_power_mw"]),
          ("register", group_total["register"] * 1e3, figures["sequential_power_mw"]),
          ("logic", group_total["logic"] * 1e3, figures["combinational_power_mw"]),
          ("macro", group_total["macro"] * 1e3, figures["macro_power_mw"])]
status = 0
for label, ours, theirs in checks:
    if abs(ours - theirs) > max(0.01, 0.005 * theirs):
        print(f"power_by_unit: FAIL {label} {ours:.3f} mW against the report's {theirs:.3f} mW")
        status = 1


def rst_table(header, body):
    widths = [max(len(str(line[index])) for line in [header] + body) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for line in body:
        lines.append("  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                               for index, (cell, width) in enumerate(zip(line, widths))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


source = f"scripts/power_by_unit.py, run {arguments.run}, {arguments.top}"
out = [f".. Written by {source}; do not edit", ""]
names = {"macro": "RAMs and macros", "register": "registers", "clock": "clock network", "logic": "other logic"}
report_names = {"macro": "macro", "register": "sequential", "clock": "clock", "logic": "combinational"}
body = [[names[group], milliwatts(group_power[group]), f"{group_power[group] / total * 100:.1f}",
         f"{figures[report_names[group] + '_power_mw']:,.3f}"]
        for group in ("macro", "register", "clock", "logic")]
body.append(["leakage (all cells)", milliwatts(leakage), f"{leakage / total * 100:.1f}", "in each group"])
body.append(["total", milliwatts(total), "100.0", f"{figures['power_mw']:,.3f}"])
out += [rst_table(["Group", "Dynamic (mW)", "Share (%)", "Report's group with leakage (mW)"], body), ""]
if any(macro_mw.values()):
    fixed = ", ".join(f"{name} {value:g} mW" for name, value in sorted(macro_mw.items()))
    out += [f"Macros include the fixed power of the sign-off configuration ({fixed} an instance).", ""]

body = []
for label, power in sorted(unit_power.items(), key=lambda item: -item[1]["total"]):
    body.append([label, milliwatts(power["named"]), milliwatts(power["gates"]), milliwatts(power["total"]),
                 f"{power['total'] / total * 100:.1f}"])
out += [rst_table(["Unit", "Own cells (mW)", "Gates by fan-out (mW)", "Total (mW)", "Share (%)"], body), ""]

body = []
for kind in kind_power:
    cells_used = ", ".join(f"{name} {kind_power[kind][name] * 1e3:.3f}"
                           for name, _ in Counter({key: value for key, value in kind_power[kind].items()
                                                   if key not in ("total", "leakage")}).most_common(4))
    body.append([kind, f"{kind_count[kind]:,}", milliwatts(kind_power[kind]["total"]),
                 milliwatts(kind_power[kind]["leakage"]), cells_used])
out += [rst_table(["Cells", "Count", "Power (mW)", "Leakage (mW)", "Largest cell types (mW)"], body), ""]

with open(arguments.out, "w") as handle:
    handle.write("\n".join(out))
print("\n".join(out))
print(f"power_by_unit: {unmatched} instances without a unit, {len(missing)} netlist instances not in the table")
if status:
    sys.exit(1)
print(f"power_by_unit: PASS {arguments.top} {total * 1e3:.2f} mW in groups and units, tables in {arguments.out}")
