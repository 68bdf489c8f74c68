# link_tile sign-off configuration for the elastic-buffer ECO
# The sources are the frozen RTL with eco/rtl.patch applied (make eco-src). The
# layout files are those that the physical ECO writes under build/link_tile/eco.
include = "signoff/link_tile.limits.toml"
design = "designs/link_tile_eco.json"

[files]
synth = "build/link_tile/eco/link_tile.v"
def = "build/link_tile/eco/9_finish.def"
gds = "build/link_tile/eco/link_tile.gds"

# The ECO keeps the frozen tile's outline, pins and placement
# Every kept cell stays where it was. The exceptions are the cells of the
# changed registers' old fan-in cones, which the patched netlist no longer has
# and the ECO removes, and the registers that the change adds, which join the
# clock tree as new sinks (watermarks, sticky status, underflow records).
[frozen]
start = "build/link_tile/layout/9_finish.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the eight tile instances take the changed tile in place, so its outline, pin shapes and pin order stay as frozen, and no kept cell moves; the excepted cells are the old cones' gates that the ECO removes and the registers that it adds to the clock tree"
# except list: begin (written by scripts/eco_except.py from the ECO edit list)
except = [
    "_69655_",
    "_69657_",
    "_69659_",
    "_69662_",
    "_69665_",
    "_69668_",
    "_69671_",
    "_69674_",
    "_69677_",
    "_69680_",
    "_69683_",
    "_69686_",
    "_69689_",
    "_69692_",
    "_69695_",
    "_69698_",
    "_69701_",
    "_69704_",
    "_69732_",
    "_69733_",
    "_69739_",
    "_69740_",
    "_69742_",
    "_69745_",
    "_69748_",
    "_69750_",
    "_69751_",
    "_69752_",
    "_69753_",
    "_69754_",
    "_69755_",
    "_69756_",
    "_69757_",
    "_69758_",
    "_69759_",
    "_69760_",
    "_69761_",
    "_69762_",
    "_69763_",
    "_69764_",
    "_69765_",
    "_69766_",
    "_69767_",
    "_69768_",
    "_69769_",
    "_69770_",
    "_69771_",
    "_69772_",
    "_69773_",
    "_69774_",
    "_69775_",
    "_69776_",
    "_69777_",
    "_69778_",
    "_69779_",
    "_69780_",
    "_69781_",
    "_69782_",
    "_69783_",
    "_69784_",
    "_69785_",
    "_69786_",
    "_69787_",
    "_69788_",
    "_69789_",
    "_69790_",
    "_69791_",
    "_69792_",
    "_69793_",
    "_69794_",
    "_69795_",
    "_69796_",
    "_69797_",
    "_69798_",
    "_69799_",
    "_69800_",
    "_69801_",
    "_69802_",
    "_69803_",
    "_69804_",
    "_69805_",
    "_69806_",
    "_69807_",
    "_69808_",
    "_69809_",
    "_69810_",
    "_69811_",
    "_69812_",
    "_69813_",
    "_69814_",
    "_69815_",
    "_69816_",
    "_69817_",
    "_69818_",
    "_69819_",
    "_69820_",
    "_69821_",
    "_69822_",
    "_69823_",
    "_69824_",
    "_69825_",
    "_69826_",
    "_69840_",
    "_75124_",
    "_75124__699",
    "_75124__700",
    "_75125_",
    "_75125__701",
    "_75125__702",
    "_75126_",
    "_75126__703",
    "_75127_",
    "_75127__649",
    "_75127__704",
    "_75128_",
    "_75128__650",
    "_75129_",
    "_75130_",
    "_75130__705",
    "_75130__706",
    "_75130__707",
    "_75131_",
    "_75131__708",
    "_75131__709",
    "_75132_",
    "_75132__651",
    "_75132__710",
    "_75133_",
    "_75133__652",
    "_75133__653",
    "_75133__711",
    "_75134_",
    "_75134__654",
    "_75135_",
    "_75136_",
    "_75136__712",
    "_75136__713",
    "_75136__714",
    "_75137_",
    "_75137__715",
    "_75137__716",
    "_75138_",
    "_75138__655",
    "_75138__717",
    "_75139_",
    "_75139__656",
    "_75139__657",
    "_75139__718",
    "_75140_",
    "_75140__658",
    "_75141_",
    "_75142_",
    "_75142__719",
    "_75142__720",
    "_75142__721",
    "_75143_",
    "_75143__722",
    "_75143__723",
    "_75144_",
    "_75144__659",
    "_75144__724",
    "_75145_",
    "_75145__660",
    "_75145__661",
    "_75145__725",
    "_75146_",
    "_75146__662",
    "_75147_",
    "_75790_",
    "_75790__663",
    "_75790__664",
    "_75790__726",
    "_75791_",
    "_75791__727",
    "_75791__728",
    "_75791__729",
    "_75791__730",
    "_75792_",
    "_75792__665",
    "_75792__666",
    "_75792__731",
    "_75793_",
    "_75793__667",
    "_75793__668",
    "_75793__669",
    "_75793__670",
    "_75794_",
    "_75794__671",
    "_75795_",
    "_75796_",
    "_75796__672",
    "_75796__673",
    "_75796__732",
    "_75797_",
    "_75797__733",
    "_75797__734",
    "_75797__735",
    "_75797__736",
    "_75798_",
    "_75798__674",
    "_75798__675",
    "_75798__737",
    "_75799_",
    "_75799__676",
    "_75799__677",
    "_75799__678",
    "_75799__679",
    "_75800_",
    "_75800__680",
    "_75801_",
    "_75802_",
    "_75802__681",
    "_75802__682",
    "_75802__738",
    "_75803_",
    "_75803__739",
    "_75803__740",
    "_75803__741",
    "_75803__742",
    "_75804_",
    "_75804__683",
    "_75804__684",
    "_75804__743",
    "_75805_",
    "_75805__685",
    "_75805__686",
    "_75805__687",
    "_75805__688",
    "_75806_",
    "_75806__689",
    "_75807_",
    "_75808_",
    "_75808__690",
    "_75808__691",
    "_75808__744",
    "_75809_",
    "_75809__745",
    "_75809__746",
    "_75809__747",
    "_75809__748",
    "_75810_",
    "_75810__692",
    "_75810__693",
    "_75810__749",
    "_75811_",
    "_75811__694",
    "_75811__695",
    "_75811__696",
    "_75811__697",
    "_75812_",
    "_75812__698",
    "_75813_",
    "_75894_",
    "_75895_",
    "_75896_",
    "_75897_",
    "_75898_",
    "_75899_",
    "_75900_",
    "_75901_",
    "_75904_",
    "_75905_",
    "_75906_",
    "u_rx_front_end.u_watermarks/_03_",
    "u_rx_front_end.u_watermarks/_04_",
    "u_rx_front_end.error_unaligned*",
    "u_rx_front_end.live_before*",
    "u_rx_front_end.live_earlier*",
    "u_rx_front_end.overflow_record*",
    "u_rx_front_end.u_watermarks/add_watermark*",
    "u_rx_front_end.u_watermarks/drop_watermark*",
    "u_rx_front_end.underflow_age*",
    "u_rx_front_end.underflow_held*",
    "u_rx_front_end.underflow_moved*",
    "u_rx_front_end.underflow_record*",
    "u_tile_registers.eb_add_watermark*",
    "u_tile_registers.eb_drop_watermark*",
    "u_tile_registers.overflow_status*",
    "u_tile_registers.underflow_status*",
    "eco_clock_*",
]
# except list: end

# The ECO's own targets: no kept cell moves or changes size, and the change
# stays small against the tile's 53,000 cells and nets
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "nets_rerouted"
max = 2650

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
reason = "outside resets, asserted asynchronously and released through two-flop reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_toggle", "u_ring_node.acknowledge_toggle", "u_rx_front_end.u_elastic_buffer_lane*.write_pointer_gray"]
reason = "the ring node's request and acknowledge toggles and each elastic buffer's Gray write pointer cross through two-flop synchronizers (sync_cell)"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync_core.reset"]
reason = "the core reset, synchronized in the core clock, joins the ring node's own reset synchronizer, so that a core reset also clears the node's core-side handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_address", "u_ring_node.held_data", "u_ring_node.held_write"]
reason = "a ring request is held stable in the ring clock from the request toggle until the acknowledge returns, and the core side reads it only after the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_response_data", "u_ring_node.core_response_error"]
reason = "the core-side response is held stable from the acknowledge toggle until the next request, and the ring side reads it only after the synchronized acknowledge changes"
