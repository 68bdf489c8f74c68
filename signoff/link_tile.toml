# link_tile sign-off configuration
include = "signoff/link_tile.limits.toml"
design = "designs/link_tile.json"

[files]
synth = "build/link_tile/synth/link_tile.v"
def = "build/link_tile/layout/9_finish.def"
gds = "build/link_tile/layout/link_tile.gds"

# Revision B's targets (specification, section Revision B): power at the
# workload, and placed cells of the tile (the subsystem's whole count is
# the top level's plus eight tiles', at most 425,000)
[[goal]]
figure = "power_mw"
max = 38.0

[[goal]]
figure = "placed_cells"
max = 48750

[[mode]]
name = "func"
sdc = ["constraints/link_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/link_tile_shift.sdc"]

# RAMs: typical Liberty only, copied at build time without power groups
[[macro]]
name = "fakeram_256x128"
lef = "build/kit/fakeram_256x128.lef"
lib = { typical = "build/kit/fakeram_256x128.lib" }
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_32x46"
lib = { typical = "build/kit/fakeregfile_32x46.lib" }
model = ["rtl/models/fakeregfile_32x46.sv"]

# Tile port budgets, derived in the specification for all eight positions
[[timing.port]]
name = ["lane*_rx_data"]
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = ["lane*_tx_data"]
modes = ["func"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["tx_tlp_valid", "tx_tlp_data", "tx_tlp_sop", "tx_tlp_sop_dword", "tx_tlp_eop", "tx_tlp_eop_dword", "rx_tlp_ready", "credit_release_*", "credit_rx_empty", "link_state"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["rx_tlp_*", "tx_tlp_ready", "credit_tx_limit_*", "link_dl_up", "link_retrain"]
modes = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan is stitched after placement
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after the first global placement"

# Transmit bus markers that the tile does not read
[[allow]]
what = "unread_input"
names = ["tx_tlp_eop", "tx_tlp_sop_dword", "tx_tlp_eop_dword"]
reason = "the tile finds a TLP's end from its header length and every transmit TLP starts at dword 0; these markers are checked by the testbench's assertions only, as the interface document states under Transmit bus"

# Asynchronous inputs and crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside resets, taken into each clock domain by two-flop reset synchronizers that release at a clock edge. The ring reset and the receive reset's copy for the LCRC check and the receive bus assert at a clock edge too, because state that the reset keeps reads them. The core, receive-path and lane resets assert at once and clear or hold every register that reads them, except two synchronizers in the ring node that take the core reset to its ring side and to a core clock edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_toggle", "u_ring_node.acknowledge_toggle", "u_rx_front_end.u_elastic_buffer_lane*.write_pointer_gray"]
reason = "the ring node's request and acknowledge toggles and each elastic buffer's Gray write pointer cross through two-flop synchronizers (sync_cell)"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_control.link_l0"]
reason = "the registered L0 decode of link_state enters each lane clock through a two-flop synchronizer (sync_cell) in the receive front end, which gates each gearbox's block alignment"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync_core.reset"]
reason = "the core reset, synchronized in the core clock, reaches the ring side of the ring node only through the node's own two-flop synchronizer, which stops the node taking requests and returns its request toggle to 0. An access in flight gets the same error answer from the ring side and from the core side's acknowledge toggle, so the order of the two crossings does not matter"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_address", "u_ring_node.held_data", "u_ring_node.held_write"]
reason = "a ring request is held stable in the ring clock from the request toggle until the acknowledge returns, and the core side reads it only after the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_response_data", "u_ring_node.core_response_error"]
reason = "the core-side response is held stable from the acknowledge toggle until the next request, and the ring side reads it only after the synchronized acknowledge changes"
