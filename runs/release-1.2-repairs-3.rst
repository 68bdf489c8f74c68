Release 1.2 repairs, third pass
===============================

Main at ``ed32730`` was simulated at the subsystem's ports against the
specification, the interface document and PCIe, and two more defects were
found in its RTL: an L0 entry at which no lane finds block alignment asked for
no retrain, so DL_Init never completed, and a NAK or timer request that starts
no replay left the transmit framer's replay mark set, which held every SKP
interval at 37 blocks. Each was mended in the RTL with a test that fails on
``ed32730`` (doc/verification.rst, *Third repairs of release 1.2*), and both
levels were laid out and signed off again. This record gives the layouts, the
trials that changed the subsystem's flow, and the sign-off run whose figures
the README gives.

Every layout ran at eight threads from the committed flow of its row, on a
new machine of the same kind, each from an empty build folder. The tile took
4 minutes and the subsystem 5.

Layouts
-------

==========  ==========================  ==============================  ==================================================
Run         Sources                     Result                          Cause and fix
==========  ==========================  ==============================  ==================================================
repair-8    ``c8df93b``: the two        tile 9_finish +1.4 ps, hold     The top's first global route had no overflow. The
            mends                       +13.5 ps, DRC 0; the top        reroute of the repaired nets left the gcell at the
                                        stopped before detailed         spine's north-west corner (282.72, 285.00 um) with
                                        routing, global route 1 track   27 nets on 26 vertical tracks: tile 4's spine buses
                                        over at the spine's north-west  and repeaters of ports 4 and 5 that climb the
                                        corner                          spine's west edge into the band. A second
                                                                        incremental session moves the one net that crossed
                                                                        it on M5 (``24ee5ce``).
repair-9    ``24ee5ce``                 tile as repair-8; top 7_finish  Flat timing found tile 7's station inputs 612.3 ps
                                        +29.9 ps, hold +15.3 ps,        after its registers' mean clock latency, against
                                        overflow 0, DRC 0               the 600 ps outside share, with setup met by 114.0
                                                                        ps: a bus bit from ``tx_station7`` runs 230 um down
                                                                        the spine through three BUFx3 repeaters with 100
                                                                        to 110 ps of slew. The top is timed against the
                                                                        tile's view, which gives only the tile's own setup
                                                                        at each pin, up to about 90 ps more than the share.
                                                                        The repairs now time the 1,248 inner inputs from
                                                                        their ports' band registers against the share, 15
                                                                        ps under it (``c25f97a``). The broken twin of the
                                                                        top's scan check stopped on a spare flop's plain
                                                                        name (``31c5e16``).
top-budget  ``c25f97a``, scratch        top 7_finish +44.4 ps, hold     Flat timing passes in all four sessions, every
            folder, repair-8's tile     +15.1 ps, overflow 0, DRC 0,    group within its budget: tile 7's station inputs
                                        39,565 cells (+301)             at 531.7 ps, tile 3's at 501.2 ps.
==========  ==========================  ==============================  ==================================================

Trials on repair-8's tree database, judged at global route:

==========================================  ==========  ==========================================
Trial                                       Overflow    Note
==========================================  ==========  ==========================================
the flow as it was (50 rounds)              1           WNS +21.2 ps, hold +15.0 ps
150 rounds in the same session              1           the same gcell
reserve on M3 to M7 cut from 8% to 7%       0           a new repair, +336 cells, WNS +19.7 ps
a second incremental session                0           WNS +21.2 ps, hold +15.0 ps
==========================================  ==========  ==========================================

The second session's guides differ from the first's in one net only
(``net9158``, a repeater to tile 4's ``tx_tlp_data[16]``), which it moves off
M5 in the corner gcell, and its verbose report shows no overflow on any
layer. The route stage opens that session only where the first leaves
overflow; with the budgets of ``c25f97a`` the first reroute already ended
with none, so the layout of run signoff-e did not need it.

Run repair-10 is the subsystem's layout in run signoff-e, built by the
committed flow of ``c25f97a`` from an empty build folder: equal in every
figure to top-budget (7_finish +44.4 ps, hold +15.1 ps, overflow 0, DRC 0,
39,565 cells), on repair-8's tile, which the three builds of this pass
reproduced exactly (9_finish +1.4 ps, hold +13.5 ps, 49,981 cells, 7,518.5
um2).

Sign-off
--------

Run signoff-e is one ``make signoff SIGNOFF_CORES=14`` on main at ``c25f97a``
from an empty build folder. It laid out both levels, signed off the tile
(signoff-tile-e1) and the subsystem (signoff-top-e1) and ran every own check
with its broken twin; every step passed.

====================  =====================================  ==================================================
Level                 Sign-off                               Open
====================  =====================================  ==================================================
link_tile             SIGNOFF OPEN (signoff-tile-e1)         power goal, 39.34 mW against 38.0 (listed)
link_subsystem        SIGNOFF OPEN (signoff-top-e1)          power goal, 335.6 mW against 330 (listed); ir
                                                             (tool item, tried again); levels (the tile is
                                                             open)
====================  =====================================  ==================================================

Every other check passed at both levels, as in run signoff-d: timing at
every mode and corner, electrical rules, clocks, constraints and exceptions,
equivalence, the rtl check, crossings, structure, macros, grid, placement,
routing, drc, lvs, the bench's twelve runs on the RTL and the netlists,
coverage and mutants.

::

    link_tile: SIGNOFF OPEN
        open     goals (pending): 39.343 (at most 38)
    link_subsystem: SIGNOFF OPEN
        open     ir (tool item): 6.3937 % (at most 2.2), 44.8 mV at u_tile7 (143.316, 33.745)
        open     levels (pending): build/signoff/link_tile/report.json says OPEN
        open     goals (pending): 335.56 (at most 330)
    signoff_summary: PASS: every level PASS or OPEN on tool items only (or on the listed items of a level known to stay open), and every step passed

==============================  ===================  ===================  ===================
Figure                          signoff-d            link_tile            link_subsystem
==============================  ===================  ===================  ===================
setup slack, worst              +4.6, +53.3 ps       +5.4 ps              +50.0 ps
hold slack, worst               +11.1, +13.3 ps      +11.7 ps             +13.4 ps
power at the workload           39.23, 334.2 mW      39.34 mW             335.6 mW
synthesized cells               40,239, 16,723       40,340               16,723
placed cells                    47,936, 29,270       47,634               29,437
cell area                       7,472, 3,865 um2     7,450 um2            3,893 um2
static drop                     0.41%, 6.38%         0.59%                6.39% (tool item)
line and branch coverage        99.86, 99.52%        99.86%, 99.52%       99.87%, 99.54%
mutants, all and control        86.7/95.0,           90.0%, 95.0%         93.3%, 100%
                                93.3/90.0%
==============================  ===================  ===================  ===================

The tile's drop rose from 0.41% to 0.59% on VSS: it now peaks at two RAM
clock buffers in the tile's top row (237.6, 68.58 um), where the new
placement put them; VDD stays at 0.41%, at an elastic-buffer RAM. Both are
within the tile's 0.8%. The subsystem's drop analysis was tried again with
signoff 1.6d and still draws each tile's power at one point at its centre
(VDD 6.39% at ``u_tile7``, VSS 5.84% at ``u_tile1``); the project's own
estimate stands in for it, as below. The top's power rose by 1.4 mW: 0.9 mW
in the eight tiles and 0.5 mW in the top's own cells, which the budgets'
stronger repeaters account for in part (301 more cells); the power goals stay
open at both levels.

The mutant draws moved with the mended RTL: the tile's left 10, 12, 29 and 90,
as in run mutants-e-tile, and the top's 0 and 5, with one control mutant
equivalent. The bench's twelve runs took 48 s in the tile's run and 52 s in
the top's, over the 40 s aim; the new phases lengthen runs buffer_errors
(24,427 to 28,203 cycles) and errors (19,767 to 21,823 cycles), both at seed 1
in the simulator.

Own checks
----------

Every own check and its broken twin passed.

::

    Rail   Top grid  Tile own     Sum  Verdict
    VDD       1.35%     0.59%   1.95%  pass
    VSS       1.38%     0.59%   1.97%  pass
    Limits: top grid 2.2%, tile own 0.8%, sum 3.0% of 0.7 V

Flat timing passed in all four sessions (func setup +22.1 ps and hold
+26.4 ps at SS, +13.6 ps at FF; shift +178.2 ps and +13.6 ps), with every tile
budget and reset share met in all eight positions; tile 7's station inputs
reach the tile 531.7 ps and tile 3's 501.2 ps after their registers' mean
clock latency, of 600 ps. Scan shift passed on all 17 tile chains (9,298
flops) and all 144 top chains (79,290 flops), the four-state check on the RTL
and the routed tile, and the pin checks of both levels against release 1.1's
tables.

::

    revision_report: open hold cells, tile                            1,589        target at most 1,000
    revision_report: pass hold cells, top level                       1,737        target at most 2,000
    revision_report: pass global-route overflow, tile                     0 tracks target at most 0
    revision_report: pass global-route overflow, top                      0 tracks target at most 0
    revision_report: open core-clock register skew, tile, SS           92.1 ps     target at most 50.0
    revision_report: pass placed cells, both levels                 410,509        target at most 425,000

The tile's hold cells fell from 1,923 to 1,589 and its core-clock spread at
SS rose from 79.2 to 92.1 ps (59.1 ps over the flops alone) with the new
placement; both stay open, with the causes given before.

Continuous integration
----------------------

``.ci/run`` on a shallow clone of ``c25f97a`` without tags, as CI checks
out, passed in 38 minutes at three threads a group: the tile bench in 14
minutes, the top bench, coverage and mutant draw in 37 (survivors 0 and 5, as
in signoff-top-e1), the placed tile's checks, equivalence and early sign-off
in 9, and the unit benches.
