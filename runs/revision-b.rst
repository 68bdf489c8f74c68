Revision B, first sign-off
==========================

Revision B's layouts are tile-b-m4 (the tile flow of ``817c55d``) and
top-b-m4 (the top flow of ``bcca305``, on tile-b-m4's views), both built at
eight threads. The tile came out byte for byte equal at four and eight
threads. Their sign-off runs, on the same build, were:

- signoff-tile-b2: ``signoff run signoff/link_tile.toml --record``, the whole
  tile, 31 minutes at seven cores.
- signoff-top-b1: ``signoff run signoff/link_subsystem.toml --record --only``
  with the timing, layout, bench, structure, equivalence, crossing and rtl
  checks (27 minutes), and a second run with ``--only power`` once the tile's
  run had its power (5 minutes). The top's drc, lvs, ir, coverage, mutants,
  gatesim and levels checks were left to the release run.

Tile
----

Every check of signoff-tile-b2 passed but one item of goals::

    FAIL  goals        2 of 3 items passed, 0 s
            fail power_mw: 40.341 (at most 38)
    SIGNOFF FAIL link_tile (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

With the power goal listed in ``signoff/pending`` the verdict is OPEN. The
equivalence and rtl checks prove the gated netlist, the crossing check finds
every synchronizer, and the testbench passed every run it was given on the
RTL and on both netlists. That was nine of the twelve runs: the fold had
taken the frozen levels' design files, whose bench lists lack the elastic-buffer
ECO's runs ``watermarks``, ``buffer_errors`` and ``margins``. The mutant draw
therefore counted 86.7% (26 of 30) and 95.0% in control logic, with survivors
22 and 23 besides 10, 12 and 90, where the twelve runs of release 1.1 caught
22 and 23 (verification guide, *Mutants*). ``caf5eb7`` gives both levels'
design files the twelve runs again, and the release run judges them.

======================================  ==============  ==============
Figure                                  release-1.1     signoff-tile-b2
======================================  ==============  ==============
setup slack, worst over modes, corners  +10.2 ps        +1.4 ps
hold slack, worst                       +8.7 ps         +6.6 ps
power at the workload                   41.27 mW        40.34 mW
registers                               13.49 mW        12.97 mW
clock network                           4.87 mW         4.74 mW
other logic                             8.80 mW         8.55 mW
RAMs                                    14.11 mW        14.09 mW
synthesized cells                       41,896 (1)      40,879
placed cells                            51,272          48,454
cell area                               7,642 um2       7,547 um2
wire length                             360 mm          340 mm
static drop                             0.52%           0.49%
coverage, lines and branches            99.66%, 99.14%  99.66%, 98.90%
======================================  ==============  ==============

(1) The synthesized tile with both ECO patches (run fold-b); release 1.1's
own sign-off of the ECO tile read its edited netlist as synthesized.

Power by kind of cell, from the run's instance table against release 1.1's
(record *Clock gating trials* gives the method):

==========================  ======================  ======================
Cells                       release-1.1             signoff-tile-b2
==========================  ======================  ======================
scan flops                  9,156, 13.47 mW         9,232, 12.95 mW
clock buffers               407, 4.76 mW            454, 4.69 mW
clock gates                 8, 0.01 mW              79, 0.05 mW
repair buffers              3,528, 1.25 mW          3,879, 1.24 mW
hold cells (``hold*``)      4,021, 0.79 mW          1,777, 0.44 mW
==========================  ======================  ======================

Subsystem
---------

Every check that signoff-top-b1 ran passed, its bench on the same nine runs: slack, clocks, electrical, sdc,
constrained, exceptions, equiv, rtl, crossings, structure, macros, grid,
placement, routing, size, design, bench, corners, parasitics and power.
Setup slack is +74.6 ps and hold slack +11.8 ps (release 1.1: +14.8 and
+14.6 ps). Power is 343.8 mW at the workload (release 1.1: 351.4 mW), 322.7
mW of it in the eight tiles, against the goal of 330 mW, which
``signoff/pending`` lists as open. Placed cells of the top level alone are
29,450 (35,228), and cell area 3,900 um2 (4,228 um2).

Own checks
----------

On the same build every own check passed: both floorplan checks, scan shift
of all 17 tile and 144 top chains, the four-state check, the Vt mix, the
clock report, both pin checks and their broken twin, both spare checks, and
the clock skew report's broken twin. Flat timing across both levels:

::

    flat_timing: PASS func slow: setup WNS 32.6 ps, hold WNS 17.1 ps
    flat_timing: PASS func fast: setup WNS 265.3 ps, hold WNS 13.2 ps
    flat_timing: PASS shift slow: setup WNS 152.9 ps, hold WNS 17.1 ps
    flat_timing: PASS shift fast: setup WNS 542.0 ps, hold WNS 13.2 ps

The revision report (``make revision-report``):

::

    revision_report: open hold cells, tile                            1,911        target at most 1,000
    revision_report: pass hold cells, top level                       1,581        target at most 2,000
    revision_report: pass global-route overflow, tile                     0 tracks target at most 0
    revision_report: pass global-route overflow, top                      0 tracks target at most 0
    revision_report: open core-clock register skew, tile, SS           94.7 ps     target at most 50.0
    revision_report: pass placed cells, both levels                 417,082        target at most 425,000

The two open targets, and the power goals of both levels, are listed in
``signoff/pending`` with their best figures, attempts and limits, and records
*Tile, revision B layouts*, *Clock gating trials* and *Release 1.1 power*
give the runs behind them. The tile's setup slack of +1.4 ps is the thinnest
margin of the revision; the route stage's own figure was +0.3 ps.
