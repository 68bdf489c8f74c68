# GDS merge of a finished layout
# Run as: klayout -zz -r flow/merge_gds.py -rd def=DEF -rd out=GDS -rd platform=DIR [-rd blocks="GDS ..."]
import os
import sys

import pya

# Read inputs
def_file = globals().get("def")
out_file = globals().get("out")
platform = globals().get("platform")
blocks = globals().get("blocks", "")
if not def_file or not out_file or not platform:
    sys.exit("merge_gds: give def, out and platform")

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
lef_dir = os.path.join(platform, "lef")
config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] \
    + [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")] \
    + [os.environ.get("REPLAY_RAM_LEF", os.path.join(lef_dir, "fakeram_256x128.lef")),
       os.path.join(lef_dir, "fakeregfile_32x46.lef")] \
    + [path for path in os.environ.get("BLOCK_LEFS", "").split() if path]
config.read_lef_with_def = False
options.lefdef_config = config

# Read the DEF with abstract cells
layout = pya.Layout()
layout.dbu = technology.dbu
print(f"merge_gds: reading {def_file}")
layout.read(def_file, options)
top = layout.top_cell()

# Replace each abstract cell by its layout
sources = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")] + blocks.split()
filled = set()
for source in sources:
    library = pya.Layout()
    library.read(source)
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name in filled:
            continue
        found = library.cell(cell.name)
        if found is None:
            continue
        cell.clear()
        cell.copy_tree(found)
        filled.add(cell.name)
    print(f"merge_gds: {source}: {len(filled)} cells filled so far")

# The kit's RAMs have no layout and stay as abstracts; any other gap is an error
missing = [cell.name for cell in layout.each_cell()
           if cell.cell_index() != top.cell_index() and cell.name not in filled
           and not cell.name.startswith("fake") and cell.parent_cells() > 0
           and not cell.name.startswith("VIA") and "_VIA" not in cell.name]
if missing:
    sys.exit(f"merge_gds: no layout for {len(missing)} cells, such as {missing[:5]}")

layout.write(out_file)
print(f"merge_gds: wrote {out_file}")
