# GDS merge of a finished layout
# Run as: klayout -zz -r flow/merge_gds.py -rd def=DEF -rd out=GDS -rd platform=DIR [-rd blocks="GDS ..."]
import os
import sys

import pya


# Stop with a non-zero status; under klayout -r a message given to sys.exit ends with status 0
def fail(message):
    print(f"merge_gds: FAIL: {message}", flush=True)
    sys.exit(1)


# Read inputs
def_file = globals().get("def")
out_file = globals().get("out")
platform = globals().get("platform")
blocks = globals().get("blocks", "")
if not def_file or not out_file or not platform:
    fail("give def, out and platform")
if os.path.exists(out_file):
    os.remove(out_file)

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
print(f"merge_gds: reading {def_file}", flush=True)
layout.read(def_file, options)
top = layout.top_cell()
top_index = top.cell_index()
used = {layout.cell(index).name for index in top.called_cells()}

# Read each layout into the same database, kit cells first, then the blocks
# A cell of a name already present takes the new content in place, so a block's
# own copies of kit cells and vias join the top's cells of the same name instead
# of coming in a second time as NAME$1. Names in the DEF and in a block's GDS come
# from the same kit and via rules, so equal names hold equal layouts.
sources = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")] + blocks.split()
merge_options = pya.LoadLayoutOptions()
merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
filled = set()
for source in sources:
    if not os.path.isfile(source):
        fail(f"no layout {source}")
    library = pya.Layout()
    library.read(source)
    if abs(library.dbu - layout.dbu) > 1e-12:
        fail(f"{source} has a database unit of {library.dbu}, the DEF {layout.dbu}")
    names = {cell.name for cell in library.each_cell()}
    if top.name in names:
        fail(f"{source} holds a cell named {top.name}, like the top")
    layout.read(source, merge_options)
    filled |= names

    # Drop the cells the top does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top_index:
            layout.prune_cell(cell.cell_index(), -1)
    print(f"merge_gds: {source}: {len(filled & used)} of {len(used)} cells filled so far", flush=True)

# Check that each cell name exists once and every cell has a layout
# The kit's RAMs have no layout and stay as abstracts.
hierarchy = [layout.cell(index).name for index in top.called_cells()]
copies = sorted(name for name in hierarchy if "$" in name)
if copies:
    fail(f"{len(copies)} cells came in twice, such as {copies[:5]}")
missing = sorted(name for name in hierarchy if name not in filled and not name.startswith("fake")
                 and not name.startswith("VIA") and "_VIA" not in name)
if missing:
    fail(f"no layout for {len(missing)} cells, such as {missing[:5]}")

# Write through a temporary file, so that a failed write leaves no GDS
partial = out_file + ".partial"
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"

# Leave out the time stamps, so that an unchanged layout gives the same file
save_options.gds2_write_timestamps = False
layout.write(partial, save_options)
os.replace(partial, out_file)
print(f"merge_gds: wrote {out_file}, {len(hierarchy) + 1} cells", flush=True)
