#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist"""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
RAM_MODELS = ("rtl/models/fakeram_256x128.sv", "rtl/models/fakeregfile_32x46.sv")


SUMMARY = {"path": None, "lines": []}


def write_summary(verdict):
    """Write the kept lines and the verdict as a short excerpt, when one was asked for."""
    if SUMMARY["path"]:
        os.makedirs(os.path.dirname(os.path.abspath(SUMMARY["path"])), exist_ok=True)
        with open(SUMMARY["path"], "w") as handle:
            handle.write("\n".join(SUMMARY["lines"] + [verdict]) + "\n")


def fail(message):
    print(f"scan_shift: FAIL: {message}", flush=True)
    write_summary(f"scan_shift: FAIL: {message}")
    sys.exit(1)


def read_chains(path):
    """Return {chain: (clock, [flop names])} from a chain list."""
    if not os.path.isfile(path):
        fail(f"no chain list {path}")
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            header = re.match(r"chain\s+(\d+)\s+clock\s+(\S+)\s+length\s+(\d+)", line)
            if header:
                current = int(header.group(1))
                chains[current] = (header.group(2), [], int(header.group(3)))
            elif line.strip() and current is not None:
                chains[current][1].append(line.strip())
    result = {}
    for chain, (clock, flops, length) in chains.items():
        if len(flops) != length:
            fail(f"{path}: chain {chain} lists {len(flops)} flops but says length {length}")
        result[chain] = (clock, flops)
    if not result:
        fail(f"{path} lists no chains")
    return result


def scan_flops(netlist):
    """Return the names of the instances in a netlist that have a scan input."""
    with open(netlist) as handle:
        text = handle.read()
    names = set()
    for match in re.finditer(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(([^;]*);", text, re.M):
        if ".SI(" in match.group(2):
            names.add(match.group(1).lstrip("\\"))
    return names


def plain(flops):
    """Flop names without the escapes of a chain list."""
    return [name.replace("\\", "") for name in flops]


def check_listed_flops(netlist, chain_list, chains):
    """Fail unless every flop of a chain list is a scan flop of the netlist."""
    present = scan_flops(netlist)
    listed = [name for _, flops in chains.values() for name in plain(flops)]
    absent = [name for name in listed if name not in present]
    if absent:
        fail(f"{len(absent)} of {len(listed)} flops of {chain_list} are not scan flops in {netlist}, "
             f"first {absent[0]}; the chain list belongs to another layout")
    print(f"scan_shift: {len(listed)} flops of {chain_list} found in {netlist}", flush=True)


def module_ports(netlist, module):
    """Return [(direction, width, name)] of a module in a netlist."""
    with open(netlist) as handle:
        text = handle.read()
    start = re.search(rf"^\s*module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        fail(f"{netlist} has no module {module}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = []
    for match in re.finditer(r"^\s*(input|output)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([\w\\$\[\]]+)\s*;", body, re.M):
        width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
        ports.append((match.group(1), width, match.group(5)))
    if not ports:
        fail(f"no ports found for {module} in {netlist}")
    return ports


def write_netlist_copy_with_swap(netlist, out_path, flops, position):
    """Copy a netlist with the scan inputs of two neighbouring flops exchanged.

    The first flop then loops on itself and the chain is one flop shorter
    with its polarity flipped.
    """
    first = flops[position].replace("\\", "")
    second = flops[position + 1].replace("\\", "")
    with open(netlist) as handle:
        text = handle.read()
    nets = []
    spans = []
    for name in (first, second):
        # An instance name is escaped when it holds characters such as '.' or '$',
        # and plain otherwise, as the spare flops' names are
        instance = re.compile(r"\s(?:\\" + re.escape(name) + r"\s|" + re.escape(name) + r"\s*\()")
        found = instance.search(text)
        if not found:
            fail(f"flop {name} not found in {netlist}")
        start = found.start()
        end = text.find(";", start)
        si = re.compile(r"\.SI\(([^()]*)\)").search(text, start, end)
        if not si:
            fail(f"flop {name} has no SI connection")
        nets.append(si.group(1))
        spans.append(si.span(1))
    # Replace the later span first so that the earlier offsets stay valid
    order = sorted(range(2), key=lambda index: spans[index][0], reverse=True)
    for index in order:
        begin, finish = spans[index]
        text = text[:begin] + nets[1 - index] + text[finish:]
    with open(out_path, "w") as handle:
        handle.write(text)
    print(f"scan_shift: broken copy {out_path}: SI of {first} ({nets[0]}) and {second} ({nets[1]}) exchanged", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=("link_tile", "link_subsystem"))
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlist of the level, then of any block it holds")
    parser.add_argument("--chains", required=True, help="chain list of the level")
    parser.add_argument("--block-chains", help="chain list of the tile, for the top level")
    parser.add_argument("--blocks", type=int, default=8, help="tile instances at the top level")
    parser.add_argument("--block-instance", default="u_tile%d", help="name of tile instance N, as a format")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--summary", help="file for a short excerpt of the run")
    parser.add_argument("--swap-link", type=int, metavar="CHAIN", action="append", default=[],
                        help="exchange the scan inputs of two flops of CHAIN in a copy of its netlist; "
                             "at the top, a chain below the tile's count names a tile chain")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    out = os.path.abspath(args.out)
    SUMMARY["path"] = args.summary
    SUMMARY["lines"] = [f"Scan shift of {args.level}", "Netlists: " + ", ".join(args.netlist)]
    for netlist in args.netlist:
        if not os.path.isfile(netlist):
            fail(f"no netlist {netlist}")

    # Chain lists: the level's own, and at the top the tile's repeated under each tile instance
    own = read_chains(args.chains)
    chains = {}
    if args.block_chains:
        if len(args.netlist) < 2:
            fail("--block-chains needs the block's netlist as a second --netlist")
        block = read_chains(args.block_chains)
        per_block = max(block) + 1
        for index in range(args.blocks):
            for chain, (clock, flops) in block.items():
                chains[per_block * index + chain] = (clock, [f"{args.block_instance % index}/{name}" for name in flops])

        # Check that the top's list repeats each tile chain exactly as the tile's list has it
        for chain, (clock, flops) in own.items():
            if chain in chains and plain(flops) != plain(chains[chain][1]):
                fail(f"{args.chains} chain {chain} differs from chain {chain % per_block} of {args.block_chains} "
                     f"under {args.block_instance % (chain // per_block)}")
    level_chains = {chain: value for chain, value in own.items() if chain not in chains}
    chains.update(own)

    # Check that every listed flop is a scan flop of its netlist
    # A chain list from another layout than the netlist names flops that are gone or renamed.
    check_listed_flops(args.netlist[0], args.chains, level_chains)
    if args.block_chains:
        check_listed_flops(args.netlist[1], args.block_chains, block)

    # Ports of the level: every scan input needs a chain
    ports = module_ports(args.netlist[0], args.level)
    widths = {name: width for _, width, name in ports}
    if "scan_in" not in widths or widths.get("scan_out") != widths["scan_in"]:
        fail(f"{args.level} has no matching scan_in and scan_out buses")
    count = widths["scan_in"]
    missing = [chain for chain in range(count) if chain not in chains]
    if missing:
        fail(f"scan_in has {count} bits but no chain list covers chains {missing}")
    extra = [chain for chain in chains if chain >= count]
    if extra:
        fail(f"chains {extra} have no scan port")
    lengths = [len(chains[chain][1]) for chain in range(count)]
    for chain in range(count):
        print(f"scan_shift: chain {chain} clock {chains[chain][0]} length {lengths[chain]}", flush=True)
    SUMMARY["lines"].append(f"{count} chains, {sum(lengths):,} flops, {min(lengths)} to {max(lengths)} flops a chain")
    clocks = {}
    for chain in range(count):
        clocks.setdefault(chains[chain][0], []).append(chain)
    lane_chains = sum(len(members) for clock, members in clocks.items() if "lane" in clock)
    other = ", ".join(f"{clock} {len(members)}" for clock, members in clocks.items() if "lane" not in clock)
    SUMMARY["lines"].append(f"Chains by clock: {other}, lane clocks {lane_chains}")

    # Hold scan_enable high for the whole run
    # Each scan output may be gated with scan_enable at the port, so a run with the
    # enable low would read constant zeros however the chains are stitched.
    if "scan_enable" not in widths:
        fail(f"{args.level} has no scan_enable port, so its flops cannot be put in shift")

    # Broken copies of the netlists for the negative test
    # A swap in a chain of the block breaks that chain in every block instance.
    netlists = [os.path.abspath(path) for path in args.netlist]
    for chain in args.swap_link:
        if chain in level_chains:
            index, flops = 0, chains[chain][1]
        elif args.block_chains and chain in block:
            index, flops = 1, block[chain][1]
        else:
            fail(f"--swap-link {chain} names no chain of {args.chains} or {args.block_chains}")
        if len(flops) < 4:
            fail(f"chain {chain} is too short to break")
        broken = os.path.join(out, f"broken_{os.path.basename(args.netlist[index])}")
        write_netlist_copy_with_swap(netlists[index], broken, flops, len(flops) // 2)
        netlists[index] = broken

    # Include with the chain lengths, and the netlist instance with every clock on the
    # shift clock, resets released and the other inputs at 0
    with open(os.path.join(out, "scan_chains.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS = {count};\n")
        handle.write(f"localparam int MAX_LENGTH = {max(lengths)};\n")
        handle.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
    connections = []
    for direction, width, name in ports:
        if direction == "output":
            if name == "scan_out":
                connections.append(".scan_out(scan_out)")
            continue
        if name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif name == "scan_enable":
            connections.append(".scan_enable(1'b1)")
        elif name.endswith("_clk"):
            connections.append(f".{name}(shift_clock)")
        elif name.endswith("_rst_n"):
            connections.append(f".{name}(1'b1)")
        else:
            connections.append(f".{name}({width}'d0)")
    with open(os.path.join(out, "scan_dut.svh"), "w") as handle:
        handle.write(f"{args.level} u_dut (\n    " + ",\n    ".join(connections) + "\n  );\n")

    # Cell models, RAM models, netlists and bench
    cells = os.path.join(out, "cells.v")
    subprocess.run([sys.executable, os.path.join(ROOT, "scripts/kit_cell_models.py"), KIT_MODELS, cells], check=True)
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as handle:
        handle.write(f"+incdir+{out}\n{cells}\n")
        for model in RAM_MODELS:
            handle.write(os.path.join(ROOT, model) + "\n")
        for netlist in netlists:
            handle.write(netlist + "\n")
        handle.write(os.path.join(ROOT, "tests/scan/scan_shift_tb.sv") + "\n")

    # Run the bench
    log = os.path.join(out, "scan_shift.log")
    print(f"scan_shift: simulating {args.level}, transcript in {log}", flush=True)
    environment = dict(os.environ, SIM_NETLIST="1")
    status = subprocess.run([os.path.join(ROOT, "tools/sim.sh"), file_list, "scan_shift_tb", str(args.seed), log,
                             f"+seed={args.seed}"], env=environment).returncode
    transcript = ""
    if os.path.isfile(log):
        with open(log) as handle:
            transcript = handle.read()
    results = [line for line in transcript.splitlines() if re.match(r"scan_shift: chain \d+ length", line)]
    for line in results:
        print(line, flush=True)
    passed = [line for line in results if " PASS " in line]
    header = [line for line in transcript.splitlines() if re.match(r"scan_shift: \d+ chains, longest", line)]
    SUMMARY["lines"] += header[:1] + ["scan_enable held high, every clock on the shift clock, resets released"]
    SUMMARY["lines"].append(f"{len(passed)} of {count} chains pass, each checked bit by bit over its whole stream")
    SUMMARY["lines"] += [line for line in results if " FAIL" in line][:4]
    if status != 0 or "scan_shift: PASS" not in transcript or len(passed) != count:
        if not results:
            print("\n".join(transcript.splitlines()[-20:]))
        fail(f"{count - len(passed)} of {count} chains did not pass (simulator exit {status})")
    print(f"scan_shift: PASS, all {count} chains of {args.level} shift", flush=True)
    write_summary(f"scan_shift: PASS, all {count} chains of {args.level} shift")


if __name__ == "__main__":
    main()
