First whole sign-off of the tile
================================

``signoff run signoff/link_tile.toml`` on run tile-4 (RTL of ``3d9b968``),
61 minutes at six threads beside other runs. The verdict was SIGNOFF FAIL,
with 19 checks passed.

Passed: lock, design, size, placement, grid, macros, routing, parasitics,
corners, slack, clocks, sdc, constrained, exceptions, equiv, rtl, power, drc
(40 of 196 windows; 18,979 markers in 13 rules that stock blocks break too)
and lvs (RAMs as black boxes; the kit has no LVS deck, so metal and vias were
traced to the cells' pins). Antenna is not applicable, since the kit has no
antenna rules.

=====================  ==========  ==========  ==========
Figure                 SS          TT          FF
=====================  ==========  ==========  ==========
setup slack, func      +45.3 ps    +190.3 ps   +238.6 ps
hold slack, func       +43.3 ps    +27.8 ps    +12.5 ps
setup slack, shift     +165.9 ps   +402.4 ps   +535.6 ps
core_clk insertion     304 ps      217 ps      167 ps
=====================  ==========  ==========  ==========

Clock skew 20.9 ps, port skew 15.1 ps, clock slew 27.6 ps. Power on the
workload 40.4 mW, of which 14.1 mW is the RAMs' stated power (an estimate).

Failed:

- bench, gatesim, coverage and mutants: the testbench in the working tree
  was a stricter version in progress, and every run failed on its new
  checks. These are judged again once the bench is complete.
- structure: ``tx_tlp_eop``, ``tx_tlp_sop_dword`` and ``tx_tlp_eop_dword``
  are unread. The tile finds a TLP's end from its header, and the interface
  document makes these markers assertion-only, so they are listed under
  ``[[allow]]`` with that reason.
- crossings: 970 crossings had no entry. The ring node's toggles and the
  elastic buffers' Gray write pointers are synchronizers, the core reset into
  the ring node is a reset crossing, and the ring node's held request and
  response registers are qualified by those toggles. Entries with these
  reasons now stand in the configuration.
- electrical: 22 pins of the ``scan_enable`` tree over the slew limit (run
  record *Tile congestion and the scan_enable tree*).
- ir: 0.98% on VDD and 1.22% on VSS, against the tile's 0.8% share:

  ::

      fail drop/VSS: 1.2167 % (at most 0.8), 8.52 mV at clkbuf_ram7289 (238.032, 68.58)

  Every point over 5.6 mV lay between two elastic-buffer RAMs. The M5 strap
  nearest the rows' east end stood inside the RAM's halo, where it meets no
  rail, so those rows reached the next strap 5 um west through M1 and M2
  alone, and the RAM clock buffer drew its current there. Away from that gap
  the worst point was 4.8 mV (0.69%), at the RAMs themselves. The M5 straps
  now stand every 2.7 um (run tile-6).
- record: ``runs/signoff.csv`` did not exist yet.

On run tile-6, ``--only electrical,slack`` and then ``--only power,ir`` with
the committed testbench passed: setup +39.4 ps, hold +17.6 ps, 40.7 mW, and a
worst static drop of 0.63% (4.44 mV), against 0.8%.
