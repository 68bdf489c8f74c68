#!/usr/bin/env python3
"""Cell models for gate-level simulation"""

import argparse
import glob
import os
import re
import sys

VT_SUFFIXES = ("R", "L", "SL")
PHYSICAL_CELLS = ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("model_dir", help="folder of the kit's RVT cell models")
    parser.add_argument("output", help="model file to write")
    args = parser.parse_args()

    # Read the kit's RVT models
    sources = sorted(glob.glob(os.path.join(args.model_dir, "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        sys.exit(f"kit_cell_models: no RVT cell models in {args.model_dir}")
    text = ""
    for source in sources:
        with open(source) as handle:
            text += handle.read() + "\n"
    cells = re.findall(r"^\s*module\s+(\w+)_ASAP7_75t_R\b", text, re.M)
    if not cells:
        sys.exit("kit_cell_models: no cell modules found")

    # Delay the output of every flop by 10 ps. Without it, a netlist whose clock tree
    # is built of zero-delay buffers can race between leaves at different depths.
    def delay_output(module):
        if not re.match(r"module\s+(DFF|SDF)", module.group(0)):
            return module.group(0)
        return re.sub(r"^(\s*)buf\s*\((Q|QN),", r"\1buf #0.01 (\2,", module.group(0), flags=re.M)

    text = re.sub(r"^module\s.*?^endmodule", delay_output, text, flags=re.M | re.S)
    delayed = text.count("buf #0.01 (")
    if delayed == 0:
        sys.exit("kit_cell_models: no flop output found to delay")

    # Copy the RVT modules once for each Vt, since the kit has no LVT or SLVT models.
    # The primitives' include guards keep them single.
    with open(args.output, "w") as out:
        for vt in VT_SUFFIXES:
            out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
            out.write("\n")
        for vt in VT_SUFFIXES:
            for cell in PHYSICAL_CELLS:
                if cell not in cells:
                    out.write(f"module {cell}_ASAP7_75t_{vt};\nendmodule\n")
    print(f"kit_cell_models: {len(cells)} cells ({delayed} flops) in {len(VT_SUFFIXES)} Vts written to {args.output}")


if __name__ == "__main__":
    main()
