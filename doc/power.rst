Supply drop of the subsystem
============================

The subsystem is fed from VDD and VSS bumps on a 40 um pitch. Under the bumps
lies a mesh of 1.6 um M8 and M9 straps, one of each net every 10 um. M7 straps
run down the spine, the band and the lane gaps at 21.6 um and over each tile
at 10.8 um, and V6 arrays join them to the tile's M6 straps, which are the
tile's supply pins. Inside the tile, M5 straps and the M1 and M2 rails carry
the current on to the cells and RAMs. The drop allowed on each rail is split
between the two levels as the *Ballater-PLT link subsystem* specification
gives in its section *Power and Vt*.

Sign-off's drop check at the top draws each hardened tile's whole power at one
node at the tile's centre, which overstates the drop near that node and says
nothing about the rest of the tile. The top drop estimate stands in for it. It
solves the top's grid with each tile's current drawn where the tile's own drop
run saw that current enter its pins.

What the estimate does
----------------------

For each rail the estimate builds a resistor network from the routed DEF of
the top. Every special wire of the net on M1 to M9 and every via array becomes
resistors between the points where vias land, wires touch, and loads or bumps
sit. Each tile's M6 pin straps are added from the tile's abstract, placed
through the instance's origin and orientation. The bumps of the sign-off power
settings are ideal sources, and the network is solved for the static drop at
every node.

Two kinds of load are drawn:

- Each tile draws, at every place on its M6 pins, the current that its own
  drop run found in the M5-to-M6 vias at that place. The eight tiles share
  this one distribution, mirrored for the west column. Its total must agree
  with the power of the tile's report within 2%.
- Each of the top's own cells draws its power from the top's power report
  (``power/instances.tsv`` of its sign-off run) at its middle, on the M1 rail
  of the net along its row edge. Where that report is missing, the top's power
  less the tiles' is spread evenly over its logic cells, and the estimate says
  so.

Currents are power over the supply of the typical corner (0.7 V). The
estimate checks that the tile's report rests on the same supply.

================  =======================================  ==========================
Layer             Resistance                               Taken from
================  =======================================  ==========================
M1 to M7          per-layer resistance times the layer's   ``setRC.tcl``
                  default width (M1 1.268, M7 0.401
                  ohm per square)
M8, M9            0.338 and 0.356 ohm per square           RESOVER tables of
                                                           ``rcx_patterns.rules``
V1 to V8          17.2 to 6.3 ohm per cut                  ``setRC.tcl``
wide cuts         the count of its cut class               technology LEF
================  =======================================  ==========================

The extraction rules give M8 and M9 in kilohm per micron of a 0.040 um wire.
Taken as ohm per square instead, the figures would make the mesh about forty
times too good.

A rail passes when the worst drop on the top grid is at most 2.2%, the tile's
own drop (the figure ``ir_drop_pct`` of its sign-off report) is at most 0.8%,
and the two add to at most 3.0%. The sum takes the worst point of each level,
so it is pessimistic where the two lie apart.

Running it
----------

You need NumPy and SciPy for ``python3``. Run the estimate after the top's
layout and both sign-off runs exist:

.. code-block:: sh

    make top-drop          # the estimate, report in build/reports/top_drop.txt
    make top-drop-broken   # must see the estimate fail on three bad inputs
    make top-drop-test     # hand-worked cases of the solver

=====================  ===================================  ======================================
Variable               Default                              Contents
=====================  ===================================  ======================================
``TOP_DROP_DEF``       ``build/link_subsystem/layout/       routed top
                       7_finish.def``
``TOP_DROP_TILE_LEF``  ``build/link_tile/layout/            tile abstract with its M6 pins
                       link_tile.lef``
``TILE_SIGNOFF_RUN``   ``build/signoff/link_tile``          ``report.json`` and
                                                            ``ir/VDD.current.csv``,
                                                            ``ir/VSS.current.csv``
``TOP_SIGNOFF_RUN``    ``build/signoff/link_subsystem``     ``power/instances.tsv``, else
                                                            ``report.json``
=====================  ===================================  ======================================

For each rail the report gives the nodes, resistors, bumps and total current,
the worst drop with its place, layer and tile, the worst drop on each layer,
and the worst drop at each tile's pins. The estimate exits with 1 on a miss and
on any input it cannot read. A missing file or section, a bump off its net's
wires, a load that no bump reaches and a solution whose residual is too large
all count as failures. ``--scale-current K`` and ``--drop-layer M8`` make the
weakened inputs that ``top-drop-broken`` runs.

What it leaves out
------------------

- Current density and electromigration are not judged.
- The drop is static, at the workload's average power. Switching noise, decap
  and package resistance are left out, and the bumps are ideal.
- RAM power is the figure that the specification assumes for the drop
  analysis, since the kit's RAM Liberty gives none that can be used.
- The tile's interior comes from the tile's own run, which holds its pins
  ideal. Its drop is added, not solved together with the top, and every tile
  is taken to draw the same current at the same places.
- Each rail's M1-to-M2 via arrays are lumped in pieces of 1 um. On the tile's
  own grid this put the drop at the cells about 10% above the tile's sign-off
  figure, on the safe side.
