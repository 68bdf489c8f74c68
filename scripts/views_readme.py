#!/usr/bin/env python3
"""Manifest of the hand-off views"""

import hashlib
import os
import sys

NOTES = """\
Each file is a copy of the file named under Source, and equals it byte for
byte. Sign-off reads the GDS of both levels, the tile's LEF and Liberty, and
the constraints from these same sources.

link_tile and link_subsystem are revision B of both levels, with the
elastic-buffer and InitFC spacing changes in their sources.

GDS
    The merged layout: standard cells, RAMs and, in the subsystem, the tile's
    GDS for each of its eight instances.

LEF
    Abstract of the finished database, with every layer in use blocked over
    the die. The subsystem's grid names no pin layer, so its abstract carries
    every shape of VDD and VSS as pin geometry.

Liberty
    Timing models of the routed layout in the functional mode, at SS 0.63 V
    100 C (slow), TT 0.7 V 25 C (typical) and FF 0.77 V 0 C (fast). Each was
    written in a session with only its own corner loaded, from the constraints
    without driving cells on the ports, and timed on the finish stage's
    extraction. The shift mode has no model. Path exceptions given with
    -through or -to are left out of a model, so it can be tighter than the
    layout. The RAMs have typical Liberty only, so paths into or out of a RAM
    are estimates at the slow and fast corners. A model's area is the sum of
    its cells, not the die, whose outline is in the LEF.

SPEF
    The kit's extraction rules hold a single corner, so every corner is
    extracted with the same rules. Each corner's file still comes from its own
    extraction of the finished database, in a session with only that corner's
    cells loaded. The files then differ in the networks of a few nets, with
    equal total capacitance. Coupling capacitance is kept.

Netlist
    Routed netlist without supply pins. It holds the filler and decap cells,
    which have no timing view.

SDC
    The committed constraints of the functional and shift modes. They source
    the sign-off installation's SDC helper (/opt/signoff/sdc.tcl), which sets
    port delays from the mean clock arrival at the registers, and they leave
    out the port driving cells when ::views_without_drivers is set.
"""


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    views_dir = sys.argv[1]
    rows = []
    faults = []
    for pair in sys.argv[2:]:
        name, source = pair.split("=", 1)
        path = os.path.join(views_dir, name)
        if not os.path.isfile(path) or not os.path.isfile(source):
            faults.append(f"{name}: missing view or source {source}")
            continue
        checksum = sha256(path)
        if sha256(source) != checksum:
            faults.append(f"{name}: differs from {source}")
        rows.append((name, os.path.getsize(path), checksum, source))
        print(f"views_readme: {name} {checksum[:12]}")

    listed = {row[0] for row in rows} | {"README", ".sources"}
    for folder, _, files in os.walk(views_dir):
        for file in files:
            name = os.path.relpath(os.path.join(folder, file), views_dir)
            if name not in listed:
                faults.append(f"{name}: not a view of this build; remove it")

    if faults or not rows:
        for fault in faults or ["no files named"]:
            print(f"views_readme: FAIL {fault}", file=sys.stderr)
        sys.exit(1)

    width = max(len(row[0]) for row in rows)
    lines = [
        "Hand-off views of link_subsystem and link_tile",
        "",
        "Written by scripts/views_readme.py for make views. Do not edit.",
        "",
        NOTES,
        "Files",
        "",
        f"{'File':<{width}}  {'Bytes':>11}  {'SHA-256':<64}  Source",
    ]
    for name, size, checksum, source in rows:
        lines.append(f"{name:<{width}}  {size:>11,}  {checksum}  {source}")
    with open(os.path.join(views_dir, "README"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"views_readme: wrote {views_dir}/README, {len(rows)} files")


if __name__ == "__main__":
    main()
