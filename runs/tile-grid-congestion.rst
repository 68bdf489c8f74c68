Tile grid and congestion
========================

Run tile-10 rebuilt the tile on RTL ``b0b514a`` with two changes, and run
signoff-tile-10 signed it off (``signoff run signoff/link_tile.toml --record``,
27 minutes at six threads): SIGNOFF PASS, 28 checks passed.

Design rules at the replay RAMs
-------------------------------

The top's sign-off (signoff-top-2) found 3,440 markers of M4.W.3 inside every
tile. The rule forbids an M4 shape whose vertical extent is an even multiple of
the 0.024 um minimum width. Each marker sat on a via stack from an M6 strap
down to a turned replay RAM's M4 supply pin. The router gave the stack's M4
enclosure the pin's width (0.096 um) and the strap's height, 0.288 um, which
is twelve times the minimum. The earlier record named the 0.096 um width; the
rule measures the 0.288 um height.

The M6 width table allows 0.032, 0.160, 0.288, 0.416 and 0.544 um, and only
0.288 is a multiple of 0.024. The tile's M6 straps are now 0.16 um wide, which
also frees four M6 tracks at each strap pair. The enclosures of the stacks
onto the elastic-buffer RAMs' M4 pins come from a single cut row (0.024 um
tall) and did not carry the fault; signoff-top-2 found no other class of
marker in any tile. The tile's own drc reads 40 of its 196 windows, so the
top's whole run, which reads all eight instances, is the evidence that the
class is gone (see the subsystem's record of the same layout).

======================  ==========  ==========
Figure                  tile-9      tile-10
======================  ==========  ==========
M6 strap width          0.288 um    0.160 um
sign-off drop (VDD)     0.48%       0.52%
======================  ==========  ==========

Global-route overflow
---------------------

The overflow column counts, over every gcell edge, the tracks used beyond the
derated capacity (the capacity less the layer adjustment, 25% on M2 to M6).
In every tile run each such edge still had free tracks, and detailed routing
ended with no violation. The column shows the count at 9_finish, from the
incremental route of the last repair; the count before detailed routing was
one higher in tile-9 (16).

The edges over capacity sat in two places: in the link zone at x = 162 to
169 um, where the receive LCRC tree lies (149 full adders, 79 wide XORs and
74 AO32 gates in a 12 x 10 um box), and in the replay zone at x = 73 to 80 um,
in the transmit LCRC tree between the replay RAMs. The zones average 44 to 48%
utilization, but the placer packed these trees to the 0.62 target density.

Each trial below changed one thing at a time from the line above it, unless it
says otherwise, and ran the whole tile flow at four to eight threads.

===========================================  ==========  ==========  ==========
Trial                                        Overflow    Setup       Hold
                                             before      9_finish    9_finish
                                             detail      (ps)        (ps)
===========================================  ==========  ==========  ==========
tile-9 (M6 0.288 um, density 0.62)           16          +8.3        +14.5
M6 straps 0.16 um                            8           +5.0        +14.4
placer's routability mode                    8           +5.0        +14.4
density 0.55                                 2           +0.5        +13.4
density 0.55, full adders padded             3           +6.9        +13.8
density 0.55, adders and XORs padded         2           +6.3        +13.6
density 0.50, full adders padded             3           +2.5        +13.0
adders and XORs padded, M3 to M6 at 15%      2           +0.6        +13.0
===========================================  ==========  ==========  ==========

The placer's routability mode changed nothing, because it does not act while
the zone regions hold the cells. The derate split (M2 25%, M3 to M6 15%, as at
the top) cleared the first global route but not the one after repair, and cost
5.7 ps of setup, so it was not kept. Tile-10 takes density 0.55 with one site
of padding on each side of the full adders and wide XORs. Two edges, one track
each, stay over the derated capacity, in the same two trees; detailed routing
now starts only within ``settings(overflow_limit)`` of 2. The item stays open
in ``signoff/pending`` with that figure.

Sign-off
--------

Excerpts of the report of signoff-tile-10::

    PASS  slack        42 of 42 items passed, 407 s
    PASS  coverage     3 of 3 items passed, 823 s
    PASS  routing      6 of 6 items passed, 883 s
    PASS  drc          3 of 3 items passed, 1399 s
    PASS  ir           2 of 2 items passed, 1535 s
    PASS  mutants      2 of 2 items passed, 1626 s
    SIGNOFF PASS link_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

======================  ===============  ===============
Figure                  signoff-tile-9   signoff-tile-10
======================  ===============  ===============
setup slack (SS)        +10.6 ps         +10.2 ps
hold slack (FF)         +10.4 ps         +11.1 ps
static drop             0.48%            0.52%
power                   40.98 mW         40.96 mW
lines, branches         99.7%, 98.7%     99.7%, 98.7%
mutants, control        93.3%, 90.0%     93.3%, 95.0%
======================  ===============  ===============

The die (278.964 x 69.660 um, 19,432.6 um2 against the goal of 19,433) and
the floorplan are those of tile-9; tile-10 places 50,328 cells. The worst
setup path is still a lane input into the receive gearbox at SS, and
the worst hold is at FF. The drop rose by 0.04 points with the narrower
straps. Power, the drop and paths into or out of a RAM rest on the RAMs'
typical-only Liberty and are estimates.
