Release 1.2 repairs
===================

Release 1.2 (``d707a2e``) was simulated at the subsystem's ports against the
specification and the interface document, and eight defects were found in its
RTL: the replay reader cut a TLP when a replay start was tried and started
nothing, the receive front end carried lane content from outside L0 into the
next L0 entry, relay stations held whole TLPs across a link down, reset
assertion reached kept state at one clock edge and not at another, the ring
node's two synchronizers could reconverge, and RX_BAD_DLLP, RX_BAD_TLP and
the ACK purge miscounted. Each was mended in the RTL with a test that fails
on ``d707a2e`` (doc/verification.rst, *Repairs of release 1.2*), and both
levels were laid out and signed off again. This record gives the layouts that
the repairs took and the sign-off run whose figures the README gives.

Every layout ran at eight threads from the committed flow of its row. The
tile takes about 4 minutes and the subsystem about 6 on this machine.

Layouts
-------

=========  ==========================  ==============================  ==================================================
Run        Sources                     Result                          Cause and fix
=========  ==========================  ==============================  ==================================================
repair-1   ``0972832``: replay         tile 9_finish +2.2 ps, hold     The second full global route of the repaired
           reader, purge, resets,      +12.9 ps; the top stopped       placement found a new solution with one gcell at
           ring node, link-down        before detailed routing,        the spine's north-east corner one track over. The
           flush, counters             global route 1 track over       route stage now keeps the first routes and
                                                                       reroutes only the repaired nets (``f767702``).
repair-2   ``1843645``: the receive    tile +1.6 ps, hold +3.7 ps;     The first global route left the north-west corner
           front end                   the top's first global route 1  one track over (vertical). The upper layers' route
                                       track over                      reserve went from 0.10 to 0.08 (``7f2523d``).
repair-3   ``eab623c``: the front      tile +4.4 ps, hold +2.0 ps;     The same gcell again, capacity 19 and usage 20.
           end's wait rule             the top 1 track over at the     The spine's outer M5 strap pairs stand in that
                                       north-west corner               gcell column and took half its vertical tracks
                                                                       with their via stacks; they stop short of the
                                                                       corners now (``3127b70``).
repair-3b  ``3127b70``                 both routed, DRC 0; tile        Lanes 0 and 1 of every tile had 260 and 227 ps of
                                       sign-off OPEN on power alone    clock latency against about 160, and their data
                                       (39.72 mW); own checks: flat    reached the pins up to 238 ps ahead of the mean
                                       timing, the top's pin check     register arrival: the new L0 synchronizers lay
                                       and the four-state twin failed  outside the lane zone (``4d6996e``). The pin
                                                                       placer had moved three shared south pins; they are
                                                                       drawn at release 1.1's places (``d9f8257``). The
                                                                       four-state twin's planted fault had become
                                                                       harmless (``dd3b887``).
repair-4   ``dd3b887``                 tile +3.9 ps, hold +10.1 ps;    Flat timing at FF: a station's path into tile 4
                                       top +11.6 ps, hold +15.1 ps,    reached the pin 1.7 ps before the tile's registers
                                       DRC 0                           took the clock. The lead loop had stopped 3.6 ps
                                                                       short of its target; it now ends at or above it,
                                                                       and the M6 pairs across the corners, which then
                                                                       crowded the north-east corner's rows, are cut too
                                                                       (``4692341``).
repair-5   ``4692341``                 tile as repair-4; top +36.5     Flat timing passes in all four sessions.
                                       ps, hold +15.2 ps, overflow 0,
                                       DRC 0
=========  ==========================  ==============================  ==================================================

Flat timing of repair-3b and repair-5 in the functional mode, earliest edge
of each input group against the tile's budget (ps):

=======================================  ==========  ==========
Figure                                   repair-3b   repair-5
=======================================  ==========  ==========
lane inputs, worst tile, SS              -238.0      -137.2
station inputs, tile 4, FF               -0.1        +14.6
station outputs, worst tile, FF          +21.4       +21.5
budget floor, lane and station inputs    -155, 0     -155, 0
=======================================  ==========  ==========

Sign-off
--------

Run signoff-c is one ``make signoff SIGNOFF_CORES=14`` on main at
``4692341`` in the working build folder, which reused the tile's layout of
repair-4 (its inputs had not changed) and built the subsystem again from its
first stage; the later commits change only documents and records. It signed
off the tile (signoff-tile-c1) and the subsystem (signoff-top-c1) and ran
every own check with its broken twin.

====================  =====================================  ==================================================
Level                 Sign-off                               Open
====================  =====================================  ==================================================
link_tile             SIGNOFF OPEN (signoff-tile-c1)         power goal, 39.36 mW against 38.0 (listed)
link_subsystem        SIGNOFF OPEN (signoff-top-c1)          power goal, 335.3 mW against 330 (listed); ir
                                                             (tool item); levels (the tile is open)
====================  =====================================  ==================================================

Every other check passed at both levels, as in release 1.2: timing at every
mode and corner, electrical rules, clocks, constraints and exceptions,
equivalence, the rtl check, crossings (with the new L0 synchronizers and the
clocked resets), structure, macros, grid, placement, routing, drc, lvs, the
bench's twelve runs on the RTL and the netlists, coverage and mutants.

::

    link_tile: SIGNOFF OPEN
        open     goals (pending): 39.355 (at most 38)
    link_subsystem: SIGNOFF OPEN
        open     ir (tool item): 6.3957 % (at most 2.2), 44.8 mV at u_tile7 (143.316, 33.745)
        open     levels (pending): build/signoff/link_tile/report.json says OPEN
        open     goals (pending): 335.33 (at most 330)
    signoff_summary: FAIL: 2 problems: top-drop: FAIL; top-drop-broken: FAIL

==============================  ===================  ===================  ===================
Figure                          release-1.2          link_tile            link_subsystem
==============================  ===================  ===================  ===================
setup slack, worst              +1.4, +74.6 ps       +4.2 ps              +43.7 ps
hold slack, worst               +6.6, +11.8 ps       +8.7 ps              +10.4 ps
power at the workload           40.34, 343.8 mW      39.36 mW             335.3 mW
synthesized cells               40,879, 16,681       40,175               16,723
placed cells                    48,454, 29,450       47,541               29,330
cell area                       7,547, 3,900 um2     7,454 um2            3,899 um2
static drop                     0.49%, 6.56%         0.41%                6.40% (tool item)
line and branch coverage        99.7, 99.1%          99.86%, 99.52%       99.87%, 99.54%
mutants, all and control        93.3, 95.0%          90.0%, 95.0%         93.3%, 90.0%
==============================  ===================  ===================  ===================

The tile's power fell by 1.0 mW, mostly because the receive front end now
holds the lanes outside L0 and the tile's hold cells fell from 1,911 to
1,792; its core-clock spread at SS fell from 94.7 to 65.8 ps. Both stay over
revision B's targets (``make revision-report``: 1,000 and 50 ps). The top
level has 1,746 hold cells (at most 2,000), both global routes 0 tracks of
overflow, and both levels 409,658 placed cells (at most 425,000).

The mutant draws moved with the repaired RTL. The tile's survivors are 10
and 12, as before, and 29, lane 2's reset synchronizer output stuck at 0,
which the hold outside L0 makes unobservable in the bench. The top's
survivors are 0 and 5 (mutant 6 of release 1.2 under a new number) and 90,
the NAK term of the replay reader's boundary hold inverted, which the replay
buffer's unit bench catches (step 17, 58 errors) and the subsystem bench,
which sends no NAK of an entry that is not outstanding at a TLP boundary,
does not. Both bars pass (doc/verification.rst).

Own checks
----------

Every own check and its broken twin passed but the drop estimate and its
twin, which stopped at ``import scipy.sparse``: this machine had no SciPy for
``python3``, which the README asks for. After ``pip install scipy`` both
passed on the same build:

::

    Rail   Top grid  Tile own     Sum  Verdict
    VDD       1.34%     0.41%   1.75%  pass
    VSS       1.40%     0.41%   1.81%  pass
    Limits: top grid 2.2%, tile own 0.8%, sum 3.0% of 0.7 V
    top_drop: PASS in 14 s
    top-drop-broken: PASS the estimate failed four times the current, the grid without M8 and a tile run without current files

Flat timing passed in all four sessions (func setup +41.2 ps and hold
+10.2 ps; shift +203.5 ps and +10.2 ps), with every tile budget and reset
share met in all eight positions. Scan shift passed on all 17 tile chains
(9,288 flops) and all 144 top chains (79,210 flops), the four-state check on the RTL and the
routed tile, and the pin checks of both levels against release 1.1's tables.

::

    revision_report: open hold cells, tile                            1,792        target at most 1,000
    revision_report: pass hold cells, top level                       1,746        target at most 2,000
    revision_report: pass global-route overflow, tile                     0 tracks target at most 0
    revision_report: pass global-route overflow, top                      0 tracks target at most 0
    revision_report: open core-clock register skew, tile, SS           65.8 ps     target at most 50.0
    revision_report: pass placed cells, both levels                 409,658        target at most 425,000

The bench's twelve runs took 42 s together at sign-off, over the 40 s that
the specification aims at; the repairs' checks added about 2 s.

Continuous integration
----------------------

``.ci/run`` on a shallow clone of ``73c9ad8`` without tags, as CI checks
out, failed in ``check-placed``: the router's ``check_setup`` listed the D
pins of the two reset synchronizers that assert at a clock edge as
unconstrained, since the reset ports carry no input delay, although the
reset spread bound constrains them and sign-off times them. ``667ad3b``
lets the check accept an endpoint whose every start is a port and whose path
the router reports against a maximum delay, names each such endpoint, and
makes the broken twin drop the reset ports' maximum delay, which must leave
both synchronizers reported. On a shallow clone of ``667ad3b`` without tags
``.ci/run`` then passed in 35 minutes at three threads a group (top bench,
coverage and mutants 2,120 s; its top draw left mutants 0, 5, 90 and 93,
within the bars).
