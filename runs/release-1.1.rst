Release 1.1
===========

Run release-1.1 is one ``make signoff`` on a clean checkout of ``38566da``
with ``SIGNOFF_RELEASE=release`` and ``SIGNOFF_CORES=14``, into an empty
build folder, on the 15-core, 47 GB machine. Layouts ran at the fixed eight
threads. It built the frozen tile, then the frozen top beside both ECO tiles,
then the subsystem with the tile of both ECOs and the hand-off views. It
signed off the frozen tile and the tile with both ECOs, four runs at a
quarter of the cores each (two with ``--record``, two with the release bars),
while the own checks ran one at a time, and then the subsystem twice at half
the cores. You repeat it with::

    make signoff SIGNOFF_RELEASE=release SIGNOFF_CORES=14

Every layout equals that of the earlier runs, with equal DEF files: the
frozen tile and top those of release 1.0, and the tile with both ECOs that of
run tile-eco2-1. The tile's abstract after both ECOs equals the frozen one.

A first run of the same command on ``bf7f76c`` (release-1.1a) built the same
layouts, passed every own check and its broken twin, and gave the same tile
verdicts (signoff-tile-13, signoff-tile-eco2-2), with the release bars PASS
for the tile with both ECOs and FAIL for the frozen tile. It then stood still
for about 18 minutes with no process working, until it was stopped: each phase
waited for every background job of the script, the memory sampler among them,
which runs to the end. ``38566da`` leaves the sampler out of that wait, and
takes an open item's reason from the sign-off report, since the pending rows
name items and the summary had looked only for rows that name a check.

Verdicts
--------

====================  =====================================  ============  ==============================
Level                 Sign-off                               Release bars  Open
====================  =====================================  ============  ==============================
link_tile             SIGNOFF OPEN (signoff-tile-14)         SIGNOFF FAIL  InitFC spacing defect (listed)
link_tile_eco2        SIGNOFF PASS (signoff-tile-eco2-3)     SIGNOFF PASS  none
link_subsystem_eco2   SIGNOFF OPEN (signoff-top-eco2-2)      SIGNOFF FAIL  ir (tool item)
====================  =====================================  ============  ==============================

The frozen tile fails the new run ``dl_init``, whose failure also stops its
gate-level runs of that test, coverage and the mutant draw. Its pending rows
name the defect and the ECO that fixes it, so the run stands open, and the
release bars, which allow no open item, fail it. Every other check of the
frozen tile passed, setup +10.2 ps and hold +11.1 ps among them.

::

    link_tile: SIGNOFF OPEN
        open     bench (pending): BENCH FAIL, after: ERROR cycle 130: port 0 partner: InitFC sets of the tile 57 cycles apart
        open     coverage (pending), mutants (pending), gatesim (pending): the same run
    link_tile_eco2: SIGNOFF PASS
    link_subsystem_eco2: SIGNOFF OPEN
        open     ir (tool item): 6.7073 % (at most 2.2), 47 mV at u_tile7 (143.316, 33.745)
    Runs with the release bars (signoff run --release)
        link_tile            SIGNOFF FAIL     exit 1, 52 min
        link_tile_eco2       SIGNOFF PASS     exit 0, 78 min
        link_subsystem_eco2  SIGNOFF FAIL     exit 1, 67 min
    signoff_summary: PASS: every level PASS or OPEN on tool items only (or on the listed items of a level known to stay open), and every step passed
    signoff_all: PASS: every step passed

Figures
-------

==========================  ==============  ==============  ===================
Figure                      link_tile       link_tile_eco2  link_subsystem_eco2
==========================  ==============  ==============  ===================
setup slack                 +10.2 ps        +10.2 ps        +14.8 ps
hold slack                  +11.1 ps        +8.7 ps         +14.6 ps
placed cells                50,328          51,272          35,228
power                       40.96 mW        41.27 mW        351.4 mW
static drop (sign-off)      0.52%           0.52%           6.71% (tool item)
line / branch coverage      not counted     99.66 / 99.14%  99.70 / 99.19%
mutants, all / control      not drawn       93.3 / 95.0%    93.3 / 95.0%
design-rule markers         0               0               0
==========================  ==============  ==============  ===================

The tile draw left survivors 10, 12 and 90, at the same places as in the
elastic-buffer ECO's draw, and placed control mutant 92 in the InitFC timer,
which ``dl_init`` caught. The top draw left 0, 6 and 93, as in every earlier top draw. The Verification guide gives each
survivor's status. The rtl check of the tile with both ECOs rests 96 of its
28,524 compare points, the LCRC's partial terms, on 20,000 random cycles, as
at both earlier tiles. The ECO stage's proof through the patched synthesis
decides them.

Own checks
----------

Every own check and its broken twin passed, among them the second ECO's
flat timing, scan shift of every chain at both levels, the four-state check,
and the broken twins of its equivalence proof, abstract comparison, lane-cone
check and chain list.

::

    Flat timing of link_subsystem with 8 tiles (ps), tile with both ECOs
    Mode     Corner  Setup WNS    Setup TNS   Hold WNS     Hold TNS  Budgets  Resets
    func     slow         12.4          0.0       25.8          0.0        0       0
    func     fast        239.6          0.0        9.0          0.0        0       0
    shift    slow        154.7          0.0       25.8          0.0        0       0
    shift    fast        532.0          0.0        9.0          0.0        0       0
    scan_shift: PASS, all 17 chains of link_tile shift
    scan_shift: PASS, all 144 chains of link_subsystem shift

::

    top_drop (subsystem with the tile of both ECOs)
    Rail   Top grid  Tile own     Sum  Verdict
    VDD       1.39%     0.52%   1.91%  pass
    VSS       1.40%     0.52%   1.92%  pass
    Limits: top grid 2.2%, tile own 0.8%, sum 3.0% of 0.7 V
    top-drop-eco2-broken: PASS

The estimate gave the same figures, to its two decimals, as in run
signoff-top-eco2-1.

Time and memory
---------------

The run took 165 minutes: layouts and views 20, the tile sign-offs with the
own checks 81, the subsystem's two runs 68, the drop estimate under one. The
memory sampler's peak was 44.8 GB in use of 47.2 GB, in the first phase, with
four tile sign-offs at three cores each and the own checks. The subsystem's
two runs at once stayed below it. Release 1.0's run, with four subsystem and
tile runs at once, had lost a step to the kernel's out-of-memory kill; this
schedule runs at most two subsystem sign-offs at once.

Not run
-------

No step was skipped or killed. The levels of release 1.0 (the frozen
subsystem, the elastic-buffer ECO tile and its subsystem) were built on the
way but not signed off. The global-route overflow (2 tracks in the tile, 3 at
the top, 1 on three edges of the second ECO's nets) stays open as a project
item, and the subsystem's drop stays a tool item with the own estimate in its
place.
