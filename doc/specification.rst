==================================
Ballater-PLT link subsystem
==================================

The link subsystem is the data link layer of eight PCIe 5.0 x4 ports of a
storage fabric switch, built in ASAP7 for a 1.0 GHz core clock. Each port is a
hardened tile, ``link_tile``, placed between four SerDes lanes and the switch
core. The top level, ``link_subsystem``, holds the eight tiles, the spine that
carries every port's buses to the switch core at the north edge, and the root
of the register ring. Link training is outside the subsystem, and its state
arrives on ``link_state``. Transaction ordering and receive buffering are in
the switch core, and the receive credits describe that buffering.

Each direction of a port moves 128 bits per core cycle, less one cycle in 65
for the 128b/130b sync headers. The first synthesis gives about 40,000 cells a
tile with the default index depth of 24, and the subsystem holds 48 SRAM
macros.

Levels and clocks
=================

====================  ================================================  ==========================
Level and module      Contents                                          Instances
====================  ================================================  ==========================
``link_tile``         one x4 port, 4 elastic-buffer RAMs, 2 replay      ``u_tile0`` to ``u_tile7``
                      RAMs
``link_subsystem``    relay stations, ring root, the eight tiles        top
====================  ================================================  ==========================

Port P is tile P. Tiles 0 to 3 form the east column, north to south, placed
R0. Tiles 4 to 7 form the west column, north to south, placed MY.

=========================  ==========  ==========================================================
Clock                      Period      Drives
=========================  ==========  ==========================================================
``core_clk``               1.000 ns    all link logic, lane outputs, relay stations
``lane<L>_rx_clk``         0.9944 ns   one lane's receive path up to its elastic-buffer write port
``ring_clk``               4.000 ns    ring side of each ring node, ring root
=========================  ==========  ==========================================================

The lane clocks are the recovered receive clocks, 1 GHz with up to 5,600 ppm
of offset, and are timed at the fast end. All clocks are mutually
asynchronous. Every clock has 30 ps of setup and 8 ps of hold uncertainty. The
functional mode is timed at SS 0.63 V 100 C and FF 0.77 V 0 C with 5% on-chip
variation, and 10% on the RAMs, whose Liberty is typical only. In the scan
shift mode every clock runs at 10 ns and ``scan_enable`` is held at 1. There
are no generated clocks apart from clock-gate outputs.

Tile units
==========

The receive path runs from the lane inputs to the receive bus, the transmit
path from the transmit bus to the lane outputs, and a few shared units close
the loops between them.

=======================  ===========  ================================================================
Unit                     Clock        Function
=======================  ===========  ================================================================
``rx_gearbox``           lane L       block alignment by EIEOS at any bit offset, sync-header check,
                                      one 32-bit payload word in 64 of 65 cycles
``rx_descrambler``       lane L       23-bit LFSR with the lane seed, ordered sets unscrambled
``elastic_buffer``       both         write half in the lane clock, read half in the core clock, Gray
                                      pointer synchronizer, SKP add and drop, overflow and underflow
``lane_deskew``          core         aligns the lanes at the end of a SKP or SDS, unstripes to beats
``rx_framer``            core         STP, SDP, IDL, EDB and EDS tokens, framing errors
``rx_lcrc``              core         LCRC check in two stages, sequence check, NEXT_RCV_SEQ
``dllp_receiver``        core         CRC-16, ACK, NAK, InitFC and UpdateFC decode
``rx_tlp_output``        core         receive bus with skid buffer, ``error`` at the end of a bad TLP
``tx_tlp_input``         core         transmit bus, space and entry check
``tx_sequencer``         core         NEXT_TRANSMIT_SEQ, STP token, line alignment
``tx_lcrc``              core         LCRC in two stages
``replay_buffer``        core         two replay RAMs, replay index, ACK purge, replay, timer
``dllp_transmitter``     core         ACK, NAK, InitFC and UpdateFC with CRC-16
``tx_framer``            core         packs TLPs and DLLPs, IDL, EDS, SKP schedule, L0 entry
``tx_scrambler``         core         per lane, data blocks only
``tx_gearbox``           core         sync headers, 65 lane words per 64 payload words
``ack_nak_scheduler``    core         ACK and NAK requests, NAK_SCHEDULED, AckNak latency timer
``credit_counters``      core         receive credits advertised and consumed, transmit limits
``link_control``         core         DL_Inactive, DL_Init, DL_Active, ``link_retrain``
``ring_node``            ring, core   ring flits, register access by handshake
``tile_registers``       core         register map
=======================  ===========  ================================================================

Loop budgets
------------

Both loops start and end at the lane edge and are counted in core cycles, from
the cycle in which the last dword of the received packet is in the elastic
buffers' read data (cycle 0) to the cycle in which the first dword of the
answer is in the lane output registers. The limit is 16 cycles for each, with
the transmitter idle: no TLP is offered or being sent, and no other DLLP is
pending, from the received packet's last dword until the ACK or the replay has
started. A TLP offered inside that interval is sent first, and the ACK then
follows within the AckNak latency timer.

=====================================================  ========  ========  =====================
Step                                                   ACK       NAK       Result ready in cycle
=====================================================  ========  ========  =====================
EB read, SKP removal, deskew (``rxb_*`` register)      1         1         1
framing parse (framer output register)                 2         2         3
LCRC and sequence check, or DLLP CRC-16 and decode     2         1         5 (ACK), 4 (NAK)
ACK schedule, or replay start and index read           1         1         6 (ACK), 5 (NAK)
DLLP build with CRC-16, or replay RAM read and         1         2         7
register
framer merge, scrambler, gearbox, output register      3         3         10
wire pipeline along the strip                          1         1         11
worst wait: one sync-header cycle and a SKP already    5         5         16
under way
total, against a limit of 16                           16        16
=====================================================  ========  ========  =====================

The receive front end adds a latency F before cycle 0, from the cycle a lane
word is sampled at ``lane<L>_rx_data`` to the cycle in which the payload word
that ends in it is in the elastic buffers' read data, taking the latest lane of
the beat. A lane word counts as sampled in the core cycle whose rising edge is
the last at or before the lane edge. With every lane clock at the core period
and the same block offset on all lanes, F is 19 core cycles at any phase and
skew up to 8 words. When the latest lane's block offset differs from that of
lane 0, whose gearbox pauses pace the reads, F alternates over the gearbox
frame between 19 and 18 or between 19 and 20. Each SKP add or drop, which
happens only when the lane clocks are off the core frequency, changes F by one
cycle. To measure a loop at the ports, subtract F from the cycles between the
lane input and the lane output, and count the answer's first dword from the
first output cycle that carries any of its bits. With the lane clocks at the
core period, subtracting 18 gives an upper bound.

In the NAK loop the decoded NAK is valid in cycle 4. In that cycle the replay
buffer purges the acknowledged entries, reads the index entry at the new head
and loads the RAM address register, the RAM is read in cycle 5, its output is
available in cycle 6, and the first replayed line, with its STP in dword 0, is
in the line register to the framer in cycle 7. From the framer's input, four
register stages (framer merge, wire pipeline, scrambler, gearbox output) put
the first dword at the lane outputs in cycle 11 when the framer is idle. The
framer's own testbench measures 4 cycles from its input to the lane outputs
when idle, and at most 8 for an ACK (the last three beats of a SKP block and
the stall cycle) and 5 for a replayed TLP over every gearbox and SKP phase,
inside the 9 cycles (4 plus the 5-cycle wait) that the table allows.

Elastic buffer
==============

Each lane has one ``fakeregfile_32x46`` register file behind the ``eb_ram``
wrapper, written in the lane clock and read in the core clock. The write half
writes every payload word that the gearbox delivers, 64 in 65 lane cycles, and
publishes its pointer in Gray code. The read half brings the pointer into the
core clock through a ``sync_cell`` and reads the four buffers in step, one word
a lane each cycle, except for one idle slot after each gearbox pause of lane 0.
The read rate thus follows lane 0's write rate, so at equal frequencies the
fill never changes, and a frequency offset appears as a slow drift that the
SKP handling corrects. The fill seen by the read half is about four words below
the true fill because of the synchronizer.

Add and drop are decided for the four lanes together, because deskew couples
them. At the end of every SKP block, one ``AAAAAAAAh`` word is added (the
release waits a cycle) when any lane's fill is below ``EB_ADD_WATERMARK`` (6
words), and the third word of the block is dropped when every lane's fill is
above ``EB_DROP_WATERMARK`` (14 words). A SKP block thus leaves the buffer as 3,
4 or 5 words, none of which reaches the beats. With a SKP every 37 blocks and
the lanes at 5,600 ppm either way, the fill stays within 2 words of the
watermarks.

===================================  =====================================================
Event                                Rule
===================================  =====================================================
underflow (``eb_underflow``)         a read is due and the fill is below 2 words
overflow (``eb_overflow``)           fill of 28 words or more
resynchronization                    after an overflow, underflow or deskew fault, every
                                     lane restarts its reads 10 words behind the
                                     synchronized write pointer
start after reset or a stopped       9 cycles after the first word is visible; the read
stream                               half ignores the write pointer for 7 cycles after its
                                     reset
===================================  =====================================================

Outside L0 the deskew holds every lane in resynchronization without a fault,
so no lane reads or reports an error there, and each buffer drops what it
holds once its writes stop. Every L0 entry thus starts the lanes as after a
stopped stream.

Overflow and underflow are detected as their own signals apart from the
resynchronization that follows, and each also pulses ``rxb_error``. The
watermarks come from one unit, ``eb_watermark_source`` (instance
``u_rx_front_end/u_watermarks``), whose hierarchy and output nets are kept
through synthesis, so that a later change can drive them from registers.

A lane that reads the last word of a SKP or SDS block reads the first word of
the next block, holds it and stops. When every lane holds such a word, all
lanes release together, which absorbs up to 8 words of skew. At an SDS the
release comes a cycle later, with ``rxb_sds`` in that cycle. Lanes that hold at
different ordered sets, a hold longer than 20 cycles, or lanes that lose step
while aligned are a deskew fault.

Each buffer word holds the lane word and the flags that the read side needs.
Ordered sets are classified from the first word of the block alone.

=========  ======  =========================================================
Bits       Name    Content
=========  ======  =========================================================
[31:0]     data    lane word, descrambled when it belongs to a data block
[33:32]    header  sync header of the block (h0 in bit 32, h1 in bit 33)
[35:34]    index   word position in the block, 0 to 3
[36]       data    the block is a data block
[37]       skp     the block is a SKP ordered set
[38]       sds     the block is an SDS ordered set
[39]       eieos   the block is an EIEOS
[40]       end     last word of a SKP or SDS block (deskew point)
[41]       pause   the gearbox pauses after the next word
[42]       error   sync-header error, on word 0 of the block
[43]       lost    block alignment lost or moved by a new EIEOS
[45:44]    (none)  written as 0
=========  ======  =========================================================

Elastic-buffer ECO
==================

After the RTL freeze the elastic-buffer control changes in two ways, and the
change lands as an ECO on the frozen tile. The add and drop watermarks become
programmable per lane through the ring (EB_WATERMARK 0 to 3 at 10h to 13h),
and an overflow or underflow sets a sticky bit in EB_ERROR_STATUS (14h)
besides resynchronizing the lanes. The tile's outline, pins and macro
placement stay as frozen, and all eight instances take the changed tile. The
*Ballater-PLT link subsystem interface*, section *Elastic-buffer registers*,
gives the fields and rules that you see at the ring.

The frozen RTL and testbench stay as they are, so that the build still makes
the frozen tile. The ECO is kept as patches against them, and ``make
eco-src`` writes the patched sources to ``build/eco/src``. The patches change
seven RTL files.

============================  ==================================================================
File                          Change
============================  ==================================================================
``tile_registers.sv``         EB_WATERMARK 0 to 3 and EB_ERROR_STATUS, the range check, the
                              answer to a refused write
``eb_watermark_source.sv``    a copy of each lane's pair next to the buffers, reset to 6 and 14
``rx_front_end.sv``           the copy's load select, the error records, the retrain request
``link_control.sv``           the retrain request as a further cause of ``link_retrain``
``ring_node.sv``              a write answers with the data that the registers return
``link_tile.sv``              wiring between the front end, the registers and link control
``link_pkg.sv``               the legal ranges
============================  ==================================================================

``elastic_buffer`` and ``lane_deskew`` do not change. Each buffer already
compares its fill with its watermark inputs, which now come from registers
instead of constants.

Decisions across lanes
----------------------

The lanes are read in step, so a lane that receives its words earlier than
the latest lane holds more of them. That excess is the lane's lead, in words,
and the latest lane has a lead of 0. A SKP block adds a word when any lane's
fill is below its own ADD and drops one when every lane's fill is above its
own DROP. Both decisions therefore act on the fill of the latest lane:

- a word is added when that fill is below the largest ADD minus lead of the
  four lanes;
- a word is dropped when that fill is above the largest DROP minus lead of
  the four lanes.

A lane with a small lead and a high watermark can thus decide for all four,
and the latest lane decides only where its own watermark is the largest term.
The lead of a lane can fall by one word for part of each gearbox frame, when
its pause falls on another stream word than lane 0's, whose pause sets the
common idle read slot. A term that ties with another can then decide at some
SKP blocks and not at others.

Legal ranges
------------

On the drop side, the highest fill of any lane just before a SKP block is
the sum of these terms:

- the latest lane's DROP, its level after a drop;
- 2 words on the latest lane: 5,600 ppm of drift between two decisions (0.84
  word over at most 37 blocks of about 150 words), and a drop missed because
  the third word was sampled in a gearbox dip, which lets a second interval of
  drift follow;
- 8 words of lead for the earliest lane, the largest skew;
- 1 word because the earliest lane's pause can fall on a later stream word
  than lane 0's;
- 1 word for the phase of the four lanes' gearbox pauses against the SKP
  block, which the margins run showed by reaching the overflow level of 28 on
  one port when it still accepted a DROP of 16.

The peak is therefore DROP + 12, and keeping it 2 words below the overflow
level of 28 limits DROP to 14. The legal range is 12 to 14, so the frozen
value is also the highest.

On the add side the lowest fill falls to ADD - 2 before the next add (the
same two terms as above), and a gearbox dip takes one more word. It must stay
at the read minimum of 2 or above, which sets ADD to at least 5. ADD of at
most 10 and DROP of at least 12 keep each lane's ADD 2 words below its DROP,
so no SKP block both adds and drops.

A start after reset or after a stopped stream begins reading 9 cycles after
the first word is visible, and the latest lane then holds 10 or 11 words. A
restart after an overflow, underflow or deskew fault steps every lane from
the lowest fill of three cycles before, while the lanes keep filling at a
word a cycle, so the latest lane starts at 14 or 15 words and not at the 10
words that the step aims for. The first SKP blocks after either may
therefore add or drop, as any SKP block can, until the fill lies between the
watermarks. A start at 10 words can meet an ADD of 10 in a gearbox dip, and
every restart meets a DROP of 12 or 13. The earliest lane then holds at most
15 + 8 + 1 = 24 words, so neither costs margin.

Taking effect
-------------

A write reaches EB_WATERMARK at the end of its access cycle. The copy next to
the buffers takes the register's value at the end of every cycle in which
``rxb_block_start`` is high, and of every cycle in which ``rxb_aligned`` is
low. A write whose access cycle is the cycle of ``rxb_block_start`` misses
that block and waits for the next one. The add and drop requests compare the
fill with the copy one cycle after it loads, so a write reaches them two
cycles after the first ``rxb_block_start`` that follows its access cycle, or
three cycles after its access cycle while the lanes are not deskewed.

A SKP ordered set lies between two data blocks, so its drop decision at the
third word and its add decision at the end use the same pair, the one that
the copy took when the data block carrying EDS started. A write that comes
after that block started takes effect with the first data block after the
ordered set.

Errors and recovery
-------------------

The recovery from an overflow or underflow does not change. All four lanes
restart together, and when the lanes were deskewed the receive framer takes
the fault as a framing error, discards up to the next SDS and pulses
``link_retrain``. The ECO adds the record. Each buffer's overflow and
underflow nets (``eb_overflow`` and ``eb_underflow`` of the front end) pass
record registers (``overflow_record`` and ``underflow_record``) and set their
bit in the status register, where a set wins over a clear in the same cycle.
Only the errors of the cycle that starts a resynchronization are recorded,
because the lanes report none while they resynchronize.

An overflow is recorded in the cycle after it, unless the lane holds at an
ordered-set end with its next word loaded and its fill has grown by at most
one word for each held cycle plus two since the cycle before the hold
(``wait_overflow`` of the deskew). Such an overflow comes only from the wait
for another lane, for example one whose stream stopped or slipped, and it still
starts the resynchronization. A lane written faster than it is read exceeds
that growth from its second held cycle on and is recorded.

A stream that stops because a lane loses block alignment always ends in an
underflow, which is no buffer error. An underflow is therefore held for five
cycles and recorded only if the lane's synchronized write pointer moved in
the four cycles before it and moves again in its own cycle or the four after
it. A pause of nine cycles or more in a lane's writes thus never leaves a
record, whatever the fill was when the stream stopped. A running lane within
5,600 ppm moves its pointer at least every third cycle, and one at half the
core rate (as the testbench forces) at least every fourth, so the underflows
of a running lane are all recorded.

Before the SDS that follows L0 entry, and after a fault until the next SDS,
the lanes are not deskewed and the framer takes no framing error from them.
The front end then asks ``link_control`` for the retrain itself, and
``link_control`` pulses ``link_retrain`` when the link is in L0. Without the
request DL_Init would never complete, and after a RECOVERY in DL_Active the
receive direction would stay down.

From L0 entry until the first ``rxb_sds`` pulse, every deskew fault asks for
the retrain in the cycle after it (``entry_fault`` of the front end), whatever
its cause. The fault restarts the lanes 10 words behind their write pointers,
which can lie past the only SDS of the entry. A buffer error in that window
asks through the fault and not again through its record. The usual cause is
a lane that never reaches the SDS, because its EIEOS was corrupted and it
found no block alignment, or because it comes more than 8 words after the
others. The other lanes then hold at the SDS until one of them overflows or
the hold has lasted 20 cycles, so ``link_retrain`` follows at most 22 cycles
after the first lane began to hold. The overflow of that wait is not recorded,
as above, and FRAMING_ERROR does not count, so ``link_retrain`` is the only
trace of such an entry.

The wait for the first ``rxb_sds`` pulse after L0 entry is bounded. The front
end counts the cycles in which ``link_l0`` is high before that pulse
(``entry_wait``, 10 bits); when the count reaches 1,024 it asks for the
retrain through ``entry_fault`` in the next cycle, and counts again, so the
request repeats every 1,024 cycles while the link stays in L0 without an SDS.
This ends an entry at which no lane finds block alignment, because every
lane's EIEOS was corrupted or the far end sent none: no lane then holds at the
SDS and no deskew fault comes, and without the bound DL_Init would never
complete and the receive direction would stay down after a RECOVERY in
DL_Active. ``link_l0`` follows ``link_state`` at the tile's pin by two
registers, and ``link_retrain`` leaves ``link_control`` one register after
the request, so at the subsystem's port ``link_retrain`` pulses 1,029 cycles
after the first cycle in which ``link_state`` is L0 there. The far end thus
has about 1,000 cycles after the L0 entry to start its EIEOS and SDS.

After a fault in a deskewed stream, until the next SDS, the framer has already
asked for the retrain. A buffer error that starts there while ``rxb_aligned``
is low asks again through its record.

The table counts cycles from the cycle X in which a buffer raises its error.
A deskew fault of another kind in cycle X before the first SDS after L0 entry
pulses ``link_retrain`` in cycle X + 2.

==================================  ============  ============
Event                               Overflow      Underflow
==================================  ============  ============
record register high                X + 1         X + 6
status bit reads set                X + 2         X + 7
``link_retrain``, lanes deskewed    X + 4         X + 4
``link_retrain``, before the first  X + 2         X + 2
SDS after L0 entry
``link_retrain``, after a fault     X + 2         X + 7
until the next SDS
==================================  ============  ============

A clearing write acts at the end of its access cycle W, and a write of 1 to
CONTROL bit 0 in that cycle pulses ``link_retrain`` in cycle W + 2. A clear
and a set of the same bit thus meet when the record register is high in
cycle W, which for an error in a deskewed stream is when the error's own
pulse comes one cycle after the pulse that the CONTROL write would give
(overflow), or four cycles before it (underflow).

Resets
------

===================================  ==========================  ===============================
State                                ``core_rst_n``              ``rx_rst_n`` alone
===================================  ==========================  ===============================
EB_WATERMARK 0 to 3                  0E06h                       kept
EB_ERROR_STATUS                      0                           kept
copy next to the buffers             6 and 14                    6 and 14, then loaded from the
                                                                 registers in every cycle until
                                                                 the lanes are deskewed
record registers and held            cleared                     cleared
underflows
===================================  ==========================  ===============================

The copy equals the registers again before the first data block after a
receive reset, so no SKP decision uses the reset values. A buffer error in
the cycle in which a receive reset takes effect, or an underflow still held,
is lost, because the receive reset clears the record registers. The receive
reset discards the stream anyway.

Clock domains
-------------

Every new register is in the core clock, and no logic in a lane clock changes.
The watermarks are used only by the read halves, which compare the fill in the
core clock, so no watermark reaches a lane clock.

=============================  =========================  ===========================================
Path                           Clocks                     Crossing
=============================  =========================  ===========================================
ring write to EB_WATERMARK     ring to core               the node's held address and data, qualified
or EB_ERROR_STATUS                                        by the synchronized request toggle, as for
                                                          every register
pair to the copies and the     core                       none
comparisons
error nets to the record       core                       none
registers, records to the
status register and to
``link_control``
answer to the ring, read or    core to ring               the node's held response, qualified by the
write                                                     synchronized acknowledge toggle
=============================  =========================  ===========================================

The ring node now answers a write with the data that the registers return,
which for every write but a refused watermark write is the data written, so
the ring side's answer register takes its data from the held response alone.

Timing
------

None of the new logic lies on a lane-input path, which runs from
``lane<L>_rx_data`` to the first lane-clock register. Each new path is one
register stage in the core clock:

- the pairs from ``tile_registers`` in the inner zone to the copies in the lane
  zone, about 200 um, with the whole cycle;
- the copy's load select from the deskew's ``rxb_block_start`` and
  ``rxb_aligned`` registers;
- the copy to the add and drop request registers beside it, a 5-bit compare
  where the frozen tile compared with a constant;
- each buffer's overflow and underflow nets to the record registers (one
  added load on each), the records to the status register, and the retrain
  request to ``link_retrain`` in ``link_control``.

Physical ECO
------------

The lane zone's setup slack on the lane inputs is thin (about +10 ps at SS,
which a cell moved by about 14 um or a longer wire can spend), and the logic
alone does not protect it. The physical ECO must keep to these rules:

- every new cell goes into free sites at least 10 um from every gearbox input
  register, and every frozen cell stays locked while new cells are
  legalized, so that no cell of the lane zone can be pushed along its row;
- no cell or net of a lane-input cone (from ``lane<L>_rx_data`` to the first
  lane-clock register) is moved, resized, rerouted or given a new load;
- the new nets into the lane zone are routed around those cones, and unchanged
  cells keep their places;
- after the ECO the tile is timed again at SS with parasitics extracted from
  the changed layout, and every lane input must have setup slack of 0 or
  more, besides the tile's usual sign-off.

The ECO adds 116 flops, all in the core clock, and the scan pins and the
chain count stay as frozen. Each new flop is swapped for its scan twin and
joins the core-clock chain of its nearest flop by location, just ahead of it,
and the unchanged flops keep their chain order. No frozen clock leaf takes a
new load. The driver of the nearest flop's clock leaf is cloned from the same
inputs for every 20 new flops, and the clone drives them from their centre. The frozen core chains hold 624
flops each, so no chain can exceed 624 + 116 = 740 of the 800 allowed, and the
physical ECO's run record lists each chain's new length. The registers added
and changed, by their netlist names, are listed with the patches in the
*Tile ECOs* notes, section *Elastic-buffer ECO registers*.

Verification of the ECO
-----------------------

The patched testbench runs every earlier test, with the ring and resets tests
extended, and adds three. A change of the governing watermark by k words
moves the latest lane's fill, and with it the front-end latency, by k cycles.
The testbench follows that latency through the flow-control reports of the
far end, and compares means over windows of 600 or 1,200 cycles.

===============  ===================================================================================
Run              Checks
===============  ===================================================================================
ring             reset values of the five registers on every tile, a legal pair on each lane with the
                 unused bits set, each range end, refused writes (one a tile, and drops of 15 and 16
                 on every tile) that must answer with the kept value, a status write of FFFFh, writes
                 to unknown addresses that answer with the data written
resets           two lanes' pairs on every port kept through the receive resets and returned to
                 0E06h by the core reset
watermarks       on every port with the lanes in step: each lane's DROP of 14 in turn, the others at
                 12, at +5,600 ppm, then each lane's ADD of 10 in turn, the others at 8, at -5,600
                 ppm, each a rise of 2 cycles from a link restart; then each lane's ADD of 9 in turn,
                 the others at 8, a rise of 0.5 to 1.5 cycles; then with lane p mod 4 three words
                 late, a leading lane's DROP of 14 (no change) and the late lane's (a rise of 2)
buffer_errors    overflow of lanes 0 to 3 (ports 0 to 3) and underflow of lanes 0 to 3 (ports 4 to 7),
                 with the lanes 25% fast or slow, one ``link_retrain`` for each, the sticky bit through
                 the retrain and a receive reset, writes of 0 and of the other bits, the clear; then
                 the other kind on lane p + 2 mod 4; then on every port an overflow before SDS (lanes
                 0 to 2 at twice the rate, lane 3 eight words late), which must give a retrain, and
                 lanes at a third of the rate from L0 entry, whose underflow must be recorded; then a
                 clear and an error one cycle before, in and after the meeting cycle, for an overflow
                 on port 3 and an underflow on port 4; then lane p mod 4 two words late and the
                 lanes of a running stream at a quarter of the rate, whose underflow must set that
                 lane's bit alone; then, with EB_ERROR_STATUS 0 and one retrain each, four bad sync
                 headers on one lane, random bits on the lanes in RECOVERY, and a one-bit slip and
                 one bad sync header of one lane in L0, the last two also with RECOVERY 400 cycles
                 after the retrain request; then L0 entries at which the lanes cannot deskew: lane p
                 mod 4's EIEOS with sync header 11b after a link down, the same on lane p + 1 mod 4
                 after RECOVERY in DL_Active, and lane p + 2 mod 4 24 words late after RECOVERY. Each
                 must give one ``link_retrain`` within 62 cycles of the entry at the port, with
                 EB_ERROR_STATUS 0 and FRAMING_ERROR unchanged. After the link down ``link_dl_up``
                 must rise within 185 cycles of the entry, and after RECOVERY a TLP must arrive
                 within 400 cycles of the retrain. The same with every lane's EIEOS lost, after a
                 link down and after RECOVERY, must give one ``link_retrain`` within 1,030 cycles
                 of the entry; once more after RECOVERY with the far end held in L0, two pulses
                 exactly 1,024 cycles apart. Last, an entry with eight EIEOS blocks and the
                 lanes at a third of the rate, which underflow before the first SDS. The underflow
                 must be recorded, FRAMING_ERROR must not change, and exactly one ``link_retrain``
                 must come while the far end stays in L0
margins          on every port the highest DROP that the register takes, which must be 14, on all lanes
                 at +5,600 ppm for 4,000 cycles with lane 3 eight words late and each lane delayed by
                 its own number of bits (no error allowed); then ADD 5 at -5,600 ppm and three
                 stops of the stream at frame words 14, 22 and 30, which must leave no record
===============  ===================================================================================

Every other run reads EB_ERROR_STATUS of three ports at its end and expects 0.

InitFC spacing ECO
==================

The second ECO corrects the interval between repeated InitFC sets in
DL_Init. The frozen tile and the elastic-buffer ECO start the InitFC period in
the cycle that DL_Init asks for InitFC, not when the first DLLP of a set
leaves. At an L0 entry the first set waits behind the EIEOS and SDS blocks
while the period already runs, so when DL_Init lasts longer than one period the
second set reaches the lanes 57 cycles after the first instead of 64 (section
*Transmit framing*). Likewise each set that a SKP block or the stall cycle
holds back is followed by a shorter interval, 63 cycles after the stall cycle
and 60 to 62 after a SKP block. The ECO restarts the period in the cycle that
the framer takes a set's first DLLP.

The ECO lands on the elastic-buffer ECO's routed tile, in all eight instances,
with the outline, pins and macro placement unchanged. ``eco/initfc.patch``
changes ``dllp_transmitter.sv`` alone and applies after both elastic-buffer
patches. ``make eco2-src`` writes the patched sources to ``build/eco2/src``.
The frozen sources and the first ECO's patches stay as they are, so both
earlier tiles still build.

InitFC at the lanes
-------------------

The times below are core cycles. A DLLP reaches the lane outputs 4 cycles
after the framer takes it, the same for every beat, so the intervals hold at
the lanes too. A is the cycle in which the framer starts the EIEOS of an L0
entry. A data beat is a beat of a data block. The EIEOS, SDS and SKP blocks
and the gearbox's stall cycle (one in 65) carry none. In DL_Init the tile
sends sets of InitFC1, or of InitFC2 in FC_INIT2, for P, NP and Cpl in turn:

- each DLLP of a set goes in the first data beat at least 2 cycles after the
  one before;
- the next set's P goes in the first data beat at least 64 cycles after the
  last set's P;
- a set is never cut short by the period, and a DLLP may share the last beat
  of a data block with EDS.

The rules bound the next P from below. Where the framer stops inside a set for
longer than a period (a retrain in DL_Init), the next P follows the set with
no further wait.

The entries differ only in where the first set starts.

=================================  ==========================================================
DL_Init entry                      First set, and what follows
=================================  ==========================================================
at the L0 entry                    DL_Init asks in cycle A. P in A+8, the first data beat
                                   after the EIEOS and SDS blocks, NP in A+10, Cpl in A+12,
                                   the next P in A+72 (the frozen tile's A+65)
``credit_rx_empty`` seen later     P in the first data beat from the cycle after DL_Init
than the L0 entry                  asks (the transmitter's presentation register adds one
                                   cycle); then every 64 cycles. DL_Init asks as many cycles
                                   after ``credit_rx_empty`` is first high at the port as the
                                   EIEOS starts after ``link_state`` enters L0, because both
                                   inputs pass the same registers, so a request during the
                                   EIEOS or SDS gives the L0 entry's timing
a SKP block or the stall cycle     the DLLP goes in the first data beat after it (2 to 4
in the way                         cycles late after a SKP block, 1 after the stall cycle);
                                   a set can be split by a SKP block, and the next P counts
                                   from the P that was sent
EDS in the way                     the DLLP goes in the block's last beat beside EDS. In
                                   DL_Init no TLP is sent, so a DLLP always fits there
retrain through RECOVERY           from DL_Active, no InitFC, because the data link stays in
                                   DL_Active. From DL_Init, the set is not restarted. A DLLP
                                   that the framer took before ``link_l0`` fell is lost, as
                                   at a link down, and the set goes on with its next DLLP in
                                   the first data beat after the new EIEOS and SDS. The
                                   period keeps running, so when the set ends more than 62
                                   cycles after its P the next P goes in the first data beat
                                   from 3 cycles after the set's Cpl
link down inside a set             the DLLPs that the framer took before ``link_l0`` fell
                                   reach the lanes before they go to 0, one taken in that
                                   cycle does not, and the next DL_Init starts a new set at P
FC_INIT1 to FC_INIT2               FC_INIT2 begins (``initfc_phase`` high) in the cycle that
                                   the tile's ``credit_tx_limit_*`` shows the far end's InitFC
                                   completing the three classes, one cycle before the
                                   subsystem's port shows it. An InitFC1 that the framer
                                   takes in that cycle still leaves as InitFC1, and none
                                   leaves later. The transmitter offers no InitFC in that
                                   cycle, so the InitFC2 sets start with P in the first data
                                   beat from the second cycle after, wherever the InitFC1 set
                                   stood, and every set goes P, NP, Cpl. The next InitFC2 P
                                   goes in the first data beat at least 64 cycles after the
                                   first. Releases 1.0 to 1.2 offer the InitFC in that cycle
                                   too, so their first InitFC2 set can begin with the class
                                   that the InitFC1 set had reached (NP, NP, Cpl or Cpl, NP,
                                   Cpl)
=================================  ==========================================================

The change leaves the rest of the transmitter alone. The DLLP order (NAK, an
overdue UpdateFC, ACK, InitFC, UpdateFC) and the sets' contents do not change,
InitFC still goes only in DL_Init, the ACK turnaround (at most 15 cycles) and the
NAK replay (at most 13 cycles) of the loop budgets and the throughput stay as they are,
and none of the elastic-buffer ECO's registers changes.

Registers
---------

No register is added or removed. The next state of
``u_dllp_transmitter/initfc_timer[5:0]`` changes. When the framer takes the
DLLP of ``initfc_index`` 0, normally a set's P, the timer holds 2 in the next
cycle, as it does after an unhindered first DLLP, which the framer takes one
cycle after DL_Init asks or after the period ends. Otherwise it counts as
before. ``initfc_index`` and every other register keep their function.

Physical ECO
------------

The physical ECO starts from the elastic-buffer ECO's routed tile and keeps
its rules (section *Physical ECO* of the elastic-buffer ECO): the new cells go
into free sites at least 10 um from every gearbox input register with every
kept cell locked, no cell or net of a lane-input cone is touched, the touched
nets are routed again incrementally, the rows are filled, and the tile is timed
again with its own extraction. The change adds no flop, so the scan chains and
the clock tree keep every sink.

The tile has no spare cells, so the change cannot be made in the metal and via
layers alone. The timer's new cone needs new cells in free sites, and the
ECO therefore changes the tile's base layers. A later base revision that wants
metal-only ECOs needs a spare-cell plan:

- a spread of tied-off spare gates (inverters, NAND2, NOR2, AO22, OA22,
  2-input multiplexers and a few XOR2) of about 1% of the tile's cells, in every
  zone and within about 30 um of any register;
- spare scan flops on the core clock tree's leaves, with their clock pins
  connected and their scan pins in a chain, so that a new register needs no
  clock or chain change;
- spare cells kept out of the lane zone's 10 um keep-out, so that a metal ECO
  never crowds the lane-input cones;
- an ECO stage that maps the new cone onto spare cells by location and changes
  only metal and vias, with equivalence and the frozen checks as now.

The ECO's own targets are set here, before the stage runs, from the edit list
of its cone search, which gives 244 new cells for the timer's six endpoints and
7 kept cells that no kept endpoint reaches any more.

==================  ==============  =======================================================
Figure              Target          Reason
==================  ==============  =======================================================
cells moved         0               every kept cell stays locked
cells resized       0               repair changes only new cells
cells added         at most 500     the cone's 244 cells and the buffers that repair adds
nets rerouted       at most 1,200   the cone's nets, their neighbours and the repaired nets
==================  ==============  =======================================================

The abstract must equal the frozen one byte for byte, the edited tile must be
proven equal to the RTL with both patches, and the lane-input cone check must
pass. The subsystem with this tile is the frozen top's layout, copied and
compared byte for byte, with its GDS merged again, as for the first ECO.

Verification of the ECO
-----------------------

Run ``dl_init`` of the testbench times every InitFC DLLP of every port to the
cycle against the rules above. Only the set after a RECOVERY in DL_Init is
bounded rather than timed, and the lanes at a link down are not checked. The
run fails on the frozen tile and on the elastic-buffer ECO tile and passes
with both patches. It stays in the testbench of every level.

=========  ===========================================================================
Run        Checks
=========  ===========================================================================
dl_init    on every port: DL_Init from the L0 entry with the far end silent for four or
           more periods and then in FC_INIT1 for three or more, so that the tile repeats
           both kinds of set; a retrain through RECOVERY from DL_Active, after which no
           InitFC may come; the link down and up from DL_Active with ``credit_rx_empty``
           held low after the L0 entry, so that DL_Init asks at the EIEOS start, during
           the SDS (port 0) or 14 to 68 cycles after the EIEOS starts; RECOVERY for one
           period after the framer has taken a set's P, after which the rest of the set
           and the next P must reach the far end within 16 cycles; the link down inside an
           InitFC1 set (the framer has taken none, P alone, or P and NP of it), after which
           the next entry must start a new set at P. The first set of every entry and of
           every FC_INIT2 is timed with the rest and must begin with P. The far end stops
           decoding when the link leaves L0, so the lanes at a cut are not checked. The run
           fails unless the sets met a SKP block, the stall cycle and an EDS, and a set was
           split by a SKP block.
           At the end every port takes a link down under back-to-back traffic, the odd
           ports with ``rx_tlp_ready`` low for 200 cycles over it; no TLP handed over before
           the switch core sees ``link_dl_up`` low may go out on the next link, and no TLP
           of the old link may reach the switch core after ``link_dl_up`` rises again.
=========  ===========================================================================

Revision B
==========

Revision B is a new base layout of both levels. Its function is release
1.1's: the sources carry the elastic-buffer and InitFC spacing changes of
sections *Elastic-buffer ECO* and *InitFC spacing ECO*, and the testbench is
release 1.1's. Both levels are laid out again inside release 1.1's abstracts:
the tile keeps its outline (278.964 x 69.660 um), pin names, shapes, layers and
order, and the subsystem its outline (668.196 x 316.440 um), ports and pin
positions, so that a user's integration of release 1.1 takes revision B
unchanged. The revision recovers the power, hold and clock-tree cost of release
1.1's layouts at their causes, adds clock gating where the workload shows that
it pays, and places the spare cells of the spare-cell plan (section *Physical
ECO* of the InitFC spacing ECO).

Targets
-------

The revision's targets are set here, before its layout runs. Release 1.1's
figures are those of its release run. Power is at the testbench's workload,
with the RAMs at the figures of section *Power and Vt*.

=========================================  =================  ===================  ======================================
Figure                                     Release 1.1        Target               Judged by
=========================================  =================  ===================  ======================================
tile power at the workload                 41.27 mW           at most 38.0 mW      sign-off goal ``power_mw``
subsystem power at the workload            351.4 mW           at most 330 mW       sign-off goal ``power_mw``
hold cells in a tile                       4,010              at most 1,000        own report (delay and hold buffers)
hold cells at the top level                7,813              at most 2,000        own report
core-clock register skew in the tile, SS   90.2 ps            at most 50 ps        own report, over every core-clock
                                           (313.6-403.8 ps)                        register's clock-pin arrival
placed cells of the subsystem, both        445,404            at most 425,000      sign-off goals ``placed_cells``:
levels (without fill, taps and decaps;     (35,228 + 8 x                           tile at most 48,750, top level
spare cells and clock gates counted)       51,272)                                 alone at most 35,000
global-route overflow before detailed      2 (tile), 3 (top)  0 at both levels     the route stage, which stops above
routing                                                                            its limit
=========================================  =================  ===================  ======================================

Every target of release 1.1 stays. The constraints' uncertainty, derates,
port budgets and exceptions are unchanged, and the flow's setup and hold guard
bands (10 and 15 ps) are not lowered. The SLVT share (at most 32%) is measured
on the new netlists. The drop shares, the outline goals, flat timing with every
budget in all eight positions, scan shift of every chain, the four-state check,
throughput, both loop latencies, coverage and mutants are judged as before.

Clock gating
------------

Besides the eight ``clock_gate`` instances of the RTL, synthesis gates sets
of eight or more registers that share an enable, where the testbench's
workload shows the enable on in at most a fifth of the cycles (record
*Release 1.1 power*). These are the replay buffer's data words, the receive
skid entries, the credit data words and the sequence and field registers of
the DLLP transmitter, the transmit sequencer and the receive LCRC check. The
gate is ``ICGx1_ASAP7_75t_R``, and its test enable is ``scan_enable``, so that
every register shifts in the shift mode whatever its enable. Synthesis ties
the inferred gates' test enable low, and the scan swap moves it onto the
scan-enable net. The enable path is timed at the gate's clock pin, which is
ahead of the registers behind it, by the clock-gating setup and hold checks.

Synthesis leaves a set ungated where its enable is late against the gate's
clock or the set is smaller than eight. In the tile 71 inferred gates cover
556 registers; 1,024 bits of the listed sets, most of them in the receive skid
entries, keep their enable multiplexers because their enable is late. Gating
every set of eight or more (323 gates) was tried and dropped: the gates and
their branches of the tree cost as much as the registers saved, with enables
that are on in most cycles (41.18 mW against release 1.1's 41.27 mW, run
gating-1). The top level has
no inferred gates. Each netlist is proved equal to the RTL with the gates in
place.

Spare cells
-----------

Both levels carry tied-off spare gates and spare scan flops for metal-only
ECOs. The placement stage adds them after placement in the tile and ahead of
the spine's scan stitch at the top, so that they are legalized and held like
any cell and count in every cell figure. They lie in clusters on a grid (17.0 x
17.5 um in the tile, 30 x 30 um over the top's spine and band), each on a
``TIELOx1_ASAP7_75t_R`` of its own that holds every input low. Outputs are
left open, and the gates, ties and tie nets are dont_touch. In the tile the
spares are legalized into free sites at once, with every other cell held, and
then kept FIRM, so that later legalization does not push them toward the
keep-out. At the top level the stage's own legalization places them.

============  ===================================================  ====================
Kind          Cells                                                In a cluster
============  ===================================================  ====================
inverter      ``INVx2_ASAP7_75t_R``                                2 (top level: 1)
NAND2         ``NAND2x1_ASAP7_75t_R``                              1
NOR2          ``NOR2x1_ASAP7_75t_R``                               1
AO22          ``AO22x1_ASAP7_75t_R``                               1
OA22          ``OA22x2_ASAP7_75t_R``                               1
2-input mux   ``AO22x1_ASAP7_75t_R`` with ``INVx1_ASAP7_75t_R``    1 pair
XOR2          ``XOR2x1_ASAP7_75t_R``                               1 in every other
scan flop     ``SDFHx1_ASAP7_75t_R``                               by register count
============  ===================================================  ====================

The kit has no 2-input multiplexer cell, so a spare mux is an AO22 with an
inverter for its select. There is one spare scan flop for every 100 core-clock
registers, shared among the clusters by the registers nearest each. Its clock
pin is on ``core_clk``, so that the tree builder places it on a leaf, its D
pin is tied low and its SE pin is on the scan-enable tree. The flops are not
dont_touch, because the tree builder must be able to connect them. The scan
stitch takes them into the core-clock chains like any other flop, so that a
new register needs no clock or chain change.

No spare stands within 10 um of a gearbox input register (section *Physical
ECO* of the elastic-buffer ECO, straight distance between cell centres). For
the spread, every register is measured to the nearest spare of each group of
kinds that can stand in for one another (Manhattan distance between cell
centres). Each group must lie within 30 um of every register in the tile and
within 35 um at the top level. ``make spare-check`` and ``make
spare-check-top`` check the finished layouts against these rules, the ties and
the dont_touch marks, and ``make spare-check-broken`` shows the check failing
on a damaged copy.

The figures below are from run spares-1 (record *Spare cells, first run*).
The first four columns are the tile's zones, and the last three the top
level's areas. The tile holds 684 spare cells (544 gate cells, 64 ties and
76 flops) against 48,118 placed cells without them. The top level holds 490
(390 gate cells, 52 ties and 48 flops).

=============  ======  ======  ======  ======  ======  =========  =========  =========
Kind           lane    link    replay  inner   tile    spine      band       top
=============  ======  ======  ======  ======  ======  =========  =========  =========
inverter       28      28      50      22      128     30         22         52
NAND2          16      16      24      8       64      30         22         52
NOR2           11      17      24      12      64      30         22         52
AO22           12      16      24      12      64      30         22         52
OA22           16      12      26      10      64      30         22         52
mux (cells)    27      33      48      20      128     60         44         104
XOR2           6       8       12      6       32      15         11         26
scan flop      10      19      27      20      76      0          48         48
tie            12      16      24      12      64      30         22         52
=============  ======  ======  ======  ======  ======  =========  =========  =========

The spine has no core-clock registers, so the top level's spare flops all
stand in the band.

===============================  ==========  ==========
Worst distance to a register     Tile        Top level
===============================  ==========  ==========
inverter                         26.2 um     30.3 um
NAND2, NOR2 or XOR2              23.8 um     29.2 um
AO22 or OA22                     25.8 um     28.7 um
mux                              23.7 um     28.8 um
XOR2 alone                       29.9 um     44.1 um
NOR2 alone                       30.5 um     30.3 um
spare flop, core-clock only      26.5 um     25.4 um
===============================  ==========  ==========

In the tile, the worst registers are the lane 0 and lane 3 gearbox registers
beside the keep-out, which the clusters must avoid. The nearest spare stands
11.2 um from a gearbox input register.

``make spare-trial`` shows that a spare can be used with metal and vias alone.
On a scratch copy of the routed tile it connects a spare NAND2 to two nearby
core-clock registers and its output to a spare inverter, routes the four
touched nets incrementally, times the new path on extracted wires and checks
that no instance was added, removed, moved or resized. The make target fails
if the change does not route or time, and leaves the routed tile unchanged.
``SPARE_GATE`` names the NAND2, which is otherwise the one nearest the core's
centre. In run spares-1 the four nets routed with no violation, none of the
122,065 instances changed, and the new path reached the inverter's output
400.2 ps after the clock edge at SS.

Lane format
===========

Each lane carries 32 bits a clock, bit 0 first on the wire. A block is a 2-bit
sync header followed by 128 payload bits (16 bytes a lane). A data block has
h0 = 0 and h1 = 1, an ordered-set block h0 = 1 and h1 = 0, and any other value
is a sync-header error. The receive gearbox searches all 32 bit offsets for an
EIEOS in every cycle and aligns to the first one it finds in L0. Outside L0 it
holds no alignment, so the lane writes nothing until the first EIEOS of the
next L0. The L0 state of ``link_control`` reaches each lane clock through a
``sync_cell``, and only the alignment waits for it, not the search, so that an
EIEOS that starts in the first L0 cycle is still found. Four sync-header
errors in a row drop the alignment, and the lane then writes nothing until the
next EIEOS. Sixteen blocks take 65 lane words, so the transmit
gearbox takes 64 words in 65 cycles and stalls the framer one cycle in 65, and
the receive gearbox delivers no payload one cycle in 65.

Byte k of a 16-byte beat goes on lane k mod 4 at byte position k / 4 of the
lane word, so dword d of a beat is lane 3, 2, 1 and 0's byte d, from high to
low. A data block spans four consecutive beats. Every block starts on all four
lanes together on transmit, and the receiver accepts up to 8 lane words of
skew between lanes.

Scrambling
----------

Data-block payload is scrambled with a 23-bit LFSR per lane. For each payload
bit in wire order the key is s[22], the bit is XORed with the key, and the
LFSR shifts in s[22] ^ s[20] ^ s[15] ^ s[7] ^ s[4] ^ s[1]. The seeds are
1DBFBCh, 0607BBh, 1EC760h and 18C0DBh for lanes 0 to 3. The LFSR is reseeded
at the end of every EIEOS block. Ordered sets and sync headers are never
scrambled and do not advance the LFSR.

Ordered sets
------------

Ordered sets are identical on all four lanes.

=======  ============================================  ==============================================
Set      Bytes per lane                                Lane words
=======  ============================================  ==============================================
EIEOS    00h, FFh alternating, byte 0 = 00h            FF00FF00h four times
SKP      AAh twelve times, E1h, three bytes 00h        AAAAAAAAh three times, 000000E1h
SDS      E1h, then 55h fifteen times                   555555E1h, then 55555555h three times
=======  ============================================  ==============================================

The receiver ignores the three bytes after the SKP end byte E1h.

Tokens
------

The data stream is made of tokens that start on any dword.

=======  ========  ============================================================================
Token    Dwords    Content
=======  ========  ============================================================================
STP      1         byte 0 = {len[3:0], Fh}, byte 1 = {P, len[10:4]}, byte 2 = {seq[11:8],
                   fcrc[3:0]}, byte 3 = seq[7:0]; followed by the TLP and its LCRC
SDP      2         F0h, ACh, DLLP bytes 0 to 3, CRC-16 bytes 0 and 1
IDL      1         00000000h
EDB      1         C0C0C0C0h, right after the inverted LCRC of a nullified TLP
EDS      1         bytes 1Fh, 80h, 90h, 00h (0090801Fh), only as the last dword of a data
                   block, followed by an ordered-set block
=======  ========  ============================================================================

The STP length counts the dwords of the STP, the TLP and the LCRC. Its frame
CRC and parity are:

- fcrc[0] = L10 ^ L7 ^ L6 ^ L4 ^ L2 ^ L1 ^ L0
- fcrc[1] = L10 ^ L9 ^ L7 ^ L5 ^ L4 ^ L3 ^ L2
- fcrc[2] = L9 ^ L8 ^ L6 ^ L4 ^ L3 ^ L2 ^ L1
- fcrc[3] = L8 ^ L7 ^ L5 ^ L3 ^ L2 ^ L1 ^ L0
- P = XOR of the eleven length bits and the four fcrc bits

The LCRC is the zlib CRC-32 (reflected polynomial EDB88320h, initial value
FFFFFFFFh, final XOR FFFFFFFFh) over the bytes of the STP dword and all TLP
dwords in link order, with byte 0 of the LCRC dword holding crc[7:0]. Unlike
the base specification, the STP dword is covered whole, so the CRC stays on
dword boundaries. The DLLP CRC-16 is the reflected CRC with polynomial 100Bh
(reflected D008h), initial value FFFFh and final XOR FFFFh over DLLP bytes 0
to 3, with CRC byte 0 holding crc[7:0].

=========  ======================  ==========================================================
DLLP       Byte 0 (P, NP, Cpl)     Bytes 1 to 3
=========  ======================  ==========================================================
ACK        00h                     00h, {4'b0, seq[11:8]}, seq[7:0]
NAK        10h                     as ACK
InitFC1    40h, 50h, 60h           {2'b00, hdr[7:2]}, {hdr[1:0], 2'b00, data[11:8]}, data[7:0]
InitFC2    C0h, D0h, E0h           as InitFC1
UpdateFC   80h, 90h, A0h           as InitFC1
=========  ======================  ==========================================================

A DLLP with a bad CRC or an unknown type is dropped and counted. RX_BAD_DLLP
adds both bad DLLPs of a beat in the same cycle.

A framing error is any of these while a data stream runs:

- a dword in token position that is none of the tokens above, including an STP
  with a bad frame CRC or parity, or a length below 5 or above 71 dwords (4
  header, 64 data, 1 digest, STP and LCRC);
- an EDS anywhere but in dword 3 of a block's last beat, or an EDB anywhere
  but right after an LCRC dword;
- a lane error (``rxb_error``: a sync-header error or lost block alignment on
  any lane, a buffer error or a deskew fault) or loss of deskew
  (``rxb_aligned`` low);
- a first beat after SDS that does not start a block, or an SDS while a TLP or
  DLLP is open.

Tokens ahead of the faulty dword in the same beat are used. From that dword on,
the receiver discards every TLP and DLLP until the next SDS, closes any open
TLP with ``eop`` and ``error``, counts the error and pulses ``link_retrain``.
Payload after a corrupted STP is therefore never decoded as a DLLP. Leaving L0
closes the open TLP and stops the stream in the same way without counting a
framing error.
An SDS inside an open TLP or DLLP ends the discard at once, so the rest of
that packet after it counts a second framing error in the next cycle, and
``link_retrain`` pulses once.

A nullified TLP carries the inverted LCRC. The check recognizes it from its
residue in cycle 5 without waiting for the EDB, so it is dropped silently
(``error`` on the bus, no NAK) even if no EDB follows. An EDB after a normal
LCRC is ignored.

Receive bus and transmit bus
============================

A beat is 128 bits, four dwords, with dword d in bits [32d+31:32d] and byte 0
of a dword in bits [7:0], first on the link. TLP dwords appear in link order.
A beat transfers when ``valid`` and ``ready`` are both high. A beat holds at
most one TLP start and one TLP end, because a framed TLP is at least five
dwords long. ``sop_dword`` is the index of the TLP's first dword and
``eop_dword`` the index of its last.

On the receive bus the dwords keep their link positions without the STP and
LCRC dwords, so one beat can end a TLP and start the next (``eop_dword`` below
``sop_dword``). ``error`` is valid with ``eop`` and tells the switch core to
drop the TLP. Every ``sop`` is followed by exactly one ``eop``.

The tile cannot stall the link, so ``rx_tlp_output`` keeps a skid buffer of
``RX_READY_LOW_MAX`` + 4 = 8 entries behind its output register: 4 for a
hold of ready, 2 for an eop beat that waits for its LCRC result with the beat
behind it, one kept for a closing beat, and one because room is judged before
the read of the same cycle. A TLP that meets a full buffer is cut or dropped
and handled like a bad one, so the partner replays it. The
*Ballater-PLT link subsystem interface*, section *Receive bus*, gives the
rules that the switch core sees.

On the transmit bus every TLP starts at dword 0, and ``tx_tlp_valid`` stays
high from the sop beat to the eop beat. The tile's ready follows the rules in
the section *Replay buffer*.

The TLP header gives the length that the tile needs: fmt = dw0[7:5], type =
dw0[4:0], TD = dw0[23] and length = {dw0[17:16], dw0[31:24]}. A TLP has 4
header dwords if fmt[0] is set, otherwise 3, plus length data dwords if fmt[1]
is set (1024 for length 0), plus one digest dword if TD is set. The largest
payload that the tile carries is 256 bytes. A TLP is Cpl if type[4:1] is
0101b, P if it is a memory write (fmt[1] set and type 00000b) or a message
(type[4:3] = 10b), and NP otherwise. It takes one header credit and one data
credit for every four data dwords or part of them.

Transmit framing
================

Four register stages lead from the framer input to the lane pins: the framer
merge register, the wire pipeline register along the strip
(``tx_lane_pipeline``), the scrambler register and the gearbox output
register. ``dllp_transmitter`` builds a DLLP with its CRC-16 in one cycle, and
reloads its presentation register every cycle with the most urgent request, so
a waiting ACK always carries the newest sequence number. Its order is NAK,
ACK, InitFC, then UpdateFC, with the UpdateFC classes taken in turn from the
one after the class sent last. An UpdateFC that has waited 24 cycles goes ahead
of an owed ACK and at the first TLP boundary, but only once before that ACK is
sent, so that UpdateFCs cannot starve under saturated traffic in both
directions and an ACK waits for at most one of them. During DL_Init it sends InitFC
for P, NP and Cpl and starts the next set 64 cycles after the last one
started.

``tx_framer`` sends a four-beat block every four beats and pauses in the
gearbox's stall cycle, one in 65. TLP lines come from the replay buffer, each
framed TLP starting at dword 0 of a line, and the framer packs TLPs back to
back at any dword position through a 16-dword queue. It takes a line whenever
the queue holds 12 dwords or fewer, also in the stall cycle and during ordered
sets, which builds the lead that covers the unused dwords of each TLP's last
line. Because the replay buffer delivers one line a cycle, short TLPs cannot
fill the link: a 5-dword TLP takes two lines. The line source
must present the lines of a TLP on consecutive cycles and whole TLPs only,
because the tile never sends EDB.

DLLPs go only at a TLP boundary, and may straddle two beats. At a boundary the
order is an ACK or NAK, then a TLP, then an UpdateFC or InitFC. A
low-priority DLLP goes where the TLP stream ends or into the padding before
EDS, and one that has waited 8 cycles, or an overdue UpdateFC at once, is
promoted to the rank of an ACK. IDL fills every dword
that nothing else may take.

The SKP interval is counted in blocks from one SKP ordered set to the next,
the SKP block included, and its data beats are counted from 0.

==================  ===========  ========================================================
Event               Data beat    Effect
==================  ===========  ========================================================
SKP due             120          no new TLP starts, padding toward EDS
nominal EDS         123          EDS in the last dword of data block 31: an interval of
                                 32 blocks
latest EDS          143          EDS forced in data block 36 whatever the deferral: an
                                 interval of at most 37 blocks
==================  ===========  ========================================================

EDS is committed only in a block's last beat, in a last dword that no TLP or
DLLP holds, and a TLP that has started is always finished first. While a SKP
is due, EDS waits as long as an ACK or NAK is owed or waiting in the DLLP
register, a replay is pending, or the first line of the awaited replayed TLP
is still queued. A replay is pending from the NAK or timer request until the
framer takes the first line of the replayed TLP; a request that starts no
replay, such as a NAK of the newest TLP, leaves nothing pending once the
replay buffer has tried it, so the next EDS goes in beat 123 unless something
else defers it. The awaited replayed TLP may start while the SKP is due if
its STP length lets it end by dword 575 of the interval, which leaves room for
EDS in beat 143. In the idle NAK case this holds for every TLP length and
every phase.

On every rise of ``link_l0`` the framer starts a gearbox frame at phase 0 and
sends one EIEOS block and one SDS block through its own scrambler and gearbox,
then data blocks, starting with IDL when nothing is pending. The scrambler
reseeds on the EIEOS, so the first data block starts from the lane seed. When
``link_l0`` falls, the framer drains the TLP whose lines it had started to
take, stops taking lines, and drives the lane outputs with 0 from four cycles
later until the next EIEOS. The TLPs left unsent stay in the replay buffer and
come back by replay. The tile's own receiver likewise waits for EIEOS (block
alignment and LFSR reseed) and SDS before it parses data again.

Replay buffer
=============

The replay buffer holds every transmitted TLP until it is acknowledged. It is
512 lines of 128 bits in two ``fakeram_256x128`` RAMs behind ``replay_ram``
wrappers, interleaved by the low bit of the line number (bank = line[0], RAM
address = line[8:1]). Each TLP is written framed, from a line boundary: line 0
holds the STP and header dwords 0 to 2, the following lines continue, and the
LCRC dword follows the last TLP dword. A replay therefore needs no CRC. A
256-byte TLP with a 4-dword header takes 70 framed dwords, 18 lines.

Every framed TLP is written to the RAMs, and the line stream to the framer is
read back from them for first transmissions and replays alike, so the RAMs are
the transmit queue. An output buffer of four lines behind the RAM read lets
the framer stall at any line, and a read is issued only when the buffer has
room for it. Lines are allocated in ring order, and the write pointer,
the read pointer and each entry's first line carry a wrap bit above the 9-bit
line number, so that a full buffer and an empty one differ. A TLP accepted on
the bus reaches the framer 9 cycles later (one-beat TLPs) or 10 cycles later
(longer ones) when the path is empty. A write and a read of the same bank in one cycle conflict. The read goes first and the
write waits in a one-line register. When that register is full and another
line arrives, the held line is written and the read waits a cycle. The reader
reads a line only after it has been written, so a TLP can leave while its last
lines are still being written.

The replay index holds ``REPLAY_INDEX_DEPTH`` entries in clock-gated flops.
The depth is a package parameter, from 24 to 48, and is the main area lever:
the first synthesis gives 40,330 tile cells at 24, 42,050 at 32 and 43,963 at
48, so the default is 24. Small-TLP throughput scales with it, because each
entry covers one outstanding TLP.

===========  ====  ===================================================================
Field        Bits  Content
===========  ====  ===================================================================
seq          12    sequence number
first line   10    first line, with the wrap bit
line count   5     lines of the framed TLP, 2 to 18
last dwords  2     dwords used in the last line, less one
valid        1     allocated and not purged
sent         1     first transmission taken whole by the framer
===========  ====  ===================================================================

An entry is outstanding while it is valid and sent. Every inner-edge input of
the tile goes straight into a register, so the tile sees a sop beat's header
only one cycle after the transfer. ``tx_tlp_ready`` between TLPs therefore
needs room for a TLP of the largest size (71 framed dwords, 18 lines, and an
index entry), and since ready for the next cycle is set before the tile knows
whether a sop was taken, ready is low in the cycle after every cycle in which
it was high with no TLP under way. The *Ballater-PLT link subsystem
interface*, section *Transmit bus*, gives the resulting bus behaviour. A
256-byte TLP with a 4-dword header (68 dwords, 17 beats, 18 lines) takes 18
cycles back to back, which matches the one line a cycle of the line stream.

An ACK or NAK with sequence number A is compared with every outstanding
entry except those that a running purge is still to free. If none matches, it
is ignored. A match is progress: the replay timer
and REPLAY_NUM are reset, and entries are purged from the head, one a cycle,
up to the matching one. Each purge frees the entry and its lines, which count
as free one cycle later.

A NAK also requests a replay. In the NAK's own cycle the match names the
replay's first entry, the one after the matching entry, or the head when
nothing matched. If that entry is not outstanding, no replay starts. With the
index full the entry after the newest is the head, which the NAK has just
acknowledged, so a NAK that matches the newest entry starts no replay. The
replay starts at once only when no TLP is open at the framer. Otherwise it
waits, no further first line is offered, and it starts from the head in the
cycle after the open TLP's last line is taken, because the tile never sends
EDB. At the start, lines read but not yet taken are dropped, the reader jumps
to the first line of the replay's first entry, and reads on from there. The
reader waits for a start only at a TLP boundary. Inside a TLP it reads on, so
a NAK or timer request that starts no replay leaves the line stream whole, and
a start there reads the first replayed line one cycle later. Lines
of entries already sent carry ``tlp_line_replay``. The replay ends when the
reader reaches an entry never sent, and the reader goes on with first
transmissions. A NAK during a replay starts a new one.

An ACK during a replay purges as usual. When the reader reaches a purged entry
at an entry boundary, it jumps to the head, so purged entries are skipped, and
an entry already partly read is sent whole. With the index full the purged
head is also the tail, so the reader tells a purged entry from the empty tail
by its line pointer as well as by the slot. Freed lines cannot be overwritten
while the reader still reads them, because no sop is accepted from the
replay's request until its reads are done.

The replay timer (``REPLAY_TIMER_LIMIT``, 1024 cycles by default) counts while
an entry is outstanding and no replay is requested or running, and is cleared
by progress, by a replay start and while nothing is outstanding. When it
reaches the limit a replay of every outstanding entry is requested, so the
timer runs again from 0 once the replay has been read out. REPLAY_NUM counts
replay starts and is cleared by progress, and a NAK that both acknowledges and
starts a replay leaves it at 1. The start that takes it from 3 to 0 pulses
``link_retrain`` and still replays. A link-layer reset clears the sequence
number, the index and both pointers.

Receive checks and ACK scheduling
=================================

A received TLP with a good LCRC and the sequence number NEXT_RCV_SEQ is good:
NEXT_RCV_SEQ advances, an ACK is owed and its credits are consumed. A bad
LCRC, or a TLP cut by a skid overflow, schedules a NAK unless NAK_SCHEDULED is
already set. A good TLP with an older sequence number (NEXT_RCV_SEQ minus the
sequence number, modulo 4096, from 1 to 2048) is a duplicate: it is dropped
and an ACK is owed. A good TLP with a newer sequence number schedules a NAK.
Every TLP except a good one ends on the receive bus with ``error``. A good TLP
clears NAK_SCHEDULED.

An ACK is requested one cycle after the check result (cycle 6), and while it
waits to be sent its sequence number follows NEXT_RCV_SEQ - 1. A NAK takes
priority and carries NEXT_RCV_SEQ - 1 as well, and while a NAK is owed no
separate ACK is requested. A good TLP that arrives while a NAK is owed but not
yet sent withdraws the NAK, and an ACK goes instead. A nullified TLP changes
nothing. Because an owed ACK or NAK goes first at every TLP boundary but the one that
an overdue UpdateFC may take, it never waits longer than two TLPs and one SKP
ordered set (at most 59 cycles from its last dword leaving the elastic buffers), well under the AckNak
latency limit (``ACK_LATENCY_LIMIT``, 256 cycles by default). The scheduler
still counts the time an ACK is owed against that limit, but the flag it raises
has no user. Sequence numbers are 12 bits and both NEXT_TRANSMIT_SEQ and
NEXT_RCV_SEQ start at 0.

Credits
=======

The tile advertises its receive credits and reports its partner's; the switch
core does all counting of transmit credits.

==========  =============  ===========
Class       Header         Data
==========  =============  ===========
P           32             256
NP          16             16
Cpl         32             256
==========  =============  ===========

A data credit is 16 bytes. ``credit_counters`` keeps CREDITS_ALLOCATED per
class, 8 bits for headers and 12 bits for data, modulo. Each release on
``credit_release_*`` adds to it and requests an UpdateFC for that class. In
DL_Active each class also requests an UpdateFC 384 cycles after its last one
was sent, or after the entry to DL_Active for the first,
so that one leaves at least every 512 cycles even without releases
and with the request queued behind a TLP, an ACK and a SKP ordered set.
Releases outside DL_Active are ignored.

Every InitFC1, InitFC2 or UpdateFC received is reported on
``credit_tx_limit_*`` with its class and its header and data values, in link
order and one a cycle, 5 to 7 cycles after its last dword leaves the elastic
buffers (6 to 8 at the subsystem's ports). An InitFC
value of 0 means infinite credits and sets the matching infinite flag. The
switch core counts the credits that it uses against these limits and offers a
TLP only after reserving its credits, so a TLP without credit never blocks the
transmit bus.

The decoded flow-control DLLPs wait for ``credit_tx_limit_*`` in a queue of
three. A link beat can carry two DLLPs, so a partner that sends eight or more
flow-control DLLPs back to back can overflow the queue, and the newest is then
dropped without a count. A lost UpdateFC is made good by the partner's next
periodic UpdateFC for that class, and a lost InitFC by its repetition during
DL_Init, so no credit is lost for good, but the limit reported to the switch
core can lag by one update. Such bursts are outside normal operation and no
test sends one.

Link control
============

``link_state`` encodes the PHY's state: 0 DETECT, 1 POLLING, 2 CONFIG, 3 L0,
4 RECOVERY, 5 DISABLED, and any other value is taken as DETECT. The physical
link is up in L0 and RECOVERY.

The data link layer is in DL_Inactive while the physical link is down, and
after that until ``credit_rx_empty`` has been seen high. The switch core
drives ``credit_rx_empty`` high when its receive buffers for the port are
empty, so the initial credits advertised afterwards are all free. The report
counts only after ``rx_tlp_output`` has held no beat for 7 cycles in
DL_Inactive (``rx_beats_held`` low, with the skid buffer, the output register
and the backup register empty), because received TLPs of the old link still
leave the framer in the first 6 cycles. The count follows the beats held and
not ``rx_tlp_valid``, because the receive reset holds the valid low while the
skid buffer keeps its beats for after the reset. A receive reset that meets a
link down therefore holds the port in DL_Inactive until the reset has ended
and the kept beats have left. At the top the band register also holds
``credit_rx_empty`` low while the receive relay station holds a beat. DL_Init
then sends InitFC1 for P, NP and Cpl, repeated every 64 cycles (FC_INIT1). After
InitFC1 or InitFC2 of all three classes has been received it sends InitFC2
(FC_INIT2), and on the first InitFC2 or UpdateFC received it enters DL_Active.
The state is coded 0 DL_Inactive, 1 FC_INIT1, 2 FC_INIT2 and 3 DL_Active.
``link_dl_up`` is high in DL_Active, from a register, and because
``link_state`` and ``credit_rx_empty`` are registered at the pins it follows a
change of ``link_state`` by 3 cycles. When the physical link goes down the tile
returns to DL_Inactive and resets all link-layer state: sequence numbers,
replay buffer and credits.

``link_retrain`` is a one-cycle pulse on the fourth replay without progress,
on a framing error, and on a write of 1 to CONTROL bit 0. Causes in adjacent
cycles give one pulse, so it is never high two cycles in a row.

Register ring
=============

The ring carries 36-bit flits in the ring clock, one cycle a node.

=========  =========================================================
Bits       Field
=========  =========================================================
[35:34]    kind: 0 none, 1 write, 2 read, 3 response
[33:31]    hops
[30:25]    register address
[24]       error (responses)
[23:16]    0
[15:0]     data
=========  =========================================================

From the root the ring visits tiles 0, 1, 2, 3, 7, 6, 5 and 4 and returns to
the root. A node that sees a request with hops equal to 0 consumes it, makes
the access in the core clock through a request and acknowledge handshake
(toggles through two-flop synchronizers both ways), and sends the response
(same address, the read data or the write data, and error for an unknown
address) in the first following ring cycle with no incoming flit. A request
with hops above 0 passes on with hops decreased by one, and every other flit
passes unchanged. A request with hops equal to 0 that the node cannot take,
because its core domain is in reset or its own access is still open, leaves
with hops 7 (hops count down modulo 8), so that no later node can take it. It
returns to the root unconsumed and the root answers the host with an error. If
the core reset comes after the node took the request, the node answers with
an error itself. The root allows one outstanding request and answers with an
error after 256 ring cycles. A read takes about 15 ring cycles from request to
response.

Register map
------------

Each tile has sixteen-bit registers in the core clock.

=========  ======================  ====================  ======================================
Address    Name                    Access                Content
=========  ======================  ====================  ======================================
00h        STATUS                  read only             [0] DL up, [2:1] DL state, [6:3]
                                                         ``link_state``, [8:7] REPLAY_NUM
01h        CONTROL                 read, write           [0] force retrain, clears itself
02h        RX_BAD_TLP              read, write clears    TLPs with bad LCRC or sequence
03h        RX_BAD_DLLP             read, write clears    DLLPs with bad CRC or type
04h        REPLAY_COUNT            read, write clears    replays started
05h        RX_OVERFLOW             read, write clears    TLPs dropped by skid overflow
06h        FRAMING_ERROR           read, write clears    framing errors
07h        REPLAY_TIMER_LIMIT      read, write           reset value 1024
08h        ACK_LATENCY_LIMIT       read, write           reset value 256
10h-13h    EB_WATERMARK lane 0-3   read, write           add and drop watermarks (ECO)
14h        EB_ERROR_STATUS         read, write 1 clears  overflow and underflow (ECO)
=========  ======================  ====================  ======================================

The counters saturate at FFFFh. Addresses 10h to 14h read 0 and ignore writes
in the frozen tile, and the section *Elastic-buffer ECO* defines them. Any
other address answers with an error.

Resets
======

Every reset is active low, asserts asynchronously and is released through a
``reset_sync`` (two flops) in each clock domain that it reaches. Every other
register has a synchronous reset or none, so that it maps to a scan flop.

Most synchronized resets assert at once. The ring reset and
``rx_core_reset_clocked`` assert at a clock edge as well, the third or fourth
after the port falls, because state that the reset keeps reads them: the ring
node's request toggle and held fields, and NEXT_RCV_SEQ. Every load of such a
reset takes it at the same edge as the registers that it clears. The ring
node's core side takes the core reset through two more flops in the same way.

===========================  ==================================  ====================  ==============
Synchronized reset           Source                              Clock                 Holds
===========================  ==================================  ====================  ==============
lane L reset                 ``rx_rst_n`` and ``core_rst_n``     ``lane<L>_rx_clk``    gearbox,
                                                                                       descrambler, EB
                                                                                       write half
``rx_core_reset``            ``rx_rst_n`` and ``core_rst_n``     ``core_clk``          EB read halves,
                                                                                       deskew, framer,
                                                                                       DLLP receiver,
                                                                                       ``rx_tlp_valid``
``rx_core_reset_clocked``    ``rx_rst_n`` and ``core_rst_n``     ``core_clk``          LCRC check, cut
                                                                                       of the open
                                                                                       receive TLP
``core_reset``               ``core_rst_n``                      ``core_clk``          all other core
                                                                                       logic
ring reset                   ``ring_rst_n``                      ``ring_clk``          ring side of the
                                                                                       node, ring root
===========================  ==================================  ====================  ==============

Both halves of an elastic buffer are therefore always reset together.

===============  ==============  ===============================================================
Reset            Minimum length  Reason
===============  ==============  ===============================================================
``core_rst_n``   24 ns           the ring side must see the core reset through its synchronizer
                                 (up to 3 ring cycles, 12 ns), clear its request toggle (one
                                 ring edge, 4 ns), and the cleared toggle must reach the core
                                 side (3 core cycles) before that side leaves reset: 19 ns
``rx_rst_n``     24 ns           two core cycles for ``rx_core_reset`` and two lane cycles for
                                 each lane reset, with margin for a lane clock that has just
                                 started
``ring_rst_n``   24 ns           two ring cycles for the synchronizer and at least one ring edge
                                 with the reset applied to every ring register
===============  ==============  ===============================================================

A reset of one domain alone has this effect:

- ``rx_rst_n`` alone clears the receive path of the port: both elastic-buffer
  halves, deskew, framer and LCRC check. Link-layer state (sequence numbers,
  replay buffer, credits and DL state) is kept. An open receive TLP is closed
  with ``eop`` and ``error``, and TLPs in flight are lost and recovered by a
  NAK or the replay timer. Beats already in the skid buffer are kept and leave
  after the reset. A TLP whose LCRC is checked before
  ``rx_core_reset_clocked`` takes effect is delivered without error and
  counted in NEXT_RCV_SEQ, and no later one is counted.
- ``core_rst_n`` alone resets the whole port except the ring side of the ring
  node, and through the joined resets also the receive logic of the lanes. The
  DL state returns to DL_Inactive. A ring request to the port is answered with
  an error. An access that the node took and the registers had not answered
  is answered with an error and the request's own data, from whichever of the
  node's two sides learns of the reset first. An access that the registers
  answered just before the reset can keep that answer.
- ``ring_rst_n`` alone resets the ring side of each node and the root. A
  pending ring access is abandoned and the host gets no response for it. A
  core-side register access that had already started completes and stands,
  and is never repeated.

While the logic behind a port is in reset, ``tx_tlp_ready`` and
``rx_tlp_valid`` are low (``tx_tlp_ready`` from the first core edge after
``core_rst_n`` falls), ring flits pass through unchanged, lane words are
ignored and the lane outputs are 0.

Floorplan and clocking
======================

A tile is a 4:1 strip whose core gives 52% utilization (standard cells,
counted at their scan size, and macros) at the first placement. The first
netlist has 7,716 um\ :sup:`2` of cells and 3,218 um\ :sup:`2` of macros, which
gives a die of 290.196 x 72.900 um. In the tile's own R0 frame the lane edge is
east and the spine edge is west. Each zone's width follows the area of the
cells placed in it.

==========  ========  ===================================================================
Zone        Width     Contents
==========  ========  ===================================================================
lane        57.6 um   gearboxes, descramblers, scramblers, lane output registers, the
                      four EB RAMs (R0, two flush with the north edge and two with the
                      south edge, pins facing west)
link        45.0 um   deskew, receive framer and LCRC, DLLP receiver and transmitter,
                      ACK/NAK scheduler, transmit framer
replay      106.2 um  two replay RAMs turned to 84 x 16.72 um, one flush with the north
                      edge (R90, pins facing south) and one flush with the south edge,
                      mirrored from the first about the long axis (MYR90, pins facing
                      north); sequencer, transmit LCRC and replay index between them
inner       79.8 um   transmit input, receive output with its skid buffer, credit
                      counters, link control, ring node, inner-edge pins
==========  ========  ===================================================================

Both replay RAMs then have their read data at the east end, toward the link
zone, which keeps the NAK loop short. The orientation is chosen from the placed
pin boxes. Turned, the RAM's pins can be reached only by a via on the pin, so
the layout uses a build-time copy of its abstract in which the M4 blockage and
supply straps start 0.1 um from the pin edge, as in the register file's own
abstract. Size, pins and layers are unchanged. Lane pins are on M4 and M6 along
the east edge, each lane in its own quarter (lane 0 north). Inner-edge pins are
on M4 and M6, grouped by bus from north to south: transmit bus, receive bus,
credits, link, core, scan and ring. Placement regions keep each unit in its
zone during global placement, so that the CRC trees do not spread along the
strip.

A north band about 30 um tall holds the relay stations, the ring root and the
switch-core pins, spread over about 300 um of the north edge. Below it are the
west column, the spine (about 100 um wide) and the east column, with channels
of at most 10 um between tiles. With the first tile outline the die is about
680 um wide and 325 to 355 um tall. Lanes reach the die's east and west edges,
against the abutting PHY.

Each port's receive and transmit buses pass one relay station in the north
band, a two-entry FIFO with registered ready and one cycle of latency. The
transmit station is flushed while the port's ``link_dl_up`` is low (the
*Ballater-PLT link subsystem interface*, section *Transmit bus*). The
credit and link signals of each port (``credit_release_*``,
``credit_rx_empty`` and ``link_state`` toward the tile, ``credit_tx_limit_*``,
``link_dl_up`` and ``link_retrain`` toward the switch core) pass one register
in the band in each direction. At the subsystem's ports each of them is
therefore one core cycle later than at the tile's pins, and the strobes among
them are cleared by the core reset. The ring runs from the root down the east
column, across the spine's south end, and up the west column.

Every clock has its own tree in each tile and at the top. The replay index,
credit limits, ring registers and the replay RAM clocks are gated with
``clock_gate`` cells, and from revision B synthesis gates more enable
registers (section *Revision B*, *Clock gating*). Every gate's test enable is
``scan_enable``. The tile's RAM clock pins are hung on the register tree once
it is built, each on the tree net that clocks it about 15 ps ahead of the
earliest register. Scan is mux-D, none crossing a clock domain, with at most
800 flops a chain. The chains are stitched by location after the first
global placement, and from revision B stitched again once the trees are
built, leaf by leaf, so that consecutive flops share a clock leaf wherever
the leaf has room; chain count, scan ports and each chain's clock stay. The tile holds about 7,350 core-clock
flops, so it has 17 chains: 0 to 11 in the core clock, 12 to 15 in the lane
clocks and 16 in the ring clock. Tile P's chain C is top-level chain 17P + C,
and the spine's chains are 136 to 142 (core clock) and 143 (ring clock).

Port budgets
============

The top-level budgets are locked: lane data 350 ps, ring host 1.6 ns, every
other port 500 ps, each counted from the mean clock arrival, with a
``BUFx2_ASAP7_75t_R`` driver and a 5 fF load. The tile's own budgets below are
set so that one constraint set holds in all eight positions and both
orientations. The MY placement of the west column mirrors the tile about its
vertical axis, so the lane edge still faces the die edge, the inner edge still
faces the spine, and every pin keeps its height. The wire from a pin to the
north band therefore depends only on the tile's row, and tiles 3 and 7, the
southern row, are the farthest. The first estimate put them about 270 um from
the band.
With the first tile outline (72.9 um tall, channels of up to 10 um) a pin of
tile 3 or 7 is 250 to 320 um below the band, and the budgets below are worked
for 320 um.

A cycle of 1,000 ps less 30 ps of setup uncertainty leaves 970 ps for a
register-to-register path.

============================  ==========  ==========  =================================================
Tile port group               Outside     Inside      Path outside the tile
============================  ==========  ==========  =================================================
lane inputs                   350 ps      614 ps      PHY abuts the tile; the die edge is the tile edge
lane outputs                  350 ps      620 ps      as above
inner inputs (bus, credits,   600 ps      370 ps      station register, 320 um to the band, skew
link state)
inner outputs                 650 ps      320 ps      320 um to the band, station input select, setup
ring                          2,000 ps    1,970 ps    neighbor node, up to 200 um across the spine
scan (functional mode)        500 ps      470 ps      as the top
============================  ==========  ==========  =================================================

The lane ports are at the die edge in both columns, so the tile takes the
top-level lane budget unchanged: 994.4 - 350 - 30 = 614 ps for a lane input
and 1,000 - 350 - 30 = 620 ps for a lane output, each to or from a register
next to the pins. The top's lane clocks reach none of its own registers, so
the top times lane inputs from its clock ports, while the tile's lane clock
tree takes up to about 150 ps at SS (134.6 to 149.0 ps in the routed tile of
run tile-8, by the clock report). The tile therefore takes lane inputs with a
minimum delay of -155 ps from its mean register arrival, which is the edge at
its clock pin, and meets hold there itself, so that the top needs no delay
cells between the die edge and the tile. An earlier estimate of 125 ps and a
budget of -130 ps were 2.4 ps short in flat timing at SS.

Each reset's spread is bounded to 900 ps from the subsystem's ports. The top
takes up to 450 ps of it to bring a reset from the spine's south edge to a
tile pin, so the tile bounds the spread from its own pins to 450 ps. The first
split gave the top 300 ps, but flat timing of the routed subsystem found 412.5
ps from core_rst_n to the northern tiles (0 and 4), about 300 um from the
port, while the tile used about 386 ps of its share.

The inner-edge ports are registered on both sides: the tile drives the spine
from output registers and takes the spine's signals into registers, and the
stations sit in the north band. A repeated wire on M4 to M7 costs about 75 ps
per 100 um at the slow corner, so 320 um down the spine and up to 50 um along
the band cost about 280 ps. For a tile output, the outside share of 650 ps
covers that wire, the station's input select (about 60 ps), its setup (about
30 ps) and up to 50 ps of skew between the tile's and the spine's clock trees,
about 420 ps in all, which leaves 230 ps of margin for detours around the
tiles. The tile keeps 320 ps from its output register's clock to the pin,
enough for a clock-to-output of about 65 ps, the wire across the inner zone and
an output buffer. For a tile input, the station register's clock to output,
the same wire and the skew take about 395 ps of the 600 ps outside, and the
tile keeps 370 ps from the pin to its first register, which must be the first
thing each inner input meets. The outside
shares are therefore larger than the 500 ps of the top-level bus ports
themselves, whose stations sit next to the pins.

The ring runs at 4 ns and each node registers its ring input and output, so
half the cycle is given to the wire between neighbors, the longest being the
hop across the spine's south end from tile 3 to tile 7. The tile's timing
view gives the top only the tile's own setup at each pin, which leaves an inner
input up to about 90 ps more than its outside share, so the top's repairs time
each inner input from its port's band registers against the share itself, 15
ps under it. Flat timing over both levels, with extracted parasitics at both
corners and in both modes, confirms these budgets.

Power and Vt
============

The 3% static drop allowed on each rail is shared as 0.8% within the tile and
2.2% at the top, because the drops of the two levels add. The tile grid is
M1 and M2 rails with M5 vertical and M6 horizontal straps, and its supply pins
are its M6 straps. The elastic-buffer RAMs join the M5 straps over their M4
pins, and the turned replay RAMs join from M6. The top grid has M7 straps in
the spine and band, and an M8 and M9 mesh over the die fed by VDD and VSS
bumps on a 40 um pitch.

The drop analysis counts 4 mW for each replay RAM and 1.5 mW for each
elastic-buffer RAM, 14 mW a tile. The kit's RAM Liberty carries a clock energy
that would almost triple these figures, so the build writes a copy of each RAM
Liberty without its power groups (timing unchanged) for the power analysis.
Power and drop figures rest on these assumed RAM figures and are estimates.

Synthesis maps to the RVT, LVT and SLVT libraries, with SLVT at most 32% of
cells at each level. RVT is the default, and LVT and SLVT cells are used on
paths that need them. The share of each Vt is counted from the netlist after
synthesis and after routing.

Protocol models
===============

Two Murphi models check the ACK/NAK and replay protocol at the smallest size at
which requests collide. Both run with ``make model`` (Rumur), outside CI, and
a model that runs more than five minutes fails. ``make model-mutants`` breaks
each rule that the models depend on, one at a time, and checks that the model
then fails.

==================  ======================================  ===========  ==========  ======
Model               Size                                    States       Time        Result
==================  ======================================  ===========  ==========  ======
ACK/NAK link        5 TLPs, sequence numbers modulo 4,      128,789      1 s         pass
                    2 replay entries, links of 2 messages
replay pipeline     2 index entries, 4 lines in 2 banks,    1,286,605    163 s       pass
                    sequence numbers modulo 4, TLPs of
                    1 or 2 lines, output buffer of 1 line
==================  ======================================  ===========  ==========  ======

The ACK/NAK link model has a transmitter (NEXT_TRANSMIT_SEQ, replay buffer,
REPLAY_NUM, replay timer), a receiver (NEXT_RCV_SEQ, NAK_SCHEDULED, ACK
coalescing) and a link each way that can lose any message and corrupt any TLP.
A message that a state does not expect is an error. It checks that every TLP
is delivered exactly once, in order and with its data, that no TLP is purged
before the receiver has it, that a replay never sends a purged entry, that no
state is stuck, and that from every state all TLPs can still be delivered and
acknowledged. A larger run, with 3 entries, sequence numbers modulo 6, links
of 3 and 7 TLPs, found no error in 20 million states but takes five minutes,
so it is not part of ``make model``.

The replay pipeline model follows the replay buffer's control cycle by cycle:
the index with its valid and sent bits, the match and the purge of one entry a
cycle, the NAK target, the start of a replay at a TLP boundary, the line
reader with its skip of purged entries, the write register for bank conflicts,
the RAM read pipeline and output buffer with the drop of lines at a replay
start, the sent bit, the replay timer and REPLAY_NUM. Its inputs are free in
every cycle: an ACK or NAK with any sequence number the partner could send, a
timer expiry, a sop, and the framer's ready. It checks that every line to the
framer is the line that the index names, that TLPs arrive whole, that new TLPs
leave in sequence order, that every entry outstanding at a replay start is
replayed or purged before the replay ends, that no write lands on a line that
is still to be read, that REPLAY_NUM rolls over exactly on the fourth replay
without progress, and that from every state the index and the pipeline can
empty.

The models fixed these decisions:

- The transmitter expects an ACK or NAK sequence number from one before the
  oldest outstanding TLP to the newest sent. A NAK that arrives before any TLP
  was received (sequence number 4095 at first) purges nothing and replays
  everything.
- The replay timer does not run while a replay is requested or running.
- A NAK during a replay starts a new replay. A NAK that is owed but not yet
  sent when a good TLP arrives is withdrawn, and an ACK goes instead, which
  avoids a needless replay.
- A replay starts only at a TLP boundary of the line stream, lines read before
  the start are dropped, and no sop is accepted while a replay is pending or
  running.
- With the index full the tail slot is also the head. The reader therefore
  tells a purged entry from the empty tail by its line pointer, and a NAK that
  acknowledges the newest entry starts no replay. Without the first rule the
  model delivers an old TLP's lines as a new TLP's, and without the second it
  resends acknowledged TLPs.
- The duplicate check is sound only while no more than half the sequence space
  is outstanding, which the index depth of at most 48 keeps by far.

The models leave out real timer values (an expiry may come at any time), DLLP
contents and CRCs, credits, the framer's packing and SKP schedule, line data
beyond the sequence number and line number, the input stage's room
arithmetic, and sizes beyond those above. The shortest TLP in the design takes
two lines. The model also uses one-line TLPs, to reach both bank alignments
with four lines.

Verification
============

A SystemVerilog reference model and a self-checking testbench of
``link_subsystem`` are written from this specification, not from the RTL. The
reference model provides the lane encoder and decoder and a link partner with
its own sequence numbers, ACK/NAK, replay and credits for each port. The
testbench runs in Verilator, each run under a watchdog, all runs together in
48 to 52 seconds at sign-off (run signoff-e).

==============  ==============================================================================
Run             Checks
==============  ==============================================================================
workload        all eight ports saturated both ways with 4-dword-header 256-byte TLPs, lanes at
                the core frequency; prints ``tx_lane_bits_per_cycle``,
                ``rx_lane_bits_per_cycle``, TLP goodput and avoidable IDL dwords
latency         ACK and NAK probes at random delays and block positions with the transmitter
                idle; then a 256-byte TLP offered 0 to 8 cycles after a received TLP, whose
                ACK must follow within 256 + 16 cycles
small_tlp       throughput with 3-dword-header TLPs without data
errors          bad LCRC, sync-header flip, bad STP with a valid ACK hidden in the payload,
                lost TLP, ACK with a bad CRC, NAK, replay timeout, REPLAY_NUM rollover with the
                timer limit set through the ring; counters read back; a NAK in the SKP window,
                whose replay must start within 200 cycles; then eight SKP faults a port, among
                them an SDS in place of one lane's SKP, after which the tile must resume at the
                next SDS. Last, with every TLP acknowledged, the far end sends four NAKs of
                NEXT_RCV_SEQ - 1 while four two-line TLPs reach the replay buffer, one cycle
                later at each of 12 attempts, and the TLPs must arrive whole, once and in order;
                then the far end NAKs one TLP, the newest, in place of its ACK, which starts no
                replay: the idle SKP intervals after it must be 32 blocks, and with 256-byte TLPs
                back to back no interval may be longer than the longest before the NAK and the TLP
                rate must stay within 3% of the rate before it
clocking        lanes at +5,600 and -5,600 ppm with up to 8 words of skew; four returns a port
                from RECOVERY (20 to 60 cycles of TS1 sets on the old block grid) to L0 with one
                to three EIEOS from the first L0 cycle on a new bit offset, after which a TLP
                must arrive with EB_ERROR_STATUS 0 and no ``link_retrain``
resets          each reset alone in mid-traffic at 24 ns, ``rx_rst_n`` with the lane clocks
                stopped, two link downs a port in a receive ready hold of 1 to 4 cycles with
                ``rx_rst_n`` low 0 to 2 cycles later for 300 to 800 cycles, all together, and
                an access in the first cycle after each release
ring            every register of every tile, unknown addresses, force retrain, tiles in
                core reset
credits         receive ready held low 1 to 20 cycles at every beat of 2-beat and 17-beat
                TLPs, an overflow, link down and core reset with TLPs held in the switch core,
                non-posted credits held while posted TLPs pass
==============  ==============================================================================

Every run checks that each TLP arrives once, in order and bit-exact in both
directions, that every sop has one eop, that ``tx_tlp_valid`` has no gap inside
a TLP, that the tile's lane stream is legal (EIEOS and SDS on every L0 entry,
tokens, CRCs, SKP within 37 blocks), that no credit drifts, and that no beat
of an old link reaches the receive port after the far end has taken the tile's
first InitFC1 of the next link.

The transmit figure counts, at the lane outputs, every dword except an
avoidable IDL, one sent while a TLP or DLLP was ready and the framing rules let
it go. SKP, EDS and the IDL that the framing rules force count as moved. The
receive figure counts the words read from the four elastic buffers before SKP
handling. Both are averaged over the eight ports over 6,500 cycles (100
gearbox frames), against a ceiling of 128 x 64/65 = 126.03 and a target of
126.0. The latency figures are worst cases measured at the ports, from the
lane input cycle of the received packet's last word less F, to the first dword
of the answer at the lane outputs. Run ``latency`` measures 14 and 12 cycles
with F taken as 19. Because F can be one cycle less, the loops are stated as
at most 15 and at most 13 cycles.

Unit testbenches in Verilator cover the receive front end, receive framer,
replay buffer, transmit framer, ACK/NAK scheduler, credit counters, link
control, ring node with the ring root, relay station with its flush, the
counting of bad DLLPs, the tile's resets asserted apart from a clock edge, and
the reference model.
The project's own scripts run a scan shift simulation through every chain, a
four-state simulation in which no control output is unknown after reset (with
the lane clocks running, stopped, or started at the release), flat timing over
both levels in both modes at both corners, the Vt count, and the floorplan
check in CI (utilization, keep-outs, pin sides, macro orientation, scan chains
and routing layers). Each check has a broken twin that must fail.
