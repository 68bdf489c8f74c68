Top hold cells, repeaters and corner overflow for revision B
============================================================

These runs rebuilt the top on release 1.1's tile views (the tile with both
ECOs, run tile-eco2-1), from a new synthesis of the top, to bring the hold
cells, the placed cells and the global-route overflow within the targets of
revision B. Run top-b-0 is the unchanged flow. Hold cells are counted in the
finished DEF as cells named ``hold*``, with all HB1 to HB4 cells in brackets
(these also count cells that repair resized to a hold cell). Placed cells leave
out taps and end caps (10,128) and fillers.

Causes
------

Before hold repair at the tree (top-b-0, both corners) 3,715 ends missed the
15 ps margin: 2,357 on the switch-core inputs into the stations and band
registers (worst -71.6 ps, at SS), 1,024 on the lane outputs (-1 to +15 ps at
FF), 33 on the ring host inputs and a few tile scan inputs. No path from a tile
into a station missed it. At global route another 466 hold cells went onto
the stations' scan inputs, and repair then padded ends that met the margin.

* Scan links. The spine's chains were stitched by place after global
  placement, so a chain crossed from leaf to leaf at random.
* Lane outputs. The lead of the tiles' clock over the stations was matched
  in the mean at both corners (359.8 against 357.7 ps at SS, 194.4 against
  192.2 ps at FF), but a tile's output and the station clock share only the
  clock port, so each pays the 5% derate on its whole branch, some 35 ps at FF.
* Switch-core inputs. Their delays count from a station register's clock pin,
  and the timer gives no credit for the shared clock path to such a reference,
  so the derate on the stations' 600 ps of latency at SS stands as hold to make
  up. These cells are needed at sign-off as well, one for nearly every input.
* Padding. ``repair_timing -hold`` also pads ends that meet the margin narrowly:
  at the global route of top-b-1, 47 ends missed and 2,727 hold buffers went in.
* The tile's fast view is not at fault. Timed alone at FF without derate, the
  tile gives 228.8 ps from ``core_clk`` to ``lane1_tx_data[31]`` at 3.25 fF and
  the view 228.4 ps (237.6 and 237.5 ps late); the views are written one corner
  a session and without driving cells.
* Overflow. The buses of tiles 0 and 4 and of the stations beside the spine's
  top corners climb into the band there. Routed by slack, they kept to the
  shortest way up the spine's edge, 1 track over in three gcells.

The 4,567 ``rebuffer`` cells are repeaters on about 2,000 spine buses of 150 to
300 um, one to three a net, placed by the timing-driven global placement's own
repair of slew and capacitance (without it, ``repair_design`` finds 1,895 slew
and 426 capacitance violations and inserts 3,093 buffers on 2,178 nets). They
are not crosstalk buffers: with the noise cures off there were 5,934.

Fixes
-----

The spine's chains are stitched again by clock leaf after the tree (4,616 of
4,840 links on one leaf), the lead is set at FF 35 ps short of the tile's
latency, hold repair keeps to the ends that miss the margin, and global routing
is not timing driven.

==============================  ===============  ===============  ===============
Figure                          top-b-0          top-b-2          top-b-3
==============================  ===============  ===============  ===============
Hold cells                      7,427 (9,343)    1,504 (1,642)    1,589 (1,842)
Rebuffer cells                  4,877            4,567            4,567
Placed cells                    34,954           28,730           28,820
7_finish setup                  +24.7 ps         +20.0 ps         +12.9 ps
7_finish hold                   +15.9 ps         +15.1 ps         +15.2 ps
Global-route overflow           3                3                0
Router violations               0                0                0
==============================  ===============  ===============  ===============

Flat timing of top-b-3 with the tile of run tile-eco2-1 (run flat-6) passes in
every mode and corner with every budget and reset share met: setup +12.4 ps at
SS, hold +9.0 ps at FF (a scan link inside each tile). The stations take the
core clock 16.7 ps before the tiles' registers at FF (283.6 against 300.3 ps)
and 30.5 ps at SS.

Open
----

* The switch-core inputs still take most of the hold cells (about 1,700 of
  the 1,842 HB cells of top-b-3), which only a shorter station clock tree
  would lessen.
* Estimates from the extraction rules cut the repeaters to 3,829 at
  placement, but the global route then overflowed by 1 track; not taken.
* Power was not measured. The hold cells and repeaters that went are top
  cells, and the subsystem's power is mostly the tiles'.
* Sign-off ran on top-b-3 with ``--only slack,clocks,electrical,sdc`` (run
  signoff-top-6), since the whole run needs the tile's own sign-off. All four
  passed (slack 42 of 42 items, clocks 16, electrical 13, sdc 55), with setup
  +14.7 ps and hold +13.8 ps. Power, drop, DRC, LVS and the other items were
  not run.
