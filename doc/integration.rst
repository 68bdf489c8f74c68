=======================================
Ballater-PLT link subsystem integration
=======================================

``link_subsystem`` is a hard block of 668.196 x 316.440 um that carries the
data link layer of eight PCIe 5.0 x4 ports, and the switch places three of
them. Each port is a hardened ``link_tile`` of 278.964 x 69.660 um. Tiles 0 to
3 form the east column, north to south, placed R0, and tiles 4 to 7 form the
west column, placed MY, so that each lane edge faces the die edge and each
inner edge faces the spine. The spine between the columns carries the buses
of every port to a band along the north edge, which holds the relay stations,
the band registers of the credit and link signals, the ring root and the
switch-core pins.

The lane pins are on the east and west die edges beside their tiles, against
the abutting PHY. The switch-core pins are along the north edge, and the
shared clocks, resets and scan enable are on the south edge under the spine.
Signals are routed on M2 to M7. M8 and M9 carry only the power mesh, which is
fed from VDD and VSS bumps over the whole die. What each port does is given in
the *Ballater-PLT link subsystem interface*.

.. figure:: images/link_subsystem.png

   The layout of revision B (run top-b-m4), with tiles 0 to 3 east, tiles 4
   to 7 west, the spine and the north band.

Outline
=======

Both outlines are release 1.1's, and revision B keeps them with every pin:
the tile's floorplan pins its outline and copies its pins from a table of
release 1.1's pin stage, and ``make pin-check`` and ``make pin-check-top``
compare the finished abstract and the top's pins with tables written from
release 1.1's layouts. A user's integration of release 1.1 takes revision B
unchanged.

==================  ==================  ===================  ============================
Level               Die (um)            Core (um)            Die area against the goal
==================  ==================  ===================  ============================
``link_tile``       278.964 x 69.660    277.236 x 69.660     19,432.6 of 19,433 um2
``link_subsystem``  668.196 x 316.440   667.548 x 315.360    211,444 of 211,500 um2
==================  ==================  ===================  ============================

The goals are the outlines locked at the RTL freeze. The tile outline
followed from the area of the first netlist (standard cells counted at their
scan size, and the six RAMs) at 52% utilization in a 4:1 strip. The core height is rounded
up to an even number of 0.270 um rows (258 rows), the width to the 0.054 um
site, and 0.864 um is kept at the east and west edges. The first placement
of run tile-10 is at 52.4% after the scan swap.

The subsystem is two lane gaps of 3.834 um, two tiles and a spine of
102.6 um, so its width is 2 x (3.834 + 278.964) + 102.6 = 668.196 um. The
core keeps 0.324 um from the east and west die edges and 0.540 um from the
north and south edges. The four tile rows stand at least 2 um apart on a
0.192 um grid, so that the M4 and M6 tile pins lie on the top's tracks. The
band above them is at least 30 um tall and is rounded up so that the core
holds an even number of rows, which gives 30.240 um (y = 285.660 to
315.900 um). The origin of a tile is the lower left corner of its placed
outline.

====  ==========  ==========  ===========
Tile  Origin x    Origin y    Orientation
====  ==========  ==========  ===========
0     385.398 um  216.000 um  R0
1     385.398 um  144.192 um  R0
2     385.398 um  72.384 um   R0
3     385.398 um  0.576 um    R0
4     3.834 um    216.000 um  MY
5     3.834 um    144.192 um  MY
6     3.834 um    72.384 um   MY
7     3.834 um    0.576 um    MY
====  ==========  ==========  ===========

The spine runs from x = 282.798 to 385.398 um. Over each tile the top blocks
M1 to M6 to within 0.5 um of the tile edge, so the tile pins stay reachable.

Pins
====

Tile pins
---------

In the R0 frame of the tile the lane edge is east and the inner edge is west.
Pins are on M4 and M6, at least two tracks apart, and the north and south
edges have none. Each group takes a stretch of its edge, and the pin placer
sets the order of the pins within it.

======  ==========================================  ====  ===============
Edge    Group                                       Pins  y (um)
======  ==========================================  ====  ===============
east    ``lane0_*``                                 65    53.2 to 68.7
east    ``lane1_*``                                 65    35.8 to 51.2
east    ``lane2_*``                                 65    18.4 to 33.8
east    ``lane3_*``, ``rx_rst_n``                   66    1.0 to 16.4
west    ``tx_tlp_*``                                136   47.4 to 68.7
west    ``rx_tlp_*``                                137   26.0 to 47.4
west    ``credit_*``                                41    19.6 to 26.0
west    ``link_*``                                  6     18.7 to 19.6
west    ``core_clk``, ``core_rst_n``                2     18.3 to 18.7
west    ``scan_enable``, ``scan_in``, ``scan_out``  35    12.9 to 18.3
west    ``ring_*``                                  76    1.0 to 12.9
======  ==========================================  ====  ===============

Each lane takes a quarter of the east edge, lane 0 north, less 1 um at each
end. The inner groups share the west edge, less 1 um at each end, in
proportion to their pin counts. The MY placement mirrors the tile about its
vertical axis, so in the west column the lane edge faces west and every pin
keeps its height.

Subsystem pins
--------------

Each lane pin (``port<P>_lane<L>_*`` and ``port<P>_rx_rst_n``) stands on the
die edge level with the tile pin that it drives or reads, on the layer and
track of that pin, so the wire between them is one straight piece across the
lane gap. A lane pin of tile P is therefore at the height of the tile origin
plus the height that the tile table gives. Ports 0 to 3 have their 1,044 pins
on the east edge and ports 4 to 7 theirs on the west edge. The pins are
0.2 um long, and the rows of the lane gap hold their port buffers. These two
edges hold no other pins.

The switch-core pins of each port (``port<P>_credit_*``, ``port<P>_link_*``,
``port<P>_rx_tlp_*`` and ``port<P>_tx_tlp_*``, 320 pins), the 46 pins of the
ring host, and the scan ports of tiles 0 and 4 share a 170 um stretch of the
north edge centred on the spine. The ports of the lowest tiles lie nearest
the middle, so their buses run straight down the spine. Within a group the
pins are in name order from west to east (credit, link, receive bus, transmit
bus), so each bus stays together with its bit 0 at the west end. They
alternate between M3 and M5, each on the nearest free track of its layer, and
are 0.2 um long.

======================================================  ====  =================
North group, west to east                               Pins  x (um)
======================================================  ====  =================
port 4                                                  320   249.1 to 269.4
port 5                                                  320   269.4 to 289.8
tile 4 scan ports (``scan_in``, ``scan_out`` 68 to 84)  34    289.8 to 291.9
port 6                                                  320   291.9 to 312.3
port 7                                                  320   312.3 to 332.6
ring host (``ring_request_*``, ``ring_response_*``)     46    332.6 to 335.6
port 3                                                  320   335.6 to 355.9
port 2                                                  320   355.9 to 376.2
port 1                                                  320   376.2 to 396.6
tile 0 scan ports (``scan_in``, ``scan_out`` 0 to 16)   34    396.6 to 398.8
port 0                                                  320   398.8 to 419.1
======================================================  ====  =================

The scan pins of tiles 0 and 4 lie nearer the middle of the north edge than
any free stretch, so their scan ports stand between the two groups nearest
those pins.

``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n`` and
``scan_enable`` are in an 8 um stretch about the middle of the spine's south
edge (x = 330.1 to 338.1 um), on M3 and M5. The scan ports of tiles 1 to 3 and
5 to 7 and of the spine's chains 136 to 143 stand on the same edge under the
spine, on both sides of the shared pins. They are on a 0.288 um pitch,
alternating between M3 and M5, at least 2 um from other groups. Each tile's
34 ports take the free stretch nearest its scan pins, the farthest tile
first. The floorplan check fails a tile scan port that lies more than 220 um
(Manhattan) from its tile pin.

Clocks
======

===========  ===============================  ==========  =========================================
Clock        Subsystem ports                  Period      Distribution
===========  ===============================  ==========  =========================================
core clock   ``core_clk``                     1.000 ns    a tree to the band and spine, a branch
                                                          to the eight tile pins, a tree in each
                                                          tile
lane clocks  ``port<P>_lane<L>_rx_clk``,      0.9944 ns   a straight wire from the die edge to the
             four a port                                  tile beside it, a tree in the tile
ring clock   ``ring_clk``                     4.000 ns    a tree to the ring root and the tile
                                                          pins, a tree in each tile
scan shift   every clock port                 10 ns       as in the functional mode
===========  ===============================  ==========  =========================================

The lane clocks are the recovered receive clocks, 1 GHz with up to 5,600 ppm
of offset, and are timed at the fast end. All clocks are mutually
asynchronous, and every crossing between them lies inside a tile. Each clock
has 30 ps of setup and 8 ps of hold uncertainty in both modes. The functional
mode is timed at SS 0.63 V 100 C and FF 0.77 V 0 C with 5% on-chip variation,
and 10% on the RAMs. In the shift mode every clock runs at 10 ns and
``scan_enable`` is held at 1. The only generated clocks are the outputs of
the clock gates.

The branch of ``core_clk`` to the tiles leads the station registers by the
clock latency of the tile's fast view less 35 ps, so the station registers take
the clock 17 ps before the tile's registers at FF and 30 ps before them at SS
(run flat-6). Paths out of a tile pay the derate on both unshared clock
branches, while the paths into a tile keep over 100 ps of hold, so this lead
spares the hold cells on the tile's lane and inner-edge outputs. The lane
clock trees in the tile take 136.0 to 162.4 ps at SS (run tile-b-m4). The
core clock reaches the spine's registers with 9.6 ps of skew at SS (run
signoff-top-b1). In the tile it reaches the flops within 57.8 ps and, with
the RAM clock pins, which lead the flops, within 94.7 ps at SS (run
tile-b-m4). The tile's clock gates (the RTL's eight and 71 that synthesis
infers) drive generated clocks of their own, whose test enable is
``scan_enable``.

Resets
======

Every reset is active low, is asserted asynchronously and is released through
a two-flop synchronizer in each clock domain that it reaches. Assert each one
for at least its minimum length.

======================  ======================  =======  ===================================================
Reset                   Pins                    Minimum  Reason
======================  ======================  =======  ===================================================
``core_rst_n``          one, south edge         24 ns    The ring side must see the core reset through its
                                                         synchronizer (up to 3 ring cycles, 12 ns) and clear
                                                         its request toggle (one ring edge, 4 ns), and the
                                                         cleared toggle must reach the core side (3 core
                                                         cycles) before that side leaves reset, 19 ns in all.
``port<P>_rx_rst_n``    one a port, lane edge   24 ns    Two core cycles for the receive reset in the core
                        beside lane 3                    clock and two lane cycles for each lane reset, with
                                                         margin for a lane clock that has just started.
``ring_rst_n``          one, south edge         24 ns    Two ring cycles for the synchronizer and at least
                                                         one ring edge with the reset applied to every ring
                                                         register.
======================  ======================  =======  ===================================================

The lane clocks can be stopped while ``port<P>_rx_rst_n`` is asserted and can
start at its release. The four-state check of the routed tile leaves no
control output unknown after reset with the lane clocks running, stopped, or
started at the release (run flat-3).

The spread of each reset from the subsystem's port to the last synchronizer
it reaches is bounded to 900 ps in both modes. The top takes 450 ps of it, from
its port to the tile pin, and the tile takes 450 ps from its pin. Flat timing
of the final layouts meets both shares at every tile pin (run flat-3). What
each reset does at the ports is given in the *Ballater-PLT link subsystem
interface*, section *Resets at the ports*.

Port budgets
============

A budget is the part of the cycle that is used outside the block, counted
from the mean clock arrival at the block's registers. An input budget is the
latest arrival of the input after the clock edge, and an output budget is the
time that your logic needs from the output to the next clock edge. Every
input is driven by a ``BUFx2_ASAP7_75t_R`` and every output drives 5 fF. The
minimum delay is 0 on every port unless stated otherwise.

Subsystem ports
---------------

These budgets are locked.

=====================  ===============================================  ===========  ==========  =======
Group                  Ports                                            Clock        Functional  Shift
=====================  ===============================================  ===========  ==========  =======
lane inputs            ``port<P>_lane<L>_rx_data``                      its lane     350 ps      3.0 ns
                                                                        clock
lane outputs           ``port<P>_lane<L>_tx_data``                      core         350 ps      3.0 ns
switch-core inputs     ``port<P>_tx_tlp_*`` but ``tx_tlp_ready``,       core         500 ps      3.0 ns
                       ``port<P>_rx_tlp_ready``,
                       ``port<P>_credit_release_*``,
                       ``port<P>_credit_rx_empty``,
                       ``port<P>_link_state``
switch-core outputs    ``port<P>_rx_tlp_*`` but ``rx_tlp_ready``,       core         500 ps      3.0 ns
                       ``port<P>_tx_tlp_ready``,
                       ``port<P>_credit_tx_limit_*``,
                       ``port<P>_link_dl_up``,
                       ``port<P>_link_retrain``
ring host              ``ring_request_*``, ``ring_response_*``          ring         1.6 ns      3.0 ns
scan                   ``scan_in``, ``scan_out``                        the chain's  500 ps      3.0 ns
                                                                        clock
resets                 ``core_rst_n``, ``ring_rst_n``,                  none         900 ps of   900 ps
                       ``port<P>_rx_rst_n``                                          spread
=====================  ===============================================  ===========  ==========  =======

Each switch-core port meets its relay station or band register next to the
pin.

Tile ports
----------

The tile budgets are set so that one constraint set holds in all eight
positions and both orientations. The wire from an inner pin to the band
depends only on the row of the tile, so they are worked for a pin of tile 3
or 7 that lies 320 um below the band. The inner inputs and outputs are the
switch-core inputs and outputs of the subsystem table without their port
prefix. A cycle of 1,000 ps less 30 ps of setup uncertainty leaves 970 ps for
a register-to-register path.

=============================  ========  ========  ==================================================
Tile port group                Outside   Inside    Path outside the tile
=============================  ========  ========  ==================================================
lane inputs                    350 ps    614 ps    the PHY abuts the tile across the lane gap
lane outputs                   350 ps    620 ps    as above
inner inputs                   600 ps    370 ps    station register, 320 um to the band, skew
inner outputs                  650 ps    320 ps    320 um to the band, station input select, setup
ring                           2,000 ps  1,970 ps  neighbour node, up to 200 um across the spine
scan (functional mode)         500 ps    470 ps    as at the top
every port (shift mode)        3.0 ns
=============================  ========  ========  ==================================================

The lane ports meet the die edge in both columns, so the tile takes the lane
budget of the top unchanged. That leaves 994.4 - 350 - 30 = 614 ps for a lane
input and 1,000 - 350 - 30 = 620 ps for a lane output, each to or from a
register next to the pins. The top times lane inputs from its clock ports,
since its lane clocks reach none of its own registers, while the lane clock
tree of the tile takes up to about 150 ps at SS. The tile therefore takes lane
inputs with a minimum delay of -155 ps from its mean register arrival and
meets hold there itself, so the top needs no delay cells between the die edge
and the tile.

The inner ports are registered on both sides. A repeated wire on M4 to M7
costs about 75 ps per 100 um at the slow corner, so 320 um down the spine and
up to 50 um along the band cost about 280 ps. For a tile output, the 650 ps
outside cover that wire, the station's input select (about 60 ps), its setup
(about 30 ps) and up to 50 ps of skew between the clock trees of the tile and
the spine, about 420 ps in all, which leaves 230 ps for detours around the
tiles. The 320 ps inside cover a clock-to-output of about 65 ps, the wire
across the inner zone and an output buffer. For a tile input, the station's
clock-to-output, the same wire and the skew take about 395 ps of the 600 ps,
and the first thing each inner input meets in the tile is a register. The ring
runs at 4 ns and each node registers its ring input and output, so half the
cycle goes to the wire between neighbours, the longest hop being across the
spine's south end from tile 3 to tile 7.

Flat timing of the final layouts finds every port group of every tile within
its budget in all eight positions and both orientations (run flat-3). Tiles 3
and 7 meet their north stations at SS with 191.0 and 170.7 ps of setup slack
inward and 295.5 and 248.3 ps outward.

Supplies
========

The tile's supply pins are its M6 straps of VDD and VSS, which run east to
west, 0.160 um wide with 0.096 um between the two nets of a pair, one pair
every 5.4 um. Under them, M5 straps every 2.7 um and the M1 and M2 rails feed
the cells. The elastic-buffer RAMs join the M5 straps over their M4 pins, and
the turned replay RAMs join from M6. The tile routes signals on M2 to M6.

The top joins each tile's M6 straps from M7 straps over the tile, 0.544 um
wide with 0.352 um between the nets, one pair every 10.8 um, through V6 arrays
at a 0.078 um cut pitch. In the band and spine, M5 and M6 straps at the tile's
pitches feed the top's cells, and M7 pairs repeat every 21.6 um. One more M5
and M7 pair runs down the middle of each lane gap, whose rows meet no other
strap below M8. The M8 and M9 mesh covers the die with straps 1.6 um wide, a
VDD and a VSS strap every 10 um, 5 um apart, joined through V8 arrays at a
0.114 um cut pitch.

The bumps stand on M9, where an M9 strap of their net crosses an M8 strap of
the same net. Each net takes every fourth strap of its own, so each has one
bump in every 40 um square, and the VSS bumps sit 5 um from the VDD bumps in
each direction. Coordinates are from the lower left corner of the die.

====  =====  =====  ==================  ==================  ======================
Net   Layer  Bumps  First bump (um)     Last bump (um)      Grid
====  =====  =====  ==================  ==================  ======================
VDD   M9     136    (10.324, 10.540)    (650.324, 290.540)  17 x 8 at 40 um pitch
VSS   M9     136    (15.324, 15.540)    (655.324, 295.540)  17 x 8 at 40 um pitch
====  =====  =====  ==================  ==================  ======================

The grid stage writes the bump list, and ``make power-sources`` copies it into
the sign-off power settings as the feed points of both nets.

On the workload a tile draws 40.34 mW (run signoff-tile-b3), and the
subsystem 343.8 mW, of which 322.7 mW is the eight tiles (run signoff-top-b2). The RAM
power in these figures is the one assumed for the drop analysis, 4 mW for
each replay RAM and 1.5 mW for each elastic-buffer RAM, 14 mW a tile.

Static drop
-----------

The 3% static drop allowed on each rail is shared as 0.8% within the tile and
2.2% at the top, because the drops of the two levels add.

=================================  ======  ===============================  ===============
Figure                             Limit   Result                           Run
=================================  ======  ===============================  ===============
tile                               0.8%    0.49% (3.45 mV)                  signoff-tile-b3
top grid, own estimate             2.2%    1.35% VDD, 1.41% VSS             release-1.2
tile and top grid added            3.0%    1.84% VDD, 1.90% VSS             release-1.2
top, each tile at one point        2.2%    6.56% VDD, 5.99% VSS, at the     signoff-top-b2
(sign-off's tool item)                     tiles' centres
top, each tile at its supply pins  2.2%    not yet run
=================================  ======  ===============================  ===============

Sign-off draws the whole power of each tile (40.3 mW in revision B) at one node at
its centre. The V6 vias within about 40 um of that node then carry nearly all
of the current, and the drop peaks there, so the figure says little about the
grid. The project's estimate, ``make top-drop``, solves the static drop over
the top's grid with each tile's current drawn at its supply pins as the
tile's sign-off run found it, and adds the tile's drop to the result. It does
not judge current density, it gives static drop only, and its RAM power is
the figure that the specification assumes. On the final layouts it gives
1.35% (VDD) and 1.41% (VSS) on the top grid, and 1.84% and 1.90% with the
tile's own 0.49% added (run release-1.2).

Scan
====

Scan is mux-D, stitched by location after the first global placement, with no
chain crossing a clock domain and at most 800 flops a chain. The chains of
both levels are stitched again by clock leaf once the tree is built, so that
consecutive flops share a leaf; their ports and clocks stay as listed below. A tile has 17
chains and the subsystem 144. Chain C of tile P is subsystem chain 17P + C,
and the spine's chains follow.

=====================  ======================================================
Subsystem chains       Clock
=====================  ======================================================
17P to 17P + 11        ``core_clk``
17P + 12 to 17P + 15   ``port<P>_lane0_rx_clk`` to ``port<P>_lane3_rx_clk``
17P + 16               ``ring_clk``
136 to 142             ``core_clk``, spine
143                    ``ring_clk``, spine
=====================  ======================================================

In revision B each tile holds 9,232 scan flops, 76 of them spare flops, and
the spine 4,900, 48 of them spare flops (runs tile-b-m4 and top-b-m4). The
tile's core chains hold 620 to 657 flops, its lane chains 367 each and its
ring chain 84, and each build writes the chain list that the scan shift
check and the top's stitch read. The shift
mode times every clock at 10 ns with ``scan_enable`` held at 1 and 3.0 ns
budgets on every port, with the uncertainty, variation and reset bound of
the functional mode.

To shift the chains:

- Hold ``scan_enable`` at 1. It is also the test enable of every clock gate.
- Keep ``core_rst_n``, ``ring_rst_n`` and every ``port<P>_rx_rst_n``
  released (high).
- Drive every clock port, the 32 lane clocks included, with the shift clock
  at a period of 10 ns or more.
- Drive ``scan_in[n]`` and sample ``scan_out[n]`` in the clock of chain n,
  within the 3.0 ns shift budgets, for as many cycles as the longest chain
  (at most 800).

Each scan output of the subsystem passes an AND with ``scan_enable``, so it
reads 0 while ``scan_enable`` is low and carries the last bit of its chain
while it is high. The scan outputs of the tile itself are not gated. The
project's scan shift simulation runs the routed subsystem in this way, with
the other inputs at 0, and all 144 chains shift, checked bit by bit (run
release-1.2). In the shift mode the routed subsystem has +180.7 ps of setup
slack at SS in sign-off (run signoff-top-b2) and the tile +143.0 ps (run
signoff-tile-b3).

Estimates
=========

The RAM Liberty of the kit is typical only, and the figures that rest on it
are estimates:

- the timing of paths into or out of a RAM, which carry 10% of variation
  instead of 5%, for example the replay read of the NAK loop
- power, 40.34 mW a tile and 343.8 mW for the subsystem
- static drop at both levels

No port budget rests on a RAM, because every data port of the tile meets a
register next to its pin.

Status
======

Revision B (release 1.2) folds both tile ECOs into the sources and lays both
levels out again inside release 1.1's abstracts. Neither level is signed off:
the tile stands SIGNOFF OPEN on its power goal alone, and the subsystem on its
power goal, on the drop's tool item, for which the project's own estimate
stands in, and on the tile's open run. Every other check of sign-off passes
at both levels. All figures below come from one ``make signoff`` on a clean
checkout of ``b1dadcd`` (run release-1.2).

==========================  ===========================  ============================  ==============
Figure                      Tile                         Subsystem                     Run
==========================  ===========================  ============================  ==============
setup slack, functional SS  +1.4 ps                      +74.6 ps                      signoff-tile-b3,
                                                                                       signoff-top-b2
hold slack, worst           +6.6 ps                      +11.8 ps                      as above
setup slack, shift SS       +143.0 ps                    +180.7 ps                     as above
power at the workload       40.34 mW (goal 38.0)         343.8 mW (goal 330)           as above
design rules                no marker                    no marker                     as above
static drop                 0.49%                        1.35% VDD, 1.41% VSS (own     as above,
                                                         estimate)                     release-1.2
flat timing, functional     every budget and reset       setup +32.6 ps,               release-1.2
                            share met in all eight       hold +13.2 ps
                            positions
==========================  ===========================  ============================  ==============

Both levels start detailed routing from a global route with no overflow and
end it with no violation. The tile's setup slack of +1.4 ps is the thinnest
margin of the release.
