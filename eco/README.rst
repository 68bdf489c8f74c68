Tile ECOs
=========

Releases 1.0 and 1.1 carried the tile's two ECOs as patches against the frozen
RTL and testbench, applied by make rules of their own, with physical ECO
stages on the frozen tile's routed database. The elastic-buffer ECO
(release 1.0) makes the watermarks programmable and the buffer errors sticky.
The InitFC spacing ECO (release 1.1) applies after it and corrects the
interval between repeated InitFC sets. The *Ballater-PLT link subsystem*
specification, sections *Elastic-buffer ECO* and *InitFC spacing ECO*,
describes both changes.

From revision B on, both changes are folded into ``rtl/`` and ``tb/``: the
sources are byte for byte what release 1.1's patch rules wrote, and both
levels are laid out afresh from them. The patches, their make rules, the ECO
stages and the ECO levels' sign-off configurations have left main. They stand
at the tags ``v1.0`` and ``v1.1``, from which those releases build and sign
off as the README describes. The register tables below stay as the record of
what each change added; the sections after them describe the make rules and
stages as they stand at tag ``v1.1``.

Elastic-buffer ECO registers
----------------------------

The ECO adds 116 registers, all in the core clock, and changes the input cones
of 42 registers of the frozen tile. Names are given as in the tile's netlist,
with ``<L>`` for lanes 0 to 3.

==============================================================  ====  ===========================================
Register                                                        Bits  Status
==============================================================  ====  ===========================================
``u_rx_front_end/u_watermarks/add_watermark[0:3][4:0]``         20    added, on the kept output nets
``u_rx_front_end/u_watermarks/drop_watermark[0:3][4:0]``        20    added, on the kept output nets
``u_rx_front_end/overflow_record[3:0]``                         4     added
``u_rx_front_end/underflow_record[3:0]``                        4     added
``u_rx_front_end/live_before[3:0]``                             4     added
``u_rx_front_end/live_earlier[3:0]``                            4     added
``u_rx_front_end/underflow_held[3:0]``                          4     added
``u_rx_front_end/underflow_moved[3:0]``                         4     added
``u_rx_front_end/underflow_age[2:0]``                           3     added
``u_rx_front_end/error_unaligned``                              1     added
``u_tile_registers/eb_add_watermark[0:3][4:0]``                 20    added
``u_tile_registers/eb_drop_watermark[0:3][4:0]``                20    added
``u_tile_registers/overflow_status[3:0]``                       4     added
``u_tile_registers/underflow_status[3:0]``                      4     added
``u_rx_front_end/u_elastic_buffer_lane<L>/add_request``         4     cone changed, fill against the copy
``u_rx_front_end/u_elastic_buffer_lane<L>/drop_request``        4     cone changed, fill against the copy
``u_tile_registers/response_data[15:0]``                        16    cone changed, read select and write data
``u_tile_registers/response_error``                             1     cone changed, refused writes
``u_link_control/link_retrain``                                 1     cone changed, retrain request
``u_ring_node/ring_response_data[15:0]``                        16    cone changed, ring clock, held response
                                                                      alone
==============================================================  ====  ===========================================

The record registers take their inputs from the buffers' error nets, which
keep their names from the frozen RTL (``u_rx_front_end/eb_overflow[3:0]`` and
``u_rx_front_end/eb_underflow[3:0]``, each also read by the deskew), so a tap
net and a new register never share a name. The physical ECO's placement,
routing, timing and scan rules are in the *Ballater-PLT link subsystem*
specification, section *Elastic-buffer ECO*.

Applying the patches
--------------------

``make eco-src`` copies ``rtl/``, ``tb/`` and ``tests/`` to ``build/eco/src``
and applies both patches there with ``patch -p1 --fuzz=0``. If a hunk does not
apply exactly, the rule stops with an error and leaves the rejected hunk beside
the file. The rule runs again whenever a patch or a frozen file changes.

``make test-eco`` runs sign-off's source, bench, coverage and mutant checks on
the patched sources, through the ECO's own configurations, which name the patched
files under ``build/eco/src``. ``make eco-synth`` synthesizes the patched tile
into ``build/eco/synth`` with the frozen tile's script and constraints.

Changing the patches
--------------------

The patches were made with ``diff -ruN`` between a copy of the frozen files
(``a/``) and an edited copy (``b/``), with the time stamps taken off the file
headers. To change them:

1. Run ``make eco-edit``, which writes the frozen copy to ``build/eco/edit/a``
   and the patched copy to ``build/eco/edit/b``.
2. Edit the files under ``build/eco/edit/b``.
3. Run ``make eco-patches``, which writes ``rtl.patch`` and ``tb.patch`` again
   from the two copies, then ``make eco-src``.

Never edit ``rtl/``, ``tb/`` or ``tests/`` for the ECO itself.

Layout ECO
----------

``make layout-tile-eco views-tile-eco`` applies the change to the routed
frozen tile in ``build/link_tile/layout``, which it reads and never rebuilds.
It synthesizes the patched tile with the frozen script and constraints, finds
the registers whose next state differs by proof, and writes an edit list
(``build/link_tile/eco/edits.tcl``) with the new cones, the rewired pins and
the frozen cells that no kept register reaches any more. The stage
(``flow/link_tile/eco.tcl``) then edits the database by query, places the new
cells in free sites with every frozen cell locked, repairs only the new logic,
routes the touched nets again and fills the rows. It fails if a frozen cell
moved, if an electrical limit is broken in either case of ``scan_enable``, if
the edited netlist differs from the patched netlist or RTL, or if the abstract
differs from the frozen one.

Each new register belongs to the clock leaf of its nearest frozen register of
the same clock. Rather than load that leaf, the stage clones the leaf's driver
from the same input nets for every 20 new registers, so no frozen leaf gains a
load. New scan registers join the chain of that register, just ahead of it.

``make layout-top-eco`` makes the subsystem with the ECO tile in all eight
places under ``build/link_subsystem/eco``. Its DEF, netlist and wires are the
frozen top's, copied and compared byte for byte, and its GDS is merged again
with the ECO tile's. Its chain list takes every tile chain from the ECO tile.

Sign-off
--------

``signoff/link_tile_eco.toml`` and ``signoff/link_subsystem_eco.toml`` include
the locked limits of their level and add a frozen table and the ECO's own
targets.

=================  ==========================================  ==========================================
Table              link_tile_eco                               link_subsystem_eco
=================  ==========================================  ==========================================
start              the frozen tile's routed DEF                the frozen top's final netlist
kept               pins, pin order, outline, placement, clock  ports, netlist, clock tree, logic
                   tree
excepted           the removed cells of the old cones, the     nothing
                   new registers and the clock leaf clones
own targets        no cell moved or resized, at most 1,000     nothing added, removed, moved or
                   cells added and 2,650 nets rerouted         rerouted
=================  ==========================================  ==========================================

The except list is written into the tile's configuration by
``make eco-except`` (``scripts/eco_except.py``) from the edit list. Sign-off
refuses a frozen start that equals the final layout, and the subsystem's DEF
is the frozen one, so its table starts from the frozen netlist. The byte
comparison in ``make layout-top-eco`` covers the placement, wires, pins and
outline that the table cannot judge.

``make signoff`` builds and signs off both ECO levels beside the frozen ones,
and runs flat timing, scan shift, the four-state check and the drop estimate
on them (``flat-timing-eco``, ``scan-shift-eco``, ``scan-shift-top-eco``,
``xprop-eco`` and ``top-drop-eco``, with reports in ``build/reports/eco``).

InitFC spacing ECO
------------------

``make eco2-src`` copies ``rtl/``, ``tb/`` and ``tests/`` to
``build/eco2/src`` and applies ``rtl.patch``, ``tb.patch`` and
``initfc.patch`` in that order, each with ``--fuzz=0``. The patch changes the
next state of ``u_dllp_transmitter/initfc_timer[5:0]`` alone and adds no
register. ``initfc.patch`` was made the same way as the others, between a copy
of ``build/eco/src/rtl`` and an edited copy.

``make layout-tile-eco2 views-tile-eco2`` runs the same layout rules as the
first ECO with the second ECO's sources, on the first ECO's routed tile in
``build/link_tile/eco``, which it brings up to date first and never rewrites.
Its results are in ``build/link_tile/eco2``, its new cells and nets are named
``eco2_*``, and ``make eco2-except`` writes the except list of
``signoff/link_tile_eco2.toml``. ``make layout-top-eco2`` makes the subsystem
with this tile in all eight places under ``build/link_subsystem/eco2``, as
``make layout-top-eco`` does for the first ECO, and ``make own-checks-eco2``,
``eco2-checks-broken``, ``top-drop-eco2`` and ``top-drop-eco2-broken`` run the
own checks and their broken twins on both levels.
