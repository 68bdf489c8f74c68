First whole make signoff
========================

``make signoff`` on a clean checkout of ``cb34f39`` with an empty build, at
eight threads, 85 minutes in all. It rebuilt the RAM views, both levels to GDS
and views, ran ``signoff run ... --record`` on link_tile and then
link_subsystem, and then every own check with its broken twin. The summary
ended::

    signoff_summary: PASS: both levels PASS or OPEN on tool items only, and every step passed

The layouts repeat runs tile-10 and top-8 exactly (9_finish setup +6.3 ps,
hold +13.6 ps, overflow 2; 7_finish setup +13.7 ps, hold +15.1 ps, overflow
3, DRC 0), so they keep those names; the sign-off runs are signoff-tile-11
and signoff-top-4.

=========================  ==================  ===========================
Step                       Time                Result
=========================  ==================  ===========================
layout-tile                5 min               tile-10 repeated
layout-top                 6 min               top-8 repeated
views                      2 min               both levels' hand-off views
signoff-tile               19 min              SIGNOFF PASS, 28 passed
signoff-top                52 min              SIGNOFF OPEN, 28 passed, ir open (tool item)
own checks and twins       2 min               all 18 pass
=========================  ==================  ===========================

Excerpts of the summary::

    link_tile: SIGNOFF PASS
        setup slack              10.2 ps
        hold slack               11.1 ps
        die area                 19,432.6 um2
        placed cells             50,328
        static drop              0.52 %
        mutants caught           93.33 %
        control mutants caught   95.00 %
    link_subsystem: SIGNOFF OPEN
        setup slack              14.8 ps
        hold slack               14.6 ps
        die area                 211,443.9 um2
        placed cells             35,228
        power                    349.1 mW
        design-rule markers      0
        open     ir (tool item): 6.6573 % (at most 2.2), 46.6 mV at u_tile7 (143.316, 33.745)
    PASS flat-timing
         func     slow         12.4          0.0       35.6          0.0        0       0
         func     fast        239.6          0.0       15.1          0.0        0       0
         shift    slow        281.8          0.0       35.6          0.0        0       0
         shift    fast        589.8          0.0       15.1          0.0        0       0
    PASS top-drop
         Rail   Top grid  Tile own     Sum  Verdict
         VDD      1.390%    0.515%  1.906%  pass
         VSS      1.405%    0.515%  1.920%  pass
    PASS scan-shift-top: 144 of 144 chains pass
    PASS vt-mix: flat, 8 x link_tile 437,852 cells, SLVT 5.1%

The subsystem's drc read 429 of its 2,144 windows, over all eight tile
instances, and found no judged marker: the M4.W.3 class of signoff-top-2 is
gone. Its drop check stays the tool item of ``signoff/pending``; the own
estimate stands in and passes with 0.8 points of margin on the top's share.
Power, the drop and paths into or out of a RAM rest on the RAMs'
typical-only Liberty and are estimates.

Not part of this run: the ECO levels, which have no layout yet, and the
testbench work on mutants 6 and 108, which had not landed. The global route
still starts detailed routing 2 tracks (tile) and 3 tracks (top) over the
derated capacity, as ``signoff/pending`` lists.
