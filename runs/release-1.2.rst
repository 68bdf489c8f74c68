Release 1.2
===========

Run release-1.2 is one ``make signoff`` on a clean checkout of ``b1dadcd``
with ``SIGNOFF_RELEASE=release`` and ``SIGNOFF_CORES=14``, into an empty
build folder, on the 15-core, 47 GB machine. Layouts ran at the fixed eight
threads. It built revision B's tile, the subsystem on its views and the
hand-off views, signed off the tile twice at half the cores (with
``--record``, and with the release bars) while the own checks ran one at a
time, and then the subsystem twice at half the cores. It took 90
minutes, with 36.6 GB at its peak, and no step was killed. You repeat it
with::

    make signoff SIGNOFF_RELEASE=release SIGNOFF_CORES=14

Both layouts equal those of revision B's first sign-off (runs tile-b-m4 and
top-b-m4), with equal DEF files, and every recorded figure lies within the
record's bounds.

Verdicts
--------

====================  =====================================  ============  ==============================================
Level                 Sign-off                               Release bars  Open
====================  =====================================  ============  ==============================================
link_tile             SIGNOFF OPEN (signoff-tile-b3)         SIGNOFF FAIL  power goal, 40.34 mW against 38.0 (listed)
link_subsystem        SIGNOFF OPEN (signoff-top-b2)          SIGNOFF FAIL  power goal, 343.8 mW against 330 (listed);
                                                                           ir (tool item); levels (the tile is open)
====================  =====================================  ============  ==============================================

Every other check passed at both levels: timing at every mode and corner,
electrical rules, clocks, constraints and exceptions, equivalence of the
final netlists (clock gates included) with their synthesis and the RTL, the
rtl check, crossings, structure, macros, grid, placement, routing, drc, lvs,
the bench's twelve runs on the RTL and on the netlists, coverage and mutants.

::

    link_tile: SIGNOFF OPEN
        open     goals (pending): 40.341 (at most 38)
    link_subsystem: SIGNOFF OPEN
        open     ir (tool item): 6.5559 % (at most 2.2), 45.9 mV at u_tile7 (143.316, 33.745)
        open     levels (pending): build/signoff/link_tile/report.json says OPEN
        open     goals (pending): 343.8 (at most 330)
        link_tile            SIGNOFF FAIL     exit 1, 28 min, report build/signoff_release/link_tile
        link_subsystem       SIGNOFF FAIL     exit 1, 50 min, report build/signoff_release/link_subsystem
    signoff_summary: FAIL: 1 problems: revision-report-broken: FAIL

Figures
-------

==============================  ===================  ===================
Figure                          link_tile            link_subsystem
==============================  ===================  ===================
setup slack, worst              +1.4 ps              +74.6 ps
hold slack, worst               +6.6 ps              +11.8 ps
setup slack, shift at SS        +143.0 ps            +180.7 ps
power at the workload           40.34 mW             343.8 mW
synthesized cells               40,879               16,681
placed cells                    48,454               29,450
cell area                       7,547 um2            3,900 um2
static drop                     0.49%                6.56% (tool item)
line and branch coverage        99.7%, 99.1%         99.7%, 99.2%
mutants, all and control        93.3%, 95.0%         93.3%, 95.0%
==============================  ===================  ===================

Own checks
----------

Every own check and its broken twin passed but one:
``revision-report-broken``. Its case with a one-cell hold limit passed,
because the pending list, which leaves a listed miss open, turned the tile's
missed hold-cell target into an open item. ``bdc7f35`` runs that case with no
open items listed; on the same build the twin then fails all three of its
cases as it must. The checks themselves are unchanged by it.

::

    revision_report: open hold cells, tile                            1,911        target at most 1,000
    revision_report: pass hold cells, top level                       1,581        target at most 2,000
    revision_report: pass global-route overflow, tile                     0 tracks target at most 0
    revision_report: pass global-route overflow, top                      0 tracks target at most 0
    revision_report: open core-clock register skew, tile, SS           94.7 ps     target at most 50.0
    revision_report: pass placed cells, both levels                 417,082        target at most 425,000
    revision_report: OPEN 2 targets missed and listed in signoff/pending: hold cells, tile, core-clock register skew, tile, SS

Flat timing across both levels passed in all four sessions (func setup
+32.6 ps and hold +13.2 ps; shift +152.9 ps and +13.2 ps), scan shift passed
on all 17 tile and 144 top chains, and the four-state check on the RTL and
the routed tile. The own drop estimate:

::

    top_drop: VSS: worst at a tile's pins 1.41% in u_tile5; u_tile0 1.09%, u_tile1 1.37%, u_tile2 1.18%, u_tile3 1.10%, u_tile4 1.13%, u_tile5 1.41%, u_tile6 1.22%, u_tile7 1.12%
    Rail   Top grid  Tile own     Sum  Verdict
    VDD       1.35%     0.49%   1.84%  pass
    VSS       1.41%     0.49%   1.90%  pass
    Limits: top grid 2.2%, tile own 0.8%, sum 3.0% of 0.7 V
    top_drop: PASS in 9 s

The drop estimate stands in for sign-off's ``ir``, which draws each tile's
whole power at one node and reads 6.56% (VDD) and 5.99% (VSS) at the
centres of ``u_tile7`` and ``u_tile1``, a tool item as in release 1.1.

Because of the one failed twin, ``make signoff`` ended with
``signoff_all: FAIL: 1 steps failed``. CI (``.ci/run``) passed on ``b1dadcd``
in 39 minutes at two threads a group, beside this run.
