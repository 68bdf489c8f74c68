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
turned with their read data toward the link zone (run tile-8).*

![link_subsystem layout](doc/images/link_subsystem.png)

*link_subsystem: tiles 0 to 3 east (R0), 4 to 7 west (mirrored), the spine
and the north band with the switch-core pins (run top-2).*

**Status: not signed off.** The tile gives SIGNOFF PASS (run tile-8, RTL of
`b0b514a`); the subsystem does not yet. The
open items stand in `signoff/pending`, and the table below names the run
behind each figure. Figures that rest on the RAMs' typical-only Liberty
(paths into or out of a RAM, power and drop) are estimates.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.000 ns, slack >= 0 | tile setup +32.4 ps, hold +11.1 ps (sign-off, extracted, all corners) | signoff-tile-8 |
| Tile layout of the current RTL | | 9_finish setup +29.6 ps, hold +15.3 ps, DRC 0 (flow estimate) | tile-8 |
| Subsystem layout on that tile | | 7_finish setup +28.7 ps, hold +16.1 ps, global overflow 5, DRC 0 (flow estimate) | top-2 |
| Scan shift | 10 ns | tile setup +165.9 ps (sign-off) | signoff-tile-4 |
| Transmit lane bits a cycle a port | >= 126.0 | 126.03 | bench `workload` |
| Receive lane bits a cycle a port | >= 126.0 | 126.03 | bench `workload` |
| ACK turnaround, transmitter idle | <= 16 cycles | 14 | bench `latency` |
| NAK to first replayed dword | <= 16 cycles | 12 | bench `latency` |
| Small-TLP lane bits a cycle | | 103.8 | bench `small_tlp` |
| SLVT share | <= 32% of cells | 2.4% tile, 2.6% spine, 2.4% flat | vt-mix on tile-views-1 and the routed top |
| Static IR drop, tile share | <= 0.8% | 0.44% | signoff-tile-8 |
| Tile utilization at first placement | 52% | 52.4% after scan swap | tile-8 |
| Line and branch coverage | >= 90% | passed at the top on every module (uncovered points listed by sign-off) | top-2 sign-off run without drc |
| Mutants | 85% of 30, 70% of 20 in control | top 86.7% and 75.0% | CI run on the RTL of b0b514a |
| Flat timing across both levels | every clock, both modes, both corners | setup -9.6 ps at SS on one reset path; budgets re-derived since, not rerun | flat timing on the top of 09:16 |

The subsystem's first sign-off run (top-2, drc left out) found the tile's
typical timing view missing, no bump sources named, and nets reported open
where the tiles' lane pins meet the die edge. These stand in
`signoff/pending`. The testbench passes every run on the RTL of `b0b514a`.
The tile's whole sign-off of that RTL passed, with tile mutants at 93.3% and
90.0% and 40.7 mW on the workload. In CI the equivalence proof of the placed
tile ended undecided at this commit (see `signoff/pending`).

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
    make model       # the Murphi models of the ACK/NAK protocol (needs rumur)
    make scan-shift scan-shift-top xprop flat-timing vt-mix clock-report

Keep `build/` as a link to a folder outside the checkout (for example under
`/var/cache`), so that a fresh checkout starts with an empty build.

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
