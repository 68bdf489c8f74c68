#!/usr/bin/env python3
"""Tile views against flat timing at the tile edge"""

import argparse
import collections
import re
import statistics
import sys

from hold_classes import fail, plain, ps, read_nets, read_paths

TILE = re.compile(r"^(u_tile[0-9]+)/(.*)$")


def tile_pin_of_point(points):
    """First point inside a tile after one outside it, as (tile, index)"""
    for index in range(1, len(points)):
        match = TILE.match(points[index]["pin"])
        before = TILE.match(points[index - 1]["pin"])
        if match and not before:
            return match.group(1), index
    return None, None


def leaving_point(points):
    """Last point inside a tile before the path leaves it"""
    for index in range(len(points) - 1):
        if TILE.match(points[index]["pin"]) and not TILE.match(points[index + 1]["pin"]):
            return index
    return None


def kind(endpoint):
    if "/" not in endpoint:
        return "die port"
    if endpoint.endswith("/SI"):
        return "station SI"
    return "station D"


def summary(label, pairs):
    differences = [views - flat for views, flat in pairs]
    if not differences:
        return f"{label:<36} {0:6d}"
    return (f"{label:<36} {len(differences):6d} {statistics.fmean(differences):8.1f} {min(differences):8.1f} "
            f"{statistics.median(differences):8.1f} {max(differences):8.1f}")


def liberty_arcs(path, pin):
    """First value of each min and max table of one pin: (timing_type, min, max) by related pin"""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error}")
    start = text.find(f'pin("{pin}")')
    if start < 0:
        fail(f"{path}: no pin {pin}")
    end = text.find("\n    pin(", start + 1)
    body = text[start:end]
    arcs = []
    for block in body.split("timing()")[1:]:
        related = re.search(r'related_pin : "([^"]+)"', block).group(1)
        timing = re.search(r"timing_type : (\w+)", block).group(1)
        early = "sdf_cond" in block
        first = re.search(r'(cell_rise|rise_constraint)\([^)]*\) \{\s*values\("([^",]+)', block)
        arcs.append((related, timing, "min" if early else "max", float(first.group(2)) if first else None))
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="top session at one corner, with through_paths.json and extra_paths.json")
    parser.add_argument("--flat", required=True, help="flat session at the same corner")
    parser.add_argument("--tile", required=True, help="tile session, for its port nets")
    parser.add_argument("--fast-lib", required=True)
    parser.add_argument("--slow-lib", required=True)
    parser.add_argument("--run", default="release-1.1")
    args = parser.parse_args()
    out = []
    say = out.append

    # Outputs: the same top endpoints through the tile's output pins
    views_out = {check["endpoint"]: check for check in read_paths(f"{args.views}/through_paths.json")}
    flat_out = {check["endpoint"]: check for check in read_paths(f"{args.flat}/flat_out.json")}
    common = sorted(set(views_out) & set(flat_out))
    if not common:
        fail("no endpoint both in the views session and in flat timing")
    say(f"hold_views: run {args.run}, tile outputs into the top, hold at FF (ps), views minus flat")
    say(f"{'Endpoints':<36} {'Count':>6} {'Mean':>8} {'Min':>8} {'Median':>8} {'Max':>8}")
    groups = collections.defaultdict(list)
    arrivals = collections.defaultdict(list)
    for endpoint in common:
        views, flat = views_out[endpoint], flat_out[endpoint]
        groups[kind(endpoint)].append((ps(views["slack"]), ps(flat["slack"])))
        arrivals[kind(endpoint)].append((ps(views["data_arrival_time"]), ps(flat["data_arrival_time"])))
    for group in sorted(groups):
        say(summary(f"slack, {group}", groups[group]))
        say(summary(f"data arrival, {group}", arrivals[group]))
    say(f"endpoints only in the views session {len(set(views_out) - set(flat_out))}, only in flat {len(set(flat_out) - set(views_out))}")

    # Where the two part: launch clock at the tile pin and arrival where the path leaves the tile
    launch = []
    leave = []
    for endpoint in common:
        views, flat = views_out[endpoint], flat_out[endpoint]
        view_points = views["source_path"]
        flat_points = flat["source_path"]
        out_index = next((index for index, point in enumerate(view_points) if TILE.match(point["pin"]) and point["pin"].split("/")[-1] not in ("core_clk", "ring_clk")), None)
        flat_index = leaving_point(flat_points)
        if out_index is None or flat_index is None:
            continue
        leave.append((ps(view_points[out_index]["arrival"]), ps(flat_points[flat_index]["arrival"])))
        if views["source_clock_path"] and flat["source_clock_path"]:
            launch.append((ps(views["source_clock_path"][-1]["arrival"]), ps(flat["source_clock_path"][-1]["arrival"])))
    say(summary("arrival at the tile output pin", leave))
    say(summary("launch clock (views: tile clock pin)", launch))

    # Inputs: the view's hold check at the tile pin against the worst flat path through it
    tile_nets = read_nets(args.tile)
    port_of_load = {}
    for net, (driver, loads) in tile_nets.items():
        if driver.endswith(":port"):
            port = driver.rsplit(":", 1)[0]
            for load in loads:
                port_of_load[plain(load.rsplit(":", 1)[0])] = port
    views_in = {}
    for check in read_paths(f"{args.views}/extra_paths.json"):
        match = TILE.match(check["endpoint"])
        if match:
            views_in[check["endpoint"]] = ps(check["slack"])
    flat_in = {}
    unmapped = 0
    for check in read_paths(f"{args.flat}/flat_in.json"):
        tile, index = tile_pin_of_point(check["source_path"])
        if tile is None:
            unmapped += 1
            continue
        inner = TILE.match(check["source_path"][index]["pin"]).group(2)
        port = port_of_load.get(plain(inner))
        if port is None:
            unmapped += 1
            continue
        key = f"{tile}/{port}"
        flat_in[key] = min(flat_in.get(key, 1e9), ps(check["slack"]))
    pairs = collections.defaultdict(list)
    for pin in sorted(set(views_in) & set(flat_in)):
        name = pin.split("/", 1)[1]
        group = "scan_in" if name.startswith("scan_in") else "lane data" if name.startswith("lane") else "inner edge"
        pairs[group].append((views_in[pin], flat_in[pin]))
    say("")
    say("Tile inputs, hold slack at the tile pin (views) against the worst flat path through it, views minus flat")
    say(f"{'Pins':<36} {'Count':>6} {'Mean':>8} {'Min':>8} {'Median':>8} {'Max':>8}")
    for group in sorted(pairs):
        say(summary(f"slack, {group}", pairs[group]))
    say(f"tile pins with a check in the views {len(views_in)}, crossed by flat paths {len(flat_in)}, flat paths not mapped {unmapped}")

    # Liberty: min and max arcs of one output and one input of each view
    say("")
    say("Liberty arcs, first table entry (ps)")
    for pin in ("lane0_tx_data[31]", "rx_tlp_valid", "tx_tlp_valid", "scan_in[0]"):
        for label, path in (("fast", args.fast_lib), ("slow", args.slow_lib)):
            arcs = liberty_arcs(path, pin)
            say(f"  {pin:<18} {label}: " + ", ".join(f"{related} {timing} {side} {value}" for related, timing, side, value in arcs))

    print("\n".join(out))
    print(f"hold_views: PASS compared {len(common)} output endpoints and {sum(len(value) for value in pairs.values())} input pins")


if __name__ == "__main__":
    main()
