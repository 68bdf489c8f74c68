Spare cells, first run
======================

Runs spares-1 and spares-base-1 laid out the tile from the sources of
``8e1a744`` (41,890 cells after synthesis), with and without the spare cells
of the flow of ``79569ff``, at four threads. Run spares-1 also laid out the
top level on the tile views of release 1.1 (``TILE_VIEWS`` set to that
release's second ECO build). The outline is sized from the netlist (278.910 x
70.200 um), since these sources pin none.

Both tile runs overflowed the global route by more than the route stage
allows (limit 2 tracks), without the spares as well as with them:

::

    summary: 8_global_route WNS -1.0 ps ... overflow 8  ... cells 52098   (spares-base-1)
    summary: 8_global_route WNS  1.7 ps ... overflow 10 ... cells 53125   (spares-1)

A first spares run, whose clusters started packed 1.2 um apart, also
overflowed by 7. The clusters now start 2.4 um apart. To carry the spares
through routing, the route and finish stages of both runs ran from a scratch
copy of the settings with the limit raised to 12. Detailed routing then ended
with no violation in both. The overflow at these sources stays open for the
revision's own layout, which sets the outline and a target of zero.

=====================  ===============  ===============
Tile                   spares-base-1    spares-1
=====================  ===============  ===============
cells at 5_place       48,118           48,802
cells at 9_finish      53,327           54,275
cell area at 9_finish  7,675.1 um2      7,785.4 um2
overflow, 8_route      8                10
setup / hold, 9        +1.4 / +10.2 ps  +7.6 / +13.1 ps
core chain length      633 to 634       639 to 640
=====================  ===============  ===============

The spares add 684 cells at placement. The later stages' repair and hold
buffers came to 264 cells more than without them.
Every spare flop's clock pin ended on a leaf net of the core-clock tree, its D
pin on its cluster's tie and its SI pin in a chain. The spare check passed on
both finished layouts:

::

    spares: PASS keep-out: 128 registers, nearest spare 11.2 um (spare_63_mux_0_0 to ...gearbox_lane0.history[0][31])
    spares: PASS worst distance of group two_input  (nand2 nor2 xor2)   23.8 um
    check_spares: PASS

The top level routed with no violation, 1 track of global-route overflow,
+11.9 ps setup and +15.2 ps hold. Its seven core-clock spine chains hold 689 or
690 flops, with the 48 spare flops.

The trial on the routed tile took spare_30_nand2_0 in the replay zone:

::

    spare_trial: spare_30_nand2_0 (NAND2x1_ASAP7_75t_R) from u_replay_buffer.buffer_data[2][85] QN (0.7 um)
                 and u_replay_buffer.buffer_data[3][85] QN (0.8 um), driving spare_30_inverter_0
    spare_trial: routed 4 nets (_03261_, _03389_, spare_trial_net, spare_30_tie_lo), 0 violations
    spare_trial: instances added 0, removed 0, moved 0, resized 0 of 122065
    spare_trial: tile setup slack 24.4 ps before, 24.4 ps after; hold slack -12.8 ps before, -12.8 ps after
    spare_trial: PASS

The inverter drives nothing, so the path is reported unconstrained, with its
arrival (400.2 ps at SS). The trial's own extraction reads the tile's hold at
-12.8 ps before the change (an elastic-buffer SI pin in lane 0 and a replay
RAM's ce_in), against +13.1 ps in the finish stage's report of the same
database. The same database opened as a stage and extracted again also reads
-12.8 ps, and spares-base-1's reads -13.0 ps against its +10.2 ps, so the
difference lies in the finish stage's session and not in the spares. It was
not traced further. No sign-off ran on either level.
