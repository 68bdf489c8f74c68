First whole sign-off of the subsystem
=====================================

``signoff run signoff/link_subsystem.toml --record`` on run top-5 (flow of
``1cf2a23``, tile views of run tile-9, testbench of ``3b213d1``), 52 minutes
at fourteen threads, 11 GB at most. The verdict was SIGNOFF FAIL: 27 checks
passed, drc failed, and ir is open as a tool item. The levels check passed on
the tile's run signoff-tile-9.

=====================  ==========  ==========  ==========
Figure                 SS          TT          FF
=====================  ==========  ==========  ==========
setup slack, func      +67.2 ps    +193.0 ps   +258.0 ps
hold slack, func       +30.2 ps    +25.7 ps    +16.2 ps
setup slack, shift     +531.9 ps   +634.2 ps   +692.3 ps
=====================  ==========  ==========  ==========

Excerpts of the report::

    PASS  slack        42 of 42 items passed, 597 s
    PASS  routing      6 of 6 items passed, 1080 s
    PASS  lvs          7 of 7 items passed, 1027 s
    PASS  mutants      2 of 2 items passed, 2120 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  drc          3 of 4 items passed, 3108 s
        fail rule/M4.W.3: 3440 of 'M4 vertical width may not be an even integer
        multiple of its minimum width' at (438.80, 204.11) in link_subsystem ...;
        stock blocks have none
    fail drop/VDD: 6.6947 % (at most 2.2), 46.9 mV at u_tile1 (524.88, 177.489)
    fail drop/VSS: 6.5731 % (at most 2.2), 46 mV at u_tile2 (524.88, 105.297)
    SIGNOFF FAIL link_subsystem (not signed off): 27 passed; failed: drc; open: ir

Power on the workload is 348.4 mW, of which 327.8 mW is the eight tiles at
their own run's figure. Mutants of both levels, drawn at the top, were caught
at 93.3% and 85.0% (bars 85% and 70%) on the new testbench, against 86.7% and
75.0% before. Coverage is 99.7% of lines and 98.8% of branches. The core
clock reaches the spine's registers with 8.3 ps of skew.

The drc markers all lie inside the tiles, at the M6-to-M4 via stacks that
join each tile's M6 straps to the turned replay RAMs' M4 supply pins. Their
M4 enclosures are 0.096 um wide, an even multiple of the 0.024 um minimum,
which the rule forbids for vertical M4. The tile's own sign-off ran the deck
on 40 of its 196 windows and missed them, so the tile carries this fault too.
The tile's grid needs via arrays whose M4 enclosure is an odd multiple of the
minimum width, and then both levels need their layout and sign-off again.

The drop check draws each tile's 41.0 mW at one node at the tile's centre.
The V6 vias within about 40 um of each centre carry nearly all of that
current, and the worst drop sits at the centres. The tile's own run spreads
the same power over its cells and drops 0.48%, and the top's own cells
dropped 1.50% with the tiles drawing nothing (run top-3). No project check
yet gives the drop with each tile's current spread over its supply pins.
