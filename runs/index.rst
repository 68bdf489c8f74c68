Runs
====

Each row is one run of the flow or of sign-off. Slack is the worst over the
slow (SS 0.63 V 100 C) and fast (FF 0.77 V 0 C) corners in the functional
mode, from the stage's own estimate unless the row says sign-off. Area is
standard-cell area without the macros (3,217.5 um2 a tile). Figures that rest
on the RAMs' typical-only Liberty are estimates.

=====================  ============  ===============  =========  =========  =========  ==========  =====  ==========  ==========================================
Run                    Level         Stage reached    WNS (ps)   TNS (ps)   Hold (ps)  Overflow    DRC    Area (um2)  Source
=====================  ============  ===============  =========  =========  =========  ==========  =====  ==========  ==========================================
synth-1                link_tile     synthesis        -246       -29,058    n/a        n/a         n/a    6,798       first RTL (working tree of bd72e26)
synth-1                top (spine)   synthesis        -123       -123,743   n/a        n/a         n/a    2,271       first RTL (working tree of bd72e26)
tile-1                 link_tile     9_finish         -52.1      -326       17.6       3,209       0      8,651       synth-1 netlist
tile-2                 link_tile     6_scan_stitch    -6.1       -6.1       0.0        n/a         n/a    7,285       81fd7af
tile-3                 link_tile     9_finish         32.0       0          18.1       2,342       0      7,684       35288db with receive and replay edits
signoff-tile-3         link_tile     sign-off (part)  38.2       0          17.8       n/a         0      7,615       tile-3; timing, layout and decks only
tile-4                 link_tile     9_finish         35.2       0          15.3       9           0      7,468       3d9b968, flow of 2a1e9c8
signoff-tile-4         link_tile     whole sign-off   45.3       0          12.5       n/a         0      7,399       tile-4; bench, structure, crossings, electrical, ir failed
tile-5                 link_tile     9_finish         41.9       0          18.1       11          0      7,477       flow of 5907a0c
tile-6                 link_tile     9_finish         31.3       0          17.9       17          0      7,487       M5 straps at 2.7 um
signoff-tile-6         link_tile     sign-off (part)  39.4       0          17.6       n/a         n/a    7,487       tile-6; electrical, slack, power, ir pass; drop 0.63%
top-1                  top (spine)   7_finish         20.7       0          16.2       2           0      4,620       tile-views-1, flow in progress
flat-1                 both levels   flat timing      -9.6       -9.6       15.3       n/a         n/a    n/a         top-1 with tile-views-1
tile-7                 link_tile     9_finish         35.9       0          15.3       16          0      7,514       lane hold at the tile, 600 ps reset share
tile-8                 link_tile     9_finish         29.6       0          15.3       26          0      7,565       RTL with the DLLP priority fix
signoff-tile-8         link_tile     SIGNOFF PASS     32.4       0          11.1       n/a         0      7,497       tile-8, whole run with --record, drop 0.44%
top-2                  top (spine)   7_finish         28.7       0          16.1       5           0      4,475       tile-8 views; GDS merged
tile-9                 link_tile     9_finish         8.3        0          14.5       15          0      7,616       lane inputs from -155 ps, 450 ps reset share
signoff-tile-9         link_tile     SIGNOFF PASS     10.6       0          10.4       n/a         0      7,548       tile-9, whole run with --record, drop 0.48%
flat-2                 both levels   flat timing      -107.4     -1,092     30.2       n/a         n/a    n/a         top-2 with tile-8; three budget faults
top-3                  top (spine)   7_finish         10.7       0          15.6       1           0      4,553       grid trial, M5 and M6 at 2.7 and 5.4 um; drop 1.50%
top-4                  top (spine)   7_finish         33.5       0          15.7       2           0      4,276       6c96df5 on tile-9 views
signoff-top-1          top (spine)   sign-off (part)  n/a        n/a        n/a        n/a         n/a    n/a         top-4; stopped after ir; stale pending rows
top-5                  top (spine)   7_finish         65.5       0          16.6       2           0      4,327       1cf2a23 (scan outputs gated) on tile-9 views
flat-3                 both levels   flat timing      64.9       0          15.2       n/a         n/a    n/a         top-5 with tile-9; every budget met
signoff-top-2          top (spine)   SIGNOFF FAIL     67.2       0          16.2       n/a         3,440  4,031       top-5, whole run with --record; drc and ir open
tile-10                link_tile     9_finish         6.3        0          13.6       2           0      7,585       ae0a58d: M6 straps 0.16 um, density 0.55, CRC cells padded
signoff-tile-10        link_tile     SIGNOFF PASS     10.2       0          11.1       n/a         0      7,517       tile-10, whole run with --record, drop 0.52%
top-6                  top (spine)   7_finish         28.1       0          16.3       3           0      4,471       8a9fd20 (hard corners) on tile-10 views
signoff-top-3          top (spine)   whole sign-off   19.8       0          16.0       n/a         0      4,176       top-6, --record; drc clean, stale drc row; ir open
flat-4                 both levels   flat timing      -3.2       -6.3       15.2       n/a         n/a    n/a         top-6 with tile-10; top's reset share to tile 4 521.5 ps
top-8                  top (spine)   7_finish         13.7       0          15.1       3           0      4,524       0f60dc6 reset share bound, M8 and M9 mesh at 10 um
flat-5                 both levels   flat timing      12.4       0          15.1       n/a         n/a    n/a         top-8 with tile-10; every budget and reset share met
signoff-tile-11        link_tile     SIGNOFF PASS     10.2       0          11.1       n/a         0      7,517       make signoff of cb34f39 (tile-10 rebuilt), drop 0.52%
signoff-top-4          top (spine)   SIGNOFF OPEN     14.8       0          14.6       n/a         0      4,228       make signoff of cb34f39 (top-8 rebuilt); ir open (tool), own drop 1.41%
eco-bench-1            top (RTL)     sign-off (part)  n/a        n/a        n/a        n/a         n/a    n/a         ECO patches of ab85cc1; lock, design, bench, mutants pass
eco-bench-2            top (RTL)     sign-off (part)  n/a        n/a        n/a        n/a         n/a    n/a         ECO patches of c2a4aba; lock, design, bench, coverage, mutants pass
tile-eco-1             link_tile     ECO 9_finish     5.0        0          9.8        n/a         0      7,660       elastic-buffer ECO on the frozen tile
tile-eco-2             link_tile     ECO 9_finish     6.3        0          10.9       n/a         0      7,673       the same ECO on tile-10 (flow of 1ef68b6): 840 added, 0 moved, LEF equal
signoff-tile-eco-1     link_tile     SIGNOFF FAIL     10.2       0          10.4       n/a         0      7,604       tile-eco-2; scan-enable and clock-leaf slew of the new registers
tile-eco-3             link_tile     ECO 9_finish     6.3        0          9.0        n/a         0      7,675       fc0af16: repair with scan_enable free, 9 clock leaf clones
signoff-tile-eco-2     link_tile     SIGNOFF PASS     10.2       0          8.7        n/a         0      7,606       tile-eco-3, whole run with --record, drop 0.52%
signoff-top-eco-1      top (spine)   SIGNOFF FAIL     14.8       0          14.6       n/a         0      4,228       frozen top with tile-eco-3; goals on unmeasured figures, ir open (tool)
signoff-tile-12        link_tile     SIGNOFF PASS     10.2       0          11.1       n/a         0      7,517       release-1.0 (make signoff of 6494565), release bars PASS
signoff-tile-eco-3     link_tile     SIGNOFF PASS     10.2       0          8.7        n/a         0      7,606       release-1.0, ECO tile (tile-eco-3 rebuilt), release bars PASS
signoff-top-5          top (spine)   SIGNOFF OPEN     14.8       0          14.6       n/a         0      4,228       release-1.0, run again after an out-of-memory kill; release bars FAIL on ir
signoff-top-eco-2      top (spine)   SIGNOFF OPEN     14.8       0          14.6       n/a         0      4,228       release-1.0, ECO subsystem; ir open (tool), release bars FAIL on ir
tile-eco2-1            link_tile     ECO 9_finish     6.3        0          9.0        n/a         0      7,711       InitFC spacing ECO on the ECO tile: 366 added, 0 moved, LEF equal
signoff-tile-eco2-1    link_tile     SIGNOFF PASS     10.2       0          8.7        n/a         0      7,642       tile-eco2-1, whole run with --record, drop 0.52%
signoff-top-eco2-1     top (spine)   SIGNOFF OPEN     14.8       0          14.6       n/a         0      4,228       frozen top with tile-eco2-1, --record; ir open (tool), own drop 1.40%
signoff-tile-13        link_tile     SIGNOFF OPEN     10.2       0          11.1       n/a         0      7,517       release-1.1a (make signoff of bf7f76c); dl_init open (defect), release bars FAIL
signoff-tile-eco2-2    link_tile     SIGNOFF PASS     10.2       0          8.7        n/a         0      7,642       release-1.1a, tile with both ECOs; release bars PASS; stopped before the top
signoff-tile-14        link_tile     SIGNOFF OPEN     10.2       0          11.1       n/a         0      7,517       release-1.1 (make signoff of 38566da); dl_init open (defect), release bars FAIL
signoff-tile-eco2-3    link_tile     SIGNOFF PASS     10.2       0          8.7        n/a         0      7,642       release-1.1, tile with both ECOs (tile-eco2-1 rebuilt), release bars PASS
signoff-top-eco2-2     top (spine)   SIGNOFF OPEN     14.8       0          14.6       n/a         0      4,228       release-1.1, subsystem with both ECOs; ir open (tool), release bars FAIL on ir
fold-b                 link_tile     synthesis        -93.7      -8,089     n/a        n/a         n/a    6,231       43eed91 and tag v1.1 patched: sources and netlists equal
spares-base-1          link_tile     9_finish         1.4        0          10.2       8           0      7,675       8e1a744, no spares; limit 2 raised to 12
spares-1               link_tile     9_finish         7.6        0          13.1       10          0      7,785       flow of 79569ff; limit 2 raised to 12
spares-1               top (spine)   7_finish         11.9       0          15.2       1           0      4,705       flow of 79569ff on release 1.1 tile views
gating-1               link_tile     9_finish         0.2        0          9.2        19          0      7,644       22e5b3f, every enable set of 8 gated; 41.18 mW (power alone)
gating-2               link_tile     9_finish         3.0        0          14.2       5           0      7,757       5e2489f, selected enable sets gated, spares; 40.98 mW (power alone)
top-b-0                top (spine)   7_finish         24.7       0          15.9       3           0      4,477       8e1a744 on tile-eco2-1 views; 7,427 hold cells
top-b-2                top (spine)   7_finish         20.0       0          15.1       3           0      4,100       59a0540: chains by leaf, lead at FF, 1,504 hold cells
top-b-3                top (spine)   7_finish         12.9       0          15.2       0           0      4,109       074c280: global route without timing weights
flat-6                 both levels   flat timing      12.4       0          9.0        n/a         n/a    n/a         top-b-3 with tile-eco2-1; every budget and reset share met
signoff-top-6          top (spine)   sign-off (part)  14.7       0          13.8       n/a         n/a    n/a         top-b-3; slack, clocks, electrical, sdc pass
tile-b-12              link_tile     9_finish         -1.0       -1.0       14.0       1           0      n/a         815575f, RAM lead, chains by leaf; 1,815 hold cells
tile-b-m3              link_tile     9_finish         1.4        0          8.3        0           0      7,675       7d60e6f, gating, spares; scan reorder rewired two bits
tile-b-m4              link_tile     9_finish         0.3        0          8.3        0           0      7,616       817c55d, revision B's tile; 1,777 hold cells
top-b-m4               top (spine)   7_finish         69.9       0          15.5       0           0      n/a         bcca305 on tile-b-m4 views; 1,386 hold cells
signoff-tile-b2        link_tile     SIGNOFF FAIL     1.4        0          6.6        n/a         0      7,547       tile-b-m4 whole run; goals fail on power (40.34 mW), pending
signoff-top-b1         top (spine)   sign-off (part)  74.6       0          11.8       n/a         0      3,900       top-b-m4; timing, layout, bench, power (343.8 mW) checks
flat-b1                both levels   flat timing      32.6       0          13.2       n/a         n/a    n/a         top-b-m4 with tile-b-m4; every budget and reset share met
signoff-tile-b3        link_tile     SIGNOFF OPEN     1.4        0          6.6        n/a         0      7,547       release-1.2 on b1dadcd; open on the power goal, release bars FAIL
signoff-top-b2         top (spine)   SIGNOFF OPEN     74.6       0          11.8       n/a         0      3,900       release-1.2; open on power goal, ir (tool), levels; release bars FAIL
power-e1               link_tile     9_finish         1.6        0          12.6       0           0      7,620       b1dadcd's netlist, tree slew aim 55 ps; sign-off power 40.10 mW
power-e2               link_tile     9_finish         -0.1       -0.1       12.5       0           0      7,521       skid entries gated in the RTL (array form); sign-off power 38.63 mW
power-e3               link_tile     9_finish         3.4        0          12.4       0           0      7,553       power-e2 with the router's power pricing; estimate only
power-e21              link_tile     9_finish         1.5        0          11.8       0           0      7,503       power-e2 with power-e1's slew aim; estimate only
power-e21b             link_tile     9_finish         -0.2       -0.4       13.4       0           0      7,517       words as registers, slew aim 55 ps; sign-off 38.49 mW, hold -1.6 ps
power-e2b              link_tile     9_finish         10.4       0          12.5       0           0      7,583       33a3ccf's RTL, f5b1887's flow; sign-off power 39.15 mW
power-t1               link_tile     9_finish         1.0        0          14.1       0           0      7,581       power-e2b with BUFx12 leaves; estimate only
power-t2               link_tile     9_finish         1.6        0          3.9        0           0      7,565       power-e2b with clusters of at most 32; estimate only
power-t3               link_tile     9_finish         2.4        0          4.9        0           0      7,546       a61fcf9's flow; sign-off power 38.87 mW, setup +6.2, hold +5.2 ps
ir-retry-b             top (spine)   sign-off (ir)    n/a        n/a        n/a        n/a         n/a    n/a         release-1.2's build, ir alone again: 6.56% VDD, 5.99% VSS, unchanged
main-c1                both levels   own checks       22.9       0          14.1       0           0      n/a         make signoff on a61fcf9; flat timing: lane inputs 1.4 ps early; stopped
main-c2                link_tile     SIGNOFF OPEN     10.4       0          11.1       0           0      7,583       make signoff on 7451e9d: tile open on power alone (39.15 mW); top stopped
top-c2-r100            top (spine)   6_global_route   28.2       0          11.8       1           n/a    n/a         main-c2's top with 100 rounds against overflow
top-c2-08              top (spine)   6_global_route   21.1       0          3.4        1           n/a    n/a         main-c2's top, 8% reserve on M3 to M7
top-c2-m2              top (spine)   6_global_route   26.1       0          11.8       1           n/a    n/a         main-c2's top, 15% reserve on M2
top-c2-05              top (spine)   6_global_route   22.5       0          11.6       0           n/a    n/a         main-c2's top, 5% reserve on M3 to M7
main-c3                both levels   own checks       31.7       0          18.3       0           0      n/a         make signoff on c7bc4b2; flat timing lane edge -155.6 ps, top 2,027 hold cells; stopped
main-c4                link_tile     9_finish         0.3        0          8.3        0           0      7,616       77c71e1, release 1.2's design: final DEF equal to release-1.2's
main-c4                top (spine)   7_finish         69.9       0          15.5       0           0      4,196       main-c4's top on its tile: final DEF equal to release-1.2's
repair-1               link_tile     9_finish         2.2        0          12.9       0           0      7,461       0972832: replay reader, purge, resets, link-down flush, counters
repair-1               top (spine)   6_global_route   42.3       0          4.0        1           n/a    n/a         second full global route 1 track over at the NE corner; f767702
repair-2               link_tile     9_finish         1.6        0          3.7        0           0      7,510       1843645: receive front end held outside L0
repair-2               top (spine)   6_global_route   9.4        0          15.0       1           n/a    n/a         first global route 1 track over at the NW corner; 7f2523d
repair-3               link_tile     9_finish         4.4        0          2.0        0           0      7,678       eab623c: overflow record rule at a hold
repair-3               top (spine)   6_global_route   8.7        0          15.0       1           n/a    n/a         NW corner again (capacity 19, usage 20); M5 straps cut, 3127b70
repair-3b              top (spine)   7_finish         46.6       0          15.1       0           0      4,194       3127b70; flat timing lane edge -238 ps, pin check of the top failed
signoff-tile-c0        link_tile     SIGNOFF OPEN     5.9        0          1.0        n/a         0      7,610       repair-3's tile: open on power (39.72 mW) alone; stopped with the top
repair-4               link_tile     9_finish         3.9        0          10.1       0           0      7,522       4d6996e: L0 synchronizers in the lane zone; d9f8257 pins
repair-4               top (spine)   7_finish         11.6       0          15.1       0           0      4,184       flat timing FF: tile 4 station input 1.7 ps early; 4692341
repair-5               top (spine)   7_finish         36.5       0          15.2       0           0      4,194       4692341: lead at or above target, M6 cut at the corners; flat passes
signoff-tile-c1        link_tile     SIGNOFF OPEN     4.2        0          8.7        n/a         0      7,454       signoff-c on 4692341: open on the power goal (39.36 mW)
signoff-top-c1         top (spine)   SIGNOFF OPEN     43.7       0          10.4       n/a         0      3,899       signoff-c: power goal (335.3 mW), ir (tool, 6.40%), levels
signoff-c              both levels   own checks       41.2       0          10.2       0           0      n/a         flat timing (shown), every own check but top-drop (no SciPy; passed after)
rebuild-5f2515f        link_tile     9_finish         3.9        0          10.1       0           0      7,522       5f2515f on a new machine: as repair-4
rebuild-5f2515f        top (spine)   7_finish         36.5       0          15.2       0           0      4,194       5f2515f on a new machine: as repair-5
repair-6               link_tile     9_finish         3.3        0          12.1       0           0      7,541       c221678: the four mends of the second pass
repair-6               top (spine)   6_global_route   52.6       0          15.0       1           n/a    n/a         noise buffer moved a tile 0 net across the NE corner; a248657
top-r6-cut20           top (spine)   6_global_route   52.9       0          15.0       35          n/a    n/a         repair-6 tree, 20% more M2, M4, M6 reserve in the corner rows
top-r6-cut5            top (spine)   6_global_route   54.4       0          15.0       1           n/a    n/a         repair-6 tree, 5% more M4 reserve in the corner rows
top-r6-r100            top (spine)   6_global_route   52.6       0          15.0       1           n/a    n/a         repair-6 tree, 100 congestion rounds
top-r6-full            top (spine)   6_global_route   53.7       0          6.3        1           n/a    n/a         repair-6 tree, a full global route after the repair
top-r6-quiet           top (spine)   6_global_route   52.6       0          15.0       0           n/a    n/a         repair-6 tree, no noise cures in the repair
repair-7               top (spine)   7_finish         52.6       0          15.2       0           0      4,160       a248657 on repair-6's tile; flat passes
signoff-tile-d1        link_tile     SIGNOFF OPEN     4.6        0          11.1       n/a         0      7,472       signoff-d on a248657: open on the power goal (39.23 mW)
signoff-top-d1         top (spine)   SIGNOFF OPEN     53.3       0          13.3       n/a         0      3,865       signoff-d: power goal (334.2 mW), ir (tool, 6.38%), levels
signoff-d              both levels   own checks       42.5       0          12.8       0           0      n/a         flat timing (shown), every own check and broken twin passed
repair-8               link_tile     9_finish         1.4        0          13.5       0           0      7,519       c8df93b: the two mends of the third pass
repair-8               top (spine)   6_global_route   21.2       0          15.0       1           n/a    n/a         reroute after the repair 1 track over at the NW corner; 24ee5ce
top-r8-r150            top (spine)   6_global_route   21.2       0          15.0       1           n/a    n/a         repair-8 tree, 150 congestion rounds
top-r8-07              top (spine)   6_global_route   19.7       0          15.0       0           n/a    n/a         repair-8 tree, 7% reserve on M3 to M7 (+336 cells)
top-r8-second          top (spine)   6_global_route   21.2       0          15.0       0           n/a    n/a         repair-8 tree, a second incremental session
repair-9               top (spine)   7_finish         29.9       0          15.3       0           0      4,173       24ee5ce; flat: tile 7 station inputs 612.3 ps of 600; c25f97a
top-budget             top (spine)   7_finish         44.4       0          15.1       0           0      4,189       c25f97a's flow in a scratch folder on repair-8's tile; flat passes
repair-10              top (spine)   7_finish         44.4       0          15.1       0           0      4,189       signoff-e's build of c25f97a: as top-budget
signoff-tile-e1        link_tile     SIGNOFF OPEN     5.4        0          11.7       n/a         0      7,450       signoff-e on c25f97a: open on the power goal (39.34 mW)
signoff-top-e1         top (spine)   SIGNOFF OPEN     50.0       0          13.4       n/a         0      3,893       signoff-e: power goal (335.6 mW), ir (tool, 6.39%), levels
signoff-e              both levels   own checks       22.1       0          13.6       0           0      n/a         flat timing (shown), every own check and broken twin passed
mutants-e-tile         link_tile     bench, mutants   n/a        n/a        n/a        n/a         n/a    n/a         84070d4: 90.0%, 95.0%; survivors 10, 12, 29, 90; bench 42 s
mutants-e-top          top (spine)   bench, mutants   n/a        n/a        n/a        n/a         n/a    n/a         84070d4: 93.3%, 95.0%; survivors 0, 5, 93; bench 46 s
gatesim-e-tile         link_tile     gatesim          n/a        n/a        n/a        n/a         n/a    n/a         4998065: 24 of 24 runs on the routed netlist pass
gatesim-e-top          top (spine)   gatesim          n/a        n/a        n/a        n/a         n/a    n/a         4998065: 24 of 24 runs on the routed netlists pass
ci-e                   CI            .ci/run          n/a        n/a        n/a        n/a         n/a    n/a         shallow clone of 6d17a9c without tags: pass in 32 min
=====================  ============  ===============  =========  =========  =========  ==========  =====  ==========  ==========================================

RTL freeze
----------

The RTL proposed for freeze is that of ``b0b514a``. Every run from tile-8 to
release 1.0 was built from it. After it, an RTL change needs a reason from a
report, a review or a failing test. The changes since: the two tile ECOs of
release 1.1, folded into the sources by revision B (``634b744``, records
*Elastic-buffer ECO, bench and mutants* and *Fold check of revision B*), and
the receive skid entries' clock gates (``33a3ccf``, record *Tile power,
revision B*).

Records
-------

.. toctree::

   synthesis-first
   tile-layout-first
   tile-signoff-first
   tile-layout-zones
   tile-signoff-whole-first
   flat-timing-first
   flat-timing-second
   top-grid-trial
   top-revb-hold
   tile-signoff-budgets
   flat-timing-final
   top-signoff-first
   tile-grid-congestion
   top-signoff-second
   signoff-all-first
   eco-bench-first
   eco-bench-review
   tile-eco-first
   eco-signoff-first
   eco2-signoff-first
   release-1.0
   release-1.1
   fold-b
   release-1.1-power
   spares-first
   release-1.1-hold
   gating-trials
   tile-revb
   revision-b
   release-1.2
   power-revb
   release-1.2-repairs
   release-1.2-repairs-2
   release-1.2-repairs-3
