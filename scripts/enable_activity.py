#!/usr/bin/env python3
"""Enable registers and their activity

Reads a level's final netlist, the kit's Liberty, and a sign-off run's
power/instances.tsv and activity/activity.tcl. Finds every register whose D
comes back from its own output through the D-side logic, groups them by the
condition that holds them, and writes reStructuredText tables (groups ranked
by the clock power a clock gate would save, savings by group size, cell
figures) to --out and every group to --csv.
"""
import argparse
import csv
import itertools
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--run-dir", required=True, help="sign-off run folder (power/, activity/)")
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--run", required=True, help="run name the tables cite")
parser.add_argument("--clock", default="core_clk", help="clock whose cycles the duty counts")
parser.add_argument("--depth", type=int, default=4, help="logic levels searched from D back to the register")
parser.add_argument("--sizes", default="1,4,8,16", help="smallest gated group sizes to total")
parser.add_argument("--rows", type=int, default=15)
parser.add_argument("--gate-cell", default="ICGx1_ASAP7_75t_R")
parser.add_argument("--out", required=True)
parser.add_argument("--csv", required=True)
arguments = parser.parse_args()

VOLTS = 0.7
MAX_LEAVES = 14


def fail(message):
    print(f"enable_activity: FAIL {message}")
    sys.exit(1)


activity_path = os.path.join(arguments.run_dir, "activity", "activity.tcl")
table_path = os.path.join(arguments.run_dir, "power", "instances.tsv")
for path in (activity_path, table_path, arguments.netlist):
    if not os.path.isfile(path):
        fail(f"cannot run: {path} is missing")

# Read the activity the power was computed with: toggles a second and duty
activity = {}
line_pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
with open(activity_path) as handle:
    for line in handle:
        match = line_pattern.match(line.strip())
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
if arguments.clock not in activity:
    fail(f"cannot run: {activity_path} has no activity for {arguments.clock}")
print(f"enable_activity: {len(activity)} pins and ports with activity from {activity_path}")

with open(table_path) as handle:
    power = {row["instance"]: row for row in csv.DictReader(handle, delimiter="\t")}

# Read the netlist
liberty = sorted(os.path.join(arguments.run_dir, "power", name)
                 for name in os.listdir(os.path.join(arguments.run_dir, "power")) if name.endswith(".lib"))
cells = gate_netlist.kit_liberty(extra=liberty)
instances, ports = gate_netlist.read_netlist(arguments.netlist, arguments.top)
graph = gate_netlist.Graph(instances, cells)
print(f"enable_activity: {len(instances)} instances in {arguments.netlist}")


def canonical(net):
    """The net behind buffers and inverters, and whether it is inverted"""
    inverted = 0
    while True:
        driver = graph.driver.get(net)
        if driver is None:
            return net, inverted
        instance = driver[0]
        cell = cells.get(instance.cell)
        if gate_netlist.is_buffer(cell):
            net = instance.pins["A"]
        elif gate_netlist.is_inverter(cell):
            net = instance.pins["A"]
            inverted ^= 1
        else:
            return net, inverted


def pin_activity(instance_name, pin):
    """Activity of a pin; the activity file writes a hierarchy divider as a dot"""
    return activity.get(f"{instance_name}.{pin}") or activity.get(f"{instance_name.replace('/', '.')}.{pin}")


def activity_of(net):
    """Toggles a second and duty of a canonical net, from its driver's pin"""
    driver = graph.driver.get(net)
    return pin_activity(driver[0].name, driver[1]) if driver else activity.get(net)


def clock_root(net):
    """Clock port behind the clock tree and any clock gate"""
    gated = False
    for _ in range(64):
        driver = graph.driver.get(net)
        if driver is None:
            return net, gated
        instance = driver[0]
        if instance.cell.startswith("ICG"):
            gated = True
            net = instance.pins["CLK"]
        elif "A" in instance.pins:
            net = instance.pins["A"]
        else:
            return net, gated
    return net, gated


def input_pins(instance):
    cell = cells[instance.cell]
    return [pin for pin in instance.pins if cell.direction.get(pin) == "input"]


def output_pin(instance):
    cell = cells[instance.cell]
    outputs = [pin for pin in instance.pins if cell.direction.get(pin) == "output"]
    return outputs[0] if len(outputs) == 1 else None


def reaches(net, target, depth, memo):
    """Whether the canonical net reaches target within depth logic levels"""
    if net == target:
        return True
    if depth == 0:
        return False
    key = (net, depth)
    if key in memo:
        return memo[key]
    memo[key] = False
    driver = graph.driver.get(net)
    result = False
    if driver is not None:
        instance = driver[0]
        cell = cells.get(instance.cell)
        if cell is not None and not cell.sequential and instance.cell.endswith(("_R", "_L", "_SL")) \
                and output_pin(instance):
            result = any(reaches(canonical(instance.pins[pin])[0], target, depth - 1, memo)
                         for pin in input_pins(instance))
    memo[key] = result
    return result


def cone(d_net, target, depth):
    """Cells on the paths from D back to target, and the leaves of that cone"""
    memo = {}
    inside = set()
    leaves = set()
    frontier = [(canonical(d_net)[0], depth)]
    seen = set()
    while frontier:
        net, level = frontier.pop()
        if (net, level) in seen:
            continue
        seen.add((net, level))
        if net != target and level > 0 and reaches(net, target, level, memo):
            instance = graph.driver[net][0]
            inside.add(net)
            for pin in input_pins(instance):
                frontier.append((canonical(instance.pins[pin])[0], level - 1))
        else:
            leaves.add(net)
    return inside, leaves


def truth_table(d_net, inside, leaves):
    """Bit mask of D over every assignment of the leaves"""
    order = sorted(leaves)
    rows = 1 << len(order)
    full = (1 << rows) - 1
    values = {}
    for index, net in enumerate(order):
        block = 1 << index
        pattern = 0
        for row in range(rows):
            if row & block:
                pattern |= 1 << row
        values[net] = pattern

    def value(net):
        root, inverted = canonical(net)
        if root not in values:
            instance = graph.driver[root][0]
            cell = cells[instance.cell]
            inputs = {pin: value(instance.pins[pin]) for pin in input_pins(instance)}
            values[root] = gate_netlist.evaluate_masks(cell.function[output_pin(instance)], inputs, full)
        return values[root] ^ full if inverted else values[root]

    return order, value(d_net), full


def hold_condition(order, table, full, target):
    """Smallest set of (net, value) under which D equals the register's own Q"""
    index = {net: position for position, net in enumerate(order)}
    rows = full.bit_length()
    q_mask = 0
    for row in range(rows):
        # Q is the complement of the QN net
        if not row >> index[target] & 1:
            q_mask |= 1 << row
    masks = {}
    for net in order:
        if net == target:
            continue
        ones = 0
        for row in range(rows):
            if row >> index[net] & 1:
                ones |= 1 << row
        masks[net] = (full ^ ones, ones)
    differs = table ^ q_mask
    candidates = [net for net in order if net != target]
    for size in (1, 2, 3):
        found = []
        for nets in itertools.combinations(candidates, size):
            for values in itertools.product((0, 1), repeat=size):
                selected = full
                for net, held in zip(nets, values):
                    selected &= masks[net][held]
                if selected and not differs & selected:
                    found.append(tuple(zip(nets, values)))
        if found:
            # Prefer the condition that holds the register in most rows
            return found[0]
    return None


# Find the registers and what holds them
registers = [instance for instance in instances.values()
             if instance.cell in cells and cells[instance.cell].sequential and "QN" in instance.pins and "D" in instance.pins]
print(f"enable_activity: {len(registers)} registers")
clock_rate = activity[arguments.clock][0] / 2
groups = defaultdict(list)
kinds = Counter()
for number, register in enumerate(registers, 1):
    qn = register.pins["QN"]
    d_net = register.pins["D"]
    if not reaches(canonical(d_net)[0], qn, arguments.depth, {}):
        kinds["no feedback"] += 1
        continue
    inside, leaves = cone(d_net, qn, arguments.depth)
    if len(leaves) > MAX_LEAVES:
        kinds["feedback, cone too wide"] += 1
        continue
    order, table, full = truth_table(d_net, inside, leaves)
    condition = hold_condition(order, table, full, qn)
    if condition is None:
        kinds["feedback, no hold condition"] += 1
        continue
    kinds["enable register"] += 1
    groups[tuple(sorted(condition))].append(register)
    if number % 2000 == 0:
        print(f"enable_activity: {number} of {len(registers)} registers traced")
for kind, count in kinds.most_common():
    print(f"enable_activity: {kind}: {count}")

# Clock power of one register: its internal power when neither D nor QN moves,
# and its share of the switching of the leaf clock nets
def clock_fraction(register):
    """Clock edges at the register against those of its clock port"""
    port = clock_root(register.pins["CLK"])[0]
    pin = pin_activity(register.name, "CLK")
    if pin is None or port not in activity or not activity[port][0]:
        return None
    return pin[0] / activity[port][0]


idle = []
for register in registers:
    if (clock_fraction(register) or 0.0) < 0.99:
        continue
    row = power.get(register.name)
    d_pin = (pin_activity(register.name, "D") or (None,))[0]
    q_pin = (pin_activity(register.name, "QN") or (None,))[0]
    if row and d_pin == 0 and q_pin == 0 and gate_netlist.base_cell(register.cell) == "SDFHx1":
        idle.append(float(row["internal_w"]))
if not idle:
    fail("cannot run: no register without activity to take the clock-pin power from")
idle.sort()
idle_internal = idle[len(idle) // 2]
leaf_switching = 0.0
driver_switching = {}
for register in registers:
    driver = graph.driver.get(register.pins["CLK"])
    if driver:
        driver_switching[driver[0].name] = float(power.get(driver[0].name, {}).get("switching_w", 0.0))
leaf_loads = Counter()
for register in registers:
    driver = graph.driver.get(register.pins["CLK"])
    if driver:
        leaf_loads[driver[0].name] += 1
for name, switching in driver_switching.items():
    sinks = len(graph.loads.get(instances[name].pins["Y"] if "Y" in instances[name].pins else instances[name].pins.get("GCLK"), []))
    leaf_switching += switching * leaf_loads[name] / max(sinks, 1)
leaf_share = leaf_switching / len(registers)
clock_pin_cap = cells[gate_netlist.base_cell(registers[0].cell) + "_ASAP7_75t_R"].capacitance.get("CLK", 0.0)
per_register = idle_internal + leaf_share
print(f"enable_activity: idle register internal {idle_internal * 1e6:.3f} uW (median of {len(idle)}), "
      f"leaf clock switching share {leaf_share * 1e6:.3f} uW, clock pin {clock_pin_cap:.3f} fF")

gates = [instance for instance in instances.values() if instance.cell.startswith("ICG")]
gate_cost = []
for gate in gates:
    row = power.get(gate.name)
    if row:
        gate_cost.append(float(row["internal_w"]))
gate_cell = cells.get(arguments.gate_cell)
gate_pin_cap = gate_cell.capacitance.get("CLK", 0.0) if gate_cell else 0.0
gate_pin_switching = gate_pin_cap * 1e-15 * VOLTS ** 2 * clock_rate
gate_internal = sorted(gate_cost)[len(gate_cost) // 2] if gate_cost else None
if gate_internal is None:
    fail("cannot run: no clock gate in the netlist to take its own power from")
per_gate = gate_internal + gate_pin_switching
print(f"enable_activity: clock gate {arguments.gate_cell}: internal {gate_internal * 1e6:.3f} uW (median of "
      f"{len(gate_cost)} in the netlist), clock pin {gate_pin_cap:.3f} fF, {gate_pin_switching * 1e6:.3f} uW")


# Describe each group
def unit_of(name):
    parts = name.split("$")[0].split(".")
    if len(parts) > 2 and parts[1].startswith("u_"):
        return ".".join(parts[:2])
    return parts[0] if len(parts) > 1 else "(top)"


def signal_name(net):
    driver = graph.driver.get(net)
    if driver and driver[0].cell in cells and cells[driver[0].cell].sequential:
        return driver[0].name.split("$")[0] + " (QN)"
    return net


summary = []
for condition, members in groups.items():
    enabled = 0.0
    least = 0.0
    toggles = 0.0
    known = True
    for net, held in condition:
        figures = activity_of(net)
        if figures is None:
            known = False
            continue
        rate, duty = figures
        # The duty of a condition of several nets lies between the largest
        # single duty and their sum, because the activity holds each net alone
        enabled += duty if held == 0 else 1.0 - duty
        least = max(least, duty if held == 0 else 1.0 - duty)
        toggles += rate / clock_rate
    enabled = min(enabled, 1.0)
    units = Counter(unit_of(member.name) for member in members)
    domains = Counter(clock_root(member.pins["CLK"])[0] for member in members)
    already = sum(clock_root(member.pins["CLK"])[1] for member in members)
    registers_power = sum(float(power[member.name]["total_w"]) for member in members if member.name in power)
    # A register behind one of the existing gates sees only that gate's edges.
    # A new gate inside it is taken to open only while the existing one is
    # open, so it saves the difference of the two.
    fractions = [clock_fraction(member) for member in members]
    known = known and None not in fractions
    running = sum(fractions) / len(fractions) if known else 1.0
    clock_now = len(members) * per_register * running
    saving = len(members) * max(running - enabled, 0.0) * per_register if known else None
    saving_most = len(members) * max(running - least, 0.0) * per_register if known else None
    group_gate_cost = per_gate * running
    if any(re.match(r"lane\d_rx_clk$", domain) for domain in domains):
        zone = "lane clock"
    elif any(domain != arguments.clock for domain in domains):
        zone = "other clock"
    elif any(re.search(r"lane\d", unit_name) for unit_name in units):
        zone = "core, lane unit"
    else:
        zone = "core"
    names = Counter(re.sub(r"\[\d+\]", "[]", member.name.split("$")[0]) for member in members)
    summary.append({
        "enable": " | ".join(f"{'!' if held else ''}{signal_name(net)}" for net, held in condition),
        "hold": " and ".join(f"{signal_name(net)}={held}" for net, held in condition),
        "registers": len(members),
        "unit": ", ".join(unit_name for unit_name, _ in units.most_common(2)),
        "example": names.most_common(1)[0][0],
        "clock": ", ".join(domain for domain, _ in domains.most_common(2)),
        "zone": zone,
        "gated": already,
        "enabled": enabled if known else None,
        "enabled_least": least if known else None,
        "toggles": toggles if known else None,
        "terms": len(condition),
        "clock_now": clock_now,
        "registers_power": registers_power,
        "clock_running": running,
        "saving": saving,
        "gate_cost": group_gate_cost,
        "saving_most": saving_most,
    })
summary.sort(key=lambda item: -(item["saving"] or 0.0))

with open(arguments.csv, "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=list(summary[0].keys()))
    writer.writeheader()
    writer.writerows(summary)


def rst_table(header, body):
    widths = [max(len(str(line[index])) for line in [header] + body) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for line in body:
        lines.append("  ".join(str(cell).ljust(width) if index < 3 else str(cell).rjust(width)
                               for index, (cell, width) in enumerate(zip(line, widths))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


total_registers = sum(item["registers"] for item in summary)
out = [f".. Written by scripts/enable_activity.py, run {arguments.run}, {arguments.top}; do not edit", ""]
body = [[kind, f"{count:,}"] for kind, count in kinds.most_common()]
named = sum(1 for members in groups.values() for member in members if re.search(r"\$_S?DFFC?E_", member.name))
body.append(["of the enable registers, named as enable flops by synthesis", f"{named:,}"])
behind = sum(1 for members in groups.values() for member in members if clock_root(member.pins["CLK"])[1])
body.append(["of the enable registers, behind one of the existing clock gates", f"{behind:,}"])
body.append(["registers", f"{len(registers):,}"])
body.append(["enable groups", f"{len(summary):,}"])
body.append(["clock gates already in the netlist", f"{len(gates)}"])
out += [rst_table(["Registers", "Count"], body), ""]

body = [["register clock power, idle internal (median)", f"{idle_internal * 1e6:.3f}"],
        ["register share of leaf clock-net switching", f"{leaf_share * 1e6:.3f}"],
        ["register clock power used below", f"{per_register * 1e6:.3f}"],
        [f"clock gate internal (median of the {len(gate_cost)} in the netlist)", f"{gate_internal * 1e6:.3f}"],
        [f"{arguments.gate_cell} clock pin switching", f"{gate_pin_switching * 1e6:.3f}"],
        ["clock gate cost used below", f"{per_gate * 1e6:.3f}"]]
out += [rst_table(["Figure", "uW"], body), ""]

body = []
for rank, item in enumerate(summary[:arguments.rows], 1):
    body.append([str(rank), item["example"], item["enable"], item["unit"], item["zone"], item["registers"],
                 "n/a" if item["enabled"] is None else (f"{item['enabled_least']:.3f}-" if item["terms"] > 1 else "")
                 + f"{item['enabled']:.3f}",
                 "n/a" if item["toggles"] is None else f"{item['toggles']:.3f}",
                 f"{item['clock_now'] * 1e3:.3f}",
                 "n/a" if item["saving"] is None else f"{item['saving'] * 1e3:.3f}"])
out += [rst_table(["Rank", "Registers of the group", "Enable", "Unit", "Zone", "Registers", "Duty", "Toggles/cycle",
                   "Clock now (mW)", "Saving (mW)"], body), ""]

body = []
for size in [int(value) for value in arguments.sizes.split(",")]:
    chosen = [item for item in summary if item["registers"] >= size and item["saving"] is not None]
    gross = sum(item["saving"] for item in chosen)
    cost = sum(item["gate_cost"] for item in chosen)
    most = sum(item["saving_most"] for item in chosen)
    lane = sum(item["saving"] for item in chosen if item["zone"] != "core")
    body.append([f"at least {size}", f"{len(chosen):,}", f"{sum(item['registers'] for item in chosen):,}",
                 f"{gross * 1e3:.3f}", f"{cost * 1e3:.3f}", f"{(gross - cost) * 1e3:.3f}",
                 f"{(most - cost) * 1e3:.3f}", f"{lane * 1e3:.3f}"])
out += [rst_table(["Groups gated", "Groups", "Registers", "Saving (mW)", "Gates' cost (mW)", "Net (mW)",
                   "Net, larger single duty (mW)", "Of it outside core units (mW)"], body), ""]

# Sum by unit, gating groups of at least the second size
size = [int(value) for value in arguments.sizes.split(",")][1]
by_unit = defaultdict(Counter)
for item in summary:
    unit_name = item["unit"].split(",")[0]
    by_unit[unit_name]["registers"] += item["registers"]
    by_unit[unit_name]["groups"] += 1
    by_unit[unit_name]["clock_now"] += item["clock_now"]
    if item["registers"] >= size and item["saving"] is not None:
        by_unit[unit_name]["gated"] += 1
        by_unit[unit_name]["net"] += item["saving"] - item["gate_cost"]
body = []
for unit_name, figures in sorted(by_unit.items(), key=lambda pair: -pair[1]["net"]):
    body.append([unit_name, f"{figures['registers']:,}", f"{figures['groups']:,}", f"{figures['gated']:,}",
                 f"{figures['clock_now'] * 1e3:.3f}", f"{figures['net'] * 1e3:.3f}"])
out += [rst_table(["Unit", "Enable registers", "Groups", f"Groups of {size} or more",
                   "Clock now (mW)", f"Net saving, groups of {size} or more (mW)"], body), ""]

zones = Counter()
zone_registers = Counter()
for item in summary:
    zones[item["zone"]] += 1
    zone_registers[item["zone"]] += item["registers"]
out += [f"Enable registers by zone: " + ", ".join(f"{zone} {zone_registers[zone]:,} in {zones[zone]:,} groups"
                                                 for zone in sorted(zones)) + ".", ""]

with open(arguments.out, "w") as handle:
    handle.write("\n".join(out))
print("\n".join(out))
print(f"enable_activity: PASS {total_registers:,} enable registers in {len(summary):,} groups, "
      f"tables in {arguments.out}, groups in {arguments.csv}")
