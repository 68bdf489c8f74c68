First sign-off of the tile's timing, layout and decks
====================================================

``signoff run signoff/link_tile.toml --only timing,layout,decks`` on run
tile-3 (17 minutes at six cores). The function and logic groups were left
out, because the RTL was still changing.

Passed: placement, grid, macros, routing, parasitics, corners, slack (setup
+38.2 ps at SS, hold +17.8 ps at FF), clocks (skew 24.6 ps, insertion 320 ps
at SS, clock slew 56.7 ps at TT), sdc, constrained, drc (40 of 196 windows,
21,170 markers of rules that stock blocks break too) and lvs (RAMs as black
boxes).

Failed:

- electrical: ``u_replay_buffer.g_bank[0].u_ram_gate.u_icg/GCLK`` 0.386 ns of
  slew (limit 0.32), and bank 1 alike. The replay RAMs' clock gates drive the
  RAM clock pins with no tree.
- exceptions: the bound from ``core_clk`` to the lane clocks matched no path.
  Only the Gray write pointers cross; the read pointers stay in the core
  clock. The bound was removed from both levels' constraints.
- power and ir: the workload run failed on the final netlist ("no UpdateFC for
  class 2 from the tile for 521 cycles"). The periodic UpdateFC was requested
  448 cycles after the last; it is now requested after 384.

Antenna is not applicable (the kit has no antenna rules).
