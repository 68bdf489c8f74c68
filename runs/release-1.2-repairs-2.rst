Release 1.2 repairs, second pass
================================

Main at ``5f2515f`` was simulated at the subsystem's ports against the
specification, the interface document and PCIe, and four more defects were
found in its RTL: lanes that cannot deskew after an L0 entry asked for no
retrain, so DL_Init never completed; a receive reset that met a link down let
beats of the old link reach the switch core after the empty report; the first
InitFC2 set could begin with NP or Cpl; and an older ACK or NAK in a beat's
later slot hid the newer one. Each was mended in the RTL with a test that
fails on ``5f2515f`` (doc/verification.rst, *Second repairs of release 1.2*),
and both levels were laid out and signed off again. This record gives the
layouts and the sign-off run whose figures the README gives.

Every layout ran at eight threads from the committed flow of its row, on a
new machine of the same kind, which first rebuilt ``5f2515f``'s layouts with
the figures of runs repair-4 and repair-5 (tile 9_finish +3.9 ps, hold
+10.1 ps, 7,522 um2; top 7_finish +36.5 ps, hold +15.2 ps, 4,194 um2). The
tile took about 4 minutes and the subsystem about 9.

Layouts
-------

=========  ==========================  ==============================  ==================================================
Run        Sources                     Result                          Cause and fix
=========  ==========================  ==============================  ==================================================
repair-6   ``c221678``: the four       tile 9_finish +3.3 ps, hold     The first global route of the top had no overflow.
           mends                       +12.1 ps, DRC 0; the top        The repair after it put 69 buffers on 69 nets, 64
                                       stopped before detailed         of them the router's own cures of noise on nets
                                       routing, global route 1 track   into the tiles. One of them, on the net from a
                                       over at the spine's north-east  station repeater in the band (398.7, 287.6 um) to
                                       corner                          tile 0's ``credit_release_header[1]``, stood in
                                                                       the spine below the corner (377.5, 274.1 um), so
                                                                       the net crossed the corner, where the gcell at
                                                                       (384.75, 285.57) um then carried 20 nets on 19
                                                                       tracks. The repair leaves crosstalk out now
                                                                       (``ffd4b4b``, ``a248657``).
repair-7   ``a248657``                 tile as repair-6; top 7_finish  Flat timing passes in all four sessions.
                                       +52.6 ps, hold +15.2 ps,
                                       overflow 0, DRC 0
=========  ==========================  ==============================  ==================================================

The guides of repair-6's top across the east edge of that gcell, before and
after the repair, differed in one net only, the one that the noise buffer
moved. The rows of the band a few microns higher had free tracks, but the
climb to them along the spine's east edge was full as well. Three trials on
repair-6's tree database, judged at global route, each left the same gcell
one track over or worse:

==========================================  ==========  ==========================================
Trial                                       Overflow    Note
==========================================  ==========  ==========================================
20% more reserve on M2, M4 and M6 in the    35          the cut took far more than 20% of the
band's rows over each corner                            rows' capacity; 25 gcells over
5% more on M4 there                         1           capacity 18, usage 19 at the same gcell
100 congestion rounds                       1           the same gcell
a full global route after the repair        1           the same gcell
no noise cures in the repair                0           9 buffers for slew; WNS +52.6, hold +15.0
==========================================  ==========  ==========================================

Sign-off carries no crosstalk in its timing, and no limit asks for the
cures. The repairs of the earlier stages keep them, as in every signed-off
layout.

Sign-off
--------

Run signoff-d is one ``make signoff SIGNOFF_CORES=14`` on main at
``a248657`` in the working build folder, which reused the layouts of
repair-6 (tile) and repair-7 (subsystem). It signed off the tile
(signoff-tile-d1) and the subsystem (signoff-top-d1) and ran every own check
with its broken twin; every step passed.

====================  =====================================  ==================================================
Level                 Sign-off                               Open
====================  =====================================  ==================================================
link_tile             SIGNOFF OPEN (signoff-tile-d1)         power goal, 39.23 mW against 38.0 (listed)
link_subsystem        SIGNOFF OPEN (signoff-top-d1)          power goal, 334.2 mW against 330 (listed); ir
                                                             (tool item, tried again); levels (the tile is
                                                             open)
====================  =====================================  ==================================================

Every other check passed at both levels, as in run signoff-c: timing at
every mode and corner, electrical rules, clocks, constraints and exceptions,
equivalence, the rtl check, crossings, structure, macros, grid, placement,
routing, drc, lvs, the bench's twelve runs on the RTL and the netlists,
coverage and mutants.

::

    link_tile: SIGNOFF OPEN
        open     goals (pending): 39.233 (at most 38)
    link_subsystem: SIGNOFF OPEN
        open     ir (tool item): 6.3759 % (at most 2.2), 44.6 mV at u_tile7 (143.316, 33.745)
        open     levels (pending): build/signoff/link_tile/report.json says OPEN
        open     goals (pending): 334.21 (at most 330)
    signoff_summary: PASS: every level PASS or OPEN on tool items only (or on the listed items of a level known to stay open), and every step passed

==============================  ===================  ===================  ===================
Figure                          signoff-c            link_tile            link_subsystem
==============================  ===================  ===================  ===================
setup slack, worst              +4.2, +43.7 ps       +4.6 ps              +53.3 ps
hold slack, worst               +8.7, +10.4 ps       +11.1 ps             +13.3 ps
power at the workload           39.36, 335.3 mW      39.23 mW             334.2 mW
synthesized cells               40,175, 16,723       40,239               16,723
placed cells                    47,541, 29,330       47,936               29,270
cell area                       7,454, 3,899 um2     7,472 um2            3,865 um2
static drop                     0.41%, 6.40%         0.41%                6.38% (tool item)
line and branch coverage        99.86, 99.52%        99.86%, 99.52%       99.87%, 99.54%
mutants, all and control        90.0/95.0,           86.7%, 95.0%         93.3%, 90.0%
                                93.3/90.0%
==============================  ===================  ===================  ===================

The drop analysis of the subsystem was tried again with signoff 1.6d and
still draws each tile's power at one point at its centre (VDD 6.38% at
``u_tile7``, VSS 5.83% at ``u_tile1``); the project's own estimate stands in
for it, as below.

The mutant draws moved with the mended RTL. The tile's draw left 10, 12 and
29, as before, and two new survivors: 22, the entry window stuck inactive in
the rule that keeps a buffer error before the first SDS from asking twice,
and 90, a control mutant that removes the core reset from the enable of the
transmit credit limits' clock gate. The top's draw left 0 and 5, as before,
90, the replay reader's boundary hold with its NAK term inverted (a control
mutant in this draw), and 93, the transmit framer's replay mark kept while
not running. Both draws pass their bars (85% and 70%); the tile's draw
caught 26 of 30.

Own checks
----------

Every own check and its broken twin passed.

::

    Rail   Top grid  Tile own     Sum  Verdict
    VDD       1.34%     0.41%   1.75%  pass
    VSS       1.39%     0.41%   1.80%  pass
    Limits: top grid 2.2%, tile own 0.8%, sum 3.0% of 0.7 V

Flat timing passed in all four sessions (func setup +42.5 ps and hold
+12.8 ps; shift +181.7 ps and +12.8 ps), with every tile budget and reset
share met in all eight positions. Scan shift passed on all 17 tile chains
(9,292 flops) and all 144 top chains (79,242 flops), the four-state check on
the RTL and the routed tile, and the pin checks of both levels against
release 1.1's tables.

::

    revision_report: open hold cells, tile                            1,923        target at most 1,000
    revision_report: pass hold cells, top level                       1,717        target at most 2,000
    revision_report: pass global-route overflow, tile                     0 tracks target at most 0
    revision_report: pass global-route overflow, top                      0 tracks target at most 0
    revision_report: open core-clock register skew, tile, SS           79.2 ps     target at most 50.0
    revision_report: pass placed cells, both levels                 412,758        target at most 425,000

The tile's hold cells rose from 1,792 to 1,923 and its core-clock spread at
SS from 65.8 to 79.2 ps with the new placement; both stay open, as before,
and their causes are unchanged (most hold cells on the lane data inputs, the
spread from the RAM clock lead and the gated branches). The bench's twelve
runs took 46 s together at sign-off, over the 40 s that the specification
aims at. The new phases lengthen runs buffer_errors (19,231 to 20,551
cycles) and resets (7,617 to 9,368 cycles); the bench of ``5f2515f`` took
49 s on this machine under load, so most of the rise against signoff-c's
42 s is the machine's.

Tests of the survivors
----------------------

Each survivor of signoff-d's draws was read against the RTL and the
documents. Two got a test that fails with the mutant planted by hand and
passes on the RTL: the tile's entry-window mutant (run buffer_errors, an
underflow before the first SDS with the far end held in L0, ``114f01c``) and
the top's boundary-hold mutant (run errors, runs of NAKs that start no replay
while short TLPs go out, ``6fe56ee``). The others are not observable at the
ports or open, as doc/verification.rst gives. Sign-off's bench, coverage and
mutants on ``84070d4``, the layouts unchanged:

==============  ===================  ===================  ====================
Run             All mutants          Control mutants      Survivors
==============  ===================  ===================  ====================
signoff-tile-d1 86.7% (26 of 30)     95.0% (19 of 20)     10, 12, 22, 29, 90
mutants-e-tile  90.0% (27 of 30)     95.0% (19 of 20)     10, 12, 29, 90
signoff-top-d1  93.3% (28 of 30)     90.0% (18 of 20)     0, 5, 90, 93
mutants-e-top   93.3% (28 of 30)     95.0% (19 of 20)     0, 5, 93
==============  ===================  ===================  ====================

The bench took 42 s in the tile's run and 46 s in the top's, the two
side by side. The top's mutant 93 does what *Transmit framing* asks for
after a NAK that starts no replay, where the RTL keeps the replay mark and
holds the SKP interval at 37 blocks; it stays listed.

Sign-off's bench on the routed netlists of both levels (``gatesim``) then
passed with the new tests on ``4998065`` (runs gatesim-e-tile and
gatesim-e-top, 24 of 24 items each), on the layouts of signoff-d.

Continuous integration
----------------------

``.ci/run`` on a shallow clone of ``6d17a9c`` without tags, as CI checks
out, passed in 32 minutes at three threads a group: the tile bench in 11
minutes, the top bench, coverage and mutant draw in 31 (survivors 0, 5 and
93, as in mutants-e-top), the placed tile's checks, equivalence and early
sign-off in 8, and the unit benches.
