#!/usr/bin/env python3
"""Four-state reset check of the tile"""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
RAM_MODELS = ("rtl/models/fakeram_256x128.sv", "rtl/models/fakeregfile_32x46.sv")
START_MODES = ("running", "lanes_stopped", "lanes_with_release")


SUMMARY = {"path": None, "lines": []}


def write_summary(verdict):
    """Write the kept lines and the verdict as a short excerpt, when one was asked for."""
    if SUMMARY["path"]:
        os.makedirs(os.path.dirname(os.path.abspath(SUMMARY["path"])), exist_ok=True)
        with open(SUMMARY["path"], "w") as handle:
            handle.write("\n".join(SUMMARY["lines"] + [verdict]) + "\n")


def fail(message):
    print(f"xprop: FAIL: {message}", flush=True)
    write_summary(f"xprop: FAIL: {message}")
    sys.exit(1)


def rtl_files(sources):
    """Files of the tile's RTL under the folder SOURCES, with the cell and RAM models."""
    file_list = os.path.join(sources, "rtl/link_tile.f")
    if not os.path.isfile(file_list):
        fail(f"no file list {file_list}")
    files = []
    with open(file_list) as handle:
        for line in handle:
            name = line.split("#")[0].strip()
            if name:
                files.append(os.path.join(sources, name))
    models = os.path.join(sources, "rtl/models")
    files += sorted(os.path.join(models, name) for name in os.listdir(models) if name.endswith(".sv"))
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", metavar="DIR", help="folder holding rtl/link_tile.f and rtl/models")
    source.add_argument("--netlist", help="gate netlist of link_tile")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--modes", default=",".join(START_MODES), help="start modes, comma separated")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--summary", help="file for a short excerpt of the run")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    out = os.path.abspath(args.out)
    SUMMARY["path"] = args.summary
    SUMMARY["lines"] = [f"Four-state reset check of link_tile, {'RTL in ' + args.rtl if args.rtl else 'netlist ' + args.netlist}",
                        f"Four-state run from unknown register contents, seed {args.seed}"]

    # Sources: the RTL with its models, or the netlist with the cell and RAM models
    if args.rtl:
        files = rtl_files(os.path.abspath(args.rtl))
        environment = dict(os.environ)
    else:
        if not os.path.isfile(args.netlist):
            fail(f"no netlist {args.netlist}")
        cells = os.path.join(out, "cells.v")
        subprocess.run([sys.executable, os.path.join(ROOT, "scripts/kit_cell_models.py"), KIT_MODELS, cells], check=True)
        files = [cells] + [os.path.join(ROOT, model) for model in RAM_MODELS] + [os.path.abspath(args.netlist)]
        environment = dict(os.environ, SIM_NETLIST="1")
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        fail(f"missing sources: {' '.join(missing)}")
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files + [os.path.join(ROOT, "tests/xprop/xprop_tb.sv")]) + "\n")

    # One run from unknown contents for each start mode; a run passes only on the bench's PASS line and exit 0
    modes = [mode for mode in args.modes.split(",") if mode]
    failed = []
    for mode in modes:
        if mode not in START_MODES:
            fail(f"unknown start mode {mode}")
        log = os.path.join(out, f"xprop_{mode}.log")
        print(f"xprop: {mode}: simulating, transcript in {log}", flush=True)
        status = subprocess.run([os.path.join(ROOT, "tools/sim.sh"), file_list, "xprop_tb", str(args.seed), log,
                                 f"+start={mode}"], env=environment).returncode
        transcript = []
        if os.path.isfile(log):
            with open(log) as handle:
                transcript = handle.read().splitlines()
        for line in transcript:
            message = re.search(r"xprop: (.*)", line)
            if not message:
                continue
            if line.startswith("ERROR") or re.match(r"FAIL |\d+ core|watchdog", message.group(1)) \
                    or re.search(r"first unknown|traffic done|link up", message.group(1)):
                print(f"xprop: {mode}: {message.group(1)}", flush=True)
        passed = any(line.startswith(f"xprop: PASS ({mode})") for line in transcript)
        if status != 0 or not passed:
            if not any(line.startswith("xprop:") for line in transcript):
                print("\n".join(transcript[-20:]))
            failed.append(mode)
            print(f"xprop: {mode}: FAIL (simulator exit {status})", flush=True)
            unknown = [line for line in transcript if re.search(r"xprop: FAIL .*unknown|first unknown", line)]
            SUMMARY["lines"].append(f"{mode}: FAIL" + (f", {unknown[0].split('xprop: ', 1)[1]}" if unknown else ""))
        else:
            print(f"xprop: {mode}: PASS", flush=True)
            samples = [line.split("xprop: ", 1)[1] for line in transcript if re.search(r"xprop: \d+ core .*samples checked", line)]
            SUMMARY["lines"].append(f"{mode}: PASS, no control output unknown" + (f", {samples[0]}" if samples else ""))

    if failed:
        fail(f"{len(failed)} of {len(modes)} start modes: {' '.join(failed)}")
    print(f"xprop: PASS, {len(modes)} start modes", flush=True)
    write_summary(f"xprop: PASS, {len(modes)} start modes")


if __name__ == "__main__":
    main()
