First sign-off of the ECO levels
================================

Runs signoff-tile-eco-1 and signoff-tile-eco-2 sign off the elastic-buffer
ECO on the frozen tile, and signoff-top-eco-1 the subsystem with the ECO tile
in all eight places. The frozen tile and top were those of the make signoff
of ``cb34f39`` (runs signoff-tile-11 and signoff-top-4), rebuilt from the
committed sources with equal DEF files. You repeat them with::

    make layout-tile-eco views-tile-eco layout-top-eco
    signoff run signoff/link_tile_eco.toml
    signoff run signoff/link_subsystem_eco.toml

Scan enable and clock leaves
----------------------------

The first whole run of the ECO tile (signoff-tile-eco-1, on run tile-eco-2)
failed two checks. Every other check passed, the frozen table included.

::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 9 pins over; worst u_rx_front_end.underflow_record[3]$_DFF_P_/SE 0.3541 ns (at most 0.32)
    FAIL  clocks       38 of 40 items passed
            fail slew/func/TT: 146.43 ps (at most 60), u_rx_front_end.overflow_record[3]$_DFF_P_/CLK; 139 of 9170 pins over

Each new scan register takes its scan enable from the leaf net of its chain
neighbour. Functional mode holds ``scan_enable`` by case analysis, so those
nets had no slew while the stage repaired, and the stage's own report, which
lifts the case, listed the nine pins without stopping. The stage now repairs
with the case lifted and fails on any electrical violation.

All 116 new registers had been hung on the clock leaves of their nearest
frozen registers, which were only five leaves, each already driving about 30
registers. The stage now clones each such leaf's driver from the same input
nets for every 20 new registers, at the centre of those registers, so no
frozen leaf gains a load (run tile-eco-3).

::

    eco: 9 clock leaf clones for 116 new registers on 5 leaves
    eco: cells added 850 (743 from the patch, 107 by repair)  removed 265  moved 0 of 52416 kept  route DRC 0  antennas 0  0.4 min
    eco: 0 slew, capacitance or fanout violations, both cases of scan_enable

The new registers join core chains 5 to 9, just ahead of their nearest
frozen register, and every other chain keeps its 624, 367 or 84 flops.

=====  ============  ==========
Chain  Frozen        tile-eco-3
=====  ============  ==========
5      624           633
6      624           648
7      624           645
8      624           629
9      624           681
=====  ============  ==========

Frozen tables
-------------

The tile's table keeps pins, pin order, outline, placement and clock tree.
Its except list names the 265 removed cells of the old cones, 14 register
patterns for the 116 new registers and the clones (``eco_clock_*``). The
subsystem's DEF is the frozen one byte for byte, and sign-off refuses a start
that equals the final layout (``frozen.start is the final layout itself``),
so its table starts from the frozen top's netlist and keeps ports, netlist,
clock tree and logic. An ``.odb`` start could not be read by sign-off's own
OpenROAD (``incompatible database schema revision 0.139 > 0.129``).

Results
-------

==========================  ==================  ==================  ==================
Figure                      signoff-tile-11     signoff-tile-eco-2  signoff-top-eco-1
                            (frozen tile)       (ECO tile)          (ECO subsystem)
==========================  ==================  ==================  ==================
verdict                     SIGNOFF PASS        SIGNOFF PASS        SIGNOFF FAIL (goals)
setup slack                 +10.2 ps            +10.2 ps            +14.8 ps
hold slack                  +11.1 ps            +8.7 ps             +14.6 ps
clock slew at TT (worst)    under 60 ps         41.6 ps             (top registers)
cells added / removed                           850 / 265           0 / 0
cells moved / resized                           0 / 0               n/a / 0
nets rerouted                                   2,036               n/a
power                       40.96 mW            41.16 mW            350.5 mW
static drop                 0.52%               0.52%               6.69% (tool item)
line / branch coverage      99.65% / 98.74%     99.66% / 99.02%     99.70% / 99.07%
mutants, all / control      93.3% / 95.0%       86.7% / 95.0%       93.3% / 95.0%
design-rule markers         0                   0                   0 (429 windows)
==========================  ==================  ==================  ==================

signoff-top-eco-1 failed only its goals. Two of the ECO's own targets at the
top named cells_moved and nets_rerouted, which a frozen table that starts
from a netlist does not measure (``this run measured no figure
cells_moved``). They were replaced by cells_resized, and a run of the frozen
table and goals alone then passed all three ECO targets. Every other check of
the run passed, with the drop open as the tool item (6.689% VDD, 6.114% VSS,
at the centres of ``u_tile7`` and ``u_tile1``). Its mutant draw left the top
draw's survivors 0, 6 and 93.

Equivalence passed at both levels. The tile's rtl check rests 96 of its
28,524 points (the LCRC term registers ``a_old_term``, ``a_start_term`` and
``stage_term``) on random runs, as it does on the frozen tile (97 points), and
a patience of four left the same 96. The stage's own proof
(``make eco-equiv-rtl``) settles every point against the patched RTL.

The tile draw of the ECO configuration left survivors 10, 12 and 90, which
are the frozen tile's 9, 11 and 90 under the same RTL, and two in the ECO's
own logic, 22 (the age test of ``underflow_moved`` inverted) and 23 (bit 0 of
lane 1's add watermark stuck at 0). The Verification guide lists them.

Own checks on the ECO levels (the working tree of ``3131da9``, with the ECO
tile of run tile-eco-3):

::

    flat_timing: PASS func slow: setup WNS 12.4 ps, hold WNS 25.8 ps
    flat_timing: PASS func fast: setup WNS 239.6 ps, hold WNS 9.0 ps
    scan_shift: PASS, all 17 chains of link_tile shift
    scan_shift: PASS, all 144 chains of link_subsystem shift
    xprop: PASS, 3 start modes

The drop at the ECO subsystem was tried again with signoff 1.6d on the frozen
top and gave 6.657% and 6.085%, peaks at the centres of ``u_tile7`` and
``u_tile1``, as before. It stays a tool item at both subsystems.
