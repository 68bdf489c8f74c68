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
repair-8, signed off in run signoff-e, drawn by `scripts/layout_picture.py`,
`make layout-picture`).*

![link_subsystem layout](doc/images/link_subsystem.png)

*link_subsystem of revision B, 668.196 x 316.440 um: tiles 0 to 3 east (R0),
4 to 7 west (mirrored), the spine and the north band with the switch-core
pins (run repair-10, signed off in run signoff-e, drawn by
`scripts/layout_picture.py`, `make layout-picture-top`).*

**Status of main.** Main is release 1.2 with fourteen defects of its RTL
mended in three passes, each with a test that fails on the RTL before its mend
and passes now (doc/verification.rst, *Repairs of release 1.2*, *Second
repairs of release 1.2* and *Third repairs of release 1.2*):

- A NAK or replay request that starts no replay no longer cuts a TLP on the
  lanes: the replay reader holds its reads for a start only at a TLP
  boundary. An ACK or NAK older than a running purge's end changes nothing,
  and of two ACKs or NAKs in one received beat an older one in the later
  slot changes nothing either.
- The receive front end starts afresh on every L0 entry: outside L0 the
  gearboxes drop alignment and the deskew holds every lane, so what the
  lanes carry there leaves no state, error record or retrain. An overflow
  that only the wait at a hold for another lane explains is not recorded.
  Every deskew fault between L0 entry and the first SDS, such as a lane
  whose EIEOS was lost, pulses `link_retrain`, so DL_Init completes at the
  next entry. When no lane finds block alignment at all, the wait for the
  first SDS ends after 1,024 cycles in L0 with `link_retrain` too (1,029
  cycles after the entry at the subsystem's port), and again every 1,024
  cycles while the link stays in L0 without an SDS (interface, *Lanes*).
- A NAK or replay-timer request that starts no replay leaves nothing
  pending, so the SKP interval stays at 32 blocks and the transmit rate is
  kept; before, the transmit framer held every EDS to the latest one (37
  blocks) until the next replay.
- At a link down the transmit relay stations drop what they hold and take,
  and DL_Init waits until no old receive beat is on its way or kept in the
  tile, also over a receive reset, so no TLP of an old link reaches the next
  one in either direction (interface, *Link state and retrain*, *Credits*).
- Every InitFC2 set goes P, NP, Cpl, the first included.
- Logic that a reset must keep reads a copy of the reset that asserts at a
  clock edge, and the ring node answers a core reset through its own
  acknowledge toggle, so the order in which its synchronizers see the reset
  no longer matters (interface, *Resets at the ports*).
- RX_BAD_DLLP counts both bad DLLPs of a beat, and RX_BAD_TLP leaves out a TLP
  cut by a link down.

Both levels were laid out again after each pass (records
[Release 1.2 repairs](runs/release-1.2-repairs.rst),
[Release 1.2 repairs, second pass](runs/release-1.2-repairs-2.rst) and
[Release 1.2 repairs, third pass](runs/release-1.2-repairs-3.rst)). The
subsystem's repairs time each tile input from the band against its outside
share of the specification's port budgets, which the tile's timing view
alone leaves about 90 ps looser. Its route stage keeps its first global
routes, leaves the router's own cures of crosstalk out of its repair after
them, and reroutes once more in a session of its own where that repair
leaves overflow; its route reserve on M3 to M7 is 8%, its M5 and M6 straps
stop short of the spine's two top corners, where about 650 nets turn, the
tiles' lead over the stations ends at or above its target, and its shared
south pins are drawn at release 1.1's places; the tile's L0 synchronizers
sit in the lane zone. No ECO was needed, so no ECO script or patch is left
over. One `make signoff` on main at `c25f97a` (run signoff-e), from an empty
build folder, gave:

| Level | Sign-off | Open |
|---|---|---|
| link_tile | SIGNOFF OPEN (signoff-tile-e1) | the power goal: 39.34 mW against 38.0 mW |
| link_subsystem | SIGNOFF OPEN (signoff-top-e1) | the power goal (335.6 mW against 330 mW), `ir` (tool item, tried again, 6.39%), and the tile's run, which stands open |

Every other check of sign-off passed at both levels, the bench's twelve runs
on the RTL and on the routed netlists, coverage and the mutant draws
included, and so did every own check and its broken twin. The release runs
(`--release`) were not repeated. The documents also state,
after a reading against release 1.2, the front-end latency F (18 to 20
cycles), the loop figures as bounds (ACK turnaround at
most 15 cycles, NAK to the first replayed dword at most 13), the drain rule
at the subsystem's ports, the switch to FC_INIT2 and fifteen rules that a
reader had to guess.

### Release 1.2

**Release 1.2, revision B, commit `b1dadcd` (tag `v1.2`).** One
`make signoff SIGNOFF_RELEASE=release SIGNOFF_CORES=14` on a clean checkout of
`b1dadcd` (run release-1.2) built both levels from the committed sources in
90 minutes, with no step killed, and gave:

| Level | Sign-off | Release bars (`--release`) | Open |
|---|---|---|---|
| link_tile | SIGNOFF OPEN (signoff-tile-b3) | SIGNOFF FAIL | the power goal: 40.34 mW against 38.0 mW |
| link_subsystem | SIGNOFF OPEN (signoff-top-b2) | SIGNOFF FAIL | the power goal (343.8 mW against 330 mW), `ir` (tool item), and the tile's run, which stands open |

Revision B folds both ECOs of release 1.1 into the sources and lays both
levels out again inside release 1.1's abstracts, to recover the hold,
clock-tree and power cost of the release's layouts at their causes. At both
levels every check of sign-off passes but the power goal, and at the top the
drop's tool item, for which the project's own estimate stands in, and the
tile's open run. The function is release 1.1's: the testbench of release 1.1
passes all twelve runs on the RTL and on the netlists of both levels. The
revision's targets without a sign-off figure are judged by `make
revision-report`; the tile's hold cells and core-clock skew stay open. So
neither level is signed off: each stands open on listed targets that three
attempts each missed, with their best figures and what limits them in
`signoff/pending`. Every other own check of the run and its broken twin
passed ([runs/release-1.2.rst](runs/release-1.2.rst)).

One own check of the run failed: the broken twin of the revision report,
whose one-cell hold case passed because the pending list turned that miss
into an open item. `bdc7f35` runs that case with no open items listed, and on
the same build the twin then failed all three of its cases as it must. So
`make signoff` on `b1dadcd` ends with one failed step.

Changes since release 1.1:

- The fold. Both tile ECOs are part of the sources: `rtl/` is byte for byte
  what release 1.1's patch rules wrote, and `tb/` is release 1.1's testbench.
  `make fold-check` rebuilds release 1.1's patched sources from tag `v1.1`,
  compares them with `rtl/` and `tb/` byte for byte, and compares the two
  synthesized tiles point by point (run fold-b). The unit testbenches follow
  the folded RTL with every earlier check kept. The ECO patches, rules,
  stages and levels stay at the tags ([eco/README.rst](eco/README.rst)).
- Both levels are laid out afresh inside release 1.1's abstracts: the tile's
  outline and its pins are pinned to release 1.1's, and `make pin-check` and
  `make pin-check-top` compare the new abstract and top DEF with tables
  written from release 1.1's layouts.
- Clock gating. Synthesis gates the enable registers whose sets are on in at
  most a fifth of the workload's cycles (71 gates on 556 registers in the
  tile), with the gates' test enable on `scan_enable`.
- Spare cells of the specification's spare-cell plan at both levels (684 in
  the tile, 490 at the top level), checked by `make spare-check` and
  `spare-check-top`, with a metal-only trial connection (`make spare-trial`).
- The tile's RAM clock pins are clocked just ahead of the registers, and the
  scan chains of both levels are stitched again by clock leaf once the trees
  are built. The top's tiles lead the stations by the tile's fast-view
  latency less 35 ps, hold repair works only on ends that miss the margin,
  and global routing at both levels runs without timing weights.
- Both levels start detailed routing from a global route with no overflow,
  and their route stages stop otherwise.
- `make revision-report` judges the targets that sign-off gives no figure
  for: hold cells at both levels, the tile's core-clock skew, global-route
  overflow and placed cells over both levels.
- The design files of both levels list all twelve bench runs, which the
  fold's first sign-off had missed (record *Revision B, first sign-off*).
- CI also runs the unit testbenches. It leaves out the fold check with its
  broken twin, since the fold check reads release 1.1 from tag `v1.1` and the
  CI checkout carries no tags (its first CI run failed there); both ran in
  run fold-b and pass in a clone with tags.
- Records of the causes: [runs/release-1.1-power.rst](runs/release-1.1-power.rst)
  and [runs/release-1.1-hold.rst](runs/release-1.1-hold.rst), with their
  scripts (`make power-causes`, `make hold-causes`).

## Targets and results

Recovered figures, release 1.1 against release 1.2 (runs release-1.1 and
release-1.2):

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Tile power at the workload | 41.27 mW | 40.34 mW |
| of which registers, clock network, other logic | 13.49, 4.87, 8.80 mW | 12.97, 4.74, 8.55 mW |
| Subsystem power at the workload | 351.4 mW | 343.8 mW |
| Hold cells in a tile (named by hold repair) | 4,253 (4,021) | 1,911 (1,777) |
| Hold cells at the top level (named by hold repair) | 9,515 (7,813) | 1,581 (1,386) |
| Core-clock spread at SS, every register and RAM pin (flops alone) | 90.2 ps (15.2 ps) | 94.7 ps (57.8 ps) |
| Placed cells, tile | 51,272 | 48,454, with 684 spare cells and 79 clock gates |
| Placed cells, top level | 35,228 | 29,450, with 490 spare cells |
| Placed cells, both levels | 445,404 | 417,082 |
| Global-route overflow before detailed routing | 2 (tile), 3 (top) | 0, 0 |
| Repair buffers at the top level (`rebuffer`) | 4,864 | 4,887 |
| Spare cells | none | 684 a tile, 490 at the top level |

The top's repair buffers are repeaters on about 2,000 spine buses of 150 to
300 um, which the placement's own slew and capacitance repair puts in; they
are no crosstalk buffers and stay (record *Top level, revision B hold*). The
tile's skew grew where clock gating put the replay buffer's data words on
gated branches 20 to 28 ps behind the other flops, and the RAM clock pins
come out up to 20 ps off the lead set for them (record *Tile, revision B
layouts*). The records *Release 1.1 power* and *Release 1.1 hold cells* give
the causes that each change answers.

Every target, from run signoff-e (`make signoff` on `c25f97a`) unless the
row names another run:

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.000 ns, slack >= 0 | tile setup +5.4 ps, hold +11.7 ps; top setup +50.0 ps, hold +13.4 ps (extracted, every mode and corner) | signoff-tile-e1, signoff-top-e1 |
| Flow's setup and hold guard bands | 10 and 15 ps, not lowered | 10 and 15 ps at both levels | flow settings |
| Flat timing across both levels | every clock, both modes, both corners | func setup +22.1 ps, hold +13.6 ps; shift +178.2 ps and +13.6 ps; every tile budget and reset share met in all eight positions (tile 7's station inputs at 531.7 ps of 600) | signoff-e (`flat-timing`) |
| Scan shift at 100 MHz | 10 ns | 17 tile chains (9,298 flops, longest 661) and 144 top chains (79,290 flops, longest 691) shift bit by bit | signoff-e |
| Four-state reset check | no x after reset | passes on the RTL and the routed tile | signoff-e (`xprop`) |
| Tile outline, pins | release 1.1's abstract | 278.964 x 69.660 um (19,432.6 um2 of 19,433); outline, pin names, shapes, layers and order equal the table | signoff-tile-e1, signoff-e (`pin-check`) |
| Subsystem outline, ports | release 1.1's | 668.196 x 316.440 um (211,443.9 um2 of 211,500); ports and pin positions equal the table | signoff-top-e1, signoff-e (`pin-check-top`) |
| Cells, link_tile | plan about 26,000; size check 52,000 | 40,340 synthesized, 47,634 placed | signoff-tile-e1 |
| Cells, spine (top level alone) | plan about 12,000; size check 24,000 | 16,723 synthesized, 29,437 placed | signoff-top-e1 |
| SRAM macros | 48 | 48: four fakeregfile_32x46 and two fakeram_256x128 in each of 8 tiles | signoff-tile-e1, signoff-top-e1 |
| Transmit and receive lane bits a cycle a port | >= 126.0 | 126.03 and 126.03 | bench `workload` |
| ACK turnaround, transmitter idle | <= 16 cycles | at most 15 (14 with F = 19) | bench `latency` |
| NAK to first replayed dword | <= 16 cycles | at most 13 (12 with F = 19) | bench `latency` |
| InitFC set interval in DL_Init | next P at least 64 cycles after the last | every set of every port to the cycle | bench `dl_init` |
| SLVT share | <= 32% of cells | tile 5.3%, spine 2.1%, flat 5.1% | signoff-e (`vt-mix`) |
| Static IR drop, tile share | <= 0.8% | 0.59% (VSS, at two RAM clock buffers in the top row; VDD 0.41%) | signoff-tile-e1 |
| Static IR drop, top share | <= 2.2% | own estimate 1.35% VDD, 1.38% VSS (sum with the tile 1.95% and 1.97%, limit 3%); sign-off's point-load figure stays a tool item (6.39%) | signoff-e, signoff-top-e1 |
| Design rules | no judged marker | none at either level | signoff-tile-e1, signoff-top-e1 |
| Line and branch coverage | >= 90% | tile 99.86% and 99.52%, top 99.87% and 99.54% | signoff-tile-e1, signoff-top-e1 |
| Mutants | 85% of 30, 70% of 20 in control | tile 90.0% and 95.0% (survivors 10, 12, 29, 90), top 93.3% and 100% (survivors 0, 5) | signoff-tile-e1, signoff-top-e1 |
| Equivalence with the RTL | proven | both levels' final netlists, clock gates included, equal to their synthesis and the RTL | signoff-tile-e1, signoff-top-e1 |
| Tile power (revision B) | <= 38.0 mW | 39.34 mW, open | signoff-tile-e1 |
| Subsystem power (revision B) | <= 330 mW | 335.6 mW, open | signoff-top-e1 |
| Hold cells, tile (revision B) | <= 1,000 | 1,589, open | signoff-e (`revision-report`) |
| Hold cells, top level (revision B) | <= 2,000 | 1,737 | signoff-e (`revision-report`) |
| Core-clock register skew at SS, tile (revision B) | <= 50 ps | 92.1 ps (59.1 ps over the flops alone), open | signoff-e (`revision-report`) |
| Placed cells, both levels (revision B) | <= 425,000 (tile 48,750, top level 35,000) | 410,509 (47,634 and 29,437) | signoff-tile-e1, signoff-top-e1 |
| Global-route overflow before detailed routing (revision B) | 0 at both levels | 0 and 0 | signoff-e (`revision-report`) |
| Spare cells (revision B) | about 1% of the tile's cells in every zone, within about 30 um of any register | worst group 22.9 um in the tile; spare-check passes at both levels | signoff-e (`spare-check`, `spare-check-top`) |

The open items, each in `signoff/pending`:

- The tile's power goal: 39.34 mW against 38.0 mW (release 1.2: 40.34 mW).
  Clock gating of every enable set of eight (run gating-1), of the sets whose
  enable is on in at most a fifth of the cycles (gating-2), and the revision's
  tree, scan order and hold repair (signoff-tile-b2) each fell short. The
  flops that are clocked in every cycle, the RAMs at their specified 14.1 mW
  and the clock network remain (record *Tile power, revision B*).
- The subsystem's power goal: 335.6 mW against 330 mW, which follows from
  the tile's (314.7 mW in the eight tiles).
- The tile's hold cells (1,589 against 1,000) and core-clock skew (92.1 ps
  against 50 ps; 59.1 ps over the flops alone), from the revision report.
  Most hold cells sit on the lane data inputs, whose minimum input delay the
  constraints keep; the skew comes from the RAM clock lead and the gated
  branches, and moves by tens of picoseconds between placements.
- `ir` at the subsystem, a tool item, tried again with signoff 1.6d: the
  command draws each tile's whole power at one point at its centre, and the
  drop peaks at the V6 vias there (6.39% VDD and 5.84% VSS, against 2.2%). The
  project's own estimate (`make top-drop`), which draws each tile's current
  where it enters the tile's pins, stands in for it: 1.35% (VDD) and 1.38%
  (VSS) on the top grid, 1.95% and 1.97% with the tile's own 0.59%, within
  2.2%, 0.8% and 3.0%.
- The tile's setup slack is +5.4 ps at SS, the thinnest margin of the design.
- The reset ports carry no input delay, so the router does not time the
  first stages of the two reset synchronizers that assert at a clock edge,
  which take a reset port at their D pins. Sign-off times them against the
  reset spread bound, and the placed-design check names them (`667ad3b`).
  The layouts of the second and third repairs kept signoff-c's constraints,
  so the reset ports still carry no input delay.
- Mutant survivors: tile 12 and 90 and top 0 and 5 are not observable at the
  ports (by reasoning and side-by-side simulation), tile 29 only in
  four-state simulation, and tile 10 is open. These and the other weaknesses
  of the testbench are listed in [doc/verification.rst](doc/verification.rst).
- The bench's twelve runs take 48 to 52 s together at sign-off, over the
  40 s that the specification aims at; the tests of the third repairs
  lengthen runs buffer_errors and errors.

Figures that rest on the RAMs' typical-only Liberty (paths into or out of a
RAM, power and drop) are estimates.

## Building and testing

You need the tools listed in [tools/README.rst](tools/README.rst), which
gives their versions and which tool runs each step, the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, and the machine's `signoff` command, which is
the project's sign-off.

    make test        # the CI run (.ci/run runs it in four groups side by side):
                     # bench, coverage and top-level mutants through sign-off,
                     # placed tile checks, floorplan check, equivalence, early
                     # sign-off, the drop estimate's own test and the unit
                     # testbenches
    make signoff     # both levels from a clean build to GDS and views; sign-off of
                     # the tile and the subsystem, every own check; one summary
                     # (SIGNOFF_RELEASE=release adds a run with the release bars)
    make unit        # the unit testbenches
    make fold-check fold-check-broken   # rtl/ and tb/ against release 1.1's patched
                     # sources, byte for byte, and the two synthesized tiles
                     # compared point by point; the broken twin must fail both;
                     # needs tag v1.1 in the checkout, so CI leaves it out
    make pin-check pin-check-top pin-check-broken   # the tile's abstract and the
                     # subsystem's DEF against release 1.1's pin tables in
                     # signoff/pins (outline, names, layers, shapes, order);
                     # make pin-tables PIN_RELEASE_BUILD=DIR writes the tables
    make layout-tile views-tile     # the tile to GDS and its timing views
    make layout-top  # the subsystem with the tile as a hard macro
    make views       # hand-off views of both levels in build/views
    make view-corners view-corners-broken   # every delay arc of each level's
                     # timing views rises from the fast to the typical to the
                     # slow view, so that no view was written with another
                     # corner loaded; the twin hands in the slow view as fast
    make model       # the Murphi models of the ACK/NAK protocol (needs rumur)
    make scan-shift scan-shift-top xprop flat-timing vt-mix clock-report top-drop
    make spare-check spare-check-top spare-trial   # spare cells of the finished
                     # layouts, and a metal-only trial on a copy of the routed tile

The scripts of the drop estimate need NumPy and SciPy for `python3`; CI
installs them. `make signoff SIGNOFF_RELEASE=release SIGNOFF_CORES=14` took
90 minutes on the 15-core, 47 GB machine (run release-1.2), and its peak
memory in use was 36.6 GB, while the tile's two sign-offs ran beside the own
checks: give it at least 40 GB, or lower `SIGNOFF_CORES`, which changes no
figure. Without `SIGNOFF_RELEASE` it runs two sign-offs, not four. It
writes its summary to `build/signoff_all/summary.txt`. `.ci/run` passed on a
shallow clone of `6d17a9c` without tags, as CI checks out, in 32 minutes at
three threads a group, most of it the top bench's mutant draw (31 minutes).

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

The Liberty views are timing models of the functional mode, each written in
a session with one corner loaded and from the constraints without driving
cells on the ports. A model's area is the sum of its cells, not the die.
`make view-corners` checks that every delay arc rises from the fast to the
typical to the slow view: with several corners loaded, a fast view can carry
the slow corner's clock-to-output and hide hold misses at the level above. On
release 1.2's layouts (run release-1.2's build) the tile's 1,408 arcs and the
subsystem's 9,556 rise by at least 20% a step (for example `rx_tlp_valid`
from the core clock, first table entry: 214, 283 and 405 ps), and the broken
twin, which hands in the slow view as the fast one, fails all 1,408.

The kit's extraction rules hold a single corner, so every corner's SPEF is
extracted with the same rules. Each file still comes from its own extraction,
in a session with only that corner's cells (and the tile's view of that
corner) loaded, because the router's networks for a few nets depend on the
cells loaded. Total capacitance is equal at every corner.

Note that the SDC files source the sign-off installation's SDC helper, which
sets port delays from the mean clock arrival at the registers. The
subsystem's grid names no pin layer, so its abstract carries every shape of
VDD and VSS as pin geometry (about 20 MB).

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | the tile's units, wrappers and packages; `rtl/spine/` the spine; `rtl/models/` own models of the kit RAMs and clock gate |
| `tb/` | reference model of the link layer and the subsystem testbench |
| `tests/` | unit testbenches, scan shift, four-state check, fold and pin checks |
| `constraints/` | functional and shift constraints of both levels |
| `flow/` | layout stages of both levels and their settings |
| `reports/` | flat timing, Vt mix, clock, skew, power and hold-cause reports, and the revision report |
| `signoff/` | sign-off configurations, the locked limits, the open items and release 1.1's pin tables |
| `model/` | Murphi models and their make rules |
| `doc/` | specification, interface, integration notes, supply drop, design review, verification status |
| `eco/` | the record of the tile ECOs, whose patches and stages stand at tags `v1.0` and `v1.1` |
| `runs/` | run table and run records |
| `tools/` | everything that names the installed tools |
