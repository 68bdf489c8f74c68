First sign-off of the InitFC spacing ECO
========================================

Run tile-eco2-1 applies the InitFC spacing ECO to the elastic-buffer ECO's
routed tile, signoff-tile-eco2-1 signs that tile off, and signoff-top-eco2-1
the subsystem with it in all eight places. The layouts were built from the
committed sources at eight threads, the tile stage from ``58e81b6`` and the
subsystem from ``763250c``, whose testbench times the first InitFC set of
every entry. The make rules applied the new testbench to the ECO sources and
ran both ECO stages again before the subsystem, and the second ECO gave the
same edit list, counts and distances. You repeat them with::

    make THREADS=8 layout-tile-eco2 views-tile-eco2 layout-top-eco2
    signoff run signoff/link_tile_eco2.toml --record
    signoff run signoff/link_subsystem_eco2.toml --record
    make top-drop-eco2 top-drop-eco2-broken

The ECO stage
-------------

The cone search found six endpoints of the timer, which need 244 new cells,
and 7 kept cells that no kept endpoint reaches any more. No register was
added, so no clock leaf was cloned and no chain changed. The new cells went
into free sites with every kept cell locked. The first global route of the
touched nets missed setup by 204 ps on the new cone, which sits where the
free sites are rather than beside the transmitter, and repair of the new
cells alone brought it back.

::

    eco: edit list has 244 cells, 0 registers, 6 rewired pins, 7 cells to remove
    eco: global route WNS -204.2 ps, hold 5.7 ps
    eco: after repair WNS 1.6 ps, hold 5.7 ps, 587 nets of new cells routed again
    eco: cells added 366 (244 from the patch, 122 by repair)  removed 7  moved 0 of 53259 kept  route DRC 0  antennas 0  0.3 min
    eco: lane-input cones: 1015 nets, 128 gearbox input registers, 0 nets touched, nearest new cell 70.2 um
    eco: PASS the edited layout equals the patched netlist
    eco: PASS the abstract equals the frozen one

The global route of the ECO's nets left three edges one track over near
(180, 55) um, where new cells meet the transmitter's nets. Detailed routing
ended with no violation. The edited netlist is proven equal to the patched
synthesis register by register, and that synthesis to the RTL with both
patches. A direct proof of the layout against the RTL ended with no answer
in 1,500 s with the hints of either synthesis, so it is not part of the
stage.

Sign-off
--------

::

    SIGNOFF PASS link_tile_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 7 changes
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 96 of 28524 compare points rest on 20000 random cycles (u_rx_lcrc.a_old_term[0], ...)
    PASS  goals        5 of 5 items passed

    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 6.7073 % (at most 2.2), 47 mV at u_tile7 (143.316, 33.745) [open: tool: ...]
            fail drop/VSS: 6.1306 % (at most 2.2), 42.9 mV at u_tile1 (524.88, 177.105) [open: tool: ...]
    SIGNOFF OPEN link_subsystem_eco2 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

The 96 compare points that rest on random cycles are the LCRC's partial
terms, as at both earlier tiles. The same check proves the other 28,428
points, and the stage's own proof through the patched synthesis covers the
whole tile with no undecided point. The tile run used the testbench of
``58e81b6``, before the first-set checks. The subsystem run used the
current one, and its bench, gate-level runs, coverage and mutants passed.

=====================================  ==================  ==================
Figure                                 link_tile_eco       link_tile_eco2
=====================================  ==================  ==================
Setup slack, SS (ps)                   +10.2               +10.2
Hold slack, FF (ps)                    +8.7                +8.7
Cells (synthesis count of sign-off)    50,913              51,272
Cell area (um2)                        7,606               7,642
Wire length (um)                       356,208             360,353
Power (mW)                             41.2                41.27
Drop, tile (VSS)                       0.52%               0.52%
Cells added, moved, resized            850, 0, 0           366, 0, 0
Nets rerouted                          2,036               732
=====================================  ==================  ==================

The subsystem with the new tile kept setup +14.8 ps and hold +14.6 ps, as
with the first ECO's tile, and gave 351.4 mW. The drop tool item stands as
at both earlier subsystems, and the own estimate stands in::

    VDD       1.39%     0.52%   1.91%  pass
    VSS       1.40%     0.52%   1.92%  pass
    Limits: top grid 2.2%, tile own 0.8%, sum 3.0% of 0.7 V
    top-drop-broken: PASS the estimate failed four times the current, the grid without M8 and a tile run without current files

Not run here: the frozen tile's sign-off, the own checks of the new levels
(``make own-checks-eco2 eco2-checks-broken``) and the release bars. The
release run of 1.1 runs all of them.
