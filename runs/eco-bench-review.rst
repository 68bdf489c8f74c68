Elastic-buffer ECO after the independent review
===============================================

The independent review of the ECO's text found ten faults (*Design review*,
ECO-1 to ECO-10). The patches of ``1517496`` and ``c2a4aba`` fix the behaviour
of four of them and cover all ten with directed cases. ``make kit eco-src``
applied them to a copy of the frozen sources, and ``signoff run
signoff/link_subsystem_eco.toml --only lock,design,bench,coverage,mutants -j
4`` judged the copy (run eco-bench-2). The verdict was SIGNOFF PARTIAL with
all five checks passed, in 25 minutes. ``signoff/link_tile_eco.toml`` passed
lock, design, bench and coverage on the same sources in 5 minutes.

Excerpts of the reports::

    PASS  bench        47 of 47 items passed, 380 s
    PASS  coverage     3 of 3 items passed, 400 s
    99.701 % (at least 90), 2332 of 2339 covered
    99.071 % (at least 90), 853 of 861 covered
    PASS  mutants      2 of 2 items passed, 1505 s
    93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

    link_tile_eco:
    PASS  bench        19 of 19 items passed, 310 s
    99.662 % (at least 90), 2067 of 2074 covered
    99.018 % (at least 90), 807 of 815 covered

==============================  ==========  ===========  ===========
Figure                          Target      eco-bench-1  eco-bench-2
==============================  ==========  ===========  ===========
bench runs                      <= 12       10           11
RTL simulation, all runs        < 40 s      21.4 s       34.2 s
transmit lane bits a cycle      >= 126.0    126.03       126.03
receive lane bits a cycle       >= 126.0    126.03       126.03
TLP goodput bits a cycle                    113.82       113.82
small-TLP lane bits a cycle                 103.81       103.81
ACK turnaround                  <= 16       14           14
NAK to first replayed dword     <= 16       12           12
line coverage, top              >= 90%      not run      99.7%
branch coverage, top            >= 90%      not run      99.1%
line and branch coverage, tile  >= 90%      not run      99.7%, 99.0%
mutants, all                    >= 85%      86.7%        93.3%
mutants, control                >= 70%      85.0%        90.0%
==============================  ==========  ===========  ===========

Survivors 20 (``live_before`` held at 0 on tile 2) and 22 (lane 2's drop copy
on tile 0) of run eco-bench-1 are caught, by buffer_errors and watermarks. The
survivors left are 0, 6, 93 and 109, all of the top draw's frozen logic, and
the verification status gives each.

Cause and fix
-------------

The new cases were also run in the simulator on the patches of ``7867768``,
before the fixes, to see that each fails there. Ring failed 56 times: DROP
values of 15 and 16 were taken, and refused writes answered with the refused
data. Margins accepted a DROP of 16 on every port, and at it port 7's lane 2
overflowed after about 2,000 cycles, which gave a retrain that the run did
not allow. Its stream stops at an ADD of 5 left an underflow record on port 1
(EB_ERROR_STATUS 0080h), the case of ECO-2. In buffer_errors, no port gave a
retrain within 300 cycles of the overflow before SDS, and the far end's
flow-control DLLPs went unreported until the testbench forced a retrain, the
case of ECO-3. The watermarks, resets and earlier runs
passed there, because ECO-6 to ECO-9 were faults of the text.

The first form of the underflow record, a wait for the write pointer to move
after the underflow, was not enough. In buffer_errors the far end's new stream
after a retrain began about 15 cycles after the old one ended, inside the
wait, so the final underflow of the stopped stream was recorded on most tiles.
The record now also needs a move in the four cycles before the underflow, and
a pause of nine cycles or more is never recorded. At half the core rate, in
the collision case of port 4, a window of three cycles before the underflow
missed a running lane, so it is four.

The first coverage build failed in the generated C++ (``__Vfork_30__sync``
was not declared), because the main process of the testbench had grown past
the size at which the simulator splits it, and the fork of the quiet-link
checks was split from its join. The ECO runs' settings moved into a function
and the checks run without a fork.

The start and restart fills stated in the specification were read in the
simulator with probes on the front end, in a copy of the sources that is not
committed: 10 or 11 words on the latest lane at a start and 14 or 15 after a
restart at the core rate.

Synthesis of the patched tile (``make eco-synth``) gave 41,714 cells,
9,300.3 um2 and 9,170 registers, against 9,054 for the frozen RTL, so 116
added as the *Elastic-buffer ECO* notes list them. The worst slack was
-47.9 ps, at the transmit gearbox of lane 2, which the ECO does not touch, and
no new or changed register was among the 20 worst endpoints.

Not checked
-----------

The tile's own mutant draw, gate simulation and every layout check did not
run, because the physical ECO does not exist yet. The rules of ECO-4 and
ECO-5 (placement away from the gearbox input registers, the lane inputs timed
again with slack of 0 or more, the new chain lengths) wait for its run. ECO-7
and ECO-9 have no directed case at the ports: the testbench cannot see the
fill or ``rxb_block_start``. The overflow at DROP 16 shows only with each lane
delayed by its own number of bits, and the bench met it on one port of eight.
A mutant that holds ``live_earlier`` at 0 on any tile but 4 survives every
run, as the verification status notes.
