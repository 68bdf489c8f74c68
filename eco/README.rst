Elastic-buffer ECO
==================

This folder holds the elastic-buffer ECO as patches against the frozen RTL and
testbench, which stay unchanged so that the build still makes the frozen tile.
The *Ballater-PLT link subsystem* specification, section *Elastic-buffer ECO*,
describes the change.

==============  ==============================================================
File            Content
==============  ==============================================================
``rtl.patch``   the RTL change, against ``rtl/``
``tb.patch``    the testbench change, against ``tb/``
``eco.mk``      make rules that apply and regenerate the patches
==============  ==============================================================

Registers
---------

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
