Hold cells of release 1.1
=========================

This record reads the hold repair of run release-1.1 (``38566da``) from its
routed layouts: the tile with both ECOs (``link_tile/eco2``, whose hold cells
and clock tree come from the frozen tile) and the subsystem with that tile
(``link_subsystem/eco2``, whose hold cells equal those of the frozen top). No
layout or sign-off was run. You repeat it on the release build folder, in
about 15 minutes, with::

    make hold-causes HOLD_BUILD=/var/cache/ballater/build-release11
    make hold-causes-broken HOLD_BUILD=/var/cache/ballater/build-release11

Each level is read in one session a corner, FF and SS, with sign-off's SPEF
of that corner and the functional constraints, as sign-off reads it. The
script ``scripts/hold_classes.tcl`` writes every cell, net and the worst hold
path through each hold cell and to each scan input, and
``scripts/hold_classes.py`` joins the hold cells output to input into chains,
follows each chain to the first cell that is not a hold cell, and gives the
chain the class of the worst hold path through it. ``scripts/hold_views.tcl``
times the top flat at FF, and ``scripts/hold_views.py`` compares it with the
top timed on the tile's views. The tables go to ``build/reports/hold``.

Every figure below is from run release-1.1, at FF unless it says SS, in ps.
Skew is the capture minus the launch clock arrival of a path. Its uncommon
part is measured from the last pin that both clock paths share, and the
derate cost is what the 5% early and late derate adds on that part. The bare
path is clock-to-Q, logic and wire without the hold cells, and the bare
slack is the hold slack without them. The flow repairs hold to +15 ps
(``hold_margin`` of both levels' settings) over the 8 ps hold uncertainty of
the constraints.

Tile
----

The tile holds 4,021 cells named ``hold*`` among 51,278 placed cells: 4,010
from the frozen tile and 11 from the ECOs. Of them 3,855 are HB1 to HB4, and
166 were resized to buffers. By the first stage database that holds them,
1,864 come from the repair after the tree (1,288 endpoints) and 2,126 from
the route stage, whose log gives 945 to the repair at global route and 1,180
to the repair on extracted wires after detailed route. Placement and scan
stitching left 20. The route stage thus added more cells than the repair
after the tree did.

Followed forward, 1,152 chains (1,326 cells) end at the scan input of a flop
fed from the previous flop's QN, 341 chains (995 cells) at D pins (130 in
``u_tx_tlp_input``, 118 in ``u_rx_front_end``, 46 in ``u_tx_lane_pipeline``),
and 383 chains (1,511 cells) at RAM pins. The classes of the worst path
through each chain:

===============  =====  ======  =====  =======  ======  =====  ========  =====  =====  ========
Class            Cells  Chains  Skew   Nominal  Derate  CRPR   Lib hold  Bare   Added  Bare slk
===============  =====  ======  =====  =======  ======  =====  ========  =====  =====  ========
RAM pins         1,538  406     52.0   36.0     6.4     -9.5   50.0      56.1   85.7   -44.4
scan links       1,330  1,155   23.3   3.6      5.6     -14.1  8.6       38.0   18.4   +12.2
input ports      1,066  328     16.4   2.3      7.0     0.0    1.0       -43.4  97.5   -68.7
functional D     66     62      35.1   14.6     8.9     -11.7  7.3       50.4   15.3   +11.6
scan_in ports    21     13      22.7   3.8      10.9    0.0    8.0       27.9   50.3   -10.8
===============  =====  ======  =====  =======  ======  =====  ========  =====  =====  ========

Means over the chains of each class, FF. Skew is as timed, with derate;
Nominal is its uncommon part without derate.

By unit, the RAM pins are those of the replay RAMs (957 cells) and the
elastic-buffer register files (581). The input ports are the lane data into
the gearboxes (759) and the inner edge (``u_tx_tlp_input`` 224,
``u_ring_node`` 49, ``u_credit_counters`` 25, others 9). The scan links spread
over every unit, led by ``u_rx_tlp_output`` (281), ``u_replay_buffer`` (273),
``u_tx_framer`` (181) and ``u_rx_framer`` (123).

RAM pins
   A replay RAM write pin is clocked at 234.7 ps against its launching
   register's 163.3 (``wd_in[60]``, six cells, 108.6 ps added). Each RAM
   clock pin hangs on the nearest leaf, or on its clock gate's output for
   the replay RAMs, behind a BUFx12 of its own, so the RAM clock pins
   arrive 34 ps after the core registers on average, and the RAM model
   asks 50 ps of hold. Both corners ask for these cells (1,486 of 1,538 are
   under the margin at FF and at SS alike).

Scan links
   A link needs about 41 ps (8 uncertainty, 8.6 hold time of the scan input,
   9.2 of uncommon skew and derate, 15 margin) against a bare path of 38, so
   a link across leaves mostly takes one HB1. FF asks for nearly all of them
   (SS for 109 cells as well). Of the
   1,330 cells, 375 sit on links that are above the margin at both corners
   without them: the estimates at the tree and at global route asked for
   those.

Input ports
   The lane data inputs carry a minimum input delay of -155 ps from the mean
   register arrival, which is the lane tree's latency at SS. At FF the tree
   takes only 69 to 79 ps, so the same -155 asks for about 80 ps more than
   the clock pin's edge (``history[0][20]`` of lane 1: bare -145.0, five cells,
   175.4 ps added). The inner-edge inputs have a minimum of 0 at the mean
   arrival, and the derate on the 110 ps uncommon part costs 11.7 ps there.

Samples from ``hold_classes_link_tile.txt`` (L and C are the launch and
capture clock arrivals, Lu and Cu their uncommon parts, der the derate cost,
bare the path without its hold cells, add their delay)::

    RAM pins     u_replay_buffer.g_bank[0].u_ram.u_ram/wd_in[60]
                 L 163.3 C 234.7 Lu 75.4 Cu 135.6 der 10.4 bare 47.2 add 108.6 (6 cells) slack 37.6
    scan link    u_rx_tlp_output.backup_data[116]$_DFFE_PP_/SI
                 L 165.9 C 199.3 Lu 49.8 Cu 67.9 der 5.9 bare 22.5 add 37.5 (2 cells) slack 25.5
    scan link    u_tx_gearbox_lane1.residue[0]$_SDFF_PP0_/SI
                 L 167.1 C 191.6 Lu 25.2 Cu 30.3 der 2.8 bare 35.5 add 15.0 (1 cells) slack 28.6
    input port   u_rx_front_end.u_gearbox_lane1.history[0][20]$_DFF_P_/D
                 L 68.2 C 79.8 Lu 0.6 Cu 1.5 der 0.1 bare -145.0 add 175.4 (5 cells) slack 16.2
    functional D u_tx_lane_pipeline.pipe_data[11]$_DFF_P_/D
                 L 168.8 C 204.3 Lu 80.0 Cu 104.0 der 9.2 bare 46.5 add 13.2 (1 cells) slack 20.2

Scan order against the clock leaves
-----------------------------------

Chains are stitched by location after global placement, before the tree is
built, so a link joins two flops that are close (2 to 7 um) but not always on
one leaf. Of the tile's 9,139 flop-to-flop links, 3,340 cross leaves, and
they hold 1,235 of the 1,334 cells on links:

===================  =====  ===============  ==========  =======  ======  =========
Leaf distance        Links  With hold cells  Hold cells  Nominal  Derate  Bare slk
===================  =====  ===============  ==========  =======  ======  =========
same leaf net        5,799  99               99          0.2      0.1     +28.7
1 level up           2,072  256              275         2.1      2.8     +25.7
2 levels up          721    351              367         3.0      5.1     +20.4
3 levels up          381    309              382         4.3      8.2     +14.8
4 levels up          134    117              174         4.9      9.3     +13.1
5 levels up          32     25               37          5.2      11.8    +17.8
===================  =====  ===============  ==========  =======  ======  =========

Tile scan links at FF, run release-1.1. Bare slack is the mean over all
links of the row, with and without cells.

The share of links that need a cell grows from 1.7% on one leaf to 81% three
levels apart, because the uncommon part grows and its derate with it. At the
top the same holds more sharply: of 4,840 station links, 1,824 cross leaves
and 1,690 of those hold a cell, against 6 of the 3,016 on one leaf.

Clock trees
-----------

The tile's tree is built with ``-max_skew 30``. The builder's log says that
it balanced the tree with skew on purpose, keeping 46 ps back, and that this
takes up the 30 ps limit (CTS-0911); the timer then saw the core registers
57.5 ps apart (CTS-0928). The latency spread per sink group shows it: most
groups lie within 3 ps of one another, while ``u_rx_framer``,
``u_tx_framer``, ``u_dllp_transmitter``, ``u_tx_lane_pipeline`` and the
deskew carry a tail about 30 ps late, and the RAMs 34 ps late at FF. Of the
chains on core_clk, 279 (1,115 cells) are captured more than 10 ps after the
median capture (183.2 ps at FF): RAM pins 186, scan links 48, functional D 45.

=======================================  =====  ===========  ===========
Sink group (nominal latency)             Pins   FF           SS
=======================================  =====  ===========  ===========
core_clk, ``u_tx_tlp_input``             294    178.3-182.7  329.8-333.9
core_clk, ``u_replay_buffer``            1,889  176.7-189.0  329.4-344.4
core_clk, ``u_rx_tlp_output``            1,530  176.4-189.8  328.9-349.1
core_clk, ``u_rx_framer``                652    180.7-197.3  332.3-366.1
core_clk, ``u_tx_framer``                726    180.7-195.0  331.8-364.0
core_clk, deskew                         235    180.6-197.3  331.7-366.2
core_clk, ``u_tx_lane_pipeline``         133    180.6-197.4  331.7-366.2
core_clk, ``u_rx_front_end`` own         68     181.4-222.7  332.8-394.8
core_clk, all 7,604 registers            7,604  176.4-222.7  328.6-394.8
core_clk, RAM clock pins                 6      212.7-223.9  390.9-417.3
lane0-3_rx_clk registers                 1,468  69.4-79.3    135.0-153.5
lane RAM clock pins                      4      96.9-105.6   187.8-205.7
ring_clk registers                       86     44.7-79.9    87.2-155.9
=======================================  =====  ===========  ===========

Tile with both ECOs, run release-1.1. The 394.8 ps at SS are the ECO's
registers on ``eco_clock_net_3``; the frozen tile's clock report gave
313.6-403.8 ps for its core registers.

At the top, the stations' registers lie at 314.4-324.8 ps at FF and
578.6-586.8 at SS, and the ring root at 205.3-206.8 and 377.2-378.6. The top's
tree leads the tiles' clock pins by the tile's latency from the slow view
(355.5 ps). At FF the tiles' registers, timed flat, lie at 296.1-309.6 ps,
about 19 ps ahead of the stations.

Top
---

The top holds 7,813 hold cells among 35,228 placed cells (2,915 after the
tree, 3,160 at global route, 1,738 after detailed route) and 4,864 rebuffer
cells. Followed forward, 1,695 chains end at the stations' scan inputs,
1,023 chains (3,079 cells) at die outputs and 613 at D pins.

=============================  =====  ======  =====  ======  =====  ========  ==========
Class                          Cells  Chains  Skew   Derate  Bare   Bare slk  Needed now
=============================  =====  ======  =====  ======  =====  ========  ==========
tile outputs to die ports      3,286  1,218   n/a    6.4     243.0  +20.2     382
top inputs into stations       2,298  1,546   41.3   6.5     39.8   -16.5     2,298
station scan links             1,773  1,696   41.4   4.2     37.7   +13.2     1,120
station functional D           218    102     41.9   0.0     58.4   +44.3     0
tile outputs into stations     185    168     216.1  22.2    268.7  +37.5     0
untimed, outputs, tile pins    53     50      n/a    n/a     n/a    n/a       8
=============================  =====  ======  =====  ======  =====  ========  ==========

Top at FF, run release-1.1. Needed now counts the cells that the final paths
still need under the margin at FF or SS, chain by chain; the top inputs'
estimate came out above the cells present, and is capped at them.

Most of the top's cells are not needed by its final paths. The lane data
outputs leave the tiles for the die ports, whose minimum output delay of 0
counts from the stations' mean arrival: 2,660 of their 3,286 cells came from
the repair at global route, and at sign-off's wires only 382 are still
needed. The stations' own D paths and the tile outputs into stations need
none. The inputs from the die into the stations need theirs, at both corners,
because their minimum of 0 at the mean arrival leaves a 40 ps bare path to
cover uncertainty, margin and derate.

Tile views against flat timing
------------------------------

The fast view carries fast delays and no driving cell: ``lane0_tx_data[31]``
has a minimum clock-to-output of 234.1 ps in ``link_tile_fast.lib`` against
450.4 in ``link_tile_slow.lib``, and the views are written one corner a
session without the port drivers. On the same paths, flat timing of the top
with all eight tiles at FF agrees with the top on the views:

=======================================  =====  =====  =====  =====
Views minus flat, hold at FF             Paths  Mean   Min    Max
=======================================  =====  =====  =====  =====
tile outputs into stations, slack        2,476  -2.5   -4.2   +1.8
tile outputs to die ports, data arrival  1,024  -4.2   -6.4   -2.6
station to tile inner edge, slack        1,365  +3.7   -1.6   +7.5
=======================================  =====  =====  =====  =====

Run release-1.1, flat with each tile's FF SPEF against the top with
``link_tile_fast.lib``.

The released views are therefore sound for hold: they are pessimistic by
about 2.5 ps on the tile's outputs and optimistic by up to 7.5 ps on its
inner-edge inputs, which the tile's own margin covers. The slack at the die
ports, lane inputs and scan inputs differs between the two by up to 78 ps,
but only because the constraints' mean-arrival reference is taken over the
stations alone in one and over the tiles' registers too in the other. The
data arrivals at the die ports agree within 6.4 ps. The top meets the views' hold checks at the
inner edge with at least 91.9 ps to spare.

Ranking and fixes
-----------------

Estimated cells left under each fix, chain by chain, at FF and SS with the
+15 ps margin kept:

=====  =====================  =====  ======  ==================================================  =====
Level  Class                  Cells  Needed  Fix at the cause                                    Left
=====  =====================  =====  ======  ==================================================  =====
tile   RAM pins               1,538  1,185   RAM clock pins balanced with their registers, the   577
                                             buffer's delay taken off above it
tile   scan links             1,330  838     re-stitch by clock leaf after the tree              151
tile   input ports            1,066  1,066   lane minimum at each corner's lane latency, and     478
                                             inner-edge minimum at +60 ps
tile   functional D           66     50      skew bound that leaves no skew on purpose           0
tile   scan_in ports          21     18      scan_in minimum at +20 ps                           10
top    tile outputs to ports  3,286  382     die-port minimum against the tiles' registers       0
top    top inputs             2,298  2,298   inputs one clock-to-Q after the mean (40 / 75 ps)   325
top    station scan links     1,773  1,120   re-stitch by clock leaf after the tree              7
top    other                  456    8       none needed                                         8
=====  =====================  =====  ======  ==================================================  =====

Run release-1.1. Needed is the count at sign-off's wires before any fix;
where the estimate exceeds the cells present (input ports), it is capped.

Ranked by cells, the tile's first cause is the RAM clock (1,538), then scan
order across leaves (1,330) and the lane input budget (1,066). The top's
first cause is repair on estimated wires (3,286 cells at the die ports, of
which 382 are needed), then the input budget (2,298) and scan order
(1,773). Together the fixes would leave about 1,220 cells in the tile and
340 at the top. A margin of 5 ps in place of 15 would instead leave 131 of
the tile's scan-link cells but keep most of the others (1,030 RAM, 990 input
port), since their need lies far below the margin.

Time
----

Each session of a level and corner took about a minute in 1.0 to 1.4 GB at
two threads. The flat session at FF took about 13 minutes in 2.2 GB, against
22 seconds when its constraints were read with ideal clocks, so most of it
goes to their mean-arrival measurement over 1.17 million cells.

Not checked
-----------

- The counts left are estimates. They assume each chain keeps its delay per
  cell and that removing cells leaves the wires as they are, and they come
  from the final tree; a re-stitched or re-budgeted layout was not built.
- Which corner the flow's estimates saw at each repair was not replayed: the
  chains above the margin at both corners are attributed to the estimates at
  the tree and at global route by their stage, not by a rerun.
- The shift mode was not read. The scan links are timed in the functional
  mode too, where the scan input's hold check stays with ``scan_enable`` at 0.
- The SS view's clock-to-output was compared with the FF view only by its
  first table entry; flat timing was run at FF alone.
