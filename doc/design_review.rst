=============
Design review
=============

Before design work began, the architecture was reviewed independently of its
writing: the review had only the requirements and the plan, and worked
concrete cases through them (areas and pin counts against the floorplan,
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards). Each fault below was shown with a failing case, and the
specification carries the fix. No requirement was
eased. Cases DR-1 to DR-9 were found in that review, and R2-1 to R2-5 when the
units and their interfaces were defined. The elastic-buffer ECO changes the
architecture after the freeze, so it was reviewed the same way, independently
of its writing, from the requirements and the ECO's text, working concrete
cases. Its faults are ECO-1 to ECO-10, and the patches and the specification,
section *Elastic-buffer ECO*, carry the fixes. The InitFC spacing ECO was
reviewed in the same way, from the ECO's text, the patched RTL and the
testbench, with each case measured in simulation of the patched design. Its
faults are IS-1 to IS-10, and the specification, section *InitFC spacing ECO*,
and the testbench carry the fixes.

Bench runs are named by their ``+test`` value, unit testbenches by their file
in ``tests/unit``, and make targets by name. A cell marked *pending* names a
check or a run record in ``runs/`` that does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - The elastic buffer's write half was reset only by ``rx_rst_n`` and its
       read half only by ``core_rst_n``. With ``rx_rst_n`` alone at write
       pointer 37 and read pointer 34, the write pointer returns to 0, five
       Gray bits change together, and the read side can see a fill of 30
       (old words read again) or 62 (a false overflow).
     - serious
     - ``rx_rst_n`` is also synchronized into the core clock and holds the
       read halves, deskew and framer, and ``core_rst_n`` joins each lane's
       reset, so both halves are always reset together.
     - ``resets``. ``make xprop`` (four-state reset check, lane clocks stopped
       until ``rx_rst_n`` releases) no longer sees a read half left out of the
       receive reset, since the front end holds every lane outside L0 and the
       read halves are cleared before the next L0 entry.
   * - DR-2
     - A 17-beat TLP has sent 14 beats when the switch core holds ready low
       past what the skid buffer and station absorb. Its ``eop`` is dropped,
       the next TLP merges with it, and since it had already passed its checks
       it is acknowledged, lost, and its credits never come back.
     - serious
     - One skid entry is kept for a closing beat. Every cut TLP ends with
       ``eop`` and ``error``. An overflowed TLP does not advance NEXT_RCV_SEQ,
       gets a NAK and is not counted for credits, so the partner replays it
       and none is lost. Ready may stay low for up to 4 cycles without an
       overflow.
     - ``credits`` (ready sweeps, overflow on port 6), ``errors`` (sync header
       in mid-TLP); ``rx_framer_tb``
   * - DR-3
     - A SKP falls due about 43 times in 6,500 cycles and needs EDS in a data
       block's last dword, so the block is padded with IDL. Counting that IDL
       and the SKP as idle caps the throughput figure at 121 to 125.8, below
       the target of 126.0, whatever the framer does.
     - serious
     - The figure counts what the lanes move. Only an avoidable IDL, sent
       while a packet was ready and the framing rules let it go, is lost.
       Receive counts the words read from the elastic buffers before SKP
       handling.
     - ``workload``
   * - DR-4
     - "Transmitter idle" held only at one instant. A 256-byte TLP offered in
       the cycle a received TLP ends reaches the framer before the ACK and
       delays it to about cycle 26.
     - serious
     - Idle holds over the whole interval, from the received packet's last
       dword until the ACK or replay has started. A TLP offered inside it goes
       first, and the ACK follows within the AckNak latency timer.
     - ``latency``, with a TLP offered 0 to 8 cycles after the received TLP
   * - DR-5
     - SKP deferral covered only a waiting ACK or NAK DLLP. When a SKP falls
       due as a NAK's replay reaches the framer, the framer commits EDS, and
       the replayed TLP waits for the EDS beat, the SKP block and a
       sync-header stall: 17 cycles.
     - serious
     - A due SKP waits from the cycle an ACK or NAK is scheduled, or a NAK or
       replay timeout is decoded, until the first dword of that DLLP or
       replayed TLP has gone. EDS is committed only in a block's last beat,
       and the nominal interval of 32 blocks keeps SKP within 37.
     - ``latency`` (gearbox phase and SKP coverage printed); ``tx_framer_tb``
   * - DR-6
     - With two relay stations on every bus, 271 bits a port, two entries
       each, eight ports, the spine needs about 8,700 flops and as many
       select cells, about 17,300 cells against an estimate of 12,000.
     - serious
     - One two-entry station per bus in the north band. Tiles drive the spine
       from output registers and take its inputs into registers, and the
       tile's inner budgets are derived for the farthest tiles.
     - spine cell count at the first top-level synthesis; flat timing from
       tiles 3 and 7 to their stations (run flat-3: 191.0 and 170.7 ps of
       setup slack inward at SS)
   * - DR-7
     - Sign-off adds the stated RAM power to the power that the RAM Liberty
       already gives. The register file's Liberty charges 1.345 pJ on each edge
       of both clocks, so each elastic-buffer RAM counts about 7 mW instead of
       1.5 mW, and a tile's RAMs about 39 mW instead of 14 mW.
     - serious
     - The build writes a copy of each RAM Liberty without its power groups
       (timing unchanged, not committed), and the configurations name it.
     - power report with 14.1 mW of RAM power a tile and the tile's drop
       check (run signoff-tile-9, 0.48%); the top's drop check is open, since
       sign-off draws each tile's power at one point
   * - DR-8
     - With constant watermarks, synthesis reduces each comparator to a few
       gates and no watermark net survives, so the later change would have to
       rebuild eight comparators inside flattened logic.
     - minor
     - The watermarks come from ``eb_watermark_source``, whose output nets
       are kept (kept hierarchy and dont_touch).
     - check after synthesis that the nets exist; the ECO on the frozen
       database (run tile-eco-3) and its equivalence proofs
   * - DR-9
     - R270 maps a pin at height y to x = y, so the south replay RAM would
       have its read data at the spine end, 84 um from the north RAM's, on a
       NAK loop with no cycle to spare.
     - minor
     - The south RAM is the north one mirrored about the tile's long axis,
       with pins facing north and read data at the east end.
     - ``make floorplan-check`` (orientation from the placed pin boxes) and its
       broken twin; replay read slack at placement, +366.4 ps at SS from
       replay RAM bank 0 to ``out_data[123]`` (run tile-9, 5_place)
   * - R2-1
     - No unit sent the EIEOS and SDS that a receiver needs before a data
       stream, so the partner never started parsing after L0 entry.
     - serious
     - On every entry to L0 the transmitter sends one EIEOS and one SDS
       through its own scrambler and gearbox, then the data stream. Outside
       L0 the lane outputs are 0 and the PHY owns the lanes.
     - link bring-up in every bench run, again after each retrain in
       ``errors`` and ``ring``; ``tx_framer_tb``
   * - R2-2
     - A non-posted TLP without credit held the shared transmit bus, so
       posted TLPs and completions behind it could not pass, and the fabric
       could deadlock.
     - serious
     - The tile reports every transmit credit limit on
       ``credit_tx_limit_*``. The switch core counts consumption and offers
       only TLPs whose credits it has reserved, so the tile never waits for
       credit.
     - ``credits``, port 7 (non-posted credits held while posted TLPs pass)
   * - R2-3
     - A framing error did not request retraining, and the receiver went on
       parsing from a wrong position, so TLP payload could be taken for a
       valid ACK.
     - serious
     - On a framing error the receiver discards every TLP and DLLP until the
       next SDS and pulses ``link_retrain``.
     - ``errors``, port 2 (corrupted STP with a valid ACK in the payload);
       ``rx_framer_tb``
   * - R2-4
     - A gap in ``tx_tlp_valid`` inside a TLP left the framer without data in
       the middle of a packet on the link.
     - serious
     - ``tx_tlp_valid`` stays high from sop to eop, and the testbench asserts
       it. A sop is accepted only when the replay buffer has room for the
       whole TLP, so the tile takes the rest at one beat a cycle.
     - assertion in every bench run; ``replay_buffer_tb``
   * - R2-5
     - After a link drop or a core reset with TLPs still held in the switch
       core, the tile advertised its full initial credits again, more than
       the switch core had free.
     - serious
     - DL_Init starts only after ``credit_rx_empty`` has shown the switch
       core's receive buffers empty. Releases before then are ignored.
     - ``credits``, link down and core reset with TLPs held in the switch core
   * - ECO-1
     - A DROP of 16 was legal. With DROP 16 on every lane, the lanes at
       +5,600 ppm, lane 3 latest and lane 1 eight words early, lane 3's third
       word is sampled in a gearbox dip (16 against a level of 17), so no
       drop. Lane 3 drifts on to DROP + 2, and lane 1, whose pause falls on a
       later stream word than lane 0's, sits one word higher still. Lane 1
       reaches 28 before the next SKP: an overflow, a framing error and a
       retrain with a legal setting.
     - serious
     - The peak is derived with every term as DROP + 12, and DROP is limited
       to 12 to 14, which keeps it 2 words below the overflow level. The
       frozen value 14 is the highest.
     - ``margins`` (the highest DROP accepted must be 14, then 4,000 cycles
       at it with lane 3 eight words late and every lane at its own pause
       phase, at +5,600 ppm); ``ring`` (DROP 15 and 16 refused). Run on the
       earlier patches, ``margins`` overflowed on port 7 at DROP 16 (run
       eco-bench-2).
   * - ECO-2
     - A stream that stops can leave an underflow record. With ADD 5 and the
       lanes at -5,600 ppm, the latest lane runs at 2 to 4 words. When the
       link leaves L0, its write pointer last moves in cycle c0 with a fill
       of 3, the read due in c0 + 3 sees 1 and underflows, and the rule of
       a move within the last three cycles records it. A run that expects
       EB_ERROR_STATUS to read 0 then fails.
     - moderate
     - An underflow is held five cycles and recorded only if the lane's
       write pointer moved in the four cycles before it and moves again in
       its own cycle or the four after. A pause of nine cycles or more is
       never recorded.
     - ``margins`` (three stream stops a port at ADD 5 and -5,600 ppm, at
       chosen gearbox frame words; on the earlier patches one was recorded,
       on port 1);
       ``buffer_errors`` (every underflow of a running lane recorded, also at
       a third of the rate)
   * - ECO-3
     - A buffer error does not always give a framing error or a retrain,
       because the framer takes errors only in an active stream, which
       starts at SDS. An error between L0 entry and the SDS sets its status
       bit, the lanes restart past the SDS, FRAMING_ERROR does not count, no
       ``link_retrain`` comes, and DL_Init never completes.
     - moderate
     - A buffer error that starts while the lanes are not deskewed asks
       ``link_control`` for a retrain, which pulses ``link_retrain`` while
       the link is in L0. An error in a deskewed stream still retrains
       through its framing error, with one pulse.
     - ``buffer_errors`` (an overflow before SDS on every port, lanes 0 to 2
       at twice the rate and lane 3 eight words late, must retrain within
       300 cycles, which the earlier patches did not; one pulse for each
       error in a stream)
   * - ECO-4
     - The claim that the lane zone's thin setup slack is not spent rested on
       the logic alone. The new flops and comparators are placed in the lane
       zone and 48 nets are routed into it, and the +10 ps of slack is about
       14 um of cell movement. No placement, routing or re-timing rule bound
       the physical ECO.
     - moderate
     - New cells go only into free sites at least 10 um from the gearbox
       input registers, the cells and nets of the lane-input cones stay as
       they are, and the lane inputs are timed again at SS with extracted
       parasitics, with setup slack of 0 or more.
     - the ECO stage, which stops if a new cell stands within 10 um of a
       gearbox input register (nearest 46.6 um) or a net of a lane-input cone
       is touched (none), and ``eco-lane-check-broken``; the ECO tile's
       sign-off (run signoff-tile-eco-2, setup slack +10.2 ps at SS). The rule
       first kept new cells out of the gearbox registers' rows; it now locks
       every frozen cell during legalization, which is what the row rule
       guarded, and 93 new cells share a row with a gearbox register at more
       than 46 um
   * - ECO-5
     - The register list for the physical ECO left out scan: 100 new flops
       with no chain, the scan pins frozen and chains limited to 800. The
       capture registers were named ``u_rx_front_end/eb_overflow[3:0]``,
       the name of the frozen nets that the ECO taps.
     - moderate
     - The 116 new flops join the core-clock chain of their nearest flop by
       location, which keeps every chain at 740 flops or fewer against 624
       frozen. The records are ``overflow_record`` and
       ``underflow_record``, and the tapped nets keep their frozen names.
     - register list in the *Tile ECOs* notes; chain lengths (633
       to 681 in chains 5 to 9) in the run record of the ECO levels' first
       sign-off; ``scan-shift-eco`` and ``scan-shift-top-eco``
   * - ECO-6
     - The text said that the drop decision follows the lane with the
       highest DROP. With lane 0 late and lane 1 two words ahead, DROP 14 on
       lane 1 and 12 on lane 0 drop at a latest-lane fill of 12, not 14.
     - minor
     - Both rules are stated by lead: an add follows the largest ADD minus
       lead, a drop the largest DROP minus lead. A pause can take a word off
       a lead, so a tie decides only at some SKP blocks.
     - ``watermarks`` (with lane p mod 4 three words late, a leading lane's
       DROP of 14 leaves the latency as it was, and the late lane's raises
       it by 2 cycles)
   * - ECO-7
     - The text said that neither decision acts right after a restart. A
       start at 10 words dips to 9 below an ADD of 10, and a restart, whose
       step is taken from a registered fill, meets a DROP of 12 at the first
       SKP even at 0 ppm.
     - minor
     - The start fill (10 or 11 words) and the restart fill (14 or 15) are
       stated, and that the first SKP blocks after either may add or drop
       as any can. The earliest lane stays at 24 words or fewer, so no margin
       is lost.
     - no directed test; the fills were read in simulation with internal
       probes, and ``margins`` restarts every port three times at the range
       ends with no error
   * - ECO-8
     - Reset behaviour of the new state was not stated. A receive reset in
       the cycle of lane 2's overflow loses the error, the copy is reset by
       the receive reset and not the core reset, and the interface said that
       a write already made stands, while a core reset returns EB_WATERMARK
       to 0E06h and the status to 0.
     - minor
     - A reset table (what each reset clears, the copy reloading while the
       lanes are not deskewed), a row for a receive reset meeting an error,
       and the corrected row for a core reset after a taken access.
     - ``resets`` (pairs kept through receive resets, 0E06h after the core
       reset); ``buffer_errors`` (status kept through a receive reset)
   * - ECO-9
     - "A new pair applies within about 6 core cycles of the write" could
       not be checked, and is wrong for a write just after the start of the
       data block that carries EDS, which applies 10 to 25 cycles later. A
       write in the cycle of ``rxb_block_start`` misses that block.
     - minor
     - The exact rule against ``rxb_block_start``: the copy loads at the end
       of that cycle with the register's value, a write in the same cycle
       waits for the next block, and the requests follow two cycles after
       the load.
     - no directed test: the testbench cannot place a write against
       ``rxb_block_start``; the rule follows from the copy's load enable
   * - ECO-10
     - A refused write of 0000h could not be told apart from a tile in core
       reset, since both answered with the error bit and data 0.
     - minor
     - A refused write answers with the value that the register keeps, which
       is legal and so never 0 and never the refused data. The ring node
       takes a write's answer from the registers, which return the data
       written for every other write.
     - ``ring`` (every refused write must answer with the kept value, and
       writes to unknown addresses still answer with the data written)
   * - IS-1
     - The FC_INIT1 to FC_INIT2 row named the wrong trigger and the wrong first
       set. In run ``dl_init``, port 6, InitFC1 P is taken in cycle 2606 and
       ``initfc_phase`` rises in 2607 with nothing held; the tile then sends
       InitFC2 NP, NP and Cpl (2608, 2610, 2612) and InitFC2 P only in 2672.
     - major
     - The row gives the start to the cycle and the first InitFC2 set (NP, NP,
       Cpl or Cpl, NP, Cpl), and says that every release does the same. The
       order is not changed by the ECO.
     - ``dl_init`` (port 6 reaches the case)
   * - IS-2
     - "Plus the transmitter's two cycles" was one cycle. Port 4: DL_Init asks
       in 1243 and P is taken in 1244, a data beat.
     - major
     - P goes in the first data beat from the cycle after DL_Init asks, 3
       cycles after ``credit_rx_empty`` is first registered high.
     - ``dl_init`` (later entries on six ports)
   * - IS-3
     - Run ``dl_init`` did not time the first set of an entry or of FC_INIT2,
       though the text said it timed every set. A copy with P one cycle late at
       every later entry, and one with P at A+10 at every L0 entry, both passed.
     - major
     - The testbench gives the first InitFC DLLP of each entry and of FC_INIT2
       a due cycle from the rules of the specification.
     - ``dl_init``
   * - IS-4
     - "DL_Init starting 0 to 67 cycles after the entry" named the bench's
       hold of ``credit_rx_empty``, not the request, and no entry asked while
       the EIEOS or SDS was still going out.
     - minor
     - The run's description gives the request's place, and port 0 asks
       during the SDS at its second entry.
     - ``dl_init``; no entry asks during the EIEOS itself
   * - IS-5
     - The run's description said the lanes were checked at a link down inside
       a set, but the far end stops decoding when ``link_state`` leaves L0,
       before the cut set reaches the lanes.
     - minor
     - The description names what the framer has taken at the cut and checks
       only the new set at P.
     - no directed test of the lanes at the cut: the far end stops decoding
       when the link goes down
   * - IS-6
     - The run's pass condition listed three events where the testbench
       requires four: a set split by a SKP block was left out.
     - minor
     - The description lists all four.
     - ``dl_init``
   * - IS-7
     - An unhindered first DLLP is taken with the timer at 1, not 2, and the
       DLLP that restarts the period is the one of index 0, which after
       FC_INIT2 begins can be NP or Cpl.
     - minor
     - The *Registers* text says that the timer holds 2 in the cycle after the
       DLLP of index 0 is taken.
     - ``dl_init`` (the 64-cycle intervals)
   * - IS-8
     - The text named only the 57-cycle interval at L0 entries. With the frozen
       timer a P held back by the stall cycle is followed by 63 cycles (15
       sets in run ``dl_init``), and one held back by a SKP block by 60 to 62.
     - minor
     - The ECO's description names both.
     - ``dl_init`` (fails on both earlier tiles at these intervals too)
   * - IS-9
     - The RECOVERY row covered DL_Active only. From DL_Init the set goes on
       after the new EIEOS and SDS, and when the framer stops inside a set for
       more than a period the next P follows the set at once (P 3, NP 80, Cpl
       82, next P 85 in a bench of the transmitter alone).
     - minor
     - The row covers both, and the rules say that they bound the next P from
       below.
     - ``dl_init`` (RECOVERY for a period inside a set on every port; the rest
       of the set and the next P must follow within 16 cycles)
   * - IS-10
     - The run's log printed the frame beat as the position modulo 4, so port
       6's P at lane cycle 133 (block 1, beat 3) read beat 0.
     - minor
     - The log prints the beat within the frame.
     - ``dl_init`` log
