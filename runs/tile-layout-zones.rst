Tile congestion and the scan_enable tree
========================================

Two runs of the tile flow on the netlist of commit ``3d9b968`` (depth 24,
41,181 cells after synthesis).

Run tile-4 (flow of ``2a1e9c8``). The placement regions of the four zones
are seeded from the units' registers. Until this run the logic between them
took the zone most common among its neighbours, which drew the replay read
path's cones, with their wide fan-in from the RAM read data, toward the east
end of the replay RAMs. Global routing reported about 2,300 tracks of
overflow there (run tile-3). Logic now takes the zone of the registers that it
drives, wave by wave back from the capturing registers, and neighbours settle
only what drives no labelled cell. The overflow fell to 9 tracks.

Run tile-5 (flow of ``5907a0c``). The first whole sign-off of tile-4 failed
``electrical`` on 22 pins of the ``scan_enable`` buffer tree, in both modes:

::

    fail slew/func/SS: 22 pins over; worst rebuffer1169/A 0.377 ns (at most 0.32)

An INVx1 drove nine INVx4 inputs and 25 fF. The functional constraints hold
``scan_enable`` at 0, so repair skips the net and the flow's own slew report
could not see it. The tree is now repaired with the case lifted, after the
scan stitch, after the clock tree and after global routing, with 20% slew and
capacitance margins, and the finish stage reports it as shift mode sees it. A
first try that repaired the tree after the clock tree's timing repair left
7_cts at -73.7 ps, because the design-wide fanout limit rebuffered critical
nets after timing repair. The repair now comes before timing repair.

==============  ==================  ==================
Stage           tile-4              tile-5
==============  ==================  ==================
6_scan_stitch   +58.3 / -0.1 ps     +54.2 / -0.1 ps
7_cts           +47.2 / +15.0 ps    +30.4 / +15.0 ps
8_global_route  +28.0 / +14.9 ps    +28.2 / +14.8 ps
                overflow 9          overflow 11
9_finish        +35.2 / +15.3 ps    +41.9 / +18.1 ps
                DRC 0               DRC 0
cells           51,343              51,580
cell area       7,467.5 um2         7,477.2 um2
electrical      empty (func only)   empty (func and scan_enable)
==============  ==================  ==================

Slack is setup WNS / hold WNS from the flow's own estimate at SS and FF.
The whole flow to its views takes about 6.5 minutes at four threads.
