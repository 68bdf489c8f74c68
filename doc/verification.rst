Verification status
===================

The subsystem testbench (``tb/link_subsystem_tb.sv``) runs eight tests
through sign-off: workload, latency, small_tlp, errors, clocking, resets, ring
and credits. With the elastic-buffer ECO it runs eleven, with watermarks,
buffer_errors and margins, and every level also runs dl_init, which only the
tile with both ECOs passes. The tile is tested where it stands, in the same bench. Sign-off
draws mutants from the RTL of both levels and counts a mutant as caught when
any test fails on it. This page lists the mutants that survived the draws on
the RTL of ``b0b514a``, and what became of each.

Mutants of the top draw
-----------------------

The top bench and mutant draw on the testbench of ``d61fd45`` counted 93.3% of
all mutants and 95.0% of control mutants caught (bars 85% and 70%), with
mutants 0, 6 and 93 left. The draw takes the same mutants on every bench, so
the two runs below compare directly. The bench check of the tile passed on the
same testbench.

================  ===================  ===================  ==================
Testbench         All mutants          Control mutants      Survivors
================  ===================  ===================  ==================
``85cd8e3``       93.3% (28 of 30)     85.0% (17 of 20)     0, 6, 93, 97, 108
``d61fd45``       93.3% (28 of 30)     95.0% (19 of 20)     0, 6, 93
================  ===================  ===================  ==================

The figures of the runs did not change: ``tx_lane_bits_per_cycle`` and
``rx_lane_bits_per_cycle`` 126.03, TLP goodput 113.82, no avoidable IDL
dword, small-TLP throughput 103.81, ACK turnaround at most 15 cycles and NAK
replay at most 13 cycles.

====  ==============================================  ==================================================
No.   Mutant                                          Status
====  ==============================================  ==================================================
0     ``rx_descrambler.sv:104``, ``held_header``      Not observable. The field feeds only bits 33:32 of
      bit 0 stuck at 1                                the elastic-buffer word, which deskew never reads.
6     ``elastic_buffer.sv:152``, ``start_count``      Open. The lane misses its start only when a deskew
      bit 1 stuck at 1                                fault is held in the cycle in which the start is
                                                      due, and a fault then needs another lane that is
                                                      already reading. At an L0 entry the earlier lanes
                                                      can fault so soon only through their hold limit,
                                                      when the late lane starts more than 16 words after
                                                      them. A stream that stops on one lane leaves the
                                                      other lanes idle until that lane starts. No case
                                                      within the skew limit of 8 words reaches it.
20    ``link_control.sv:165``, ``link_retrain``       Caught by the ring test, where a CONTROL write and
      stuck at 0                                      a bad STP land one cycle apart on port 2 and must
                                                      give one pulse.
28    ``link_tile.sv:90``, ``receive_rst_n``          Caught by the resets test: at most three receive
      stuck at 1                                      beats may reach a port while ``rx_rst_n`` is low.
91    ``tx_framer.sv:185``, ``forced`` stuck at       Caught by the errors test, which NAKs a long TLP
      0                                               ever later in the SKP window until only the forced
                                                      EDS keeps the interval at 37 blocks.
93    ``tx_framer.sv:322``, ``running`` stuck at      Not observable in specified behaviour; see the
      0                                               weaknesses below.
96    ``elastic_buffer.sv:160``, read threshold       Caught by the clocking test, which now moves every
      inverted                                        port to both lane-frequency extremes.
97    ``replay_buffer.sv:339``, ``replay_request``    Caught by the errors test. The request is held for
      stuck at 0                                      one cycle only, so a NAK that comes while a TLP is
                                                      open loses its replay, and the TLP comes back only
                                                      with the replay timer. Every NAK of the SKP window
                                                      case must now bring its TLP back within 200 cycles.
108   ``lane_deskew.sv:248``, align-end condition     Caught by the errors test. The far end carries one
      inverted                                        lane's SKP as an SDS and sends two SDS blocks right
                                                      after it, and the tile must take up the stream at
                                                      them. In one of the attempts every lane restarts
                                                      on the last word of the first SDS, and the mutant
                                                      takes the SDS flag of the SKP word read before.
====  ==============================================  ==================================================

The drawn mutant 97 only keeps the replay request from being held. The first
hand check had removed the request altogether, which the REPLAY_COUNT check
caught, and that is why the draw on ``85cd8e3`` still counted it as a
survivor.

Mutants 6, 97 and 108 were applied by hand to a copy of the RTL, in the drawn
instance only. Mutant 108 fails the errors test on port 3, which stops
receiving after the third faulty SKP. Applied to every lane of every tile, it
fails on all eight ports. Mutant 97 fails the errors test on port 4. Mutant 6
passes the errors test, and the draw found no test that fails on it. Without
a mutant every test passes in Verilator and in the simulator.

SKP faults in the errors test
-----------------------------

The last phase of the errors test sends, on every port, eight SKP ordered sets
in which one lane carries an SDS instead, each followed by two SDS blocks on
every lane. The far end stays in L0 when the tile pulses ``link_retrain``.
Lanes that carry different ordered sets are a deskew fault, so the tile must
discard up to the next SDS and take up the stream there (Specification,
Tokens). The case checks these results for each port:

=====================================  ========================================
Check                                  Expected
=====================================  ========================================
TLP sent behind the SDS blocks         on the receive bus within 400 cycles
FRAMING_ERROR                          one more for each faulty SKP
``link_retrain``                       one pulse for each faulty SKP
=====================================  ========================================

The lane that carries the SDS moves on by one at every attempt, and the
interval before the faulty SKP steps from 32 to 35 blocks. This moves the
fault over the gearbox frame, and with it the point at which the lanes
restart their reads. At the end the port is retrained, so that the rest of
the run sees the front-end latency of a fresh start.

Mutants of the tile draw
------------------------

The tile draw counted 93.3% and 90.0% (runs signoff-tile-8 and signoff-tile-9).
Mutant 109 was applied by hand and seen to fail.

====  ==============================================  ==================================================
No.   Mutant                                          Status
====  ==============================================  ==================================================
9     ``rx_framer.sv:113``, constant bit              Not observable. It sets one position bit only in a
      inverted in the walk start                      beat where a token error already skipped that
                                                      position and no TLP is open, where the bit can
                                                      only clear an inactive drop flag.
11    ``tx_tlp_input.sv:150``, ``lines_free``         Not observable. With 24 index entries of at most
      bit 5 inverted                                  18 lines, ``lines_free`` never falls below 80,
                                                      and the comparison with 18 keeps its result.
90    ``credit_counters.sv:150``, core reset          Not observable in specified behaviour. The limit
      stuck at 0 in the limit enable                  registers are reset by ``dl_reset`` one cycle
                                                      later, while ``credit_tx_limit_valid`` is low.
109   ``tx_tlp_input.sv:122``, final-beat             Caught by the workload and errors tests: once a
      compare stuck at 1                              port has taken four beats of a TLP,
                                                      ``tx_tlp_ready`` must stay high to eop.
====  ==============================================  ==================================================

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

The tile draw of the ECO configuration applies each mutant to the tile RTL,
and so to all eight instances, and runs the same eleven tests through the top
bench. Its mutant numbers are its own. Two of its survivors, 22 and 23, were
in the ECO's logic (run signoff-tile-eco-2), and the bench now catches both.
The draw of run release-1.0 (signoff-tile-eco-3) counts 93.3%
of all mutants (28 of 30, and one more proved equivalent) and 95.0% of
control mutants (19 of 20), where the two survivors had held the first figure
at 86.7%. Survivors 10, 12 and 90 are mutants 9, 11 and 90 of the tile draw,
at the same places in the frozen RTL, and are not observable for the reasons
given there.

====  ==========================================  ==================================================
No.   Mutant                                      Status
====  ==========================================  ==================================================
22    ``rx_front_end.sv:353``, the age            Caught by buffer_errors. Around every underflow
      condition of ``underflow_moved``            that the bench expected to be recorded, the write
      inverted (all tiles), so that ``live`` is   pointer moved at least every third cycle, so one
      sampled only in the first and fifth         of those two cycles always showed a move. The
      cycles after an underflow                   bench now also drops the lanes of a running stream
                                                  to a quarter of the rate, with lane p % 4 two
                                                  words late. On ports 4 to 6 that lane underflows
                                                  two or three cycles after a move, and only the
                                                  next move, one or two cycles after the underflow,
                                                  qualifies the record. The mutant misses it, and
                                                  the status read fails (``EB_ERROR_STATUS reads
                                                  0000 after lane 0 underflowed at a quarter of the
                                                  rate, expected 0010`` on port 4).
23    ``eb_watermark_source.sv:18``, bit 0 of     Caught by watermarks. The add watermarks whose
      lane 1's add watermark copy stuck at 0      effect the test measured were 8 and 10, so bit 0
      (all tiles)                                 never decided. The add side now gives each lane in
                                                  turn an ADD of 9 against 8 on the others, on every
                                                  port, and the latency must rise by 0.5 to 1.5
                                                  cycles over all lanes at 8. The patched RTL gives
                                                  0.72 to 1.14. With the mutant, lane 1's 9 acts as
                                                  8, and the rise falls to -0.23 to 0.31 on all
                                                  eight ports.
====  ==========================================  ==================================================

Both mutants were also applied by hand to a copy of the patched RTL, and each
failed its test in Verilator, built and run as sign-off runs the bench. The
quarter-rate case catches mutant 22 only where the underflow falls two or
three cycles after a move. In this RTL that holds on ports 4 to 6. On the
other ports the mutant still sees a move in one of its two cycles (port 0
underflows in the cycle after a move). A change of the receive pipeline can
move that phase while the case still passes, because it checks only the
specified record.

Mutants of the InitFC spacing ECO's draw
----------------------------------------

The configurations of the tile with both ECOs and of the subsystem with it
draw mutants from the RTL with both patches and run the twelve tests. In run
release-1.1 (signoff-tile-eco2-3 and signoff-top-eco2-2, as in the first
sign-off of both levels) each counted 93.3% of all mutants (28 of 30) and 95.0%
of control mutants (19 of 20) caught. The survivors are those of the
elastic-buffer ECO's draws at the same places, 10, 12 and 90 in the tile draw
and 0, 6 and 93 in the top draw, none of them in the changed logic. The tile
draw placed one mutant in the InitFC timer (control mutant 92, bit 0 of
``initfc_timer`` stuck at 1), and ``dl_init`` caught it.

Revision B
----------

Revision B keeps release 1.1's testbench unchanged, and its RTL is release
1.1's patched sources byte for byte (run fold-b, ``make fold-check``). Its own
changes are in synthesis and layout: clock gates on enable registers, spare
cells, and new trees, scan orders and repairs. The sign-off of each level
proves the final netlist equal to the synthesized one and to the RTL, and
runs all twelve tests on the RTL and on both netlists. In run release-1.2 the
tile's draw counted 93.3% of all mutants (28 of 30) and 95.0% of control mutants, with survivors 10, 12 and 90 and the top's 93.3% and 95.0%, with survivors 0, 6 and 93. These are the survivors of release 1.1's draws at the same places, and none lies in logic that the revision changed, since it changed none.

The first sign-off of the revision (signoff-tile-b2 and signoff-top-b1) ran
only nine of the twelve tests, because the fold had taken the frozen levels'
design files, whose bench lists lack ``watermarks``, ``buffer_errors`` and
``margins``. Its tile draw then left mutants 22 and 23 alive, which those
tests catch (section *Mutants of the ECO draw*). The design files list all
twelve again from ``caf5eb7``.

Three unit testbenches were brought to the folded RTL, with every earlier
check kept and adapted to the specified change:

- ``link_control_tb`` takes the buffer retrain request as a fourth cause of
  ``link_retrain``: one pulse for each cause, one pulse for causes in adjacent
  cycles, the pulse in the cycle after the request, no pulse outside L0
  while a forced retrain still pulses there.
- ``ring_node_tb`` checks registers 10h to 14h as the elastic-buffer ECO
  specifies them: reset values, legal pairs and range ends on every lane and
  port, refused writes answered with an error and the kept value, sticky
  status bits, a set that wins over a clear in the access cycle, and the core
  reset.
- ``rx_front_end_tb`` drives the watermark settings and reads the error
  records and the retrain request, with new cases for a raised drop and a
  lowered add watermark, a change that waits for the next block start, an
  overflow before the SDS and a stopped stream.

A deliberate fault in a copy of the RTL was seen to fail each of the three.
The unit bench leaves out three rules of the error records (that only an
error in the cycle that starts a resynchronization is recorded, the exact
pointer-movement rule for an underflow, and that every qualifying underflow
is recorded), which the subsystem testbench covers.

Repairs of release 1.2
----------------------

Each repair of release 1.2's RTL has a test that fails on the RTL of
``d707a2e`` and passes on the repaired RTL. The commit of each repair quotes
both transcripts.

==================================  ==============================================  ========================================
Defect                              Test                                            On ``d707a2e``
==================================  ==============================================  ========================================
A replay start try that starts      ``replay_buffer_tb`` step 17: back-to-back      gap inside a TLP on the line stream (16
nothing cuts a TLP on the lanes     TLPs of 3 to 10 dwords, late ACKs, NAKs of      errors; seeds 1 to 8 fail)
                                    NEXT_RCV_SEQ - 1 every 1 to 25 cycles, then
                                    REPLAY_TIMER_LIMIT 0
An older ACK or NAK ends a running  ``replay_buffer_tb`` step 18: 22 TLPs           entries kept outstanding and replayed
purge early                         outstanding, ACK of the newest, then an ACK or
                                    NAK of the eighth 2 to 31 cycles later
Lane content outside L0 reaches     runs ``clocking`` (TS1 sets on the old grid in  no TLP after the return, status 0001 to
the next L0 entry                   RECOVERY, one to three EIEOS from the first L0  0009, extra ``link_retrain`` pulses
                                    cycle on a new offset) and ``buffer_errors``    (clocking 359 and buffer_errors 162
                                    (a lane losing alignment, random bits in        errors); every recovery phase of
                                    RECOVERY, a one-bit slip and a bad sync         ``rx_front_end_tb`` fails
                                    header, also with RECOVERY 400 cycles after
                                    the retrain request); the recovery scenario of
                                    ``rx_front_end_tb``
TLPs held by a relay station go     run ``dl_init``: a link down under              old TLPs sent on the next link and
out on the next link                back-to-back traffic on every port, the odd     received as new, credits over-advertised
                                    ports holding ``rx_tlp_ready`` low for 200      (41 errors)
                                    cycles
Reset assertion reaches kept state  ``tile_reset_edge_tb``: a reset input that      two ``link_retrain`` pulses for one
at one edge and not at another      rises less than 450 ps before an edge, seen at  write; NEXT_RCV_SEQ 1 with no TLP
                                    that edge by its synchronizer only              delivered
Core reset and acknowledge reach    ``ring_node_tb``: a core reset during an        the previous access's data without error
the ring side in either order       even-numbered write, the ring side's reset
                                    synchronizer one ring cycle late
RX_BAD_DLLP drops the excess of a   ``bad_dllp_count_tb``: runs of 8 to 12 bad      35 counted for 36; 32770 for 65534
run of bad DLLPs                    DLLPs, two a beat, and the counter's
                                    saturation
RX_BAD_TLP counts a TLP cut by a    ``rx_framer_tb`` phase 16: link down at 19      counted 1 at offsets 4, 7 and 9
link down                           offsets around three back-to-back TLPs
==================================  ==============================================  ========================================

The mutant draws of sign-off (run signoff-c) moved with the repaired RTL.
The tile's draw caught 90.0% of all mutants and 95.0% of control mutants,
the top's 93.3% and 90.0% (bars 85% and 70%).

===========  ============================================  ==================================================
Mutant       Change                                        Status
===========  ============================================  ==================================================
tile 10, 12  ``rx_framer.sv:113``, a constant bit, and     Open, as in release 1.2.
             ``tx_tlp_input.sv:150``, ``lines_free`` bit
             5
tile 29      ``reset_sync.sv:27``, lane 2's reset stuck    Not observable in the bench. The front end holds
             at 0                                          the lanes outside L0, and the lane state that the
                                                           reset would clear is cleared before the first L0
                                                           entry; this rests on reasoning, not on a proof.
top 0        ``rx_descrambler.sv:104``, ``held_header``    Not observable, as in release 1.2.
             bit 0 stuck at 1
top 5        ``elastic_buffer.sv:152``, ``start_count``    Open, mutant 6 of release 1.2 under a new number.
             bit 1 stuck at 1
top 90       ``replay_buffer.sv:486``, ``!open_tlp``       Open in the subsystem bench, which sends no NAK of
             inverted in the boundary hold of the replay   an entry that is not outstanding at a TLP
             reader                                        boundary. The replay buffer's unit bench catches
                                                           it (step 17, 58 errors), but sign-off draws
                                                           mutants against the subsystem bench alone.
===========  ============================================  ==================================================

Weaknesses of these tests and repairs:

- Replay reader. That bank conflicts and the in-flight limit cannot pause
  the reader inside a TLP right after a replay start rests on reasoning and
  random simulation, not on a proof. The margin is zero cycles where a held
  first line, a full in-flight count and one bank yield meet. Step 17 reads
  internal names of the replay buffer and draws its timing at random.
- Receive front end. A lane that lost alignment in L0 marks the first word
  of the next L0 as lost, which gives one ``rxb_error`` before the SDS that
  the framer ignores. A RECOVERY shorter than about two core cycles can pass
  the lane synchronizers unseen. After a deskew fault the latest lane
  restarts 14 words behind its write pointer, not 10, because the restart
  step comes from a lowest fill that lags. An overflow of a lane that first
  reaches 28 words while the group waits at a hold, growing by at most one
  word a cycle, is taken for an effect of the wait and not recorded; so is a
  lane written at twice the rate that overflows in the first waiting cycle.
  The slow PHY case was run only with RECOVERY 400 cycles after the request.
  Since the front end holds every lane outside L0, the four-state check sees
  no single reset removed from the receive front end in any of its starts,
  and its broken twin now shows a fault only in the start whose lane clocks
  begin at the release; no fault is known that only the start with the lane
  clocks stopped finds.
- Link down. The station flush relies on the switch core finishing a cut TLP
  before ``link_dl_up`` rises again, as the interface asks. DL_Init waits for
  ``rx_tlp_valid`` to stay low for 7 cycles; the latest old beat seen reached
  the port 4 cycles into DL_Inactive. A receive reset during DL_Inactive can
  hold beats back past that wait, and no test covers it. The InitFC timing
  of ports whose switch core holds ``rx_tlp_ready`` low is not timed.
- Resets. ``rx_tlp_valid``, the receive front end, framer and DLLP receiver
  and the node's normal answer path still take their resets at once; that no
  other register depends on the edge at which they see it rests on reasoning.
  The split test covers one phase and one register of each case, and the
  ring root's clocked reset has no test that fails on ``d707a2e``.

Second repairs of release 1.2
-----------------------------

Four more defects of the RTL were mended after the first repairs. Each has a
test that fails on the RTL of ``5f2515f`` and passes on the mended RTL, and
the commit of each mend quotes both transcripts.

==================================  ==============================================  ========================================
Defect                              Test                                            On ``5f2515f``
==================================  ==============================================  ========================================
Lanes that cannot deskew after an   run ``buffer_errors``, last phase on every      no ``link_retrain`` within 62 cycles of
L0 entry ask for no retrain, and    port: one lane's EIEOS with sync header 11b     the entry in all 24 entries (48
DL_Init never completes             after a link down and after RECOVERY in         errors); ``rx_front_end_tb``: no retrain
                                    DL_Active, one lane 24 words late after         request, or a record before it
                                    RECOVERY; two scenarios of
                                    ``rx_front_end_tb`` from reset
Beats of the old link reach the     run ``resets``, last phase: two link downs a    11 errors; beats of the old link at the
switch core after the empty report  port inside a ready hold of 1 to 4 cycles,      port up to 493 cycles after the far end
when a receive reset meets the      ``rx_rst_n`` low 0 to 2 cycles later for 300    took the tile's first InitFC1 of the
link down                           to 795 cycles; ``link_control_tb`` and a        next link
                                    monitor of ``rx_framer_tb``
The first InitFC2 set can begin     ``dllp_transmitter_tb``: FC_INIT2 from 1 to     36 of 544 trials out of order, 18 with
with NP or Cpl                      136 cycles after DL_Init with four framer       the first InitFC2 mistimed; run
                                    patterns; run ``dl_init``, whose model now      ``dl_init`` fails on port 6
                                    wants P first in every FC_INIT2
An older ACK or NAK in a beat's     ``replay_buffer_tb`` step 19, a DLLP receiver   ACK 20 then ACK 17 left TLPs 18 to 20
later slot hides the newer one      in front of the replay buffer: every order of   outstanding (7 errors); the merge
                                    two ACKs or NAKs in one beat, also across       reference of ``rx_framer_tb`` fails 3
                                    sequence number 4095                            times
==================================  ==============================================  ========================================

The mutant draws of sign-off (run signoff-d, on ``a248657``) moved with the
mended RTL. The tile's draw caught 86.7% of all mutants and 95.0% of control
mutants, the top's 93.3% and 90.0% (bars 85% and 70%). With the tests of
``114f01c`` and ``6fe56ee`` the same draws on ``84070d4`` (runs
mutants-e-tile and mutants-e-top, bench, coverage and mutants only) caught
90.0% and 95.0% at the tile and 93.3% and 95.0% at the top, with tile
survivors 10, 12, 29 and 90 and top survivors 0, 5 and 93.

===========  ============================================  ==================================================
Mutant       Change                                        Status
===========  ============================================  ==================================================
tile 10      ``rx_framer.sv:113``, a constant bit          Open, as in release 1.2.
tile 12      ``tx_tlp_input.sv:150``, ``lines_free`` bit   Not observable, by reasoning: with 24 index
             5 inverted                                    entries of at most 18 lines in 512, ``lines_free``
                                                           stays at 80 or more, and with bit 5 inverted at 48
                                                           or more, which still passes the comparison.
tile 22      ``rx_front_end.sv:403``, ``entry_unaligned``  Caught by run ``buffer_errors`` since ``114f01c``:
             stuck at 0 in the rule that keeps a buffer    an underflow before the first SDS with the far end
             error before the first SDS from asking again  held in L0 must give one ``link_retrain``; the
             through its record                            mutant adds a second 5 cycles later (8 errors).
tile 29      ``reset_sync.sv:27``, lane 2's reset stuck    Not observable in sign-off's two-state runs, as in
             at 0                                          the first repairs. The four-state simulator sees
                                                           lane 2's write pointer stay unknown in every run.
                                                           By reasoning, a receive reset while the far end
                                                           stays in L0 would differ, a case that no document
                                                           states and no run makes.
tile 90      ``credit_counters.sv:150``, the core reset    Not observable at the ports. The link-layer reset
             stuck at 0 in the enable of the credit        follows the core reset one edge later, so the
             limits' clock gate                            limit registers clear one cycle late, and only the
                                                           ``credit_tx_limit_*`` fields other than valid differ
                                                           for that cycle, while valid is low; no document
                                                           states them without valid. A side-by-side
                                                           simulation of both counters over 1,274 core resets
                                                           found no other difference.
top 0        ``rx_descrambler.sv:104``,                    Not observable: the bit feeds only bit 32 of the
             ``held_header`` bit 0 stuck at 1              elastic-buffer word, which the deskew does not read.
top 5        ``elastic_buffer.sv:152``, ``start_count``    Not observable within the interface's 8 words of
             bit 1 stuck at 1                              skew: the lane's start becomes a pulse every 16
                                                           cycles, which matters only when a fresh lane's
                                                           timer expires during a held deskew fault. Only the
                                                           entry with a lane 24 words late starts a lane 2
                                                           cycles later, with identical transcripts in six
                                                           runs; not proved equivalent beyond the limit.
top 90       ``replay_buffer.sv:486``, ``!open_tlp``       Caught by run ``errors`` since ``6fe56ee``: runs of
             inverted in the boundary hold of the replay   four NAKs of NEXT_RCV_SEQ - 1 while four two-line
             reader                                        TLPs go out at 12 offsets; the mutant gives the next
                                                           TLP its predecessor's first line (bad LCRC at the
                                                           far end, 4 errors with the mutant in tile 3).
top 93       ``tx_framer.sv:322``, ``running`` stuck at 0  The mutant never set the replay mark, which is what
             in the replay mark                            *Transmit framing* asks for after a NAK that starts
                                                           no replay. The third repairs removed that register
                                                           (``45ab4d0``), and the tests of *Third repairs of
                                                           release 1.2* require EDS at beat 123 there.
===========  ============================================  ==================================================

Weaknesses of these tests and mends:

- Deskew at L0 entry. In the subsystem bench every case with a lane that
  holds ends the wait by an overflow of the held lanes; only ``rx_front_end_tb`` reaches the 20-cycle
  hold timeout, with lanes about 15% slow. The late lane is tested after
  RECOVERY only, not after a link down. A fault early in the window whose
  restart still lands before the SDS now asks for a retrain that the lanes
  did not need (untested). With a PHY that stays in L0 after the request,
  each further fault in the window asks again. The retrain came 58 or 59
  cycles after the entry against the bench's bound of 62. The unit bench
  reads the deskew's internal fault, so it checks the rule and its timing
  rather than deriving them.
- Receive reset at a link down. The bench checks from the cycle in which the
  far end has decoded the tile's first InitFC1, some cycles after the report
  counts, so a beat in that gap would pass unseen; the window ends at the far
  end's DL_Active. 11 of the 16 link downs keep beats in the tile over the
  reset, and the bench's own random source gives the same draw on every seed.
  A receive reset that starts long before the link down, a release before
  the link trains, stopped lane clocks during this reset and holds longer
  than 4 cycles are not tested. The subsystem test still passes if the
  kept-beat signal leaves out the output register or takes the skid count
  alone; only ``rx_framer_tb`` catches these. Leaving the backup register out
  would open at most a one-cycle gap inside the 7-cycle count, which no test
  shows.
- InitFC2 order. The unit bench's framer patterns are modelled; in run
  ``dl_init`` 3 of 84 switches met a class under way, and none had an
  InitFC1 taken in the switch cycle. The unit bench sends no ACK or UpdateFC.
- Tests of the survivors. The underflow before the first SDS counts the
  ``link_retrain`` pulses over 20 cycles but does not time the one it sees,
  so a design that asks only through the record passes it; the RTL of
  ``5f2515f`` does. The lane rate and the eight EIEOS blocks that put the
  underflow there are a chosen margin (with one block it moves to the SDS
  cycle), and the status check takes any underflow bits. The NAK runs meet
  the reader at a TLP boundary in about 3 of 12 attempts a port; the bench
  checks that its sweep brackets the last replayed burst, not that the
  corner is reached, so a change of the tile's latencies can leave it
  passing without reaching it. REPLAY_COUNT is not checked there.
- ACKs in one beat. A sequence number ahead of every TLP sent, a protocol
  error, still hides the other DLLP of its beat, as the interface states
  (untested). Sequence numbers exactly 2048 apart count as older (untested,
  and out of reach with 24 replay entries). Across sequence number 4095 only
  ACK then ACK is tested. No subsystem run puts two ACKs or NAKs in one beat,
  so the subsystem bench's transcripts are the same with the old receiver.

Third repairs of release 1.2
----------------------------

Two more defects of the RTL were mended after the second repairs. Each has a
test that fails on the RTL of ``ed32730`` and passes on the mended RTL, and
the commit of each mend quotes both transcripts.

==================================  ==============================================  ========================================
Defect                              Test                                            On ``ed32730``
==================================  ==============================================  ========================================
No lane aligned at an L0 entry      run ``buffer_errors``, ``entry_fault_port`` on  no ``link_retrain`` within 1,030 cycles
(every lane's EIEOS lost): no       every port: every lane's EIEOS with sync        of the entry in all 24 entries, and
retrain, DL_Init never completes    header 11b after a link down (retrain within    no second pulse with the far end held
                                    1,030 cycles, then DL_Active) and after         in L0 (56 errors)
                                    RECOVERY in DL_Active (retrain, then a TLP
                                    received), and once more after RECOVERY with
                                    the far end held in L0 (two pulses exactly
                                    1,024 cycles apart)
A NAK or timer request that starts  ``tx_framer_tb``: ``replay_pending`` high for   36 data blocks between SKP after every
no replay leaves the transmit       1 to 3 cycles with no replayed line, in six     try (12 errors); run ``errors``: idle
framer's replay mark set, and       data beats up to the SKP window, then two       intervals of 37 blocks and 3.163 TLP
every SKP interval is 37 blocks     intervals of 31 data blocks; run ``errors``,    dwords a cycle against 3.634 before
                                    last phase on every port: NAK of the newest     (32 errors)
                                    TLP in place of its ACK, then idle intervals
                                    of 32 blocks, and with 256-byte TLPs back to
                                    back no longer intervals and at least 97% of
                                    the TLP rate before the NAK
==================================  ==============================================  ========================================

The mutant draws of sign-off (run signoff-e, on ``c25f97a``) moved with the
mended RTL. The tile's draw caught 90.0% of all mutants and 95.0% of control
mutants, with survivors 10, 12, 29 and 90 as in the second repairs; the top's
caught 93.3% and 100% (one control mutant equivalent), with survivors 0 and 5,
also as before. The earlier entries of these survivors stand.

Weaknesses of these tests and mends:

- Wait for the first SDS. A far end that sends no EIEOS at all is not run;
  the tile sees it as the case of every lane's EIEOS lost, since no lane
  aligns in either. The bound is not tested against a far end whose first
  SDS comes late but within 1,024 cycles, nor with the lane clocks stopped
  during the wait. The repeat every 1,024 cycles is tested once (two pulses)
  and only after RECOVERY. ``rx_front_end_tb`` has no case for the bound.
- Replay mark. The timer request that starts no replay (its entries purged by
  an ACK between the expiry and the try) is tested only in the unit bench,
  where ``replay_pending`` is a modelled pulse; no subsystem run makes it. The
  mend rests on the replay buffer holding ``replay_pending`` until the framer
  takes the first replayed line, which the existing replay latency and SKP
  deferral tests exercise but no assertion states. The rate comparison
  allows 3%, since 256-byte TLPs that straddle beat 120 make intervals of 32
  or 33 blocks with the phase.

Known weaknesses
----------------

The SKP fault case reaches the corner of mutant 108 only through the restart
timing of this RTL. The specification gives the restart point as 10 words
behind the synchronized write pointer, with a synchronizer of about four
words, so the case cannot derive where the lanes restart. A trace of the
current RTL shows every lane of every port restarting on the last word of an
SDS in at least one attempt. If the receive pipeline changes, the attempts can
miss that word while the case still passes, because it checks only the
specified recovery.

Every drop watermark whose effect the watermarks test measures is 12 or 14,
so bit 0 of a lane's drop copy is never checked. The add side has the odd
case above. On the drop side the two-word steps already rise by 1.26 to 2.49
cycles, which leaves a one-word step little margin.

In a trial on port 2 the deskew took up to 16 words of skew on one lane at an
L0 entry, where the specification promises 8. With 17 to 30 words the port
received nothing after the entry, with and without mutant 6. The corner of
mutant 6 was reached with 25 words, and there every line that the errors test
printed was the same for both designs. The trial was not kept in the bench.

InitFC spacing defect
---------------------

When DL_Init lasts longer than one InitFC period after an L0 entry, the second
InitFC set of the tile reaches the lanes 57 cycles after the first, where the
next set must start 64 cycles after the last one started (Specification,
Transmit framing). The first set waits behind the EIEOS and SDS while the
tile's period count already runs. Run ``dl_init`` keeps DL_Init going for
several periods at every kind of entry and times each set to the cycle. The
first set of an entry is timed from the cycle that DL_Init asks, which the
bench takes from the first cycle that it drives ``credit_rx_empty`` high, and
the first InitFC2 set from the tile's report of the far end's InitFC that
completes the three classes. With the frozen timer the run also shows 63
cycles after each set held back by the stall cycle and 60 to 62 after a SKP
block.

============================================  ==========================  ========================
Level                                         Release                     Run ``dl_init``
============================================  ==========================  ========================
``link_tile``, ``link_subsystem``             1.0, frozen tile            fails, listed as pending
``link_tile_eco``, ``link_subsystem_eco``     1.0, elastic-buffer ECO     fails, listed as pending
``link_tile_eco2``, ``link_subsystem_eco2``   1.1, both ECOs              passes
============================================  ==========================  ========================

On the levels without the fix the run's failure also stops the gate-level
runs, coverage and the mutant draw, which need every run to pass. Their rows
in the pending list name the defect. Before the run existed the far end
flagged the interval, but no test kept DL_Init going that long after an L0
entry. It was seen in a trial of the SKP fault case at an entry with the data
link down, which was not kept.

Mutants of the InitFC timer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Eighteen mutants of the patched InitFC logic in ``dllp_transmitter.sv`` were
applied by hand to a copy of the RTL with both patches and run through the
simulator, ``dl_init`` first and then the other eleven runs. Eleven failed
``dl_init``. Of the seven that passed every run, six cannot change an output,
and the bench was extended to catch the seventh.

======  ==============================================  =====================================
No.     Mutant                                          Status
======  ==============================================  =====================================
1-3     the count loaded at a set's first DLLP 1, 3, 0  caught by ``dl_init``
4-6     the load at every InitFC, at index 1 to 3, or   caught by ``dl_init``
        at index 2 only
7, 8    the load in every cycle of index 0, or while    equivalent
        the DLLP is held
9       the load at the request (the frozen timing)     caught by ``dl_init`` (57 cycles)
10, 11  the reload at the index wrap changed or         equivalent
        dropped
12      the period ends one cycle early                 caught by ``dl_init``
13      ``==`` for ``>=`` at the end of the period      equivalent (63 is the 6-bit maximum)
14, 15  no restart when DL_Init ends, or when the       caught by ``dl_init``
        phase changes
16      the index wraps to 1                            caught by ``dl_init``
17      the timer counts on past 63                     caught by ``dl_init`` since RECOVERY
                                                        inside a set was added (a set that
                                                        ends 62 or more cycles after its P)
18      the restart loads all ones                      equivalent
======  ==============================================  =====================================

The timer is read only while ``initfc_index`` is 3, and the index reaches 3
only through the take at index 0, which loads 2, so every value written while
the index is 0 is overwritten before it is read. That makes mutants 7, 8, 10,
11 and 18 equivalent, and leaves the reload at the index wrap without effect
since the patch. The six equivalences rest on that reasoning and on a random
lockstep simulation of the transmitter alone, 200,000 cycles each with framer
stalls of up to 120 cycles, in which no output differed (mutant 17 differed in
1,006 cycles). No formal proof was run.

Weaknesses of run ``dl_init``:

- The far end stops decoding when the link leaves L0, so the lanes at a link
  down inside a set are not checked, only the new set at P after it.
- After RECOVERY inside a set the rest of the set and the next P are bounded
  to 16 cycles, not timed, and their classes are not checked. The DLLP that
  the framer took before the cut is lost.
- At FC_INIT2 only two cases occur with this RTL: nothing due (23 times) and
  a held class (once, port 6). A held class whose next cycle is not a data
  beat, the next set's P pending at the change, and an InitFC1 taken in the
  change cycle are timed by the bench but reached only with mutated RTL or
  not at all.
- No entry asks during the EIEOS itself, only during the SDS (port 0).
- The due cycle of an entry assumes that ``link_state`` and
  ``credit_rx_empty`` pass the same registers into the tile, and that of
  FC_INIT2 that the phase changes in the cycle that the tile reports the
  completing InitFC. Both fit every case seen, and neither is checked on its
  own.
- After the link down under traffic at the end of the run, the odd ports hold
  ``rx_tlp_ready`` low over the retrain, so their first InitFC sets are not
  timed.
- The ordering at the change to FC_INIT2 (a first InitFC2 set of NP, NP, Cpl or
  Cpl, NP, Cpl) is in every release and is specified as it is. The run counts
  such sets and times them, and does not fault them.

