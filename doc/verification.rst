Verification status
===================

The subsystem testbench (``tb/link_subsystem_tb.sv``) runs eight tests
through sign-off: workload, latency, small_tlp, errors, clocking, resets, ring
and credits. With the elastic-buffer ECO it runs ten, with watermarks and
buffer_errors. The tile is tested where it stands, in the same bench. Sign-off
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
                                                  to 16 cycles later. No directed case exists yet.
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
97    ``replay_buffer.sv:339``,                   Caught by the errors test (REPLAY_COUNT and the
      ``replay_request`` stuck at 0               lost TLP).
108   ``lane_deskew.sv:248``, align-end           Open. It differs only when the align-end word is
      condition inverted                          the first word a lane reads after a restart.
====  ==========================================  ==================================================

Mutants 20, 28, 91, 96 and 97 were applied by hand to a copy of the RTL and
seen to fail the named test; the sign-off draw has not been rerun on the new
bench. Mutants 6 and 108 need a fault placed to the word against a SKP block
or a restart, which the far-end model cannot yet make.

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
patched RTL, with the patched testbench and its ten tests (run eco-bench-1).
It counted 86.7% of all mutants and 85.0% of control mutants caught. The draw
repeats the top draw's places where the RTL did not change, so survivors 0, 6,
93 and 108 are those above. Three more survived.

====  ==========================================  ==================================================
No.   Mutant                                      Status
====  ==========================================  ==================================================
20    ``rx_front_end.sv:325``, reset of           Open. It keeps ``live_before`` at 0, so that an
      ``live_before`` stuck at 1 (tile 2)         underflow counts only if the lane's write pointer
                                                  moved in the last two cycles instead of three. No
                                                  forced underflow met a pointer that had stood
                                                  still for exactly two cycles. Twelve underflows
                                                  with the lanes at 80% and at a third of the rate
                                                  all came one or two cycles after a write.
22    ``eb_watermark_source.sv:23``, lane 2's     Open. It changes the copy of a lane that never
      drop bit 1 inverted (tile 0)                binds. The drop needs every lane above its own
                                                  watermark and the add one lane below its own, so
                                                  a lane's pair shows only where it decides, and on
                                                  port P the bench makes only lane P mod 4 decide.
                                                  The ring test reads back every lane's register,
                                                  not its copy.
97    ``replay_buffer.sv:339``,                   Open in this draw, which places it on tile 4
      ``replay_request`` stuck at 0 (tile 4)      alone. Every run passes with it, the errors run
                                                  also by hand, so no test of port 4 needs the
                                                  deferred replay request. The replay timer cases
                                                  of ports 6 and 7 are the ones that need it.
====  ==========================================  ==================================================

The first ECO draw also left the underflow capture of tiles 0 to 3 without a
test, because only ports 4 to 7 forced an underflow. Every port now forces an
overflow and an underflow on two lanes.

Known weakness
--------------

A NAK that starts no replay (its sequence number names no outstanding TLP)
leaves the transmit framer's replay mark set until the next replay. Until then
every SKP is held to the forced EDS at block 35 or 36 instead of being sent at
block 32. The interval stays within the 37 blocks that the SKP schedule allows
(Specification, Transmit framing), and the bench does not check it, which is
why mutant 93 survives. It was found by reasoning from that mutant, and no test
shows it.
