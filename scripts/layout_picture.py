#!/usr/bin/env python3
"""Layout picture

Draws a DEF into a PNG with OpenROAD's save_image, supply straps hidden.

Usage: layout_picture.py DEF PNG [--resolution UM_PER_PIXEL] [--lef FILE ...]
"""
import argparse
import os
import subprocess
import sys
import tempfile


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--resolution", type=float, default=0.15)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--replay-ram-lef", default=None)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    args = parser.parse_args()

    # Technology LEF first, then cells, macros and any hardened block
    lef_dir = os.path.join(args.platform, "lef")
    lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += [args.replay_ram_lef or os.path.join(lef_dir, "fakeram_256x128.lef"),
             os.path.join(lef_dir, "fakeregfile_32x46.lef")]
    lefs += args.lef
    missing = [path for path in lefs + [args.def_file] if not os.path.exists(path)]
    if missing:
        sys.exit(f"layout_picture: missing input {missing[0]}")

    hidden = ["Nets/Power", "Nets/Ground", "Layers/M5", "Layers/M6", "Layers/M7"]
    options = " ".join(f"-display_option {{{name} false}}" for name in hidden)
    script = "\n".join(
        [f"read_lef {{{path}}}" for path in lefs]
        + [f"read_def {{{os.path.abspath(args.def_file)}}}",
           f"save_image -resolution {args.resolution} {options} {{{os.path.abspath(args.png_file)}}}"]
    ) + "\n"

    # Run OpenROAD without a display
    environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
        script_path = handle.name
    print(f"layout_picture: drawing {args.def_file}")
    try:
        result = subprocess.run(["openroad", "-no_splash", "-exit", script_path],
                                env=environment, capture_output=True, text=True)
    finally:
        os.unlink(script_path)
    if result.returncode != 0 or not os.path.exists(args.png_file):
        sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
        sys.exit("layout_picture: OpenROAD did not write the picture")
    print(f"layout_picture: wrote {args.png_file}")


if __name__ == "__main__":
    main()
