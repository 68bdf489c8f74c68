Tile sign-off on the re-derived budgets
=======================================

``signoff run signoff/link_tile.toml --record`` on run tile-9, the tile
rebuilt with lane inputs from -155 ps and a reset share of 450 ps (RTL of
``b0b514a``, testbench of ``076d3fd``), 44 minutes at six threads. The
verdict was SIGNOFF PASS, with 27 checks passed and none open.

=====================  ==========  ==========  ==========
Figure                 SS          TT          FF
=====================  ==========  ==========  ==========
setup slack, func      +10.6 ps    +198.3 ps   +231.0 ps
hold slack, func       +42.0 ps    +28.4 ps    +10.4 ps
setup slack, shift     +227.5 ps   +276.8 ps   +304.5 ps
=====================  ==========  ==========  ==========

Excerpts of the report::

    PASS  slack        42 of 42 items passed, 547 s
    PASS  drc          3 of 3 items passed, 2411 s
    PASS  mutants      2 of 2 items passed, 2649 s
        all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
        control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    coverage lines 99.654 % (at least 90), 2018 of 2025 covered
    coverage branches 98.744 % (at least 90), 786 of 796 covered
    port_skew/func/SS/core_clk 0.010786 ns (at most 0.05)
    SIGNOFF PASS link_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Power on the workload is 40.98 mW (14.1 mW of it the RAMs' stated figures),
and the static drop is 0.48% (3.35 mV) against the tile's share of 0.8%. The
clock tree has 23.1 ps of skew and 26.8 ps of slew. The worst setup path is a
lane input into the receive gearbox, which now carries hold delay for data up
to 155 ps early. Against run signoff-tile-8 the setup slack fell from +32.4 ps
to +10.6 ps for that reason, and hold moved from +11.1 ps to +10.4 ps.
