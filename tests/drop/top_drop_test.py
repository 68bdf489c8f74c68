#!/usr/bin/env python3
"""Hand-worked cases of the drop solver"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import top_drop

METALS = ["M2", "M3"]
SHEETS = {"M2": 0.5, "M3": 0.25}
CUT_OHMS = {"V2": 10.0}
VIA = {"cut": "V2", "below": "M2", "above": "M3", "cuts": 2.0, "box": (-20, -20, 20, 20)}


def strap(grid, layer, x0, x1):
    """A strap 0.1 um wide along y = 0."""
    grid.add_wire(layer, x0, -50, x1, 50)


def worst_mv(grid):
    grid.build()
    drop = grid.solve()
    return max(drop[grid.load_nodes]) * 1e3


def one_strap():
    # 10 um of M2 at 0.1 um is 100 squares, 50 ohm
    grid = top_drop.Grid("VDD", METALS, SHEETS, CUT_OHMS, 1000)
    strap(grid, "M2", 0, 10000)
    grid.sources.append(("M2", 0, 0))
    grid.loads.append(("M2", 10000, 0, 1e-3))
    return worst_mv(grid), 50.0


def two_loads():
    # 2 mA over the first 25 ohm and 1 mA over the second
    grid = top_drop.Grid("VDD", METALS, SHEETS, CUT_OHMS, 1000)
    strap(grid, "M2", 0, 10000)
    grid.sources.append(("M2", 0, 0))
    grid.loads.append(("M2", 5000, 0, 1e-3))
    grid.loads.append(("M2", 10000, 0, 1e-3))
    return worst_mv(grid), 75.0


def through_via():
    # 25 ohm of M3, two cuts of 10 ohm, 50 ohm of M2
    grid = top_drop.Grid("VDD", METALS, SHEETS, CUT_OHMS, 1000)
    strap(grid, "M3", 0, 10000)
    strap(grid, "M2", 10000, 20000)
    grid.add_via(VIA, 10000, 0)
    grid.sources.append(("M3", 0, 0))
    grid.loads.append(("M2", 20000, 0, 1e-3))
    return worst_mv(grid), 80.0


def fed_from_both_ends():
    # Two 50 ohm halves in parallel
    grid = top_drop.Grid("VDD", METALS, SHEETS, CUT_OHMS, 1000)
    strap(grid, "M2", 0, 20000)
    grid.sources.append(("M2", 0, 0))
    grid.sources.append(("M2", 20000, 0))
    grid.loads.append(("M2", 10000, 0, 1e-3))
    return worst_mv(grid), 25.0


def stranded_load():
    # A strap that no via joins to the fed one
    grid = top_drop.Grid("VDD", METALS, SHEETS, CUT_OHMS, 1000)
    strap(grid, "M3", 0, 10000)
    strap(grid, "M2", 20000, 30000)
    grid.sources.append(("M3", 0, 0))
    grid.loads.append(("M2", 30000, 0, 1e-3))
    return worst_mv(grid), None


def main():
    passed = failed = 0
    for case in (one_strap, two_loads, through_via, fed_from_both_ends, stranded_load):
        try:
            measured, expected = case()
        except top_drop.CheckError as error:
            measured, expected = str(error), None
            good = case is stranded_load and "no source reaches" in measured
        else:
            good = expected is not None and abs(measured - expected) < 1e-6 * expected
        if good:
            passed += 1
        else:
            failed += 1
        shown = measured if isinstance(measured, str) else f"{measured:.6f} mV against {expected} mV"
        print(f"top_drop_test: {case.__name__} {'PASS' if good else 'FAIL'} ({shown})", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
