First flat timing across both levels
====================================

``make flat-timing`` on run top-1 (routed top, 7_finish of 09:16) with the
routed tile of tile-views-1, one session a mode and corner, 57 seconds.

======  ======  =========  =========  ========  ========
Mode    Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS
======  ======  =========  =========  ========  ========
func    slow    -9.6       -9.6       32.0      0
func    fast    238.4      0          15.3      0
shift   slow    -9.6       -9.6       32.0      0
shift   fast    425.2      0          15.3      0
======  ======  =========  =========  ========  ========

Tiles 3 and 7 met their stations at SS with 186.2 and 172.0 ps of setup
slack inward and 300.7 and 311.8 ps outward. Seven of the eight port groups
were within budget in every position and session. Two faults were found.

The reset path from ``core_rst_n`` to ``u_tile4/u_reset_sync_rx_core.meta``
took 167 ps at the top and 724 ps in the tile against one 900 ps bound, which
each level met alone. The tile now bounds the spread from its pins to 600 ps.

Lane inputs reached the tiles 408 to 418 ps after the tile's mean clock
arrival, against 350. The top times lane inputs from its clock ports, since
its lane clocks reach no register of its own, and its hold repair put up to
174 ps of delay cells between the die edge and each tile. The tile now takes
lane inputs with a minimum delay of -130 ps and meets hold there itself
(run tile-7). Flat timing has not yet been rerun on layouts with these
budgets.
