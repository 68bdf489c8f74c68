First layouts of the tile
=========================

The first netlist (synth-1) was taken through every stage of the tile flow
(run tile-1).

=============  ========  =========  =========  ==========  =====  ============
Stage          WNS (ps)  TNS (ps)   Hold (ps)  Overflow    DRC    Util.
=============  ========  =========  =========  ==========  =====  ============
1_floorplan    -147.3    -3,372     ideal                         48.3%
5_place        -29.7     -94        ideal                         54.6%
6_scan_stitch  -23.9     -64        ideal                         54.7%
7_cts          -62.1     -680       15.0                          55.8%
8_route        -52.0     -323       17.5       3,209       0      56.4%
9_finish       -52.1     -326       17.6                   0      56.4%
=============  ========  =========  =========  ==========  =====  ============

Two findings changed the design.

Pin access of the turned replay RAMs. With the kit's abstract the router left
1,263 markers, all at the two pin rows. Turned, every pin's via runs into the
RAM's M4 blockage or into the end-of-line keep-out of its M4 supply straps,
which start 0.048 um from the pins. The tile is too short to stand the RAMs
upright (84 um against about 70 um). The flow now writes a build-time copy of
the abstract that starts the blockage 0.100 um and the straps 0.096 um from
the pin edge, as the kit's register-file abstract does; size, pins and layers
are unchanged, and both sign-off configurations name the copy. Markers fell
to 0.

Scan chain count. The tile holds about 7,350 core-clock flops, and eight core
chains of at most 800 cannot carry them. The tile now has 17 chains (12 core,
one per lane, one ring), and the top 144.

After the RTL changes of the first synthesis, the same flow reached +32.0 ps
at 9_finish with 18.1 ps of hold and no router violation (run tile-3).
Global routing still reports about 2,300 tracks of overflow at the east end
of the replay RAMs, where their read data leaves; detailed routing closes
clean.
