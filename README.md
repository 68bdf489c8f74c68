# Ballater-PLT link subsystem

The data link layer of eight PCIe 5.0 x4 ports of a storage fabric switch, in
ASAP7 at a 1.0 GHz core clock. Each port is a hardened tile (`link_tile`)
between four SerDes lanes and the switch core: 128b/130b gearboxes and
scramblers, elastic buffers on four recovered clocks, framing, LCRC and
sequence checks, an 8 KB replay buffer, ACK/NAK, flow-control credits and a
register-ring node. The top level (`link_subsystem`) places the eight tiles
in two mirrored columns on a spine that carries every port's buses through
relay stations to the switch core at the north edge, and holds the ring root.
The subsystem has 48 SRAM macros (four 32x46 register files and two 256x128
RAMs a tile).

![link_tile layout](doc/images/link_tile.png)

*link_tile, 278 x 70 um, lane edge east (right), spine edge west, replay RAMs
turned with their read data toward the link zone (run tile-9).*

![link_subsystem layout](doc/images/link_subsystem.png)

*link_subsystem: tiles 0 to 3 east (R0), 4 to 7 west (mirrored), the spine
and the north band with the switch-core pins (run top-5).*

**Status: the tile is signed off; the subsystem is not.** The tile gives
SIGNOFF PASS (run signoff-tile-9, RTL of `b0b514a`, tile flow of `69ad906`).
The subsystem's first whole sign-off (run signoff-top-2, on the layout of run
top-5, flow of `1cf2a23`) gives SIGNOFF FAIL with 27 checks passed. Its drc
check finds 3,440 markers of rule M4.W.3 inside every tile, at the via arrays
onto the turned replay RAMs' supply pins; the tile carries the same fault,
which its own sign-off, sampling 40 of 196 windows, did not see. Its drop
check is a tool item: sign-off draws each hardened tile's whole power at one
point at the tile's centre, and no project check yet replaces it. Both stand
in `signoff/pending`. Figures that rest on the RAMs' typical-only Liberty
(paths into or out of a RAM, power and drop) are estimates. The RTL proposed
for freeze is that of `b0b514a`, unchanged since; every later change was to
constraints, layout, testbench or documents.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.000 ns, slack >= 0 | tile setup +10.6 ps, hold +10.4 ps; top setup +67.2 ps, hold +16.2 ps (sign-off, extracted, all corners) | signoff-tile-9, signoff-top-2 |
| Tile placed timing | WNS >= -50 ps | +59.5 ps at placement | tile-9 |
| Subsystem placed timing | WNS >= -50 ps | +6.8 ps at placement | top-5 |
| Subsystem layout | | 7_finish setup +65.5 ps, hold +16.6 ps, DRC 0 (flow estimate) | top-5 |
| Flat timing across both levels | every clock, both modes, both corners | func setup +64.9 ps, hold +15.2 ps; every tile budget met in all eight positions | flat-3 |
| Scan shift | 10 ns | setup +227.5 ps tile, +531.9 ps top (sign-off); 144 chains shift in the routed top | signoff-tile-9, signoff-top-2, flat-3 |
| Transmit lane bits a cycle a port | >= 126.0 | 126.03 | bench `workload` |
| Receive lane bits a cycle a port | >= 126.0 | 126.03 | bench `workload` |
| ACK turnaround, transmitter idle | <= 16 cycles | 14 | bench `latency` |
| NAK to first replayed dword | <= 16 cycles | 12 | bench `latency` |
| Small-TLP lane bits a cycle | | 103.8 | bench `small_tlp` |
| SLVT share | <= 32% of cells | 10.0% tile, 3.6% spine, 9.5% flat | vt-mix on tile-9 and top-5 |
| Static IR drop, tile share | <= 0.8% | 0.48% | signoff-tile-9 |
| Static IR drop, top share | <= 2.2% | open: 6.69% with each tile drawn at one point; 1.50% for the top's own cells alone | signoff-top-2, top-3 |
| Design rules | no judged marker | tile: none in the 40 windows sampled; top: 3,440 of M4.W.3, all inside the tiles | signoff-tile-9, signoff-top-2 |
| Tile utilization at first placement | 52% | 52.4% after scan swap | tile-9 |
| Line and branch coverage | >= 90% | 99.7% lines and 98.7% branches (tile), 99.7% and 98.8% (top) | signoff-tile-9, signoff-top-2 |
| Mutants | 85% of 30, 70% of 20 in control | tile 93.3% and 90.0%; top 93.3% and 85.0% | signoff-tile-9, signoff-top-2 |

The surviving mutants and what became of each are listed in
[doc/verification.rst](doc/verification.rst). The CI equivalence proof of the
placed tile passes; it compares the reference's x (reads past the end of the
24-entry replay index) as don't-care.

## Building and testing

You need the tools listed in [tools/README.rst](tools/README.rst), which
gives their versions and which tool runs each step, the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, and the machine's `signoff` command, which is
the project's sign-off.

    make test        # the CI run: bench and top-level mutants through sign-off,
                     # placed tile checks, floorplan check, equivalence, early sign-off
    make unit        # the unit testbenches
    make layout-tile views-tile     # the tile to GDS and its hand-off views
    make layout-top  # the subsystem with the tile as a hard macro
    make views       # hand-off views of both levels in build/views
    make model       # the Murphi models of the ACK/NAK protocol (needs rumur)
    make scan-shift scan-shift-top xprop flat-timing vt-mix clock-report

Keep `build/` as a link to a folder outside the checkout (for example under
`/var/cache`), so that a fresh checkout starts with an empty build.

## Hand-off views

The switch places three subsystems, so both levels are handed off as views.
`make views` builds them from the finished layouts into `build/views/` (set
`VIEWS_DIR` for another folder), which takes about three minutes at four
threads once the layouts exist. Each file is a copy of the one in the layout
folder or in `constraints/`, so the tile's GDS, LEF and Liberty are the files
that the subsystem's sign-off reads. The generated `build/views/README` lists
every file with its source and SHA-256, and its writer fails when a copy
differs from its source or when the folder holds a file of another build.

| Folder | Contents |
|---|---|
| `link_tile/` | GDS, LEF abstract, Liberty at slow, typical and fast, routed netlist, SPEF at each corner, SDC of the functional and shift modes |
| `link_subsystem/` | the same set for the subsystem, whose GDS holds the tiles merged |
| `link_tile_eco/` | the tile after the ECO, once its stage has written `build/link_tile/eco/9_finish.odb` |

The Liberty views are timing models of the functional mode, each written in
a session with one corner loaded and from the constraints without driving
cells on the ports. A model's area is the sum of its cells, not the die.

The kit's extraction rules hold a single corner, so every corner's SPEF is
extracted with the same rules. Each file still comes from its own extraction,
in a session with only that corner's cells (and the tile's view of that
corner) loaded, because the router's networks for a few nets depend on the
cells loaded. Total capacitance is equal at every corner.

`make views-eco` collects the ECO set alone. It fails with a list of the
files that the ECO stage has not written yet, and `make views` fails the same
way once an ECO database exists without the rest of its set.

Note that the SDC files source the sign-off installation's SDC helper, which
sets port delays from the mean clock arrival at the registers. The
subsystem's grid names no pin layer, so its abstract carries every shape of
VDD and VSS as pin geometry (about 20 MB).

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | the tile's units, wrappers and packages; `rtl/spine/` the spine; `rtl/models/` own models of the kit RAMs and clock gate |
| `tb/` | reference model of the link layer and the subsystem testbench |
| `tests/` | unit testbenches, scan shift, four-state check |
| `constraints/` | functional and shift constraints of both levels |
| `flow/` | layout stages of both levels and their settings |
| `reports/` | flat timing, Vt mix and clock reports over both levels |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `model/` | Murphi models and their make rules |
| `doc/` | specification, interface, design review, verification status |
| `runs/` | run table and run records |
| `tools/` | everything that names the installed tools |
