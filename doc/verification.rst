Verification status
===================

The subsystem testbench (``tb/link_subsystem_tb.sv``) runs eight tests
through sign-off: workload, latency, small_tlp, errors, clocking, resets, ring
and credits. With the elastic-buffer ECO it runs eleven, with watermarks,
buffer_errors and margins. The tile is tested where it stands, in the same bench. Sign-off
draws mutants from the RTL of both levels and counts a mutant as caught when
any test fails on it. This page lists the mutants that survived the draws on
the RTL of ``b0b514a``, and what became of each.

Mutants of the top draw
-----------------------

The top draw counted 86.7% of all mutants and 75.0% of control mutants caught
(bars 85% and 70%), on the bench as it stood before the two checks below.

====  ==========================================  ==================================================
No.   Mutant                                      Status
====  ==========================================  ==================================================
0     ``rx_descrambler.sv:104``, ``held_header``  Not observable. The field feeds only bits 33:32 of
      bit 0 stuck at 1                            the elastic-buffer word, which deskew never reads.
6     ``elastic_buffer.sv:152``, ``start_count``  Open. It differs only when a lane's fresh word
      bit 1 stuck at 1                            meets a held fault, and the lane then restarts up
                                                  to 16 cycles later. The errors test's SDS in place
                                                  of one lane's SKP does not reach it.
20    ``link_control.sv:165``, ``link_retrain``   Caught by the ring test, where a CONTROL write and
      stuck at 0                                  a bad STP land one cycle apart on port 2 and must
                                                  give one pulse.
28    ``link_tile.sv:90``, ``receive_rst_n``      Caught by the resets test: at most three receive
      stuck at 1                                  beats may reach a port while ``rx_rst_n`` is low.
91    ``tx_framer.sv:185``, ``forced`` stuck at   Caught by the errors test, which NAKs a long TLP
      0                                           ever later in the SKP window until only the forced
                                                  EDS keeps the interval at 37 blocks.
93    ``tx_framer.sv:322``, ``running`` stuck at  Not observable in specified behaviour; see the
      0                                           weakness below.
96    ``elastic_buffer.sv:160``, read threshold   Caught by the clocking test, which now moves every
      inverted                                    port to both lane-frequency extremes.
97    ``replay_buffer.sv:339``,                   Caught by the errors test when drawn on tile 2
      ``replay_request`` stuck at 0               (REPLAY_COUNT and the lost TLP). Drawn on tile 4
                                                  in CI on ``6a5c17f`` it survived: open.
108   ``lane_deskew.sv:248``, align-end           Caught in CI on ``6a5c17f`` by the errors test,
      condition inverted                          whose far end carries an SDS in place of one
                                                  lane's SKP, so that the tile must realign on the
                                                  SDS that follows.
====  ==========================================  ==================================================

Mutants 20, 28, 91, 96 and 97 were applied by hand to a copy of the RTL and
seen to fail the named test. The top's draw in CI on ``6a5c17f``, on the
testbench with the far-end SDS case, caught 93.3% of all mutants and 90.0% of
control mutants; its survivors are 0, 6, 93 and 97. Mutant 6 still needs a
fault placed to the word against a held fault at a restart, which the far-end
model cannot yet make, and the draw on tile 4 of mutant 97 needs the errors
test's NAK on that port.

Mutants of the tile draw
------------------------

The tile draw counted 93.3% and 90.0% (runs signoff-tile-8 and signoff-tile-9).
Mutant 109 was applied by hand and seen to fail.

====  ==========================================  ==================================================
No.   Mutant                                      Status
====  ==========================================  ==================================================
9     ``rx_framer.sv:113``, constant bit          Not observable. It sets one position bit only in a
      inverted in the walk start                  beat where a token error already skipped that
                                                  position and no TLP is open, where the bit can
                                                  only clear an inactive drop flag.
11    ``tx_tlp_input.sv:150``, ``lines_free``     Not observable. With 24 index entries of at most
      bit 5 inverted                              18 lines, ``lines_free`` never falls below 80,
                                                  and the comparison with 18 keeps its result.
90    ``credit_counters.sv:150``, core reset      Not observable in specified behaviour. The limit
      stuck at 0 in the limit enable              registers are reset by ``dl_reset`` one cycle
                                                  later, while ``credit_tx_limit_valid`` is low.
109   ``tx_tlp_input.sv:122``, final-beat         Caught by the workload and errors tests: once a
      compare stuck at 1                          port has taken four beats of a TLP,
                                                  ``tx_tlp_ready`` must stay high to eop.
====  ==========================================  ==================================================

Mutants of the ECO draw
-----------------------

The elastic-buffer ECO's configuration draws mutants at the top from the
patched RTL, with the patched testbench and its eleven tests. After the
review of the ECO's text (run eco-bench-2) it counted 93.3% of all mutants
and 90.0% of control mutants caught, against 86.7% and 85.0% in run
eco-bench-1. The draw repeats the top draw's places where the RTL did not
change, so survivors 0, 6 and 93 are those above, and 109 is mutant 108 of
the top draw under a new number. No survivor of the ECO's own logic is left.

====  ==========================================  ==================================================
No.   Mutant                                      Status
====  ==========================================  ==================================================
20    ``rx_front_end.sv``, reset of               Caught by buffer_errors. The lanes of every port
      ``live_before`` stuck at 1 (tile 2),        start at a third of the rate, so the write pointer
      which holds it at 0                         moves every third cycle, and the underflow as the
                                                  lanes leave the SDS comes three cycles after the
                                                  last move. Without ``live_before`` it is not
                                                  recorded, and the status read fails.
22    ``eb_watermark_source.sv:23``, lane 2's     Caught by watermarks. With the lanes in step each
      drop bit 1 inverted (tile 0)                lane's own DROP decides in turn, and lane 2's copy
                                                  of 12 reads 14, so port 0's base latency is already
                                                  high and the rise for lane 0 falls to about 0.
97    ``replay_buffer.sv:339``,                   Caught (now number 98) by buffer_errors, whose
      ``replay_request`` stuck at 0 (tile 4)      retrains before SDS and with slow lanes leave TLPs
                                                  of port 4 to the replay.
====  ==========================================  ==================================================

Mutants 20 and 22 were also applied by hand before the draw, and each failed
the named test. The new ``live_earlier`` stage, which widens the window before
an underflow to four cycles, is needed only at half the core rate, which the
collision case of port 4 alone reaches. A mutant that holds it at 0 on
another tile would survive, and the draw has not placed one there.

Known weakness
--------------

A NAK that starts no replay (its sequence number names no outstanding TLP)
leaves the transmit framer's replay mark set until the next replay. Until then
every SKP is held to the forced EDS at block 35 or 36 instead of being sent at
block 32. The interval stays within the 37 blocks that the SKP schedule allows
(Specification, Transmit framing), and the bench does not check it, which is
why mutant 93 survives. It was found by reasoning from that mutant, and no test
shows it.
