Top power grid trial against the bumps
======================================

The first drop analysis of the top against its VDD and VSS bumps (40 um pitch,
one feed point a bump on the M9 strap) read 5.13% on VDD and 5.43% on VSS,
against the top's 2.2%. Every node over 2.2% lay in the north band between
x = 240 and 440 um, and the worst were the band's output buffers and clock
buffers at the spine's east corner (``clkbuf_leaf_137_core_clk`` at 385.3,
312.9). The band carries the densest current of the top, from the buffers of
the switch-core pins and the station registers, and its rows met an M5 strap
only every 10.8 um and an M6 strap every 21.6 um. Near the spine's corners the
M5 straps are also held back for the buses.

The trial (run top-3) rebuilt the top from its grid stage with M5 straps at
2.7 um and M6 straps at 5.4 um, the tile's own pitches, on the views of run
tile-8.

==================  ===========  =========
Figure              Grid before  Trial
==================  ===========  =========
VDD drop            5.13%        1.50%
VSS drop            5.43%        1.04%
7_finish setup      +28.7 ps     +10.7 ps
7_finish hold       +16.1 ps     +15.6 ps
Global overflow     5            1
Router DRC          0            0
Power (top cells)   21.0 mW      21.8 mW
==================  ===========  =========

The drop figures are sign-off's power and ir checks alone, with the tile's
power from an earlier tile run. The denser straps cost no global-route
overflow, and the setup figure moved with the tile views of that run. The
settings now carry the tile's pitches.
