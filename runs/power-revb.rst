Tile power, revision B
======================

Release 1.2's tile draws 40.34 mW at the workload against revision B's
38.0 mW (run release-1.2, ``b1dadcd``), and the subsystem 343.8 mW against
330 mW. This record follows the tile's power after the release: what is left
in its instance table, the layouts and trials that were measured, and why
main kept none of them. Every layout was built by the commit's own flow from a
clean build folder, at four threads, and measured by sign-off's power check
(``signoff run signoff/link_tile.toml --only power,slack``), unless its row
says estimate.

Where the power sits
--------------------

From release 1.2's instance table (``power/instances.tsv`` of the tile's
sign-off), flip-flops by register group, with the clock pin's toggle rate and
the register's own output toggles a cycle from the same run's activity:

=====================================  =========  ==========  ============  ==========
Group                                  Registers  Power (mW)  Clock runs    QN toggles
=====================================  =========  ==========  ============  ==========
``u_rx_tlp_output.entry_data``         1,024      1.220       every cycle   0.04
sixteen 128-bit data words (1)         2,048      3.889       every cycle   0.36
the lanes' receive gearboxes (2)       816        1.695       every cycle   0.45
``u_tx_framer.queue``                  565        0.872       every cycle   0.22
other registers that toggle            1,905      3.279       every cycle   0.28
registers that never toggle            1,413      1.704       every cycle   0
registers behind clock gates           1,475      0.307       7% of cycles  0.02
all                                    9,246      12.967
=====================================  =========  ==========  ============  ==========

(1) The pipeline words of the transmit input, sequencer, LCRC, lane pipeline
and framer, of the replay buffer (skid, RAM write and output) and of the
receive deskew, framer and output. (2) Those of their registers that toggle.
Written from the run's activity and instance table; a clock that runs in every
cycle toggles twice a cycle.

The receive skid entries' data words (eight entries of 128 bits) were the
one large group whose clock ran in every cycle while the words changed in
few: synthesis had left them ungated because their write enable, which
reads the receive abort and reset, is late. The pipeline words carry the
link's data in nearly every cycle, the transmit framer's queue shifts in
every cycle, and the registers that never toggle lie in groups of at most 80
bits with enables of their own. The RAMs count 14.1 mW at their specified
figures and the clock buffers 4.70 mW.

Runs
----

All figures are sign-off's at the typical corner, with setup and hold slack
at sign-off, except the rows marked estimate. An estimate is
``scripts/power_estimate.tcl`` on the layout's DEF and its typical SPEF, with
the pin activity of an earlier sign-off run of the same RTL: it reports the
cells without the RAMs' fixed figures, lies about 0.3 to 0.45 mW above
sign-off's figure for the same layout, and serves only to rank layouts of
one netlist.

===========  ==========================================================  ===========  ===========================
Run          Change against the run before it                            Tile power   Slack at sign-off
===========  ==========================================================  ===========  ===========================
release-1.2  release 1.2 (``b1dadcd``)                                   40.34 mW     setup +1.4 ps, hold +6.6 ps
power-e1     tree's slew aim at the registers raised from 37.5 to 55 ps  40.10 mW     setup +3.5 ps, hold +10.0 ps
power-e2     RTL clock gate on each skid entry's data word, the words    38.63 mW     setup +1.1 ps, hold +12.0 ps
             in one array (first form); flow of release 1.2
power-e3     power-e2 with the router's power pricing of placement and   estimate     not run
             repair on the workload's port activity                      25.2 mW,
                                                                         power-e2
                                                                         24.9 mW
power-e21    power-e2 with power-e1's slew aim                           estimate     not run
                                                                         24.8 mW
power-e21b   each word a register of its own, power-e1's slew aim;       38.49 mW     hold -1.6 ps (two inputs)
             whole tile sign-off
power-e2b    each word a register of its own, flow unchanged             39.15 mW     setup +10.4 ps, hold +11.1 ps
power-t1     power-e2b with BUFx12 leaves                                estimate     not run
                                                                         25.5 mW,
                                                                         power-e2b
                                                                         25.6 mW
power-t2     power-e2b with sink clusters of at most 32                  estimate     not run
                                                                         25.5 mW
power-t3     both                                                        38.87 mW     setup +6.2 ps, hold +5.2 ps
===========  ==========================================================  ===========  ===========================

power-e1 took 0.25 mW, with 250 leaf buffers on the core clock against 334:
the leaves drove up to 64 registers at the looser slew aim. With the same aim
the core clock's latency after the tree rose from 341 to 360 ps (power-e2) to
379 to 401 ps (power-e21).

power-e2 gave each skid entry's data word a clock gate of its own in the
RTL, enabled while the entry is the write index. The entry data registers
fell from 1.22 to 0.24 mW, the clock buffers from 4.70 to 4.14 mW and the
hold cells by 0.10 mW, 1.71 mW in all. Its RTL kept the words in one array
written from eight processes on eight gated clocks. The whole tile sign-off
of power-e21 stopped there: sign-off's RTL reader took the array for a
memory with eight write ports, a cell that no library has (``rtl`` check,
``$mem_v2``). The words became registers of their own, one in each entry's
generate block, with the array as the read view; sign-off's reader then
passed, and the netlist is otherwise the same logic.

power-e3 let the router price power in placement and repair from a port
activity file of the workload (the subsystem bench's ``workload`` run with
the ports of ``u_tile0`` dumped). It came out above power-e2 on the
estimate, with 168 BUFx8 clock buffers where power-e2 had 63, and was dropped.

power-e21b passed every check of a whole tile sign-off, gate-level runs,
mutants (2 of 2 items), coverage and the RTL reader included, but two hold
checks: ``tx_tlp_data[63]`` into ``u_tx_tlp_input.bus_data[63]`` missed by
1.6 ps at FF, in both modes. That input's delay counts from a register clock
pin that the looser tree clocks 26 ps ahead of the capturing register, with
no credit for the common part of the tree. It was dropped; its power figure
shows what the slew aim is worth on this netlist (0.66 mW against
power-e2b).

power-e2b is the RTL of main with the flow of release 1.2: 39.15 mW, 0.52 mW
above power-e2. The difference is the tree: on this netlist the builder drove
the core clock's 7,685 registers from 467 leaf buffers, most of them BUFx8 of
about 16 registers (clock buffers 4.46 mW), where power-e2 had 304 BUFx12
leaves of about 25 (4.14 mW), and hold repair put in 1,840 hold cells against
1,569. power-t1 to power-t3 hold the leaves to BUFx12 cells and to clusters
of at most 32 registers. Both together (power-t3) gave 338 leaves and
38.87 mW, with setup and hold met at sign-off, and main took them
(``a61fcf9``).

Main after release 1.2
----------------------

``make signoff SIGNOFF_CORES=14`` on a clean checkout of ``a61fcf9`` (run
main-c1) built both levels, and every own check passed but flat timing. Its
slack was met (func setup +22.9 ps, hold +14.1 ps), but in every tile the
lane inputs' earliest edge at the tile pins came 1.4 ps before the -155 ps
that the tile's constraints allow (for example ``u_tile0`` lane 0:
-156.4 ps). The tree options also build the lane trees, which came out 7 to
18 ps slower at the tree stage (lane 0: 148.9 to 150.6 ps against 131.1 to
133.7 ps in release 1.2), and the tile's lane registers were then clocked
later than the constraints assume. The options cannot be given for the core
clock alone, so ``7451e9d`` takes them out again and the run was stopped
before its sign-offs. Main keeps the skid entries' gates with the flow of
release 1.2, which is power-e2b's layout.

The same run on ``7451e9d`` (run main-c2) built that tile, whose sign-off
with ``--record`` came out open on the power goal alone at 39.15 mW (setup
+10.4 ps, hold +11.1 ps, drop 0.54%, mutants 93.3% and 95.0%). The top
level's second global route, after repair, then ended one track over the
adjusted capacity in one gcell beside tile 0's top left corner, where the
router reported free tracks, and the route stage stopped there as it must.
The top level was routed globally again from its placement:

==============  ============================================================  ========
Run             Global-route setting                                          Overflow
==============  ============================================================  ========
main-c2         reserve 10% on M3 to M7 (release 1.2)                         1
top-c2-r100     the same, with 100 rounds against overflow and no early end    1
top-c2-08       reserve 8% on M3 to M7                                        1
top-c2-m2       reserve 15% on M2 in place of 25%, 10% above                  1
top-c2-05       reserve 5% on M3 to M7                                        0
==============  ============================================================  ========

``c7bc4b2`` took the 5% reserve, and ``make signoff SIGNOFF_CORES=14`` on a
clean checkout of it (run main-c3) built both levels with no overflow and
ran the own checks. Two of them failed on targets that release 1.2 meets:

- Flat timing: slack was met (func setup +31.7 ps, hold +18.3 ps), but the
  lane inputs of tiles 0 and 4 reached their pins 0.1 and 0.6 ps earlier than
  the -155 ps that the tile's constraints allow (-155.1 and -155.6 ps, for
  ``u_rx_front_end.u_gearbox_lane0.history``). In release 1.2 the earliest
  lane edge was -147.5 ps. The tile's lane trees are as fast as before (lane
  0: 139.7 ps mean register latency at SS against 141.9 ps), so the lane data
  reach the tile pins about 10 ps sooner through the top level; which of the
  top's cells on those paths changed was not traced.
- The revision report: 2,027 hold cells at the top level against at most
  2,000 (release 1.2: 1,581), and the tile's 1,840 and 75.1 ps of core-clock
  skew against its open targets of 1,000 and 50 ps (release 1.2: 1,911 and
  94.7 ps).

Both misses are small, but each needs another turn of the top level's
layout, and the subsystem's power goal would still be open: eight tiles at
39.15 mW and the top level's own 21.1 mW of release 1.2 come to about
334 mW against 330 mW. The run was stopped before its sign-offs, and main
went back to release 1.2's design (``2dcd456``, ``7bcb298``, ``4c37a43``):
the skid entries' gates stay an attempt of this record, with their
figures, for the next revision, which has to close the lane inputs' edge
and the top's hold cells with them. A clean checkout of main at ``77c71e1``
then wrote the final DEFs of both levels equal to run release-1.2's, line for
line but for file paths (run main-c4, ``make layout-tile layout-top`` at four
threads against the release run's eight).

What limits the tile
--------------------

The target is 38.0 mW. The RAMs' 14.1 mW are fixed by the limits. Of the
flip-flops' 11.8 mW, the pipeline words, the gearboxes and the transmit
framer's queue carry data in most cycles, so their clocks must run; the
registers that never toggle sit in groups of at most 80 bits whose gates would
each save at most 0.1 mW. The clock buffers (about 4.2 mW) mostly charge the
registers' clock pins, which no tree option removes: the looser slew aim of
power-e1, worth about 0.25 to 0.66 mW, costs the input hold that
power-e21b missed. The skid entries' gates, the largest lever found, need
the top level's lane-input edges and hold cells closed with them. The tile
therefore stays open on its power goal in ``signoff/pending``, at release
1.2's 40.34 mW, with 39.15 mW (power-e2b) as the best figure measured.
