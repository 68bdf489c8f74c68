#!/usr/bin/env python3
"""Summary of a whole sign-off run of every level"""
import argparse
import json
import os
import sys


# Figures shown for each level, in order, with their units
FIGURES = (
    ("setup_slack_ns", "setup slack", 1000.0, "ps"),
    ("hold_slack_ns", "hold slack", 1000.0, "ps"),
    ("die_area_um2", "die area", 1.0, "um2"),
    ("placed_cells", "placed cells", 1.0, ""),
    ("cell_area_um2", "cell area", 1.0, "um2"),
    ("utilisation_pct", "utilization", 1.0, "%"),
    ("power_mw", "power", 1.0, "mW"),
    ("ir_drop_pct", "static drop", 1.0, "%"),
    ("lines_percent", "line coverage", 1.0, "%"),
    ("branches_percent", "branch coverage", 1.0, "%"),
    ("mutants_percent", "mutants caught", 1.0, "%"),
    ("control_mutants_percent", "control mutants caught", 1.0, "%"),
    ("router_violations", "router violations", 1.0, ""),
    ("drc_violations", "design-rule markers", 1.0, ""),
)

# Own checks and the report excerpt that each writes, if any
EXCERPTS = {
    "flat-timing": "flat_timing.txt",
    "vt-mix": "vt_mix.txt",
    "clock-report": "clock_report_link_subsystem.txt",
    "scan-shift": "scan_shift_tile.txt",
    "scan-shift-top": "scan_shift_top.txt",
    "xprop": "xprop_netlist.txt",
    "revision-report": "revision_report.txt",
    "top-drop": "top_drop.txt",
}

parser = argparse.ArgumentParser()
parser.add_argument("--steps", required=True, help="step status table of the run")
parser.add_argument("--runs", required=True, help="folder of the sign-off runs, one folder a level")
parser.add_argument("--reports", required=True, help="folder of the own checks' excerpts")
parser.add_argument("--pending", default="signoff/pending", help="open items of the project")
parser.add_argument("--out", required=True, help="summary file to write")
parser.add_argument("--release", help="table of the runs with the release bars: level, verdict, exit, minutes")
parser.add_argument("--levels", nargs="+", default=["link_tile", "link_subsystem"],
                    help="levels signed off by the run")
parser.add_argument("--known-open", nargs="*", default=[],
                    help="levels whose project items stay open by design, such as a defect that a later ECO fixes")
arguments = parser.parse_args()
LEVELS = arguments.levels

lines = []
problems = []


def say(text=""):
    lines.append(text)


# Read the open items
pending = {}
if os.path.exists(arguments.pending):
    with open(arguments.pending) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                key, _, reason = line.strip().partition(" ")
                pending[key] = reason.strip()

# Levels
say("Sign-off of every level")
say()
for level in LEVELS:
    path = os.path.join(arguments.runs, level, "report.json")
    if not os.path.exists(path):
        say(f"{level}: no report ({path})")
        problems.append(f"{level}: no sign-off report")
        continue
    try:
        with open(path) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        figures = report["figures"]
        checks = report["checks"]
    except (OSError, ValueError, KeyError) as error:
        say(f"{level}: report unreadable: {error}")
        problems.append(f"{level}: sign-off report unreadable")
        continue
    say(f"{level}: SIGNOFF {verdict}")
    for key, label, scale, unit in FIGURES:
        if key in figures and isinstance(figures[key], (int, float)):
            value = figures[key] * scale
            if unit == "%":
                text = f"{value:.2f}"
            elif isinstance(figures[key], float):
                text = f"{value:,.1f}"
            else:
                text = f"{value:,.0f}"
            say(f"    {label:24s} {text} {unit}".rstrip())
    passed = [name for name, check in checks.items() if check.get("status") == "pass"]
    others = [(name, check) for name, check in checks.items() if check.get("status") not in ("pass", "n/a")]
    not_applicable = [name for name, check in checks.items() if check.get("status") == "n/a"]
    say(f"    checks                   {len(passed)} passed, {len(not_applicable)} not applicable, "
        f"{len(checks) - len(passed) - len(not_applicable)} other")
    for name, check in others:
        failing = [item for item in check.get("items", []) if item.get("status") not in ("pass", "n/a")]
        first = failing[0].get("text", "") if failing else ""
        # A row may name the check or each item; the report gives each item's reason
        reasons = [item.get("pending", "") for item in failing]
        row = pending.get(f"{level}:{name}", "") or (reasons[0] if reasons and all(reasons) else "")
        tag = "tool item" if row.startswith("tool:") else ("pending" if row else "not listed")
        say(f"    {check.get('status', '?'):8s} {name} ({tag}): {first[:150]}")
        known = level in arguments.known_open and row
        if not row.startswith("tool:") and not known:
            problems.append(f"{level}: {name} {check.get('status')}")
    if verdict not in ("PASS", "OPEN"):
        problems.append(f"{level}: SIGNOFF {verdict}")
    say()

# Runs with the release bars, whose verdicts are recorded and judged by nobody here
if arguments.release:
    say("Runs with the release bars (signoff run --release)")
    try:
        with open(arguments.release) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    except OSError as error:
        rows = []
        say(f"    release table unreadable: {error}")
        problems.append("release table unreadable")
    for row in rows:
        if len(row) < 4:
            say(f"    unreadable release line: {row}")
            problems.append("unreadable release line")
            continue
        level, verdict, status, minutes = row[:4]
        say(f"    {level:20s} {verdict:16s} exit {status}, {minutes} min, report build/signoff_release/{level}")
    missing = [level for level in LEVELS if level not in {row[0] for row in rows if row}]
    for level in missing:
        say(f"    {level:20s} no release run")
        problems.append(f"{level}: no release run")
    say()

# Own checks
say("Own checks")
if not os.path.exists(arguments.steps):
    say(f"no step table ({arguments.steps})")
    problems.append("no step table")
else:
    with open(arguments.steps) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3:
                say(f"unreadable step line: {line.strip()}")
                problems.append("unreadable step line")
                continue
            name, status, minutes = fields[:3]
            note = fields[3] if len(fields) > 3 else ""
            say(f"    {status:4s} {name:28s} {minutes:>4s} min {note}".rstrip())
            if status != "PASS":
                problems.append(f"{name}: {status}")
            excerpts = EXCERPTS.get(name, ())
            for excerpt in (excerpts,) if isinstance(excerpts, str) else excerpts:
                if not os.path.exists(os.path.join(arguments.reports, excerpt)):
                    continue
                with open(os.path.join(arguments.reports, excerpt)) as handle_excerpt:
                    excerpt_lines = handle_excerpt.read().splitlines()
                    # The drop estimate ends with its verdict table
                    shown = excerpt_lines[-6:] if name.startswith("top-drop") else excerpt_lines[:12]
                    for excerpt_line in shown:
                        say(f"         {excerpt_line}")
say()
if problems:
    say(f"signoff_summary: FAIL: {len(problems)} problems: " + "; ".join(problems))
else:
    say("signoff_summary: PASS: every level PASS or OPEN on tool items only (or on the listed items of a "
        "level known to stay open), and every step passed")

with open(arguments.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
sys.exit(1 if problems else 0)
