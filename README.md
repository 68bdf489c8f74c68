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

*link_tile, 278.964 x 69.660 um, lane edge east (right), spine edge west,
replay RAMs turned with their read data toward the link zone (run tile-10,
drawn by `scripts/layout_picture.py`).*

![link_subsystem layout](doc/images/link_subsystem.png)

*link_subsystem, 668.196 x 316.440 um: tiles 0 to 3 east (R0), 4 to 7 west
(mirrored), the spine and the north band with the switch-core pins (run
top-8, drawn by `scripts/layout_picture.py`).*

**Status: Release 1.0, commit `6494565` (tag `v1.0`).** One
`make signoff SIGNOFF_RELEASE=release` on a clean checkout of `6494565` (run
release-1.0) built all four levels from the committed sources and gave:

| Level | Sign-off | Release bars (`--release`) | Open |
|---|---|---|---|
| link_tile (frozen, RTL of `b0b514a`) | SIGNOFF PASS (signoff-tile-12) | SIGNOFF PASS | none |
| link_tile_eco (the tile after the elastic-buffer ECO) | SIGNOFF PASS (signoff-tile-eco-3) | SIGNOFF PASS | none |
| link_subsystem (frozen) | SIGNOFF OPEN (signoff-top-5) | SIGNOFF FAIL | `ir`, tool item |
| link_subsystem_eco (the ECO tile in all eight places) | SIGNOFF OPEN (signoff-top-eco-2) | SIGNOFF FAIL | `ir`, tool item |

So both tiles are signed off, and neither subsystem is: each stands open on
the drop alone, which the release bars do not allow. Every own check of the
run and its broken twin passed. The frozen subsystem's first sign-off run was
killed for memory, with four runs at once, and was run again alone on the
same build ([runs/release-1.0.rst](runs/release-1.0.rst)). The open items, each in `signoff/pending`:

- `ir` at both subsystems, a tool item. The command draws each hardened tile's
  whole power at one point at the tile's centre, and the drop peaks at the V6
  vias there (6.66% VDD and 6.08% VSS frozen, 6.69% and 6.11% with the ECO
  tile, against 2.2%). It was tried again with signoff 1.6d and gave the same
  figures. The project's own estimate (`make top-drop`, `make top-drop-eco`),
  which draws each tile's current where it enters the tile's pins, stands in
  for it: 1.390% (VDD) and 1.404% (VSS) on the top grid, 1.905% and 1.920% with the tile's own 0.515%, frozen and with the ECO tile alike, within 2.2%, 0.8% and 3.0%. [doc/power.rst](doc/power.rst) says what it leaves out.
- The global route before detailed routing ends 2 tracks (tile) and 3 tracks
  (top) over the derated capacity. Every such edge keeps free tracks and
  detailed routing ends clean at both levels, but neither level starts
  detailed routing from zero overflow.

Figures that rest on the RAMs' typical-only Liberty (paths into or out of a
RAM, power and drop) are estimates.

The elastic-buffer ECO (per-lane watermarks and a sticky error status at
registers 10h to 14h) is kept in `eco/` as patches against the frozen RTL and
testbench, and [eco/README.rst](eco/README.rst) describes its layout stage and
sign-off. On the frozen tile the stage adds 850 cells (743 of the patch, 107
of repair) and removes 265, moves or resizes none of the 52,416 kept cells,
hangs the 116 new registers on 9 clones of their clock leaves' drivers, and
keeps every new cell at least 46.5 um from the gearbox input registers. The
ECO tile is proven equal to the patched RTL by the stage and by sign-off, its
abstract equals the frozen one byte for byte, and the subsystem takes it with
its own layout unchanged.

## Targets and results

Every figure below comes from run release-1.0 (`make signoff` on
`6494565`): signoff-tile-12, signoff-top-5, signoff-tile-eco-3,
signoff-top-eco-2 and the own checks, unless the row names another run.
Where the ECO levels differ, their figure follows "ECO".

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.000 ns, slack >= 0 | tile setup +10.2 ps, hold +11.1 ps; top setup +14.8 ps, hold +14.6 ps (extracted, every mode and corner); ECO tile setup +10.2 ps, hold +8.7 ps; ECO top setup +14.8 ps, hold +14.6 ps | signoff-tile-12, signoff-top-5, signoff-tile-eco-3, signoff-top-eco-2 |
| Flat timing across both levels | every clock, both modes, both corners | func setup +12.4 ps, hold +15.1 ps; shift +281.8 ps and +15.1 ps; every tile budget and reset share met in all eight positions; ECO func setup +12.4 ps, hold +9.0 ps | release-1.0 (`flat-timing`, `flat-timing-eco`) |
| Scan shift at 100 MHz | 10 ns | 17 tile and 144 top chains shift bit by bit, frozen and ECO (longest 683 flops) | release-1.0 |
| Tile placed timing | WNS >= -50 ps | -17.7 ps at placement | tile-10 |
| Subsystem placed timing | WNS >= -50 ps | +5.5 ps at placement | top-8 |
| Tile outline | <= 19,433 um2 | 19,432.6 um2 (278.964 x 69.660 um), ECO the same | signoff-tile-12, signoff-tile-eco-3 |
| Subsystem outline | <= 211,500 um2 | 211,443.9 um2 (668.196 x 316.440 um), ECO the same | signoff-top-5, signoff-top-eco-2 |
| Tile utilization at first placement | 52% | 52.4% after scan swap | tile-10 |
| Cells, link_tile | plan about 26,000; size check 52,000 | 41,753 synthesized, 50,328 placed (without fill, taps and decaps); ECO 50,913 | signoff-tile-12, signoff-tile-eco-3 |
| Cells, spine (top level alone) | plan about 12,000; size check 24,000 | 16,681 synthesized, 35,228 placed | signoff-top-5 |
| Cells, subsystem as placed | plan about 220,000 | 437,852 (8 x 50,328 + 35,228); ECO 442,532 | release-1.0 |
| SRAM macros | 48 | 48: four fakeregfile_32x46 and two fakeram_256x128 in each of 8 tiles | signoff-tile-12, signoff-top-5 |
| Transmit lane bits a cycle a port | >= 126.0 | 126.03, ECO 126.03 | bench `workload` |
| Receive lane bits a cycle a port | >= 126.0 | 126.03, ECO 126.03 | bench `workload` |
| ACK turnaround, transmitter idle | <= 16 cycles | 14, ECO 14 | bench `latency` |
| NAK to first replayed dword | <= 16 cycles | 12, ECO 12 | bench `latency` |
| Small-TLP lane bits a cycle | | 103.8 | bench `small_tlp` |
| SLVT share | <= 32% of cells | 5.3% tile, 2.8% spine, 5.1% flat | release-1.0 (`vt-mix`) |
| Static IR drop, tile share | <= 0.8% | 0.52%, ECO 0.52% | signoff-tile-12, signoff-tile-eco-3 |
| Static IR drop, top share | <= 2.2% | own estimate 1.39% VDD, 1.40% VSS, ECO the same (sum with the tile 1.91% and 1.92%, limit 3%); sign-off's point-load figure stays a tool item (6.66%, ECO 6.69%) | release-1.0, signoff-top-5, signoff-top-eco-2 |
| Design rules | no judged marker | none at any level (tile 40 of 196 windows; top 429 of 2,144 windows over all eight tiles) | release-1.0 |
| Global-route overflow before detailed routing | 0 (project's goal) | open: 2 tracks in the tile, 3 at the top; detailed routing ends clean | tile-10, top-8 |
| Line and branch coverage | >= 90% | tile 99.7% and 98.7%, top 99.7% and 98.8%; ECO tile 99.7% and 99.0%, ECO top 99.7% and 99.1% | release-1.0 |
| Mutants | 85% of 30, 70% of 20 in control | tile 93.3% and 95.0%, top 93.3% and 95.0%; ECO tile 93.3% and 95.0%, ECO top 93.3% and 95.0% | release-1.0 |
| ECO: kept cells moved or resized (tile) | 0 (the ECO's own) | 0 of 52,416 | signoff-tile-eco-3 |
| ECO: cells added, nets rerouted (tile) | <= 1,000, <= 2,650 (the ECO's own) | 850 (265 removed), 2,036 | signoff-tile-eco-3 |
| ECO: top cells added, removed, resized | 0 (the ECO's own) | 0, 0, 0; the top's DEF equals the frozen one byte for byte | signoff-top-eco-2 |
| ECO: abstract | the frozen one | equal byte for byte, tile and subsystem | release-1.0 |

The plan's cell estimates were made before the first synthesis; the
specification gives the synthesized size (about 40,000 cells a tile). Placed
counts include scan, clock-tree, repair and hold buffers.

The surviving mutants and what became of each are listed in
[doc/verification.rst](doc/verification.rst). The CI equivalence proof of the
placed tile passes; it compares the reference's x (reads past the end of the
24-entry replay index) as don't-care.

## Building and testing

You need the tools listed in [tools/README.rst](tools/README.rst), which
gives their versions and which tool runs each step, the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, and the machine's `signoff` command, which is
the project's sign-off.

    make test        # the CI run (.ci/run runs it in three groups side by side):
                     # bench, coverage and top-level mutants through sign-off,
                     # placed tile checks, floorplan check, equivalence, early
                     # sign-off, the drop estimate's own test
    make signoff     # every level from a clean build to GDS and views; sign-off of
                     # the frozen tile, the tile with both ECOs and the subsystem
                     # with it, every own check; one summary
                     # (SIGNOFF_RELEASE=release adds a run with the release bars)
    make unit        # the unit testbenches
    make layout-tile views-tile     # the tile to GDS and its timing views
    make layout-tile-eco views-tile-eco   # the elastic-buffer ECO on the frozen tile,
                     # with its equivalence proofs, lane-cone and abstract checks
    make layout-top-eco   # the frozen subsystem with the ECO tile in all eight places
    make layout-top  # the subsystem with the tile as a hard macro
    make views       # hand-off views of both levels in build/views
    make model       # the Murphi models of the ACK/NAK protocol (needs rumur)
    make scan-shift scan-shift-top xprop flat-timing vt-mix clock-report top-drop
    make eco-src     # the frozen sources with the elastic-buffer ECO applied, in build/eco/src
    make test-eco    # sign-off's source, bench, coverage and mutant checks of the ECO
    make eco2-src    # the sources with both ECOs applied, in build/eco2/src
    make layout-tile-eco2 views-tile-eco2   # the InitFC spacing ECO on the first ECO's
                     # routed tile, with its proofs, lane-cone and abstract checks
    make layout-top-eco2   # the frozen subsystem with that tile in all eight places
    make own-checks-eco2 eco2-checks-broken top-drop-eco2   # its own checks

The scripts of the drop estimate need NumPy and SciPy for `python3`; CI
installs them. `make signoff` takes about 85 minutes at its fixed eight
threads without the ECO levels; with them and the release runs, at
`SIGNOFF_CORES=14`, it took 207 minutes (run release-1.0), and four sign-off
runs at once need more than the 47 GB of that machine (one was killed for
memory and run again). It writes its summary to
`build/signoff_all/summary.txt`. CI took 15 minutes on `179f7e6`.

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
| `link_subsystem_eco/` | the subsystem with the ECO tile, once `make layout-top-eco` has run: the frozen top's layout, netlist and abstract, its GDS merged with the ECO tile, Liberty and SPEF written with the ECO tile's views |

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
| `doc/` | specification, interface, integration notes, supply drop, design review, verification status |
| `runs/` | run table and run records |
| `tools/` | everything that names the installed tools |
