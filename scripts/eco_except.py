#!/usr/bin/env python3
"""Write the [frozen] except list of the tile ECO's sign-off configuration.

The list is the ECO edit list's dead cells (the frozen cells of the changed
registers' old fan-in cones, which the ECO removes) followed by the register
patterns of the cells that the ECO adds to the clock tree: the new registers
and the clones of clock leaf drivers that feed them. It replaces the
lines between the two marker comments of the configuration.

Usage: scripts/eco_except.py [--prefix PREFIX] EDITS_TCL CONFIG_TOML
"""
import argparse
import re
import sys

BEGIN = "# except list: begin (written by scripts/eco_except.py from the ECO edit list)"
END = "# except list: end"


def tcl_list(text, name):
    """Return the words of 'set NAME { ... }', one entry a line."""
    match = re.search(r"^set %s \{\n(.*?)^\}" % re.escape(name), text, re.S | re.M)
    if match is None:
        sys.exit(f"eco_except: FAIL: no list {name} in the edit list")
    return [line.strip() for line in match.group(1).splitlines() if line.strip()]


def register_pattern(entry):
    """Reduce '{{u_a.b[3]$_DFF_P_} CELL {...}}' to 'u_a.b*' (names without their bit)."""
    match = re.match(r"\{\{?([^ {}]+?)(\[\d+\])?\$[^ {}]*\}?", entry)
    if match is None:
        sys.exit(f"eco_except: FAIL: cannot read the register entry {entry!r}")
    return match.group(1) + "*"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--prefix", default="eco_", help="name prefix of the ECO's new cells")
    parser.add_argument("edits")
    parser.add_argument("config")
    options = parser.parse_args()
    edits_path, config_path = options.edits, options.config
    with open(edits_path) as handle:
        edits = handle.read()
    dead = tcl_list(edits, "eco_dead_cells")
    registers = sorted({register_pattern(entry) for entry in tcl_list(edits, "eco_registers")})
    with open(config_path) as handle:
        config = handle.read()
    if BEGIN not in config or END not in config:
        sys.exit(f"eco_except: FAIL: {config_path} lacks the except list's markers")
    lines = ["except = ["]
    lines += [f'    "{name}",' for name in dead]
    lines += [f'    "{pattern}",' for pattern in registers]
    # The clones of clock leaf drivers that feed the new registers (flow/link_tile/eco.tcl)
    if tcl_list(edits, "eco_clock_hookups"):
        lines.append(f'    "{options.prefix}clock_*",')
    lines.append("]")
    head, rest = config.split(BEGIN, 1)
    _, tail = rest.split(END, 1)
    with open(config_path, "w") as handle:
        handle.write(head + BEGIN + "\n" + "\n".join(lines) + "\n" + END + tail)
    print(f"eco_except: {len(dead)} removed cells and {len(registers)} register patterns in {config_path}")


if __name__ == "__main__":
    main()
