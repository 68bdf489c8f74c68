#!/usr/bin/env python3
"""Hold cells by cause"""

import argparse
import collections
import json
import re
import statistics
import sys

LATE = 1.05
EARLY = 0.95
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
RAM = re.compile(r"^fake(ram|regfile)")
DELAY_CELL = re.compile(r"^HB[1-4]xp67")


def fail(message):
    print(f"hold_classes: FAIL cannot run: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_cells(folder):
    cells = {}
    try:
        with open(f"{folder}/cells.tsv") as handle:
            next(handle)
            for line in handle:
                name, master, x, y, input_net, output_net = line.rstrip("\n").split("\t")
                cells[plain(name)] = (master, float(x), float(y), input_net, output_net)
    except (OSError, ValueError, StopIteration) as error:
        fail(f"{folder}/cells.tsv: {error}")
    return cells


def read_nets(folder):
    nets = {}
    try:
        with open(f"{folder}/nets.tsv") as handle:
            next(handle)
            for line in handle:
                net, driver, loads = line.rstrip("\n").split("\t")
                nets[net] = (driver, loads.split() if loads else [])
    except (OSError, ValueError, StopIteration) as error:
        fail(f"{folder}/nets.tsv: {error}")
    return nets


def split_entry(entry):
    pin, master = entry.rsplit(":", 1)
    if master == "port":
        return None, pin, "port"
    inst, name = pin.rsplit("/", 1)
    return plain(inst), name, master


def read_paths(path):
    try:
        with open(path) as handle:
            checks = json.load(handle)["checks"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{path}: {error}")
    return checks


def ps(value):
    return value * 1e12


def unit_of(name, level):
    if name is None:
        return "(port)"
    parts = name.split(".")
    if len(parts) == 1 or not parts[0].startswith("u_"):
        return "(glue)"
    if level == "link_tile" and parts[0] == "u_rx_front_end" and len(parts) > 2:
        return f"{parts[0]}.{re.sub(r'_lane[0-9]', '_lane*', parts[1])}"
    if level == "link_subsystem":
        return re.sub(r"[0-9]+$", "*", parts[0])
    return parts[0]


def pin_kind(pin, cells):
    """Kind of a path's start or end pin: port, flop data, scan input, RAM, tile or logic"""
    if "/" not in pin:
        return "port", None, None
    inst, name = pin.rsplit("/", 1)
    master = cells.get(inst, ("?",))[0]
    if FLOP.match(master):
        if name == "SI":
            return "SI", inst, master
        if name in ("QN", "Q", "CLK"):
            return "flop", inst, master
        return "D", inst, master
    if RAM.match(master):
        return "RAM", inst, master
    if master == "link_tile":
        return "tile", inst, master
    return "logic", inst, master


def path_figures(check):
    """Clock and data figures of one min path, in ps"""
    source_clock = check.get("source_clock_path") or []
    target_clock = check.get("target_clock_path") or []
    data = check.get("source_path") or []
    launch = ps(source_clock[-1]["arrival"]) if source_clock else 0.0
    capture = ps(target_clock[-1]["arrival"]) if target_clock else 0.0
    common = -1
    for index in range(min(len(source_clock), len(target_clock))):
        if source_clock[index]["pin"] != target_clock[index]["pin"]:
            break
        common = index
    if common >= 0:
        launch_uncommon = launch - ps(source_clock[common]["arrival"])
        capture_uncommon = capture - ps(target_clock[common]["arrival"])
        launch_levels = sum(1 for point in source_clock[common + 1:] if point["pin"].endswith(("/Y", "/GCLK")))
        capture_levels = sum(1 for point in target_clock[common + 1:] if point["pin"].endswith(("/Y", "/GCLK")))
    else:
        launch_uncommon, capture_uncommon = launch, capture
        launch_levels = capture_levels = None
    hold_delay = 0.0
    hold_cells = 0
    for index, point in enumerate(data):
        instance = point.get("instance", "")
        if instance.startswith("hold") and point["pin"].endswith("/Y") and index > 0:
            hold_delay += ps(point["arrival"] - data[index - 1]["arrival"])
            hold_cells += 1
    arrival = ps(check["data_arrival_time"])
    required = ps(check["required_time"])
    crpr = ps(check["crpr"])
    library_hold = -ps(check["margin"])
    return {
        "launch": launch,
        "capture": capture,
        "skew": capture - launch,
        "skew_nominal": capture_uncommon / LATE - launch_uncommon / EARLY,
        "launch_uncommon": launch_uncommon,
        "capture_uncommon": capture_uncommon,
        "derate": launch_uncommon * (1 - EARLY) / EARLY + capture_uncommon * (LATE - 1) / LATE,
        "levels": None if launch_levels is None else max(launch_levels, capture_levels),
        "crpr": crpr,
        "library_hold": library_hold,
        "uncertainty": required - capture - crpr - library_hold,
        "data": arrival - launch,
        "data_bare": arrival - launch - hold_delay,
        "hold_delay": hold_delay,
        "hold_cells": hold_cells,
        "slack": ps(check["slack"]),
        "slack_bare": ps(check["slack"]) - hold_delay,
        "clock": check.get("target_clock", ""),
        "launch_net": source_clock[-1].get("net") if source_clock else None,
        "capture_net": target_clock[-1].get("net") if target_clock else None,
        "launch_leaf": source_clock[-2].get("instance") if len(source_clock) > 1 else None,
        "capture_leaf": target_clock[-2].get("instance") if len(target_clock) > 1 else None,
        "distance": (abs(source_clock[-1]["x"] - target_clock[-1]["x"]) + abs(source_clock[-1]["y"] - target_clock[-1]["y"])) * 1e6
        if source_clock and target_clock else None,
    }


def classify(start_kind, end_kind, start_pin, end_pin, level):
    if end_kind == "SI":
        if start_kind == "flop":
            return "scan link"
        if start_kind == "tile":
            return "tile scan output into station" if level == "link_subsystem" else "scan link"
        return "scan input port"
    if end_kind == "RAM":
        return "RAM pins"
    if start_kind == "RAM":
        return "RAM outputs"
    if start_kind == "tile":
        return "tile output into station" if end_kind in ("D", "SI", "logic") else "tile output to port or tile"
    if end_kind == "tile":
        return "into tile pins"
    if start_kind == "port" and end_kind == "port":
        return "port to port"
    if start_kind == "port":
        return "input port"
    if end_kind == "port":
        return "output port"
    if end_kind == "D":
        return "functional D"
    return "other"


def mean(values):
    values = [value for value in values if value is not None]
    return statistics.fmean(values) if values else float("nan")


def stage_names(paths):
    """Hold cell names present in each stage's DEF, in stage order"""
    stages = []
    for path in paths:
        names = set()
        try:
            with open(path) as handle:
                for line in handle:
                    match = re.match(r"\s*-\s+(hold\d+)\s", line)
                    if match:
                        names.add(match.group(1))
        except OSError as error:
            fail(f"{path}: {error}")
        stages.append((path.rsplit("/", 1)[-1].rsplit(".", 1)[0], names))
    return stages


def analyse(folder, level):
    cells = read_cells(folder)
    nets = read_nets(folder)
    checks = read_paths(f"{folder}/hold_paths.json")
    hold = {name for name in cells if name.startswith("hold")}
    if not hold:
        fail(f"{folder}: no hold cells")

    # Chains: hold cells joined output to input, from the first non-hold driver
    driver_of = {}
    for name in hold:
        driver = nets.get(cells[name][3], ("", []))[0]
        driver_of[name] = split_entry(driver) if driver else (None, "?", "none")
    roots = [name for name in hold if driver_of[name][0] not in hold]
    chains = []
    seen = set()
    for root in sorted(roots):
        members = []
        ends = []
        queue = [root]
        while queue:
            name = queue.pop()
            if name in seen:
                continue
            seen.add(name)
            members.append(name)
            for load in nets.get(cells[name][4], ("", []))[1]:
                inst, pin, master = split_entry(load)
                if inst in hold:
                    queue.append(inst)
                else:
                    ends.append((inst, pin, master))
        chains.append({"root": root, "cells": members, "start": driver_of[root], "ends": ends})
    if len(seen) != len(hold):
        fail(f"{folder}: {len(hold) - len(seen)} hold cells outside every chain (a loop)")

    # Worst path through each hold cell, worst first
    checks.sort(key=lambda check: check["slack"])
    path_of_cell = {}
    for index, check in enumerate(checks):
        for point in check.get("source_path") or []:
            instance = point.get("instance", "")
            if instance.startswith("hold") and instance not in path_of_cell:
                path_of_cell[instance] = index
    figures = [path_figures(check) for check in checks]

    rows = []
    for chain in chains:
        indices = [path_of_cell[name] for name in chain["cells"] if name in path_of_cell]
        inst, pin, master = chain["start"]
        first_end = chain["ends"][0] if chain["ends"] else (None, "?", "none")
        end_inst, end_pin, end_master = first_end
        if end_master == "port":
            structural = "output port"
        elif end_pin == "SI" and FLOP.match(end_master):
            structural = "SI from flop" if FLOP.match(master) else "SI from other"
        elif FLOP.match(end_master):
            structural = "D"
        elif RAM.match(end_master):
            structural = "RAM pin"
        elif end_master == "link_tile":
            structural = "tile pin"
        else:
            structural = "logic"
        if indices:
            index = min(indices)
            check = checks[index]
            start_kind, start_inst, _ = pin_kind(check["startpoint"], cells)
            end_kind, end_timing_inst, _ = pin_kind(check["endpoint"], cells)
            cause = classify(start_kind, end_kind, check["startpoint"], check["endpoint"], level)
            endpoint = check["endpoint"]
            unit = unit_of(end_timing_inst if end_kind != "port" else None, level)
            if end_kind == "tile":
                unit = unit_of(start_inst, level) if start_kind not in ("port",) else "(port)"
            figure = figures[index]
        else:
            cause = "untimed"
            endpoint = None
            unit = unit_of(end_inst, level)
            figure = None
        rows.append({
            "chain": chain, "cells": len(chain["cells"]), "structural": structural, "cause": cause,
            "endpoint": endpoint, "unit": unit, "figure": figure,
            "masters": collections.Counter(cells[name][0] for name in chain["cells"]),
        })
    delay_cells = sum(1 for master, *_ in cells.values() if DELAY_CELL.match(master))
    delay_hold = sum(1 for name in hold if DELAY_CELL.match(cells[name][0]))
    rebuffers = sum(1 for name in cells if name.startswith("rebuffer"))
    placed = sum(1 for name, (master, *_) in cells.items() if master != "link_tile")
    return {
        "cells": cells, "nets": nets, "hold": hold, "rows": rows, "checks": checks, "figures": figures,
        "delay_cells": delay_cells, "delay_hold": delay_hold, "rebuffers": rebuffers, "placed": placed,
    }


def scan_links(folder, cells):
    links = []
    for check in read_paths(f"{folder}/scan_paths.json"):
        start_kind, *_ = pin_kind(check["startpoint"], cells)
        if start_kind != "flop":
            continue
        links.append(path_figures(check))
    return links


def latencies(folder, cells, level):
    """Nominal latency of each register clock pin, grouped by clock and unit"""
    groups = collections.defaultdict(dict)
    sources = [f"{folder}/scan_paths.json", f"{folder}/hold_paths.json"]
    for source in sources:
        for check in read_paths(source):
            target = check.get("target_clock_path") or []
            if not target:
                continue
            point = target[-1]
            pin = point["pin"]
            inst = pin.rsplit("/", 1)[0] if "/" in pin else None
            master = cells.get(inst, ("?",))[0] if inst else "port"
            clock = check["target_clock"]
            if RAM.match(master):
                group = f"{clock}: RAM clock pins"
            elif master == "link_tile":
                group = f"{clock}: tile clock pins"
            else:
                group = f"{clock}: {unit_of(inst, level)}"
            groups[group][pin] = ps(point["arrival"]) / LATE
    return groups


# Gains in ps of bare slack that each fix gives a chain, at FF and at SS
def _skew_gone(figure):
    return max(0.0, figure["skew_nominal"] + figure["derate"] - 0.3)


def _ram_on_time(figure):
    return max(0.0, figure["skew_nominal"])


def _lane_budget(latency):
    def gain(figure):
        return 155.0 - latency if "rx_clk" in figure["clock"] else 0.0
    return gain


def _inner_budget(figure):
    return 0.0 if "rx_clk" in figure["clock"] else 60.0


FIXES = {
    "link_tile": [
        ("scan link", "re-stitch by clock leaf after the tree", _skew_gone, _skew_gone),
        ("RAM pins", "RAM clock buffer tapped to arrive with its registers", _ram_on_time, _ram_on_time),
        ("input port", "lane budget at each corner's lane latency", _lane_budget(74.0), _lane_budget(143.0)),
        ("input port", "and inner-edge minimum at +60 ps", lambda f: _lane_budget(74.0)(f) + _inner_budget(f),
         lambda f: _lane_budget(143.0)(f) + _inner_budget(f)),
        ("functional D", "skew bound without skew on purpose", _skew_gone, _skew_gone),
        ("scan input port", "scan_in minimum at +20 ps", lambda f: 20.0, lambda f: 20.0),
    ],
    "link_subsystem": [
        ("scan link", "re-stitch by clock leaf after the tree", _skew_gone, _skew_gone),
        ("input port", "inputs budgeted one clock-to-Q after the mean (40 / 75 ps)", lambda f: 40.0, lambda f: 75.0),
        ("tile output to port or tile", "die-port minimum against the tile's own registers", lambda f: 19.5, lambda f: 19.5),
    ],
}


def table(header, rows, widths):
    line = "  ".join(f"{text:>{width}}" if index else f"{text:<{width}}" for index, (text, width) in enumerate(zip(header, widths)))
    out = [line, "-" * len(line)]
    for row in rows:
        out.append("  ".join(f"{text:>{width}}" if index else f"{text:<{width}}" for index, (text, width) in enumerate(zip(row, widths))))
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--fast", required=True, help="session folder at the fast corner")
    parser.add_argument("--slow", required=True, help="session folder at the slow corner")
    parser.add_argument("--stages", nargs="*", default=[], help="stage DEFs in flow order, for the repair step of each cell")
    parser.add_argument("--run", default="release-1.1")
    parser.add_argument("--samples", type=int, default=3)
    args = parser.parse_args()

    fast = analyse(args.fast, args.level)
    rows = fast["rows"]
    out = []
    say = out.append
    total = sum(row["cells"] for row in rows)
    say(f"hold_classes: run {args.run}, {args.level}, paths at FF from {args.fast}")
    say(f"hold cells {total} (named hold*), delay cells HB1-HB4 {fast['delay_cells']} of which {fast['delay_hold']} are hold*, "
        f"rebuffer cells {fast['rebuffers']}, placed cells {fast['placed']}, chains {len(rows)}")

    # Masters of the hold cells
    masters = collections.Counter()
    for row in rows:
        masters.update(row["masters"])
    say("masters: " + ", ".join(f"{master} {count}" for master, count in masters.most_common()))

    # Repair step of each cell, by the first stage DEF that holds it
    if args.stages:
        stages = stage_names(args.stages)
        counts = collections.Counter()
        for name in fast["hold"]:
            for stage, names in stages:
                if name in names:
                    counts[stage] += 1
                    break
            else:
                counts["later (ECO)"] += 1
        say("hold cells by the first stage that holds them: " + ", ".join(f"{stage} {counts[stage]}" for stage, _ in stages)
            + f", later (ECO) {counts['later (ECO)']}")

    # Structural end of each chain
    structural = collections.Counter()
    structural_cells = collections.Counter()
    structural_units = collections.defaultdict(collections.Counter)
    for row in rows:
        structural[row["structural"]] += 1
        structural_cells[row["structural"]] += row["cells"]
        if row["structural"] == "D":
            end_inst = row["chain"]["ends"][0][0]
            structural_units["D"][unit_of(end_inst, args.level).split(".")[0]] += 1
    say("")
    say("Chains by the first non-hold cell they reach")
    for line in table(["End", "Chains", "Cells"], [[kind, str(count), str(structural_cells[kind])] for kind, count in structural.most_common()], [22, 8, 8]):
        say(line)
    say("D chains by unit: " + ", ".join(f"{unit} {count}" for unit, count in structural_units["D"].most_common()))

    # Cause classes from the worst path through each chain
    classes = collections.defaultdict(list)
    for row in rows:
        classes[row["cause"]].append(row)
    say("")
    say("Classes by the worst hold path through each chain (FF, ps; means over the chains of a class)")
    header = ["Class", "Cells", "Chains", "Endpts", "Skew", "Nominal", "Derate", "CRPR", "LibHold", "Unc", "Bare", "Added", "BareSlk", "Slack"]
    lines = []
    ranked = sorted(classes.items(), key=lambda item: -sum(row["cells"] for row in item[1]))
    for cause, members in ranked:
        figures = [row["figure"] for row in members if row["figure"]]
        endpoints = {row["endpoint"] for row in members if row["endpoint"]}
        def m(key):
            return f"{mean(figure[key] for figure in figures):.1f}" if figures else "-"
        lines.append([cause, str(sum(row["cells"] for row in members)), str(len(members)), str(len(endpoints)),
                      m("skew"), m("skew_nominal"), m("derate"), m("crpr"), m("library_hold"), m("uncertainty"),
                      m("data_bare"), m("hold_delay"), m("slack_bare"), m("slack")])
    for line in table(header, lines, [30, 6, 6, 6, 7, 7, 6, 6, 7, 5, 6, 6, 7, 6]):
        say(line)
    say("Skew: capture minus launch clock arrival as timed (derated); Nominal: the same without derate, uncommon part only;")
    say("Derate: what the 5% early/late derate adds on the uncommon clock part; Bare: clock-to-Q, logic and wire without the hold cells;")
    say("Added: delay of the hold cells on the path; BareSlk: hold slack without them; the flow repairs to +15 ps.")

    # The corner that asks for each chain: bare slack at SS from the slow session's worst path through the same root
    slow_session = analyse(args.slow, args.level)
    slow_by_root = {row["chain"]["root"]: row for row in slow_session["rows"]}
    say("")
    say("Corner that asks for the cells (bare slack under the +15 ps repair margin)")
    header = ["Class", "Cells", "FF only", "SS only", "Both", "Neither", "BareSlk FF", "BareSlk SS", "Slack SS"]
    lines = []
    for cause, members in ranked:
        counts = collections.Counter()
        slack_ss = []
        bare_ss = []
        for row in members:
            other = slow_by_root.get(row["chain"]["root"])
            fast_need = row["figure"] is not None and row["figure"]["slack_bare"] < 15
            slow_need = other is not None and other["figure"] is not None and other["figure"]["slack_bare"] < 15
            if other is not None and other["figure"] is not None:
                bare_ss.append(other["figure"]["slack_bare"])
                slack_ss.append(other["figure"]["slack"])
            key = "Both" if fast_need and slow_need else "FF only" if fast_need else "SS only" if slow_need else "Neither"
            counts[key] += row["cells"]
        lines.append([cause, str(sum(row["cells"] for row in members)), str(counts["FF only"]), str(counts["SS only"]),
                      str(counts["Both"]), str(counts["Neither"]),
                      f"{mean(row['figure']['slack_bare'] for row in members if row['figure']):.1f}" if any(row["figure"] for row in members) else "-",
                      f"{mean(bare_ss):.1f}" if bare_ss else "-", f"{mean(slack_ss):.1f}" if slack_ss else "-"])
    for line in table(header, lines, [30, 6, 7, 7, 6, 7, 10, 10, 8]):
        say(line)
    say("Cells are counted by chain; a chain under the margin at neither corner was asked for by the flow's own estimate.")

    # Cells left under each fix, chain by chain
    # A fix gives each chain some ps of bare slack at each corner; the cells left are
    # what the rest of its need under the +15 ps margin takes at the chain's own
    # delay per cell. Removing cells also changes the wires, so the counts are estimates.
    def cells_for(figure, gain):
        if figure is None or figure["hold_cells"] == 0:
            return 0
        need = 15.0 - (figure["slack_bare"] + gain)
        per_cell = figure["hold_delay"] / figure["hold_cells"]
        return 0 if need <= 0 else int(-(-need // per_cell))

    def estimate(members, gain_fast, gain_slow):
        left = 0
        for row in members:
            other = slow_by_root.get(row["chain"]["root"])
            fast_cells = cells_for(row["figure"], gain_fast(row["figure"]) if row["figure"] else 0)
            slow_cells = cells_for(other["figure"] if other else None,
                                   gain_slow(other["figure"]) if other and other["figure"] else 0)
            left += max(fast_cells, slow_cells)
        return left

    def none(figure):
        return 0.0

    fixes = FIXES.get(args.level, [])
    say("")
    say("Cells left, estimated chain by chain (FF and SS, +15 ps margin kept unless the fix says otherwise)")
    header = ["Class", "Cells", "Needed", "Fix", "Left"]
    lines = []
    for cause, members in ranked:
        cells_now = sum(row["cells"] for row in members)
        lines.append([cause, str(cells_now), str(estimate(members, none, none)), "sign-off wires alone", ""])
        for fix_class, fix_name, gain_fast, gain_slow in fixes:
            if fix_class != cause:
                continue
            lines.append(["", "", "", fix_name, str(estimate(members, gain_fast, gain_slow))])
        lines.append(["", "", "", "margin 5 ps in place of 15", str(estimate(members, lambda f: 10.0, lambda f: 10.0))])
    for line in table(header, lines, [30, 6, 7, 40, 6]):
        say(line)
    say("Needed: cells that the final paths at sign-off's wires still need under the margin, before any fix.")

    # Units of each class
    say("")
    say("Cells by class and unit")
    for cause, members in ranked:
        units = collections.Counter()
        for row in members:
            units[row["unit"]] += row["cells"]
        say(f"  {cause}: " + ", ".join(f"{unit} {count}" for unit, count in units.most_common()))

    # Samples of each class, worst bare slack first
    say("")
    say("Samples (FF, ps): endpoint, launch, capture, launch and capture uncommon, derate, bare data, added, slack")
    for cause, members in ranked:
        timed = sorted((row for row in members if row["figure"]), key=lambda row: row["figure"]["slack_bare"])
        picks = timed[:1] + timed[len(timed) // 2:len(timed) // 2 + 1] + timed[-1:] if len(timed) >= 3 else timed
        for row in picks[:args.samples]:
            figure = row["figure"]
            say(f"  {cause:<28} {row['endpoint']:<62} L {figure['launch']:6.1f} C {figure['capture']:6.1f} "
                f"Lu {figure['launch_uncommon']:6.1f} Cu {figure['capture_uncommon']:6.1f} der {figure['derate']:5.1f} "
                f"bare {figure['data_bare']:6.1f} add {figure['hold_delay']:6.1f} ({figure['hold_cells']} cells) slack {figure['slack']:5.1f}")

    # Scan links against the clock leaves
    links = scan_links(args.fast, fast["cells"])
    if links:
        say("")
        say(f"Scan links ({len(links)}, flop QN to SI, FF, ps) by clock-tree distance between launch and capture")
        by_level = collections.defaultdict(list)
        for link in links:
            key = "same leaf net" if link["launch_net"] == link["capture_net"] else (
                f"{link['levels']} levels up" if link["levels"] is not None else "no common point")
            by_level[key].append(link)
        header = ["Leaf distance", "Links", "WithHold", "HoldCells", "Nominal", "Derate", "Bare", "BareSlk", "Dist um"]
        lines = []
        for key in sorted(by_level, key=lambda text: (text != "same leaf net", len(text), text)):
            group = by_level[key]
            lines.append([key, str(len(group)), str(sum(1 for link in group if link["hold_cells"])),
                          str(sum(link["hold_cells"] for link in group)),
                          f"{mean(link['skew_nominal'] for link in group):.1f}", f"{mean(link['derate'] for link in group):.1f}",
                          f"{mean(link['data_bare'] for link in group):.1f}", f"{mean(link['slack_bare'] for link in group):.1f}",
                          f"{mean(link['distance'] for link in group):.1f}"])
        for line in table(header, lines, [16, 6, 8, 9, 7, 6, 6, 7, 7]):
            say(line)
        crossing = sum(1 for link in links if link["launch_net"] != link["capture_net"])
        say(f"links across leaves {crossing} of {len(links)}; links on the same leaf buffer "
            f"{sum(1 for link in links if link['launch_leaf'] == link['capture_leaf'])}")
        late = [link for link in links if link["hold_cells"]]
        say(f"links with hold cells {len(late)}: captured later than launched in {sum(1 for link in late if link['skew_nominal'] > 0)}, "
            f"mean nominal skew {mean(link['skew_nominal'] for link in late):.1f} ps against {mean(link['skew_nominal'] for link in links if not link['hold_cells']):.1f} ps without")

    # Hold cells on paths captured in the late tail of the core clock
    tail = [row for row in rows if row["figure"] and row["figure"]["clock"] == "core_clk"]
    if tail:
        capture = sorted(row["figure"]["capture"] / LATE for row in tail)
        bulk = statistics.median(capture)
        late = [row for row in tail if row["figure"]["capture"] / LATE > bulk + 10.0]
        say("")
        say(f"core_clk chains captured more than 10 ps after the median capture ({bulk:.1f} ps at FF): {len(late)} chains, "
            f"{sum(row['cells'] for row in late)} cells, by class: "
            + ", ".join(f"{cause} {count}" for cause, count in collections.Counter(row['cause'] for row in late).most_common()))

    # Clock latency of each sink group at both corners
    say("")
    say("Clock latency by sink group (nominal, ps, from the clock port)")
    slow = read_cells(args.slow)
    header = ["Group", "Pins", "FF min", "FF mean", "FF max", "SS min", "SS mean", "SS max"]
    fast_groups = latencies(args.fast, fast["cells"], args.level)
    slow_groups = latencies(args.slow, slow, args.level)
    lines = []
    for group in sorted(fast_groups):
        values = list(fast_groups[group].values())
        slow_values = list(slow_groups.get(group, {}).values()) or [float("nan")]
        lines.append([group, str(len(values)), f"{min(values):.1f}", f"{mean(values):.1f}", f"{max(values):.1f}",
                      f"{min(slow_values):.1f}", f"{mean(slow_values):.1f}", f"{max(slow_values):.1f}"])
    for line in table(header, lines, [44, 5, 7, 7, 7, 7, 7, 7]):
        say(line)

    print("\n".join(out))
    if total == 0 or not rows:
        print(f"hold_classes: FAIL {args.level}: no hold cells")
        sys.exit(1)
    print(f"hold_classes: PASS {args.level}: {total} hold cells in {len(rows)} chains, {len(classes)} classes")


if __name__ == "__main__":
    main()
