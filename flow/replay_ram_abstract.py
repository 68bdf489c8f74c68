#!/usr/bin/env python3
"""Replay RAM abstract with room for turned pin access

Writes a copy of the kit's fakeram_256x128 LEF in which the M4 blockage and
the M4 supply straps start 0.1 um and 0.096 um from the pin edge, as the kit's
own fakeregfile_32x46 abstract does. Size, pins and layers are unchanged.

Usage: replay_ram_abstract.py KIT_LEF OUT_LEF
"""
import re
import sys

PIN_EDGE_BLOCKAGE = "0.100"
PIN_EDGE_SUPPLY = "0.096"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1:]
    text = open(source).read()

    # Pull the M4 blockage back from the pin edge
    blockage = re.compile(r"(OBS.*?LAYER M4 ;\s*RECT )0(?:\.0+)? ", re.S)
    text, count = blockage.subn(r"\g<1>" + PIN_EDGE_BLOCKAGE + " ", text, count=1)
    if count != 1:
        sys.exit("replay_ram_abstract: no M4 blockage from the pin edge found")

    # Start the supply straps as far from the pin edge
    def pull_back(match):
        body = re.sub(r"RECT 0\.048 ", "RECT " + PIN_EDGE_SUPPLY + " ", match.group(0))
        return body

    supply = re.compile(r"PIN (VDD|VSS)\b.*?END \1", re.S)
    text, count = supply.subn(pull_back, text)
    if count != 2:
        sys.exit("replay_ram_abstract: supply pins VDD and VSS not found")

    with open(target, "w") as handle:
        handle.write(text)
    print(f"replay_ram_abstract: wrote {target}")


if __name__ == "__main__":
    main()
