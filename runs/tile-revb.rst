Tile, revision B layouts
========================

These runs laid out the tile of revision B inside release 1.1's outline and
pins, and set out to recover the release's hold and clock-tree cost (record
*Release 1.1 hold cells*). Hold cells are counted as the clock skew report
counts them (instances named by hold repair), and in the last rows also, after the slash, as the revision
report counts them (those and every other HB1 to HB4 delay cell).
Skew is the spread of the core clock's arrival at SS over every register and
RAM clock pin, from the finished tile's own slow extraction, with the flops
alone in brackets. All runs used four threads.

Runs tile-b-3 to tile-b-12 used the sources of ``8e1a744``, without clock
gating and spare cells, on the tile flow as it was changed step by step.

===========  ===================================================  ===========  ============  ============  ========  ======
Run          Change                                               Hold cells   Skew (ps)     WNS / hold    Overflow  Cells
===========  ===================================================  ===========  ============  ============  ========  ======
release-1.1  (for comparison, eco2 tile)                          4,010        90.2 (15.2)   6.4 / 13.6    2         52,675
tile-b-3     RAM pins hung 20 ps ahead of the earliest register,  1,584        64.4 (32.5)   1.1 / 11.5    1         50,662
             chains stitched again by clock leaf after the tree
tile-b-B     tree built without timing, HB4 as the only hold      1,929        47.0 (26.0)   1.0 / 9.1     2         51,035
             cell
tile-b-7     global-route adjustment 0.20, one RAM a tree net     1,989        76.1 (43.3)   0.9 / 10.4    2         51,093
tile-b-8     RAMs fed by buffer chains from the clock port        2,661        174.4 (26.9)  2.9 / 8.8     3         51,864
tile-b-9     RAMs hung on tree nets, up to four a net             1,844        68.4 (39.8)   0.9 / 10.8    1         50,921
tile-b-10    20-register, 30 um sink clusters, tree without       2,341        59.7 (20.2)   1.3 / 9.7     1         51,735
             timing, density 0.50
tile-b-12    RAM lead 15 ps, one RAM a net, density 0.50,         1,815        62.5 (29.7)   -1.0 / 14.0   1         50,872
             route adjustment 0.20 (``815575f``)
===========  ===================================================  ===========  ============  ============  ========  ======

Cells include taps. WNS and hold are the route stage's own figures. The
overflow of these runs was counted before ``7d60e6f``, when a congestion
report of the first global route could stand in for a second route that had
none, so a count of 1 or 2 may be the first route's.

Runs tile-b-m1 to tile-b-sb used the sources with clock gating (``5e2489f``)
and the spare cells, on the merged flow.

===========  ===================================================  ============  ============  ============  ========  ======
Run          Change                                               Hold cells    Skew (ps)     WNS / hold    Overflow  Placed
===========  ===================================================  ============  ============  ============  ========  ======
tile-b-m1    merged flow, spares legalized alone                  n/a           n/a           stopped       19        n/a
tile-b-nsp   as m1 without spare cells (scratch copy)             n/a           n/a           1.1 / 12.6    1         n/a
tile-b-m3    incremental global placement around the spares,      2,026/2,140   96.0 (59.9)   1.4 / 8.3     0         48,719
             global route without timing weights (``7d60e6f``)
tile-b-sa    as m3, tree built without timing                     1,693/2,002   112.7 (61.4)  0.1 / 8.5     0         n/a
tile-b-sb    as m3, no skew on purpose and no useful skew         2,026/2,140   96.0 (59.9)   1.4 / 8.3     0         48,719
tile-b-m4    as m3, scan reorder's tail kept off logic            1,777/1,911   94.7 (57.8)   0.3 / 8.3     0         48,454
             (``817c55d``)
===========  ===================================================  ============  ============  ============  ========  ======

Placed cells are counted without fill, taps, decaps and macros, as sign-off
counts them. The same layout as tile-b-m3 came out byte for byte at eight
threads.

The spare cells, legalized into free sites with every other cell held, packed
the gaps of the CRC trees and the global route overflowed by 19 tracks; the
same flow without them overflowed by 1. An incremental global placement
around the placed spares left no overflow. In tile-b-m3 the scan reorder took
a repair buffer on a chain's last flop as the chain's tail and moved its input,
which rewired a Gray pointer bit of lane 3 and a RAM write bit of lane 2; the
whole sign-off of that layout failed its equivalence and crossing checks, and
its workload failed on the netlist. ``817c55d`` keeps the tail on the scan
output's own buffers, and tile-b-m4, the revision's layout, passes both.

Two targets stay missed:

- Hold cells. About 800 sit on the 128 lane data inputs, whose minimum input
  delay of -155 ps (the lane tree's latency at SS, kept unchanged in the
  constraints) needs about 160 ps of delay on each bit at FF. About 340 sit on
  the inner-edge inputs: input delays count from a register clock pin with no
  reconvergence credit, so the 5% derates act on the whole latency, and a
  tree with more latency (tile-b-10) raised these from 144 to 483. The rest
  are at RAM inputs and at scan inputs behind SLVT flops, whose clock-to-output
  is shorter than the 15 ps margin even on one leaf.
- Skew. With the RAM pins included, the spread is set by the lead given to
  the RAM clocks, which after routing comes out 5 to 20 ps off the placement
  estimate (the lane 0 register file 36 ps ahead of the earliest flop in
  tile-b-m3, against 15 set). With clock gating, the replay buffer's gated
  data words arrive 20 to 28 ps after the bulk of the flops, which doubles the
  flops' own spread (59.9 ps against 29.7 in tile-b-12). The tree builder's
  own skew also moved by 4 to 30 ps between placements with equal options,
  and ``-max_skew`` 10 or 0 did not change it.
