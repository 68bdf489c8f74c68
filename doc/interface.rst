=====================================
Ballater-PLT link subsystem interface
=====================================

This document gives what you see at the ports and registers of ``link_tile``
and ``link_subsystem``, with the outcome wherever two requests can meet on one
register or resource. Formats of the lanes, tokens, DLLPs and bus beats are in
the *Ballater-PLT link subsystem* specification, sections *Lane format* and
*Receive bus and transmit bus*.

Every signal is active high unless its name ends in ``_n``, and is sampled on
the rising edge of its clock. A transfer on a valid and ready pair happens in a
cycle with both high.

Tile ports
==========

========================================  ====  =====  ===============  ==========================================
Port                                      Dir   Width  Clock            Function
========================================  ====  =====  ===============  ==========================================
``core_clk``                              in    1                       core clock, 1.000 ns
``core_rst_n``                            in    1      async            core reset
``lane0_rx_clk`` .. ``lane3_rx_clk``      in    1                       recovered lane clocks
``lane0_rx_data`` .. ``lane3_rx_data``    in    32     lane L           received lane words, bit 0 first
``lane0_tx_data`` .. ``lane3_tx_data``    out   32     core             transmitted lane words, from registers
``rx_rst_n``                              in    1      async            receive reset from the PHY
``rx_tlp_valid``                          out   1      core             receive beat valid
``rx_tlp_ready``                          in    1      core             switch core takes the beat
``rx_tlp_data``                           out   128    core             four dwords
``rx_tlp_sop``, ``rx_tlp_eop``            out   1      core             TLP starts, ends in this beat
``rx_tlp_sop_dword``                      out   2      core             first dword of the TLP
``rx_tlp_eop_dword``                      out   2      core             last dword of the TLP
``rx_tlp_error``                          out   1      core             with ``eop``: drop this TLP
``tx_tlp_valid``                          in    1      core             transmit beat valid
``tx_tlp_ready``                          out   1      core             tile takes the beat, from a register
``tx_tlp_data``                           in    128    core             four dwords
``tx_tlp_sop``, ``tx_tlp_eop``            in    1      core             TLP starts, ends in this beat
``tx_tlp_sop_dword``                      in    2      core             always 0
``tx_tlp_eop_dword``                      in    2      core             last dword of the TLP
``credit_release_valid``                  in    1      core             receive credits freed
``credit_release_class``                  in    2      core             0 P, 1 NP, 2 Cpl
``credit_release_header``                 in    4      core             header credits freed
``credit_release_data``                   in    8      core             data credits freed
``credit_rx_empty``                       in    1      core             switch core's receive buffers empty
``credit_tx_limit_valid``                 out   1      core             a flow-control DLLP was received
``credit_tx_limit_class``                 out   2      core             its class
``credit_tx_limit_header``                out   8      core             its header value
``credit_tx_limit_data``                  out   12     core             its data value
``credit_tx_limit_infinite_header``       out   1      core             header credits infinite
``credit_tx_limit_infinite_data``         out   1      core             data credits infinite
``link_state``                            in    4      core             PHY state
``link_dl_up``                            out   1      core             DL_Active
``link_retrain``                          out   1      core             one-cycle retrain request
``ring_clk``                              in    1                       ring clock, 4.000 ns
``ring_rst_n``                            in    1      async            ring reset
``ring_in_valid``, ``ring_in_data``       in    1, 36  ring             flit from the previous node
``ring_out_valid``, ``ring_out_data``     out   1, 36  ring             flit to the next node
``scan_enable``                           in    1                       scan shift; also every clock gate's test
                                                                        enable
``scan_in``                               in    17     chain clock      chains 0-11 core, 12-15 lanes 0-3, 16 ring
``scan_out``                              out   17     chain clock      as ``scan_in``
========================================  ====  =====  ===============  ==========================================

Subsystem ports
===============

Every tile port appears at the top as ``port<P>_<name>`` for port P from 0 to
7, except the shared ``core_clk``, ``core_rst_n``, ``ring_clk``,
``ring_rst_n`` and ``scan_enable``. The ring ports of the tiles are internal.

The receive and transmit buses of each port pass one relay station in the
north band. A station has two entries, a registered ``ready`` toward its
source and one cycle of latency, and it moves one beat a cycle. Seen from the
switch core, ``port<P>_tx_tlp_ready`` is therefore the station's own ready,
and a beat reaches the tile one cycle after it is taken. The credit and link
signals (``credit_release_*``, ``credit_rx_empty``, ``link_state``,
``credit_tx_limit_*``, ``link_dl_up`` and ``link_retrain``) pass one register
in the band, so each is one cycle later at the subsystem's port than at the
tile's pin, in both directions. The lane ports pass straight through.

=============================  ====  =====  ======  ==================================================
Port                           Dir   Width  Clock   Function
=============================  ====  =====  ======  ==================================================
``ring_request_valid``         in    1      ring    host request
``ring_request_ready``         out   1      ring    root takes the request, from a register
``ring_request_write``         in    1      ring    1 write, 0 read
``ring_request_port``          in    3      ring    tile
``ring_request_address``       in    6      ring    register address
``ring_request_data``          in    16     ring    write data
``ring_response_valid``        out   1      ring    one-cycle response pulse
``ring_response_error``        out   1      ring    with the response: access failed
``ring_response_data``         out   16     ring    read data, or the write data
``scan_in``, ``scan_out``      in,   144    chain   tile P chain C is chain 17P + C; chains 136-142
                               out          clock   are the spine's core-clock chains, 143 its ring
                                                    chain
=============================  ====  =====  ======  ==================================================

Each subsystem scan output passes an AND with ``scan_enable``, so it reads 0
whenever ``scan_enable`` is low and carries its chain's last bit while it is
high. The tile's own scan outputs are not gated.

Lanes
=====

Each lane input carries one 32-bit word a lane clock, bit 0 first on the wire,
in 128b/130b blocks. The tile finds block alignment from an EIEOS at any bit
offset and takes up to 8 words of skew between lanes. It takes the far end's
SKP ordered sets at any interval, and off the core frequency the
elastic-buffer margins assume one at least every 37 blocks. Outside L0 the tile
ignores the lane inputs, drives the lane outputs with 0, and the PHY owns the
lanes, so what the lanes carry there leaves no state, status bit or retrain.
On every L0 entry the receive side starts afresh at the first EIEOS, which may
start in the first core cycle in which ``link_state`` is L0 at the
subsystem's port or at the tile's pin. The tile waits 1,024 core cycles from
the cycle in which ``link_state`` is L0 at its pin for the first SDS to reach
its receive framer. When none has come by then, it pulses ``link_retrain``,
1,029 cycles after the first cycle in which ``link_state`` is L0 at the
subsystem's port, and again every 1,024 cycles while the link stays in L0
without an SDS (see *Elastic-buffer registers*).

On every entry to L0 the lane outputs carry one EIEOS block, then one SDS
block, then the data stream, starting with IDL when nothing is pending. All
four lanes start every block in the same cycle. One cycle in 65 carries the
last 32 bits of the gearbox frame without new payload.

Transmit bus
============

The switch core offers a TLP on ``tx_tlp_*``. Every TLP starts at dword 0, so
``tx_tlp_sop_dword`` is always 0 and a beat never ends one TLP and starts
another. ``tx_tlp_valid`` stays high from the sop beat to the eop beat; a gap
is a protocol error, which the testbench asserts. The largest payload is 256
bytes.

``tx_tlp_ready`` comes straight from a register, and the tile takes every
transmit input into a register before any logic, so it sees a sop beat's
header one cycle after the transfer. Between TLPs, ready is high only when all
of these hold:

- the port is in DL_Active;
- no replay is requested or running;
- the replay buffer has room for a TLP of the largest size (71 framed dwords,
  18 lines) and an index entry is free, or for two while a sop is not yet
  counted.

Ready between TLPs therefore says nothing about the size of the next TLP.
Ready is low in every cycle after a cycle in which it was high with no TLP
under way. After a sop beat is taken, ready is low for exactly one cycle and
then high until the TLP's last beat, and on an idle bus it is high every
second cycle. The switch core keeps ``tx_tlp_valid`` and the beat while ready
is low, as for any valid and ready pair. Back to back, a one-beat TLP takes 2
cycles, a TLP of 5 to 8 dwords 3 cycles, and a 256-byte TLP with a 4-dword
header 18 cycles.

The tile finds the end of a TLP from the header length. ``tx_tlp_eop``,
``tx_tlp_sop_dword`` and ``tx_tlp_eop_dword`` are checked by assertions only,
and an eop that disagrees with the length is a protocol error of the switch
core. If the link layer goes down inside a TLP, the tile takes the rest of
that TLP and drops it. The tile does not check transmit credits. The switch
core must offer only TLPs whose credits it has already reserved against the
limits reported on ``credit_tx_limit_*``.

At the top, ``port<P>_tx_tlp_ready`` is the relay station's ready, high while
the station has a free entry, and the tile's ready pattern above applies
between the station and the tile. While ``port<P>_link_dl_up`` is low the
station empties itself, keeps its ready high and drops every beat that it
takes. Only the rest of a TLP whose sop the tile has already taken still
passes, and the tile drops it.

Receive bus
===========

The tile presents received TLPs on ``rx_tlp_*`` at the link rate, cut through,
from registers. Dwords keep their link positions without the STP and LCRC
dwords, so one beat can end a TLP in dword ``eop_dword`` and start the next
in a later dword ``sop_dword``. Dwords of a sop beat below ``sop_dword``
belong to the previous TLP only if the beat also has ``eop`` with
``eop_dword`` below ``sop_dword``. Every ``sop`` is followed by exactly one
``eop``, and ``rx_tlp_error`` is valid with ``eop``.

``rx_tlp_error`` is 1 for a TLP with a bad LCRC, a bad or duplicate sequence
number, a nullified TLP (inverted LCRC), a TLP cut by a skid overflow, a
framing error, a reset or a change of ``link_state``. The switch core must
drop such a TLP. It is 0 only for a good TLP, whose credits the tile has
counted as consumed.

The switch core may hold ``rx_tlp_ready`` low for up to 4 consecutive cycles
without loss, once the skid buffer has drained from any earlier hold. The tile
cannot stall the link, so each hold leaves up to five beats in its eight-entry
skid buffer, and the buffer gives back one entry only in a cycle in which the
link delivers no bus beat (idle, DLLP or SKP cycles). The buffer has drained
when ``rx_tlp_valid`` is low in a cycle that follows a cycle with
``rx_tlp_ready`` high. At the subsystem's ports it has drained when
``port<P>_rx_tlp_valid`` is low in two consecutive cycles that follow a cycle
with ``port<P>_rx_tlp_ready`` high, because the relay station passes on the
cycle in which the tile withdraws a beat after a hold.
On a saturated link two holds of 4 cycles therefore
add up however far apart they are, and a longer hold, or a second hold before
the buffer has drained, can overflow it. A beat that continues a TLP
and finds no room is an overflow: the TLP is cut and ends with ``eop`` and
``error`` in an entry kept free for that purpose, and its later beats are
dropped. A TLP whose first beat finds no room is dropped whole and never
appears on the bus. Either way NEXT_RCV_SEQ does not advance, a NAK is
scheduled so that the partner replays the TLP, its credits are not counted,
and RX_OVERFLOW counts it. The TLP therefore arrives again later without
error, and none is lost.

``rx_tlp_ready`` goes into a register, so the tile offers the next beat as if
the current one had been taken and, when it was not, drops ``rx_tlp_valid``
for one cycle and then offers the same beat again. Unlike the transmit bus, a
beat on the receive bus may thus be withdrawn for a cycle without a transfer,
and it always comes back unchanged. A hold of ready for an odd number of
cycles costs one cycle more at the tile, so a hold of 3 cycles acts as 4 and
one of 5 as 6.

``rx_tlp_valid`` is 0 during the core reset and from the second cycle of the
receive reset. Beats already in the skid buffer when the receive reset starts
leave after it, also when the link has gone down meanwhile. At the subsystem's
ports ``port<P>_rx_tlp_valid`` follows the tile's one cycle later, after the
beats that the relay station already holds. A port whose link goes down stays
in DL_Inactive until such beats have left (see *Credits*).

Credits
=======

``credit_release_*`` returns receive credits to the tile as the switch core
frees its buffers. Each beat with ``credit_release_valid`` adds
``credit_release_header`` and ``credit_release_data`` to the allocated
credits of the class (header modulo 256, data modulo 4096), and the tile then
requests an UpdateFC for that class two cycles later. Releases while the port
is not in DL_Active are ignored. The initial credits advertised are P 32 header and 256 data, NP
16 and 16, Cpl 32 and 256, a data credit being 16 bytes.

``credit_rx_empty`` must be high whenever the switch core holds no received
TLP of this port, and low from the cycle after it takes the last beat of a TLP
that it keeps until it frees that TLP. After the link goes down, the port
stays in DL_Inactive until it has seen ``credit_rx_empty`` high with no
received beat still on its way. The tile counts the report only once its skid
buffer and output registers have held no beat for 7 cycles in DL_Inactive, and
at the top the band register holds it low while the receive relay station
holds a beat. The receive reset holds ``rx_tlp_valid`` low but keeps the beats
in the skid buffer, so when it meets a link down, in either order, the report
waits until the reset has ended and those beats have left. No TLP of the old
link can then reach the switch core after the report, so the initial credits
advertised on the next DL_Init are all free.

``credit_tx_limit_valid`` pulses for one cycle for each InitFC1, InitFC2 or
UpdateFC received, with the class and the header and data values exactly as
received. The infinite flags are set when an InitFC1 or InitFC2 of the class
carried 0, and an UpdateFC keeps the flags of its class. The switch core keeps
its own consumed count for each class and compares it with these limits.
No flow-control DLLP is reported while the port is in DL_Inactive, except in
its first cycle, which can still carry the report of one received just before
the link went down.

Link state and retrain
======================

``link_state`` is 0 DETECT, 1 POLLING, 2 CONFIG, 3 L0, 4 RECOVERY, 5 DISABLED,
and any other value counts as DETECT. The physical link is up in L0 and
RECOVERY. Leaving L0 closes an open receive TLP with ``eop`` and ``error`` and
abandons a partial transmission, which the replay sends again later. When the
physical link goes down the port returns to DL_Inactive and resets its
sequence numbers, replay buffer and credits.

At the subsystem's ports, the switch core must take as lost every TLP whose
sop the port took before ``link_dl_up`` fell, unless the far end has received
it on the old link, and every TLP whose sop the port takes while
``link_dl_up`` is low, which is dropped. None of them goes out on a later
link, so the switch core counts none of them against the limits of the next
DL_Init. Once it sees ``link_dl_up`` low, the switch core finishes the TLP
under way and starts no other until ``link_dl_up`` is high again.

``link_dl_up`` is high in DL_Active, from a register, and follows a change of
``link_state`` by 3 cycles. ``link_retrain`` pulses for one cycle on the
fourth replay in a row without an ACK or NAK that purged an entry, on a
framing error, on an elastic-buffer error while the lanes are not deskewed,
on any deskew fault between L0 entry and the first SDS (see *Elastic-buffer
registers*), and on a write of 1 to CONTROL bit 0.

Ring host
=========

The host sends one request at a time: ``ring_request_ready`` is high while the
root is idle and falls in the cycle after a request is taken. The root turns
the request into a flit with the hop count of the tile's place on the ring
(tiles 0, 1, 2, 3, 7, 6, 5, 4 from the root) and raises
``ring_response_valid`` for one cycle when the response returns. The host must
take the response in that cycle.

A read takes about 15 ring cycles from the request to the response at every
port. The answer is one of these.

============================================  =====  ==========================================
Case                                          Error  Data
============================================  =====  ==========================================
read                                          0      the register's value
write taken (also to a read-only register)    0      the data written
unknown register address                      1      0 for a read, the data written for a write
refused EB_WATERMARK write                    1      the value that the register keeps
tile whose core domain is in reset (the       1      0
request comes back unconsumed), or no
response after 256 ring cycles
tile whose core reset came after it took the  1      the request's own data field
request
============================================  =====  ==========================================

Registers
=========

Each tile has sixteen-bit registers in its core clock. Bits not listed read 0
and ignore writes.

=======  ===================  ======  ============  ==============================================
Address  Register             Access  Reset         Bits
=======  ===================  ======  ============  ==============================================
00h      STATUS               RO      0             [0] DL up, [2:1] DL state (0 DL_Inactive,
                                                    1 FC_INIT1, 2 FC_INIT2, 3 DL_Active), [6:3]
                                                    registered ``link_state``, [8:7] REPLAY_NUM
01h      CONTROL              RW      0             [0] force retrain: a write of 1 pulses
                                                    ``link_retrain`` once, and the bit reads 0
02h      RX_BAD_TLP           RC      0             TLPs with a bad LCRC or sequence number, not
                                                    duplicates, nullified or cut ones
03h      RX_BAD_DLLP          RC      0             DLLPs with a bad CRC or an unknown type
04h      REPLAY_COUNT         RC      0             replays started, by NAK or timer
05h      RX_OVERFLOW          RC      0             TLPs cut or dropped by a skid overflow
06h      FRAMING_ERROR        RC      0             framing errors
07h      REPLAY_TIMER_LIMIT   RW      1024          [15:0] replay timer limit in core cycles
08h      ACK_LATENCY_LIMIT    RW      256           [15:0] AckNak latency limit in core cycles
10h-13h  EB_WATERMARK 0-3     RW      0E06h         elastic-buffer watermarks of lanes 0 to 3,
                                                    see *Elastic-buffer registers*
14h      EB_ERROR_STATUS      RW1C    0             sticky elastic-buffer errors, see
                                                    *Elastic-buffer registers*
=======  ===================  ======  ============  ==============================================

RC registers are counters that saturate at FFFFh, and any write clears them
whatever its data. A write to a read-only register is ignored without an
error. Any address not listed
answers with an error. Every register is reset by ``core_rst_n``, not by
``ring_rst_n``.

Set REPLAY_TIMER_LIMIT above the far end's AckNak latency plus the time of a
RECOVERY. A smaller value replays TLPs that the far end already holds, and
below about a quarter of that time the fourth replay without an ACK pulses
``link_retrain``, so that the link retrains again and again under traffic.

Before the elastic-buffer ECO, addresses 10h to 14h read 0 and ignore writes.
The rest of this document describes the tile with the ECO.

Elastic-buffer registers
------------------------

Each lane has its own pair of watermarks. The reset values are the constant
watermarks of the frozen tile, so a tile that you never program behaves as
before.

=============  ======  =====  =====  ======  =========================================
Register       Bits    Field  Reset  Legal   Function
=============  ======  =====  =====  ======  =========================================
EB_WATERMARK   [4:0]   ADD    6      5-10    a word is added at the end of a SKP block
L (10h + L)                                  when any lane's fill is below its own ADD
\              [12:8]  DROP   14     12-14   a word is dropped from a SKP block when
                                             every lane's fill is above its own DROP
EB_ERROR       [3:0]   OVF    0              bit L is set when lane L overflows (a
STATUS (14h)                                 fill of 28 or more)
\              [7:4]   UNF    0              bit 4 + L is set when lane L underflows
                                             (a read is due with a fill below 2) while
                                             its stream runs
=============  ======  =====  =====  ======  =========================================

Other bits read 0 and ignore writes. The fill is counted in words as the read
half sees it. A DROP above 14 is not legal, because at 5,600 ppm with the
largest skew the earliest lane can then reach the overflow level in normal
operation.

A write to EB_WATERMARK is taken only when both fields are legal. If either
field is outside its range, the register keeps both old values, and the
access answers with ``ring_response_error`` high and the value that the
register keeps. That value is never 0 and never equal to the refused data, so
you can tell a refusal from a tile in reset. Out-of-range values are reserved.

A new pair takes effect with the next data block that the lanes start after
the write, or at once while the lanes are not deskewed (before the SDS that
follows L0 entry). A SKP ordered set is judged with the pair that was in
force when the data block that carries its EDS started, so both of its
decisions (the drop at its third word and the add at its end) use the same
pair. The *Ballater-PLT link subsystem* specification, section
*Elastic-buffer ECO*, gives the rule to the cycle.

Because the lanes are read in step, a lane that receives its words earlier
than the latest lane holds more of them, by its lead in words. A word is
added when the latest lane's fill is below the largest ADD minus lead of the
four lanes, and dropped when it is above the largest DROP minus lead. Set the
watermarks of a lane that leads by k words k higher than those of the
latest lane if you want them to decide for it.

EB_ERROR_STATUS bits are set by the hardware and stay set until you write 1 to
them. A write of 0 to a bit leaves it as it is. A stream that stops because
a lane loses block alignment always ends in an underflow, which is not
recorded: an underflow counts only while the lane's write pointer keeps
moving, within four cycles before it and five cycles from it. An overflow
of a lane that holds at the end of an ordered set for the other lanes is not
recorded while its fill has grown by no more than one word for each cycle of
the hold plus two, because the wait alone then explains it. When
``link_state`` leaves L0, an error in that cycle or the two after it (at the
tile's pin) is still recorded, and the lanes then report none until the next
L0.
Only the errors of the cycle that starts a resynchronization are recorded,
because the lanes report none while they resynchronize.

On an overflow or underflow the data path recovers as before the ECO. All four
lanes stop, drop what they hold and restart together behind the synchronized
write pointer once every lane is live again. When the lanes were deskewed,
the receive framer takes the error as a framing error. It discards every TLP
and DLLP up to the next SDS, closes an open TLP with ``eop`` and ``error``,
counts FRAMING_ERROR and pulses ``link_retrain``. When they were not,
FRAMING_ERROR does not count, and the tile pulses ``link_retrain`` itself
while the link is in L0. After a fault in a deskewed stream, until the next
SDS, it does so once the error is recorded. TLPs lost meanwhile come back by
NAK or the replay timer. The status bit is set in either case, so that you
can tell a buffer error from other framing errors.

Between L0 entry and the first SDS, every deskew fault pulses ``link_retrain``
two cycles after it, a buffer error or another, because the restart that
follows can lie past the only SDS of the entry. When one lane finds no block
alignment at the entry, for example because its EIEOS carries a bad sync
header, or comes more than 8 words after the others, the other lanes hold at
the SDS until one of them overflows or the hold has lasted 20 cycles.
``link_retrain`` then pulses at most 22 cycles after the first lane began to
hold, so that the next L0 entry can complete DL_Init or bring the receive
direction back. When no lane finds block alignment at the entry, for example
because every lane's EIEOS carries a bad sync header or the far end sends no
EIEOS, no lane holds and no fault comes. The wait for the first SDS then
ends the entry: 1,024 cycles after ``link_state`` reached L0 at the tile's
pin without an SDS at the receive framer, the tile pulses ``link_retrain``
(1,029 cycles after the L0 entry at the subsystem's port), and again every
1,024 cycles while the link stays in L0 without an SDS. Such an entry sets no
bit in EB_ERROR_STATUS and does not count FRAMING_ERROR, so the retrain is its
only trace.

``core_rst_n`` returns EB_WATERMARK to 0E06h and EB_ERROR_STATUS to 0.
``rx_rst_n`` alone keeps both. A buffer error in the cycle in which a receive
reset takes effect, and an underflow that still waits for its record, are not
recorded.

Requests that meet
==================

The table gives the outcome wherever two requests can meet on one register or
resource in the same cycle, or the statement that their order is free.

===============================================  =====================================================
Requests                                         Outcome
===============================================  =====================================================
ring write to a counter and a counted event in   The counter restarts at the number of events: the
the same core cycle                              write clears it and the events are kept. It is 2
                                                 for two bad DLLPs in one beat and 1 otherwise.
counter at FFFFh and an event                    The counter stays at FFFFh.
ring read of a counter and an event              The read returns the value before the event.
clearing write to EB_ERROR_STATUS and a buffer   The bit stays set, so no error is lost. A set
error of that bit in the same core cycle         in the cycle before is cleared. The cycle is
                                                 that of the error's record, one cycle after an
                                                 overflow and six after an underflow.
ring read of EB_ERROR_STATUS and a buffer error  The read returns the value before the error.
write to EB_WATERMARK during a SKP ordered set   The ordered set is judged with the old pair,
                                                 and the new pair applies from the next data
                                                 block.
refused EB_WATERMARK write                       No field changes, and the access answers with
                                                 an error and the value kept.
``rx_rst_n`` and a buffer error in the cycle     The error is not recorded, and an underflow
the receive reset takes effect                   still waiting for its record is lost.
write of CONTROL bit 0, REPLAY_NUM rollover and  One ``link_retrain`` pulse. A cause in the cycle
a framing error in one cycle                     after a pulse gives no second pulse, so the output
                                                 is never high two cycles in a row.
write to REPLAY_TIMER_LIMIT while the timer      The new limit applies from the next cycle to the
runs                                             running count, so a count at or above it expires
                                                 in that cycle.
credit release and an UpdateFC of the same       The UpdateFC carries the credits before the
class taken in the same cycle                    release, and a further UpdateFC is requested with
                                                 the new total.
credit release and a good TLP of the same class  Both count: allocated and consumed credits are
in the same cycle                                separate counters.
credit release outside DL_Active, or in the      Ignored.
cycle the link goes down
two ACKs, two NAKs, or an ACK and a NAK in one   The beat acts as one DLLP. If the second's sequence
received beat                                    number is 1 to 2048 before the first's, modulo 4096,
                                                 that DLLP is the first alone. Otherwise it carries
                                                 the second's sequence number and is a NAK if either
                                                 of them is one. Unless one of them names a TLP not
                                                 yet sent, this is the outcome of the two taken in
                                                 link order. A DLLP belongs to the beat in which its
                                                 last dword arrives.
two flow-control DLLPs in one beat               Both are reported on ``credit_tx_limit_*``, in link
                                                 order, in consecutive cycles.
ACK that purges entries while a replay runs      Entries the replay has not started are skipped. A
                                                 purged entry whose replay has started is sent
                                                 whole. Lines are freed after the RAM has read
                                                 them.
replay start in the cycle in which an ACK        The TLP is sent whole and counts in REPLAY_COUNT,
purges every entry                               and REPLAY_NUM stays at 1 until the next
                                                 progress.
NAK while a replay runs                          The purge applies at once, and the replay restarts
                                                 from the head at the next TLP boundary.
NAK or timer expiry while a first transmission   The TLP under way is finished, then the replay
is under way                                     starts.
ACK or NAK that purges and a replay timer        The purge wins: the timer restarts and no replay
expiry in the same cycle                         starts unless the DLLP is a NAK.
NAK in the cycle a sop beat is taken             The TLP takes an entry, waits during the replay,
                                                 and is sent after it.
ACK or NAK for a sequence number not             No purge. A NAK still starts a replay of all
outstanding                                      entries.
``tx_tlp_ready`` and a replay request            ``tx_tlp_ready`` falls for the next sop; a TLP
                                                 already started is taken to its eop.
ACK owed and a NAK owed                          The NAK goes first and covers the ACK.
good TLP while a NAK is owed but not yet sent    The NAK is withdrawn and an ACK goes instead.
ACK owed and a TLP ready at a TLP boundary       The ACK goes first.
SKP due and an ACK, NAK or replay pending        The SKP waits until the first dword of that DLLP or
                                                 replayed TLP has gone, within 37 blocks.
ring access to a tile and its core reset         Before the node takes the request: it passes on
                                                 with hops 7 and the root answers with an error.
                                                 After: the node answers with an error and the
                                                 request's own data. A write already made in the
                                                 core domain is undone, as the reset returns
                                                 every register to its reset value. An access
                                                 that the registers answered just before the
                                                 reset can keep that answer.
ring reset during an access                      No response reaches the host. A core-side access
                                                 already started completes once and stands.
``rx_rst_n`` during a received TLP               The TLP ends with ``eop`` and ``error``.
``link_state`` leaves L0 during a transmitted    The partial TLP is abandoned and replayed after
TLP                                              the link returns.
===============================================  =====================================================

Order between the receive bus and ``credit_tx_limit_*``, between the two
directions of a port, and between ports is free.

Resets at the ports
===================

Each reset is active low and asserts asynchronously. The minimum asserted
length is 24 ns for ``core_rst_n``, ``rx_rst_n`` and ``ring_rst_n``. While the
logic behind a port is in reset:

- ``tx_tlp_ready`` and ``rx_tlp_valid`` are 0, ``tx_tlp_ready`` from the first
  core edge after ``core_rst_n`` falls;
- the lane outputs are 0 and the lane inputs are ignored;
- ring flits pass through the node unchanged, and the root answers a request
  for the tile with an error.

``rx_rst_n`` alone clears the receive path of its port and keeps the
link-layer state, so TLPs in flight are recovered by a NAK or the replay
timer. The LCRC check takes the reset at the third or fourth core edge after
``rx_rst_n`` falls. A TLP checked before that edge is delivered without error
and counted as received, and every later one is lost. ``core_rst_n`` alone
resets everything but the ring side of the ring nodes, and the port returns to
DL_Inactive. ``ring_rst_n`` alone resets the ring side of the nodes and the
root from the third or fourth ring edge after it falls, and abandons a pending
ring access without a response. A request that reaches a node before that edge
is taken whole and its register access is made once. After the release, the
port accepts a transfer on every interface in the first cycle in which its
``ready`` is high, and the first ring access after ``ring_rst_n`` is served
normally. A ring request that reaches the node within 3 ring cycles after
``core_rst_n`` rises can still be answered as for a tile in reset.
