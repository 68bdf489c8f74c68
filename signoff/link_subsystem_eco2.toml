# link_subsystem sign-off configuration for the InitFC spacing ECO
# The sources are the frozen RTL with both elastic-buffer patches and
# eco/initfc.patch applied (make eco2-src), and each tile is the one that the
# second physical ECO writes under build/link_tile/eco2.
# Bump feed points from the grid stage
include = ["signoff/link_subsystem.limits.toml", "signoff/link_subsystem.power.toml"]
design = "designs/link_subsystem_eco2.json"
patience = 4

# The top's layout is the frozen one (make layout-top-eco2 copies it), and its
# GDS is merged again with the tile's GDS of the second ECO
[files]
synth = "build/link_subsystem/synth/link_subsystem.v"
def = "build/link_subsystem/eco2/7_finish.def"
gds = "build/link_subsystem/eco2/link_subsystem.gds"

# Everything at the top stays as frozen; only the tiles' contents change
# The top's layout is the frozen one byte for byte: make layout-top-eco2 copies
# the frozen DEF and compares the copy. Sign-off refuses a start that equals the
# final layout, so its frozen check starts from the frozen top's final netlist,
# which judges the ports, every cell and connection, the clock tree and the
# logic; placement, wires, pins and outline rest on the byte comparison.
[frozen]
start = "build/link_subsystem/layout/link_subsystem.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "the ECO changes the tile's contents only: the tile's abstract equals the frozen one, so the top's ports, cells, connections and clock tree stay as frozen"

# The ECO's own targets at the top: no cell added, removed or resized
# A netlist start gives no figure of moved cells or rerouted nets.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/link_subsystem_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/link_subsystem_shift.sdc"]

# The hardened tile, eight copies
[[macro]]
name = "link_tile"
lef = "build/link_tile/eco2/link_tile.lef"
gds = "build/link_tile/eco2/link_tile.gds"
lib = { slow = "build/link_tile/eco2/link_tile_slow.lib", typical = "build/link_tile/eco2/link_tile_typical.lib", fast = "build/link_tile/eco2/link_tile_fast.lib" }
report = "build/signoff/link_tile_eco2/report.json"

# RAMs inside the tile: typical Liberty only, copied at build time without power groups
[[macro]]
name = "fakeram_256x128"
lef = "build/kit/fakeram_256x128.lef"
lib = { typical = "build/kit/fakeram_256x128.lib" }
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_32x46"
lib = { typical = "build/kit/fakeregfile_32x46.lib" }
model = ["rtl/models/fakeregfile_32x46.sv"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after the first global placement"

# Tile reset pins first, so that the spine's entry below judges only its own synchronizers
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n", "port*_rx_rst_n"]
to = ["u_tile*.core_rst_n", "u_tile*.ring_rst_n", "u_tile*.rx_rst_n"]
modes = ["func"]
reason = "each tile releases these resets through its own two-flop reset synchronizers, which the tile's sign-off judges under its reset entry"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released through the spine's two-flop reset synchronizers"
