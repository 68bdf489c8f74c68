Elastic-buffer ECO on the frozen tile
=====================================

Run tile-eco-1 takes the elastic-buffer ECO (ring-programmable add and drop
watermarks at ring registers 10h to 13h, sticky buffer errors at 14h) into the
frozen routed tile, built by ``make layout-tile`` from ``85cd8e3`` with M6
straps 0.16 um wide, with the patch of the ECO's make include. You rebuild it
with::

    make layout-tile-eco views-tile-eco

The frozen layout in ``build/link_tile/layout`` is read and never rebuilt.
The stage writes the database, DEF, GDS, netlist, SPEF, abstract and the three
Liberty views under ``build/link_tile/eco``, and fails if a frozen cell moved,
if the edited netlist is not proved equal to the patched netlist, or if the
abstract differs from the frozen one.

Finding the changed cones
-------------------------

The patched RTL is synthesized with the frozen tile's script and constraints.
Its registers keep their names, but synthesis rebuilds logic far from the
change, and timing repair rebuilt the frozen logic (its ``remap`` cells), so
a comparison of structure alone is not enough. Of the 19,191 endpoints that
both netlists hold, 4,420 differ in structure, and a patch of one register
bit already gave 4,344. The equivalence check then compares the two netlists
register by register, with a placeholder in the frozen copy for each of the
116 new registers, and lists the points that differ in function. Only those
cones are taken from the patched netlist. Where a net of the frozen layout
carries the same structure as a net of the new cone, it is reused.

::

    eco_cones: 116 registers or blocks added, 0 removed
    eco_points: 158 points differ, 0 undecided
    eco_cones: 4420 endpoints differ in structure, 42 of them in function
    eco_cones: 627 new cells (173 inverters, 0 ties), 116 new registers, 42 pins rewired, 265 frozen cells to remove

The 42 changed endpoints are the 16 ring read data registers of the tile
registers and of the ring node, ``response_error``, the add and drop requests
of the four elastic buffers, and ``link_retrain``.

The edit
--------

After the fillers are taken out and an incremental global route is opened,
the edit list creates the new cells and nets, rewires the 42 pins and removes
the 265 cells that no kept endpoint reaches. New cells start at the centre of
the cells they share nets with and are legalized with every frozen cell
locked. Each new register hangs on the clock leaf of the nearest frozen
register of its clock and takes its scan enable from that register's net. It
joins the chain of that register, just ahead of it, so the order of the
frozen flops stays as it was. All 116 joined chains 5 to 9, the longest now
672 flops.

The first route of the edit missed setup by 602 ps on the new paths, such as
the ring write data into the watermark registers and the buffer fill into
the underflow record, because the new cells were unbuffered x1 gates on long
wires. Repair then runs with every frozen cell and every frozen net that the
edit left alone set dont_touch, and with the frozen cells locked until its 81
buffers are legalized. A first repair without the nets held added a hold
buffer on the lane 1 input ``lane1_rx_data[29]`` and left that frozen path
at -3.7 ps. A first repair without the cells locked moved 13 frozen cells, and
the stage stopped on its own check.

Results
-------

=========================  ==================  ==================
Figure                     frozen tile         tile-eco-1
=========================  ==================  ==================
setup WNS                  +5.0 ps             +5.0 ps
setup TNS                  0                   0
hold WNS                   +14.4 ps            +9.8 ps
shift mode setup / hold    not reported        +172.5 / +9.8 ps
router DRC                 0                   0
antenna violations         0                   0
cells (without fillers)    52,741              53,300
cell area                  7,572.7 um2         7,660.0 um2
cells added                                    824 (743 of the patch, 81 of repair)
cells removed                                  265
frozen cells moved                             0 of 52,482
nets routed again                              1,146
scan flops in chains       9,040               9,156
abstract (LEF)                                 equal to the frozen one
=========================  ==================  ==================

Timing is the stage's own report on extracted wires at SS and FF. The worst
hold is on a new chain link (``u_rx_framer.s1_walk_after_3[6]/SI``). Hold
repair could not reach its 15 ps margin there, because the frozen
flop's scan input is held.

The equivalence check proves the edited layout's netlist equal to the
patched netlist, register by register (mode strict, ``scan_enable`` at 0),
and finds 158 points of the frozen layout different from it
(``make eco-equiv-broken``). The proof that CI runs on the placed tile also
passes on the edited layout against the patched RTL (``make eco-equiv-rtl``,
14 seconds). The abstract comparison fails on a copy with one
pin renamed (``make eco-lef-check-broken``).

The whole make run, from synthesis of the patched RTL to the three views,
took 3 minutes 32 seconds and, from an empty ECO folder again, 2 minutes 56
seconds at four threads, with the same figures. The layout stage itself takes
about 35 seconds.

What is not checked
-------------------

* Sign-off has not run on the ECO tile. Its ``[frozen]`` section must list the
  265 removed cells and the 116 added flops on the clock tree.
* The placeholder registers of the comparison pair new registers only by
  name. A new clock gate or macro would stop the edit list.
* Hold at the new chain links is met by 9.8 ps, with no margin against the
  15 ps that the flow keeps elsewhere.
* The removal of a register from its chain and the rewiring of an output
  port through its port buffer are written but were not exercised, since
  this patch removes no register and changes no output.
* 21 new cells were legalized more than 12 rows from their start, up to
  7.3 um, with timing met after the route.

On tile-10
----------

Run tile-eco-2 applied the same stage, unchanged, to the frozen tile of run
tile-10 (M6 straps of 0.16 um, density 0.55, padded CRC cells), from
``make layout-tile-eco views-tile-eco`` at eight threads::

    cells added 840 (743 from the patch, 97 by repair)  removed 265  moved 0 of 52416 kept  route DRC 0  antennas 0
    summary: eco  WNS 6.3 ps  TNS 0.0 ps  hold 10.9 ps  DRC 0  cells 53250
    eco: PASS the abstract equals the frozen one

The edited netlist was proven equal to the patched RTL. Sign-off of the ECO
tile and of the subsystem with it has not run.
