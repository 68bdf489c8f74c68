Elastic-buffer ECO, bench and mutants
=====================================

``make eco-src`` applied ``eco/rtl.patch`` and ``eco/tb.patch`` of
``ab85cc1`` to a copy of the frozen sources, and ``signoff run
signoff/link_subsystem_eco.toml --only lock,design,bench,mutants -j 4`` judged
the copy (run eco-bench-1). The verdict was SIGNOFF PARTIAL with lock, design,
bench and mutants passed, in 22 minutes. The bench
runs ten tests, the eight earlier ones and ``watermarks`` and
``buffer_errors``, in 21.4 s of simulation against the limit of 40 s.

Excerpts of the report::

    PASS  bench        46 of 46 items passed, 112 s
    PASS  mutants      2 of 2 items passed, 1316 s
    86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

``signoff/link_tile_eco.toml`` passed lock, design and bench on the same
sources (18 of 18 bench items). The throughput and loop figures are those of
the frozen tile.

==============================  ==========  ======  ======
Figure                          Target      Frozen  ECO
==============================  ==========  ======  ======
transmit lane bits a cycle      >= 126.0    126.03  126.03
receive lane bits a cycle       >= 126.0    126.03  126.03
TLP goodput bits a cycle                    113.82  113.82
small-TLP lane bits a cycle                 103.81  103.81
ACK turnaround                  <= 16       14      14
NAK to first replayed dword     <= 16       12      12
mutants, all                    >= 85%      86.7%   86.7%
mutants, control                >= 70%      85.0%   85.0%
==============================  ==========  ======  ======

The frozen column is the frozen bench on the frozen RTL, run the same way. In the
watermarks test the mean flow-control report latency rose by 3.6 to 4.6
cycles on every port when the late lane's drop watermark went from 12 to 16,
and fell by 3.9 to 4.4 cycles when its add watermark went from 10 to 6, each
against 4 words of watermark. In buffer_errors every tile recorded exactly
the forced overflow and underflow, and a clear met the error one cycle
before, in and after its own cycle on ports 3 and 4 within four attempts.

Synthesis of the patched tile gave 41,513 cells and 9,279 um2 against 41,759
cells and 9,247 um2 for the frozen RTL, and a worst slack of -125.3 ps against
-73.5 ps, both at paths that the ECO does not touch (``u_rx_lcrc``
``tlp_distance`` from the core reset). The new and changed registers have
356 ps of slack or more at synthesis, without wires.

The first run of this configuration failed the bench build, because the
simulator lost the join of the final checks' fork, one of whose branches
declared its own variable. The status reads moved into a task of their own. The first mutant draw left the
underflow capture of tiles 0 to 3 without a test, since only ports 4 to 7
forced an underflow, so every port now forces both kinds. The survivors and
what became of them are in the verification status. The layout groups, the
tile's own mutant draw and gate simulation did not run, because the physical
ECO does not exist yet.
