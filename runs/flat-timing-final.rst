Flat timing of the final layouts
================================

``make flat-timing`` on the routed top of run top-5 (flow of ``1cf2a23``)
with the routed tile of run tile-9, the tile whose whole sign-off passed on
the re-derived budgets. One session a mode and corner; every tile's netlist
and SPEF are read for each of the eight instances.

======  ======  =========  =========  ========  ========  =============  ==========
Mode    Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS  Budget groups  Reset pins
                                                          out            out
======  ======  =========  =========  ========  ========  =============  ==========
func    slow    64.9       0          34.3      0         0              0
func    fast    256.9      0          15.2      0         0              0
shift   slow    263.8      0          34.3      0         0              0
shift   fast    591.1      0          15.2      0         0              0
======  ======  =========  =========  ========  ========  =============  ==========

Every port group of every tile is within its budget in all eight positions
and both orientations, and every reset reaches each tile pin within the top's
450 ps and the tile's 450 ps. Tiles 3 and 7, the farthest from the band, meet
their north stations at SS with 191.0 and 170.7 ps of setup slack inward and
295.5 and 248.3 ps outward, and 361.2 and 347.2 ps of hold inward. No scan
output has a functional path, since each passes an AND with ``scan_enable``.

The same layouts give these figures from the project's other scripts:

- Vt mix: SLVT 10.0% of the tile's cells, 3.6% of the spine's own cells and
  9.5% flat, against 32%.
- Scan shift (``make scan-shift-top``): all 144 chains of the routed top
  shift, 4,848 spine flops and 9,040 in each tile, checked bit by bit.
- Four-state check of the routed tile netlist (``make xprop-netlist``): no
  control output is unknown after reset in any of the three starts, including
  the one with the lane clocks stopped until ``rx_rst_n`` is released.
