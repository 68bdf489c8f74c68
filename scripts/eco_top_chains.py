#!/usr/bin/env python3
"""Chain list of the subsystem with the ECO tile.

The subsystem's scan wiring is the frozen one, and each tile's chains run from
its scan_in to its scan_out pins, so tile P chain C stays top chain
TILE_CHAINS * P + C. Only the flops inside a tile chain change with the ECO.
This writes the frozen top's list with every tile section replaced by the ECO
tile's chain of that number, after checking that each frozen section is the
frozen tile's chain, and keeps the spine's chains as they are.

Usage: scripts/eco_top_chains.py TOP_CHAINS FROZEN_TILE_CHAINS ECO_TILE_CHAINS OUT
"""
import re
import sys

HEADER = re.compile(r"^chain\s+(\d+)\s+clock\s+(\S+)\s+length\s+(\d+)$")


def read_chains(path):
    """Chains in file order: number -> (clock, [flops])."""
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            match = HEADER.match(text)
            if match:
                current = int(match.group(1))
                chains[current] = (match.group(2), [], int(match.group(3)))
            elif current is None:
                sys.exit(f"eco_top_chains: FAIL: {path}:{number}: a flop before any chain")
            else:
                chains[current][1].append(text)
    for chain, (_, flops, length) in chains.items():
        if len(flops) != length:
            sys.exit(f"eco_top_chains: FAIL: {path}: chain {chain} lists {len(flops)} flops but says length {length}")
    return chains


def main():
    top_path, frozen_path, eco_path, out_path = sys.argv[1:5]
    top = read_chains(top_path)
    frozen = read_chains(frozen_path)
    eco = read_chains(eco_path)
    per_tile = len(frozen)
    if sorted(eco) != sorted(frozen):
        sys.exit("eco_top_chains: FAIL: the ECO tile's chains are not numbered as the frozen tile's")
    lines = []
    replaced = 0
    for chain in sorted(top):
        clock, flops, _ = top[chain]
        names = flops
        match = re.match(r"^(u_tile(\d+))/", flops[0]) if flops else None
        if match:
            instance, port = match.group(1), int(match.group(2))
            tile_chain = chain - per_tile * port
            if tile_chain not in frozen:
                sys.exit(f"eco_top_chains: FAIL: top chain {chain} of {instance} has no tile chain {tile_chain}")
            if [f"{instance}/{name}" for name in frozen[tile_chain][1]] != flops:
                sys.exit(f"eco_top_chains: FAIL: top chain {chain} is not chain {tile_chain} of the frozen tile")
            eco_clock = eco[tile_chain][0]
            frozen_clock = frozen[tile_chain][0]
            if eco_clock != frozen_clock:
                sys.exit(f"eco_top_chains: FAIL: the ECO moved tile chain {tile_chain} to clock {eco_clock}")
            names = [f"{instance}/{name}" for name in eco[tile_chain][1]]
            replaced += 1
        lines.append(f"chain {chain} clock {clock} length {len(names)}")
        lines += [f"    {name}" for name in names]
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco_top_chains: {replaced} tile chains taken from {eco_path}, "
          f"{len(top) - replaced} spine chains kept, in {out_path}")


if __name__ == "__main__":
    main()
