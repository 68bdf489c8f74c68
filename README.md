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

*link_tile of revision B, 278.964 x 69.660 um, lane edge east (right), spine
edge west, replay RAMs turned with their read data toward the link zone (run
tile-b-m4, drawn by `scripts/layout_picture.py`, `make layout-picture`).*

![link_subsystem layout](doc/images/link_subsystem.png)

*link_subsystem of revision B, 668.196 x 316.440 um: tiles 0 to 3 east (R0),
4 to 7 west (mirrored), the spine and the north band with the switch-core
pins (run top-b-m4, drawn by `scripts/layout_picture.py`, `make
layout-picture-top`).*

**Main: revision B, the release 1.2 candidate, with both ECOs folded into the sources; its first sign-off runs are signoff-tile-b2 and signoff-top-b1 (runs/tile-revb.rst, runs/top-revb-hold.rst), and the figures below are release 1.1's until its release run is recorded.**

**Status: Release 1.1, commit `38566da` (tag `v1.1`).** One
`make signoff SIGNOFF_RELEASE=release SIGNOFF_CORES=14` on a clean checkout of
`38566da` (run release-1.1) built every level from the committed sources,
with no step killed, and gave:

| Level | Sign-off | Release bars (`--release`) | Open |
|---|---|---|---|
| link_tile (frozen, RTL of `b0b514a`) | SIGNOFF OPEN (signoff-tile-14) | SIGNOFF FAIL | the InitFC spacing defect (run `dl_init` and the checks that need every run to pass) |
| link_tile_eco2 (the tile after both ECOs) | SIGNOFF PASS (signoff-tile-eco2-3) | SIGNOFF PASS | none |
| link_subsystem_eco2 (that tile in all eight places) | SIGNOFF OPEN (signoff-top-eco2-2) | SIGNOFF FAIL | `ir`, tool item |

So the tile with both ECOs is signed off, and the subsystem with it stands
open on the drop's tool item alone, with the own drop estimate passing in
its place, which the release bars do not allow. The frozen tile, from which
both ECOs start, now fails the new run `dl_init` on the InitFC spacing defect
that the second ECO fixes, so it is no longer signed off. Every own check of
the run and its broken twin passed
([runs/release-1.1.rst](runs/release-1.1.rst)). A first run of the same
command on `bf7f76c` (release-1.1a) gave the same tile verdicts and then
stopped before the subsystem's sign-off, because each phase also waited for
the run's memory sampler; `38566da` corrects that.

Changes since release 1.0:

- The InitFC spacing ECO. The frozen and the elastic-buffer ECO tile start
  the 64-cycle InitFC period when DL_Init asks, so the second InitFC set of an
  L0 entry reached the lanes 57 cycles after the first. `eco/initfc.patch`
  restarts the period when the framer takes a set's first DLLP. Its physical
  ECO starts from the elastic-buffer ECO's routed tile, adds 366 cells (244
  of the patch, 122 of repair), removes 7, moves or resizes none of 53,259
  kept cells, keeps every new cell at least 70.2 um from the gearbox input
  registers, and leaves the abstract equal to the frozen one byte for byte.
  The edited tile is proven equal to the patched synthesis, and that to the
  RTL with both patches. [eco/README.rst](eco/README.rst) describes the stage,
  and the specification, section *InitFC spacing ECO*, the behaviour to the
  cycle.
- The testbench's run `dl_init` keeps DL_Init going for several periods at
  every kind of entry and times every InitFC set to the cycle. It fails on
  the frozen and the elastic-buffer ECO tile and passes with both patches.
  Every level without the fix lists it in `signoff/pending`.
- `make signoff` judges the frozen tile, the tile with both ECOs and the
  subsystem with it, and runs at most two subsystem sign-offs at once.
- The own drop estimate prints two decimals, the digits that repeat from run
  to run on equal layouts.

Release 1.0 (tag `v1.0`, commit `6494565`) is still built and signed off
from its tag: `git checkout v1.0` and `make signoff`, which judges the frozen
tile and subsystem, the elastic-buffer ECO tile and the subsystem with it,
as [runs/release-1.0.rst](runs/release-1.0.rst) records. On the current
commit the same levels build with `make layout-tile-eco views-tile-eco
layout-top-eco`, and their configurations list the InitFC spacing defect as
pending.

The open items, each in `signoff/pending`:

- `ir` at the subsystem, a tool item. The command draws each hardened tile's
  whole power at one point at the tile's centre, and the drop peaks at the V6
  vias there (6.71% VDD and 6.13% VSS, against 2.2%). It was tried
  again with signoff 1.6d and gave the same figures. The project's own
  estimate (`make top-drop-eco2`), which draws each tile's current where it
  enters the tile's pins, stands in for it: 1.39% (VDD) and 1.40% (VSS) on
  the top grid, 1.91% and 1.92% with the tile's own 0.52%, within 2.2%, 0.8%
  and 3.0%. [doc/power.rst](doc/power.rst) says what it leaves out.
- The frozen tile's run `dl_init` and the items that need every run to pass
  (gate-level runs of `dl_init`, coverage, mutants): the InitFC spacing
  defect, which the second ECO fixes.
- The global route before detailed routing ends 2 tracks (tile) and 3 tracks
  (top) over the derated capacity, and the second ECO's route of its own nets
  1 track over on three edges. Every such edge keeps free tracks and detailed
  routing ends clean at every level, but no level starts detailed routing
  from zero overflow.
- In the rtl check of the tile with both ECOs, 96 of 28,524 compare points
  (the LCRC's partial terms) rest on 20,000 random cycles, as at both earlier
  tiles. The ECO stage's own proof through the patched synthesis covers them.
- Weaknesses of the testbench and the surviving mutants are listed in
  [doc/verification.rst](doc/verification.rst).

Figures that rest on the RAMs' typical-only Liberty (paths into or out of a
RAM, power and drop) are estimates.

The elastic-buffer ECO (release 1.0: per-lane watermarks and a sticky error
status at registers 10h to 14h) stays in `eco/` as patches against the
frozen RTL and testbench. On the frozen tile its stage adds 850 cells (743 of
the patch, 107 of repair) and removes 265, moves or resizes none of the
52,416 kept cells, and hangs the 116 new registers on 9 clones of their clock
leaves' drivers.

![link_tile_eco2 new cells](doc/images/link_tile_eco2.png)

*link_tile after the InitFC spacing ECO: the 366 new cells in red, kept
cells grey, RAMs dark (run tile-eco2-1, drawn by `scripts/eco_picture.py` with
`make eco2-picture` at tag `v1.1`). Most sit in one cluster near (180, 55) um.*

## Targets and results

Every figure below comes from run release-1.1 (`make signoff` on
`38566da`): signoff-tile-14, signoff-tile-eco2-3, signoff-top-eco2-2 and the
own checks, unless the row names another run. "ECO2" marks the tile with
both ECOs and the subsystem with it; the frozen tile's figures stand where
they differ.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.000 ns, slack >= 0 | ECO2 tile setup +10.2 ps, hold +8.7 ps; ECO2 top setup +14.8 ps, hold +14.6 ps (extracted, every mode and corner); frozen tile setup +10.2 ps, hold +11.1 ps | signoff-tile-eco2-3, signoff-top-eco2-2, signoff-tile-14 |
| Flat timing across both levels | every clock, both modes, both corners | ECO2 func setup +12.4 ps, hold +9.0 ps; shift +154.7 ps and +9.0 ps; every tile budget and reset share met in all eight positions; frozen func +12.4 ps and +15.1 ps | release-1.1 (`own-checks-eco2`, `flat-timing`) |
| Scan shift at 100 MHz | 10 ns | 17 tile and 144 top chains of ECO2 shift bit by bit (longest 683 flops) | release-1.1 |
| Tile placed timing | WNS >= -50 ps | -17.7 ps at placement | tile-10 |
| Subsystem placed timing | WNS >= -50 ps | +5.5 ps at placement | top-8 |
| Tile outline | <= 19,433 um2 | 19,432.6 um2 (278.964 x 69.660 um), ECO2 the same | signoff-tile-14, signoff-tile-eco2-3 |
| Subsystem outline | <= 211,500 um2 | 211,443.9 um2 (668.196 x 316.440 um) | signoff-top-eco2-2 |
| Tile utilization at first placement | 52% | 52.4% after scan swap | tile-10 |
| Cells, link_tile | plan about 26,000; size check 52,000 | 41,753 synthesized, 50,328 placed (without fill, taps and decaps); ECO2 51,272 | signoff-tile-14, signoff-tile-eco2-3 |
| Cells, spine (top level alone) | plan about 12,000; size check 24,000 | 16,681 synthesized, 35,228 placed | signoff-top-eco2-2 |
| Cells, subsystem as placed | plan about 220,000 | ECO2 445,404 (8 x 51,272 + 35,228) | release-1.1 |
| SRAM macros | 48 | 48: four fakeregfile_32x46 and two fakeram_256x128 in each of 8 tiles | signoff-tile-eco2-3, signoff-top-eco2-2 |
| Transmit lane bits a cycle a port | >= 126.0 | 126.03 | bench `workload` |
| Receive lane bits a cycle a port | >= 126.0 | 126.03 | bench `workload` |
| ACK turnaround, transmitter idle | <= 16 cycles | 14 | bench `latency` |
| NAK to first replayed dword | <= 16 cycles | 12 | bench `latency` |
| Small-TLP lane bits a cycle | | 103.8 | bench `small_tlp` |
| InitFC set interval in DL_Init | next P at least 64 cycles after the last, in the first data beat (specification, section *InitFC spacing ECO*) | ECO2 every set of every port to the cycle; frozen 57 cycles at every L0 entry | bench `dl_init` |
| SLVT share | <= 32% of cells | frozen levels 5.3% tile, 2.8% spine, 5.1% flat; not measured on ECO2, whose 366 new cells could raise the tile's share to 5.9% at most | release-1.1 (`vt-mix`) |
| Static IR drop, tile share | <= 0.8% | 0.52%, ECO2 0.52% | signoff-tile-14, signoff-tile-eco2-3 |
| Static IR drop, top share | <= 2.2% | own estimate 1.39% VDD, 1.40% VSS (sum with the tile 1.91% and 1.92%, limit 3%); sign-off's point-load figure stays a tool item (6.71%) | release-1.1, signoff-top-eco2-2 |
| Design rules | no judged marker | none at any level (tile 40 of 196 windows; top 429 of 2,144 windows over all eight tiles) | release-1.1 |
| Global-route overflow before detailed routing | 0 (project's goal) | open: 2 tracks in the tile, 3 at the top, 1 on three edges of the second ECO's nets; detailed routing ends clean | tile-10, top-8, tile-eco2-1 |
| Line and branch coverage | >= 90% | ECO2 tile 99.7% and 99.1%, ECO2 top 99.7% and 99.2%; frozen tile not counted (its `dl_init` fails) | release-1.1 |
| Mutants | 85% of 30, 70% of 20 in control | ECO2 tile 93.3% and 95.0%, ECO2 top 93.3% and 95.0%; frozen tile not drawn (its `dl_init` fails) | release-1.1 |
| ECO2: kept cells moved or resized (tile) | 0 (the ECO's own) | 0 of 53,259 | signoff-tile-eco2-3 |
| ECO2: cells added, nets rerouted (tile) | <= 500, <= 1,200 (the ECO's own) | 366 (7 removed), 732 | signoff-tile-eco2-3 |
| ECO2: top cells added, removed, resized | 0 (the ECO's own) | 0, 0, 0; the top's DEF equals the frozen one byte for byte | signoff-top-eco2-2 |
| ECO2: abstract | the frozen one | equal byte for byte, tile and subsystem | release-1.1 |
| ECO2: equivalence with the RTL of both patches | proven | layout equal to the patched synthesis, that synthesis equal to the RTL (stage); sign-off's equiv and rtl pass, 96 LCRC points of 28,524 on random cycles | release-1.1, signoff-tile-eco2-3 |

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

    make test        # the CI run (.ci/run runs it in four groups side by side):
                     # bench, coverage and top-level mutants through sign-off,
                     # placed tile checks, floorplan check, equivalence, early
                     # sign-off, the drop estimate's own test, the unit
                     # testbenches and the fold check with its broken twin
    make signoff     # both levels from a clean build to GDS and views; sign-off of
                     # the tile and the subsystem, every own check; one summary
                     # (SIGNOFF_RELEASE=release adds a run with the release bars)
    make unit        # the unit testbenches
    make fold-check fold-check-broken   # rtl/ and tb/ against release 1.1's patched
                     # sources, byte for byte, and the two synthesized tiles
                     # compared point by point; the broken twin must fail both
    make pin-check pin-check-top pin-check-broken   # the tile's abstract and the
                     # subsystem's DEF against release 1.1's pin tables in
                     # signoff/pins (outline, names, layers, shapes, order);
                     # make pin-tables PIN_RELEASE_BUILD=DIR writes the tables
    make layout-tile views-tile     # the tile to GDS and its timing views
    make layout-top  # the subsystem with the tile as a hard macro
    make views       # hand-off views of both levels in build/views
    make model       # the Murphi models of the ACK/NAK protocol (needs rumur)
    make scan-shift scan-shift-top xprop flat-timing vt-mix clock-report top-drop
    make spare-check spare-check-top spare-trial   # spare cells of the finished
                     # layouts, and a metal-only trial on a copy of the routed tile

The scripts of the drop estimate need NumPy and SciPy for `python3`; CI
installs them. `make signoff SIGNOFF_RELEASE=release SIGNOFF_CORES=14` took
165 minutes on the 15-core, 47 GB machine (run release-1.1), and its peak
memory in use was 44.8 GB, in the four tile sign-offs that run side by side
with the own checks: give it at least 47 GB, or lower `SIGNOFF_CORES`, which
changes no figure. Without `SIGNOFF_RELEASE` it runs three sign-offs, not six. It
writes its summary to `build/signoff_all/summary.txt`. CI took 18 minutes on
`7093245`.

### Releases 1.0 and 1.1

Main holds revision B, whose sources carry both tile ECOs folded in (see
[eco/README.rst](eco/README.rst)). The earlier releases build and sign off
from their tags, each in a checkout of its own with its own `build/` link:

    git worktree add ../ballater-v1.1 v1.1     # or v1.0
    cd ../ballater-v1.1 && ln -s /var/cache/ballater-v1.1 build
    make signoff SIGNOFF_RELEASE=release SIGNOFF_CORES=14

At `v1.1` this signs off the frozen tile, the tile with both ECOs and the
subsystem with it (165 minutes, 44.8 GB peak, run release-1.1); at `v1.0`, the
frozen levels and both levels with the elastic-buffer ECO. Each tag's README
gives its own targets, figures and open items.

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
