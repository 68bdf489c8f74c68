First synthesis and the sizing parameter
========================================

The first synthesis of the whole RTL (slow corner, RVT, LVT and SLVT mixed,
registers kept by name) gave these counts.

==================  =======  =========  ================  ==============
Level               Cells    Registers  Area (um2)        WNS (ps)
==================  =======  =========  ================  ==============
link_tile           47,261   10,751     10,015 (macros    -246
                                        included)
spine (top alone)   15,676   4,428      2,271             -123
==================  =======  =========  ================  ==============

The tile was 1.8 times the planned 26,000 cells. The receive bus's skid
buffer held 3,577 flops, because the switch core's ready was allowed to stay
low for 20 cycles. The limit became four cycles without loss (a longer low
overflows the buffer, and the TLP is cut, NAKed and replayed), and the
buffer shrank to eight entries.

The two worst paths started at tile pins: ``tx_tlp_data`` into
``u_tx_tlp_input.beats_left`` (-246 ps) and ``credit_release_data`` into
``u_credit_counters.fc_data`` (-224 ps). With 600 ps of the cycle spent outside
the tile, no logic may stand between an inner-edge pin and its first flop.
Every inner-edge input now enters a flop at the pin. ``tx_tlp_ready`` is then
decided before the header of a TLP is seen, so ready is high ahead of a TLP
only when a TLP of the maximum size fits.

The spine's worst path ran from ``port<P>_tx_tlp_valid`` into the enables of
136 station flops. The stations now load their data registers on enables from
flops.

The index depth was then swept on the RTL of ``ac0a170``:

======================  =======  =========  ==========
REPLAY_INDEX_DEPTH      Cells    Registers  Area (um2)
======================  =======  =========  ==========
24                      40,330   8,821      9,079
32                      42,050   9,070      9,216
48                      43,963   9,576      9,532
======================  =======  =========  ==========

Depth 24 comes nearest to the planned size and is the default. No depth
reaches 26,000 cells, so the planned tile size in the specification is about
40,000 cells. The locked limit (52,000) is not exceeded. The SLVT share was
4.7% of cells.
