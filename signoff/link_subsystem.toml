# link_subsystem sign-off configuration
# Bump feed points from the grid stage
include = ["signoff/link_subsystem.limits.toml", "signoff/link_subsystem.power.toml"]
design = "designs/link_subsystem.json"
patience = 4

[files]
synth = "build/link_subsystem/synth/link_subsystem.v"
def = "build/link_subsystem/layout/7_finish.def"
gds = "build/link_subsystem/layout/link_subsystem.gds"

# Revision B's targets (specification, section Revision B): power at the
# workload, and placed cells of the top level alone (the subsystem's whole count is
# the top level's plus eight tiles', at most 425,000)
[[goal]]
figure = "power_mw"
max = 330

[[goal]]
figure = "placed_cells"
max = 35000

[[mode]]
name = "func"
sdc = ["constraints/link_subsystem_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/link_subsystem_shift.sdc"]

# The hardened tile, eight copies
[[macro]]
name = "link_tile"
lef = "build/link_tile/layout/link_tile.lef"
gds = "build/link_tile/layout/link_tile.gds"
lib = { slow = "build/link_tile/layout/link_tile_slow.lib", typical = "build/link_tile/layout/link_tile_typical.lib", fast = "build/link_tile/layout/link_tile_fast.lib" }
report = "build/signoff/link_tile/report.json"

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
reason = "scan flops are swapped in and chains stitched by location after the first global placement, the spine's again by clock leaf after the clock tree"

# Tile reset pins first, so that the spine's entry below judges only its own synchronizers
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n", "port*_rx_rst_n"]
to = ["u_tile*.core_rst_n", "u_tile*.ring_rst_n", "u_tile*.rx_rst_n"]
modes = ["func"]
reason = "each tile takes these resets through its own two-flop reset synchronizers, which the tile's sign-off judges under its reset entry"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside resets, taken through the spine's two-flop reset synchronizers that release at a clock edge. The core reset asserts at once and clears every spine register that reads it, and the ring reset asserts at a clock edge too, so that the root never sends a torn flit to a node"
