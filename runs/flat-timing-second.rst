Second flat timing and the budgets it moved
===========================================

``make flat-timing`` on the routed top of run top-2 with the routed tile of
run tile-8 (the tile whose sign-off passed), after the flat script learned to
apply the tiles' own crossing bounds. One session a mode and corner.

======  ======  =========  ==========  ========  ========  =============  ==========
Mode    Corner  Setup WNS  Setup TNS   Hold WNS  Hold TNS  Budget groups  Reset pins
                                                           out            out
======  ======  =========  ==========  ========  ========  =============  ==========
func    slow    -107.4     -1,091.9    30.2      0         8              3
func    fast    138.6      0           15.3      0         0              0
shift   slow    118.4      0           30.2      0         8              3
shift   fast    477.1      0           15.3      0         0              0
======  ======  =========  ==========  ========  ========  =============  ==========

Tiles 3 and 7 met their north stations at SS with 194.2 and 147.1 ps of setup
slack inward and 260.5 and 283.3 ps outward. Three faults were found, and
each changed the design or its constraints.

The setup misses all end at the 32 lane-chain scan outputs. Their functional
false path had been taken out of the top's constraints in favour of gating
every scan output with ``scan_enable`` in the top's scan stitch, which the
layout under test did not yet have.

``core_rst_n`` reached the northern tiles (0 and 4) 412.5 ps after the port,
through eleven buffers over about 300 um, against the top's share of 300 ps.
The tile used about 386 ps of its 600, and the whole path took 799 ps against
900. The specification now splits the 900 ps as 450 ps for the top and 450 ps
for the tile, and the tile bounds its share to 450 ps.

Lane data reached each tile 132.4 ps ahead of the tile's mean lane register
arrival, against a budget of -130 ps. The tile's lane clock tree takes 134.6
to 149.0 ps at SS, not the 125 ps first assumed. The tile now takes lane
inputs from -155 ps. Hold at those flops had about 225 ps to spare.

The tile rebuilt with both budgets (run tile-9) reaches 9_finish at +8.3 ps
setup, on the lane inputs, which now carry hold delay for data 155 ps early,
and +14.5 ps hold. Flat timing on the layouts of the new budgets is recorded
in the runs table.
