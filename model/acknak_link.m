-- ACK/NAK and replay, message level

const
  TLP_COUNT: 5;
  SEQ_MOD: 4;
  REPLAY_SLOTS: 2;
  LINK_CAPACITY: 2;
  REPLAY_NUM_MOD: 4;

type
  seq_t: 0..SEQ_MOD-1;
  tlp_id_t: 1..TLP_COUNT;
  count_t: 0..TLP_COUNT;
  slot_t: 0..REPLAY_SLOTS-1;
  fill_t: 0..REPLAY_SLOTS;
  link_index_t: 0..LINK_CAPACITY-1;
  link_fill_t: 0..LINK_CAPACITY;

  entry_t: record
    seq: seq_t;
    data: tlp_id_t;
  end;

  tlp_t: record
    seq: seq_t;
    data: tlp_id_t;
    bad_lcrc: boolean;
  end;

  dllp_kind_t: enum { ACK, NAK };

  dllp_t: record
    kind: dllp_kind_t;
    seq: seq_t;
  end;

  request_t: enum { NO_REQUEST, ACK_OWED, NAK_OWED };

var
  -- transmitter
  next_transmit_seq: seq_t;
  offered: count_t;
  replay_buffer: array [slot_t] of entry_t;
  replay_head: slot_t;
  replay_fill: fill_t;
  replaying: boolean;
  replay_pointer: slot_t;
  replay_num: 0..REPLAY_NUM_MOD-1;

  -- links, position 0 arrives first
  tlp_link: array [link_index_t] of tlp_t;
  tlp_link_fill: link_fill_t;
  dllp_link: array [link_index_t] of dllp_t;
  dllp_link_fill: link_fill_t;

  -- receiver
  next_rcv_seq: seq_t;
  nak_scheduled: boolean;
  request: request_t;
  delivered: count_t;

-- Sequence arithmetic

function seq_add(a: seq_t; b: 0..SEQ_MOD): seq_t;
begin
  return (a + b) % SEQ_MOD;
end;

function seq_distance(older: seq_t; newer: seq_t): 0..SEQ_MOD-1;
begin
  return (newer + SEQ_MOD - older) % SEQ_MOD;
end;

function slot_add(a: slot_t; b: fill_t): slot_t;
begin
  return (a + b) % REPLAY_SLOTS;
end;

function slot_offset(slot: slot_t): 0..REPLAY_SLOTS-1;
begin
  return (slot + REPLAY_SLOTS - replay_head) % REPLAY_SLOTS;
end;

-- Link queues

procedure send_tlp(seq: seq_t; data: tlp_id_t);
begin
  assert tlp_link_fill < LINK_CAPACITY "TLP link overfilled";
  tlp_link[tlp_link_fill].seq := seq;
  tlp_link[tlp_link_fill].data := data;
  tlp_link[tlp_link_fill].bad_lcrc := false;
  tlp_link_fill := tlp_link_fill + 1;
end;

procedure remove_tlp(position: link_index_t);
begin
  for i: link_index_t do
    if i >= position & i + 1 < tlp_link_fill then
      tlp_link[i] := tlp_link[i + 1];
    end;
  end;
  tlp_link_fill := tlp_link_fill - 1;
  undefine tlp_link[tlp_link_fill];
end;

procedure remove_dllp(position: link_index_t);
begin
  for i: link_index_t do
    if i >= position & i + 1 < dllp_link_fill then
      dllp_link[i] := dllp_link[i + 1];
    end;
  end;
  dllp_link_fill := dllp_link_fill - 1;
  undefine dllp_link[dllp_link_fill];
end;

-- Transmitter actions

procedure start_replay();
begin
  -- The fourth replay without progress requests a retrain, which loses
  -- everything in flight on both links, and the replay still runs.
  if replay_num = REPLAY_NUM_MOD - 1 then
    replay_num := 0;
    for i: link_index_t do
      undefine tlp_link[i];
      undefine dllp_link[i];
    end;
    tlp_link_fill := 0;
    dllp_link_fill := 0;
  else
    replay_num := replay_num + 1;
  end;
  replaying := replay_fill > 0;
  replay_pointer := replay_head;
end;

procedure purge_through(seq: seq_t);
var purge_count: fill_t;
var pointer_offset: 0..REPLAY_SLOTS-1;
begin
  -- an ACK or NAK for a sequence number not outstanding purges nothing
  if replay_fill > 0 & seq_distance(replay_buffer[replay_head].seq, seq) < replay_fill then
    purge_count := seq_distance(replay_buffer[replay_head].seq, seq) + 1;
    pointer_offset := slot_offset(replay_pointer);
    for k: 0..REPLAY_SLOTS-1 do
      if k < purge_count then
        assert replay_buffer[slot_add(replay_head, k)].data <= delivered
          "purge of a TLP that the receiver has not accepted";
        undefine replay_buffer[slot_add(replay_head, k)];
      end;
    end;
    replay_head := slot_add(replay_head, purge_count);
    replay_fill := replay_fill - purge_count;
    replay_num := 0;

    -- replay skips entries purged before it reached them
    if replaying then
      if pointer_offset < purge_count then
        replay_pointer := replay_head;
      end;
      if replay_fill = 0 then
        replaying := false;
      end;
    end;
  end;
end;

-- Transmit a new TLP

rule "offer new TLP"
  !replaying & replay_fill < REPLAY_SLOTS & offered < TLP_COUNT & tlp_link_fill < LINK_CAPACITY
==>
var tail: slot_t;
begin
  tail := slot_add(replay_head, replay_fill);
  offered := offered + 1;
  replay_buffer[tail].seq := next_transmit_seq;
  replay_buffer[tail].data := offered;
  replay_fill := replay_fill + 1;
  send_tlp(next_transmit_seq, offered);
  next_transmit_seq := seq_add(next_transmit_seq, 1);
end;

rule "replay one TLP"
  replaying & tlp_link_fill < LINK_CAPACITY
==>
begin
  assert slot_offset(replay_pointer) < replay_fill "replay of a purged entry";
  send_tlp(replay_buffer[replay_pointer].seq, replay_buffer[replay_pointer].data);
  replay_pointer := slot_add(replay_pointer, 1);
  if slot_offset(replay_pointer) = replay_fill then
    replaying := false;
  end;
end;

-- The timer is held while a replay runs, so it can expire only between replays.
rule "replay timer expires"
  !replaying & replay_fill > 0
==>
begin
  start_replay();
end;

-- Lossy links

ruleset position: link_index_t do
  rule "TLP corrupted on the link"
    position < tlp_link_fill & !tlp_link[position].bad_lcrc
  ==>
  begin
    tlp_link[position].bad_lcrc := true;
  end;

  rule "TLP lost on the link"
    position < tlp_link_fill
  ==>
  begin
    remove_tlp(position);
  end;

  rule "DLLP lost on the link"
    position < dllp_link_fill
  ==>
  begin
    remove_dllp(position);
  end;
end;

-- Receiver

rule "receive TLP"
  tlp_link_fill > 0
==>
var tlp: tlp_t;
var behind: 0..SEQ_MOD-1;
begin
  tlp := tlp_link[0];
  remove_tlp(0);
  behind := seq_distance(tlp.seq, next_rcv_seq);
  if tlp.bad_lcrc then
    if !nak_scheduled then
      nak_scheduled := true;
      request := NAK_OWED;
    end;
  elsif tlp.seq = next_rcv_seq then
    assert tlp.data = delivered + 1 "TLP delivered out of order or twice";
    delivered := delivered + 1;
    next_rcv_seq := seq_add(next_rcv_seq, 1);
    nak_scheduled := false;

    -- a NAK not yet sent is withdrawn, and the ACK covers the good TLP
    request := ACK_OWED;
  elsif behind >= 1 & behind <= SEQ_MOD / 2 then
    -- duplicate: dropped, but acknowledged again
    if request = NO_REQUEST then
      request := ACK_OWED;
    end;
  else
    if !nak_scheduled then
      nak_scheduled := true;
      request := NAK_OWED;
    end;
  end;
end;

-- ACK coalescing: an owed ACK may go at any later time, with the sequence
-- number current when it is sent.
rule "send ACK or NAK"
  request != NO_REQUEST & dllp_link_fill < LINK_CAPACITY
==>
begin
  dllp_link[dllp_link_fill].kind := (request = NAK_OWED) ? NAK : ACK;
  dllp_link[dllp_link_fill].seq := seq_add(next_rcv_seq, SEQ_MOD - 1);
  dllp_link_fill := dllp_link_fill + 1;
  request := NO_REQUEST;
end;

-- Transmitter receives ACK or NAK

rule "receive ACK or NAK"
  dllp_link_fill > 0
==>
var dllp: dllp_t;
begin
  dllp := dllp_link[0];
  remove_dllp(0);
  -- expected: from the sequence number before the oldest entry to the newest sent
  assert seq_distance(dllp.seq, seq_add(next_transmit_seq, SEQ_MOD - 1)) <= replay_fill
    "ACK or NAK outside the outstanding window";
  purge_through(dllp.seq);
  if dllp.kind = NAK then
    start_replay();
  end;
end;

rule "finished"
  delivered = TLP_COUNT & replay_fill = 0 & tlp_link_fill = 0 & dllp_link_fill = 0 & request = NO_REQUEST
==>
begin
end;

-- Start

startstate "link up"
begin
  next_transmit_seq := 0;
  offered := 0;
  for i: slot_t do
    undefine replay_buffer[i];
  end;
  replay_head := 0;
  replay_fill := 0;
  replaying := false;
  replay_pointer := 0;
  replay_num := 0;
  for i: link_index_t do
    undefine tlp_link[i];
    undefine dllp_link[i];
  end;
  tlp_link_fill := 0;
  dllp_link_fill := 0;
  next_rcv_seq := 0;
  nak_scheduled := false;
  request := NO_REQUEST;
  delivered := 0;
end;

-- Properties

invariant "outstanding TLPs fit the duplicate window"
  replay_fill <= SEQ_MOD / 2;

invariant "receiver never ahead of the transmitter"
  delivered <= offered;

invariant "replay buffer holds the newest TLPs in order"
  forall k: 0..REPLAY_SLOTS-1 do
      k < replay_fill -> replay_buffer[slot_add(replay_head, k)].data = offered - replay_fill + k + 1
    end;

invariant "every TLP not yet delivered is still owned by the replay buffer"
  offered - replay_fill <= delivered;

liveness "every TLP delivered and acknowledged"
  delivered = TLP_COUNT & replay_fill = 0;
