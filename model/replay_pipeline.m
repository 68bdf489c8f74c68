-- Replay buffer control, cycle by cycle

const
  INDEX_DEPTH: 2;
  LINES: 4;
  SEQ_MOD: 4;
  MIN_TLP_LINES: 1;
  MAX_TLP_LINES: 2;
  BUFFER_LINES: 1;
  OUTPUT_LINES: BUFFER_LINES + 1;
  INPUT_QUEUE: 1;
  REPLAY_NUM_MOD: 4;

  -- design rules under test, each true in the design
  READ_WAITS_FOR_WRITE: true;
  SKIP_PURGED_ENTRIES: true;
  REPLAY_AT_TLP_BOUNDARY: true;
  DROP_LINES_AT_REPLAY_START: true;
  NO_SOP_DURING_REPLAY: true;
  NAK_TARGET_NOT_PURGED: true;
  STALE_AT_TAIL_BY_LINE: true;

type
  seq_t: 0..SEQ_MOD-1;
  slot_t: 0..INDEX_DEPTH-1;
  fill_t: 0..INDEX_DEPTH;
  pointer_t: 0..2*LINES-1;
  line_count_t: 0..LINES;
  size_t: MIN_TLP_LINES..MAX_TLP_LINES;
  part_t: 0..MAX_TLP_LINES-1;
  position_t: 0..MAX_TLP_LINES-1;
  inflight_t: 0..OUTPUT_LINES;

  entry_t: record
    seq: seq_t;
    first: pointer_t;
    size: size_t;
  end;

  content_t: record
    seq: seq_t;
    part: part_t;
  end;

  -- a line on its way to the framer: what the index said at the read, the
  -- flags sent with it, and what the RAM returned
  line_t: record
    slot: slot_t;
    claim: content_t;
    first: boolean;
    last: boolean;
    replay: boolean;
    data: content_t;
  end;

  stage_t: record
    valid: boolean;
    address: pointer_t;
    line: line_t;
  end;

var
  -- replay index
  index: array [slot_t] of entry_t;
  index_valid: array [slot_t] of boolean;
  index_sent: array [slot_t] of boolean;
  head: slot_t;
  tail: slot_t;
  tail_line: pointer_t;
  purge_active: boolean;
  keep_seq: seq_t;
  purged_lines: line_count_t;
  purged_entry: boolean;
  lines_free: line_count_t;
  entries_free: fill_t;

  -- transmit input and sequencer
  tx_ready: boolean;
  queue_size: array [0..INPUT_QUEUE-1] of size_t;
  queue_fill: 0..INPUT_QUEUE;
  next_transmit_seq: seq_t;
  write_slot: slot_t;
  write_part: part_t;
  lines_to_come: 0..INDEX_DEPTH * MAX_TLP_LINES;

  -- RAM and its write path
  ram: array [0..LINES-1] of content_t;
  ram_write_valid: boolean;
  ram_write_address: pointer_t;
  ram_write_data: content_t;
  write_line: pointer_t;
  skid_valid: boolean;
  skid_data: content_t;

  -- line reader
  read_slot: slot_t;
  read_line: pointer_t;
  read_position: position_t;
  fetch: stage_t;
  arrive: stage_t;
  buffer: array [0..BUFFER_LINES-1] of line_t;
  buffer_fill: 0..BUFFER_LINES;
  output: stage_t;
  inflight: inflight_t;
  open_tlp: boolean;

  -- replay control
  replay_request: boolean;
  replay_running: boolean;
  first_wait: boolean;
  outstanding: boolean;
  timer_expired: boolean;
  replay_num: 0..REPLAY_NUM_MOD-1;

  -- checker state
  partner_acked: seq_t;
  newest_sent: seq_t;
  replay_owed: array [slot_t] of boolean;
  next_fresh_seq: seq_t;
  framer_in_tlp: boolean;
  framer_tag: content_t;
  framer_replay: boolean;
  replays_without_progress: 0..REPLAY_NUM_MOD;

-- Modular helpers

function seq_add(a: seq_t; b: 0..SEQ_MOD): seq_t;
begin
  return (a + b) % SEQ_MOD;
end;

function seq_distance(older: seq_t; newer: seq_t): 0..SEQ_MOD-1;
begin
  return (newer + SEQ_MOD - older) % SEQ_MOD;
end;

function next_slot(a: slot_t): slot_t;
begin
  return (a + 1) % INDEX_DEPTH;
end;

function pointer_add(a: pointer_t; b: 0..LINES): pointer_t;
begin
  return (a + b) % (2 * LINES);
end;

function bank(a: pointer_t): 0..1;
begin
  return a % 2;
end;

-- Lines still to be read of the entry under read, from the read pointer on
function reader_holds(address: pointer_t): boolean;
var offset: 0..2*LINES-1;
begin
  if read_position = 0 then
    return false;
  end;
  offset := (address + 2 * LINES - read_line) % (2 * LINES);
  return offset < index[read_slot].size - read_position;
end;

-- Framer side: whole TLPs, each line the one the index named, fresh TLPs in
-- sequence order, replays only of TLPs already sent
procedure check_taken_line(line: line_t);
var behind: 0..SEQ_MOD-1;
begin
  assert line.data = line.claim "line from the RAM is not the TLP line that the index names";
  if framer_in_tlp then
    assert line.claim.seq = framer_tag.seq & line.claim.part = framer_tag.part + 1
      & line.replay = framer_replay & !line.first "TLP broken on the line stream";
  else
    assert line.first & line.claim.part = 0 "TLP starts without its first line";
    if line.replay then
      behind := seq_distance(line.claim.seq, next_fresh_seq);
      assert behind >= 1 & behind <= INDEX_DEPTH "replayed TLP never sent";
    else
      assert line.claim.seq = next_fresh_seq "new TLP out of sequence order";
      next_fresh_seq := seq_add(next_fresh_seq, 1);
    end;
    framer_replay := line.replay;
  end;
  framer_in_tlp := !line.last;
  if line.last then
    undefine framer_tag;
  else
    framer_tag := line.claim;
  end;
end;

-- One core cycle. Inputs: a decoded ACK or NAK (kind 1 or 2) with its
-- sequence number, the replay timer reaching its limit, a sop offered with
-- its line count (0 for none), and the framer's ready. The sequencer writes
-- the index entry in the cycle after the sop, and the LCRC stage delivers
-- the TLP's lines one a cycle from then on.
ruleset dllp_kind: 0..2; dllp_seq: seq_t; timer_limit: boolean; offer: 0..MAX_TLP_LINES;
        framer_ready: boolean do
rule "core cycle"
  (dllp_kind = 0 -> dllp_seq = 0)
  & (dllp_kind != 0 -> seq_distance(partner_acked, dllp_seq) <= seq_distance(partner_acked, newest_sent))
  & (offer > 0 -> tx_ready & offer >= MIN_TLP_LINES)
  & (timer_limit -> outstanding & !replay_request & !replay_running & !first_wait & dllp_kind = 0)
==>
var entry_ready: boolean;
var line_ready: boolean;
var nak: boolean;
var ack: boolean;
var match: boolean;
var match_slot: slot_t;
var progress: boolean;
var purge_now: boolean;
var target_slot: slot_t;
var target_sent: boolean;
var nak_try: boolean;
var nak_start: boolean;
var deferred_try: boolean;
var deferred_start: boolean;
var start: boolean;
var start_slot: slot_t;
var line_valid: boolean;
var take: boolean;
var taken: line_t;
var out_free: boolean;
var write_pending: boolean;
var write_urgent: boolean;
var write_data: content_t;
var write_now: boolean;
var at_boundary: boolean;
var current_valid: boolean;
var current_sent: boolean;
var current_stale: boolean;
var current_last: boolean;
var read_at_tail: boolean;
var normal_want: boolean;
var normal_issue: boolean;
var start_issue: boolean;
var read_issue: boolean;
var issue_address: pointer_t;
var issue_line: line_t;
var crc_data: content_t;
var new_entry: entry_t;
var running_next: boolean;
var request_next: boolean;
var first_wait_next: boolean;
var ready_next: boolean;
var purge_size: line_count_t;
begin
  entry_ready := queue_fill > 0;
  line_ready := lines_to_come > 0;
  nak := dllp_kind = 2;
  ack := dllp_kind = 1;

  -- Match the DLLP against outstanding entries
  match := false;
  for k: slot_t do
    if index_valid[k] & index_sent[k] & index[k].seq = dllp_seq & dllp_kind != 0 then
      match := true;
      match_slot := k;
    end;
  end;
  progress := match;
  purge_now := purge_active & index_valid[head] & index_sent[head] & index[head].seq != keep_seq;

  -- Replay target: the entry after the match, or the head
  if match then
    target_slot := next_slot(match_slot);
    target_sent := index_valid[target_slot] & index_sent[target_slot];
    if NAK_TARGET_NOT_PURGED & target_slot = head then
      -- with the index full, the entry after the newest is the head, which
      -- this NAK acknowledges
      target_sent := false;
    end;
  else
    target_slot := head;
    target_sent := index_valid[head] & index_sent[head];
  end;
  nak_try := nak & (!open_tlp | !REPLAY_AT_TLP_BOUNDARY) & (match | !purge_active);
  nak_start := nak_try & target_sent;
  deferred_try := replay_request & (!open_tlp | !REPLAY_AT_TLP_BOUNDARY) & !purge_active & !nak;
  deferred_start := deferred_try & index_valid[head] & index_sent[head];
  start := nak_start | deferred_start;
  start_slot := nak_start ? target_slot : head;

  -- Line register to the framer; a first line waits while a replay waits
  line_valid := output.valid & !(output.line.first & (replay_request | nak));
  take := line_valid & framer_ready;
  if take then
    taken := output.line;
    check_taken_line(taken);
  end;
  out_free := !output.valid | take;

  -- RAM write with a one-line skid
  if line_ready then
    crc_data.seq := index[write_slot].seq;
    crc_data.part := write_part;
  else
    undefine crc_data;
  end;
  write_pending := skid_valid | line_ready;
  write_urgent := skid_valid & line_ready;
  write_data := skid_valid ? skid_data : crc_data;

  -- Line reader
  at_boundary := read_position = 0;
  read_at_tail := read_line = tail_line;
  current_valid := index_valid[read_slot];
  current_sent := index_sent[read_slot];
  -- With the index full the purged head is also the tail, so a reader that
  -- waits there is told from an idle one by its line pointer.
  current_stale := at_boundary & !current_valid & SKIP_PURGED_ENTRIES
    & (read_slot != tail | (STALE_AT_TAIL_BY_LINE & read_line != tail_line));
  if isundefined(index[read_slot].size) then
    current_last := false;
  else
    current_last := read_position + 1 = index[read_slot].size;
  end;
  normal_want := (!at_boundary | (current_valid & !replay_request))
    & (read_line != write_line | !READ_WAITS_FOR_WRITE)
    & inflight < OUTPUT_LINES
    & !(nak & !open_tlp) & !deferred_try;
  normal_issue := normal_want & !(write_urgent & bank(read_line) = bank(write_line));
  if start then
    issue_address := index[start_slot].first;
  else
    issue_address := read_line;
  end;
  -- the first read of a replay gives way to any pending write
  start_issue := start & !write_pending;
  read_issue := normal_issue | start_issue;
  write_now := write_pending & !(normal_issue & bank(read_line) = bank(write_line));

  if read_issue then
    if start then
      issue_line.slot := start_slot;
      issue_line.claim.seq := index[start_slot].seq;
      issue_line.claim.part := 0;
      issue_line.first := true;
      issue_line.last := index[start_slot].size = 1;
      issue_line.replay := true;
    else
      issue_line.slot := read_slot;
      issue_line.claim.seq := index[read_slot].seq;
      issue_line.claim.part := read_position;
      issue_line.first := at_boundary;
      issue_line.last := current_last;
      issue_line.replay := current_sent;
    end;
    undefine issue_line.data;
  end;

  -- RAM: the write decided last cycle lands, the fetch reads
  if ram_write_valid then
    ram[ram_write_address % LINES] := ram_write_data;
  end;

  -- Move the read pipeline; lines read before a replay start are dropped
  if out_free then
    if buffer_fill > 0 then
      output.valid := true;
      output.line := buffer[0];
      for k: 0..BUFFER_LINES-1 do
        if k + 1 < buffer_fill then
          buffer[k] := buffer[k + 1];
        end;
      end;
      buffer_fill := buffer_fill - 1;
      undefine buffer[buffer_fill];
      if arrive.valid & !(start & DROP_LINES_AT_REPLAY_START) then
        buffer[buffer_fill] := arrive.line;
        buffer_fill := buffer_fill + 1;
      end;
    elsif arrive.valid & !(start & DROP_LINES_AT_REPLAY_START) then
      output.valid := true;
      output.line := arrive.line;
    else
      undefine output;
      output.valid := false;
    end;
  elsif arrive.valid & !(start & DROP_LINES_AT_REPLAY_START) then
    assert buffer_fill < BUFFER_LINES "output buffer overflow";
    buffer[buffer_fill] := arrive.line;
    buffer_fill := buffer_fill + 1;
  end;
  if start & DROP_LINES_AT_REPLAY_START then
    undefine output;
    output.valid := false;
    undefine buffer;
    buffer_fill := 0;
  end;
  if fetch.valid & !(start & DROP_LINES_AT_REPLAY_START) then
    arrive := fetch;
    arrive.line.data := ram[fetch.address % LINES];
  else
    undefine arrive;
    arrive.valid := false;
  end;
  if read_issue then
    fetch.valid := true;
    fetch.address := issue_address;
    fetch.line := issue_line;
  else
    undefine fetch;
    fetch.valid := false;
  end;
  if start & DROP_LINES_AT_REPLAY_START then
    inflight := start_issue ? 1 : 0;
  else
    inflight := inflight + (read_issue ? 1 : 0) - (take ? 1 : 0);
  end;

  -- Ownership: a write never lands on a line of another TLP still to be read
  if write_now then
    assert !(fetch.valid & fetch.address = write_line) "write to a line being read";
    if reader_holds(write_line) then
      assert write_data.seq = index[read_slot].seq "write to a line of another TLP still to be read";
    end;
    ram_write_valid := true;
    ram_write_address := write_line;
    ram_write_data := write_data;
    skid_valid := write_urgent;
    if write_urgent then
      skid_data := crc_data;
    else
      undefine skid_data;
    end;
    write_line := pointer_add(write_line, 1);
  else
    ram_write_valid := false;
    undefine ram_write_address;
    undefine ram_write_data;
    if write_pending & !skid_valid then
      skid_valid := true;
      skid_data := crc_data;
    end;
  end;
  if line_ready then
    lines_to_come := lines_to_come - 1;
    if write_part + 1 = index[write_slot].size then
      write_part := 0;
      write_slot := next_slot(write_slot);
    else
      write_part := write_part + 1;
    end;
  end;

  -- Reader position
  if start then
    read_slot := start_slot;
    read_line := pointer_add(index[start_slot].first, start_issue ? 1 : 0);
    read_position := start_issue ? 1 : 0;
    if start_issue & index[start_slot].size = 1 then
      -- one-line entries exist only in the model; the design's shortest
      -- framed TLP takes two lines
      read_slot := next_slot(start_slot);
      read_position := 0;
    end;
  elsif normal_issue then
    read_line := pointer_add(read_line, 1);
    if current_last then
      read_slot := next_slot(read_slot);
      read_position := 0;
    else
      read_position := read_position + 1;
    end;
  elsif current_stale then
    read_slot := head;
    read_line := index_valid[head] ? index[head].first : tail_line;
  end;

  -- Replay running until the reader reaches an entry never sent, or the
  -- tail's line when the index is full
  running_next := replay_running;
  if start then
    running_next := true;
  elsif at_boundary & !current_stale & (!(current_valid & current_sent) | read_at_tail) then
    running_next := false;
    for k: slot_t do
      assert !replay_owed[k] "replay left an entry out";
    end;
  end;
  if read_issue then
    if issue_line.replay & issue_line.first then
      replay_owed[issue_line.slot] := false;
    end;
  end;

  -- Replay request and timer
  request_next := replay_request;
  if start | deferred_try | nak_try then
    request_next := false;
  elsif nak | (timer_expired & !replay_running & !first_wait) then
    request_next := true;
  end;
  first_wait_next := first_wait;
  if start then
    first_wait_next := true;
  elsif (take & taken.first) | (!replay_running & inflight = 0) then
    first_wait_next := false;
  end;

  if start then
    -- owed: every sent entry from the replay's first entry to the tail
    for k: slot_t do
      replay_owed[k] := index_valid[k] & index_sent[k]
        & (k + INDEX_DEPTH - head) % INDEX_DEPTH >= (start_slot + INDEX_DEPTH - head) % INDEX_DEPTH;
    end;
    if read_issue then
      replay_owed[start_slot] := false;
    end;
    replays_without_progress := progress ? 1 : replays_without_progress + 1;
    if !progress & replay_num = REPLAY_NUM_MOD - 1 then
      assert replays_without_progress = REPLAY_NUM_MOD "retrain not on the fourth replay";
      replays_without_progress := 0;
    end;
    replay_num := progress ? 1 : (replay_num + 1) % REPLAY_NUM_MOD;
  elsif progress then
    replay_num := 0;
    replays_without_progress := 0;
  end;
  timer_expired := timer_limit & outstanding & !replay_request & !replay_running & !first_wait & !progress;

  -- Purge one entry a cycle from the head; space returns a cycle later
  if purged_entry then
    entries_free := entries_free + 1;
    lines_free := lines_free + purged_lines;
  end;
  purged_entry := purge_now;
  purged_lines := purge_now ? index[head].size : 0;
  if purge_now then
    assert index_sent[head] "purge of a TLP not yet sent";
    replay_owed[head] := false;
    index_valid[head] := false;

    -- forget what no read can reach any more, to keep the state space small
    for k: 0..MAX_TLP_LINES-1 do
      if k < index[head].size then
        if !reader_holds(pointer_add(index[head].first, k))
           & !(fetch.valid & fetch.address = pointer_add(index[head].first, k)) then
          undefine ram[pointer_add(index[head].first, k) % LINES];
        end;
      end;
    end;
    if !(read_slot = head & read_position > 0) then
      undefine index[head];
    end;
    head := next_slot(head);
  end;
  if progress then
    purge_active := true;
    keep_seq := seq_add(dllp_seq, 1);
  elsif !purge_now then
    purge_active := false;
    keep_seq := 0;
  end;

  -- Sent bit on the last line of a first transmission
  if take then
    if taken.last & !taken.replay then
      index_sent[taken.slot] := true;
      newest_sent := taken.claim.seq;
    end;
    if taken.last then
      open_tlp := false;
    elsif taken.first then
      open_tlp := true;
    end;
  end;
  outstanding := false;
  for k: slot_t do
    if index_valid[k] & index_sent[k] then
      outstanding := true;
    end;
  end;
  if dllp_kind != 0 then
    partner_acked := dllp_seq;
  end;

  -- Sequencer: index entry at the tail, its lines follow
  if entry_ready then
    assert !index_valid[tail] "index entry overwritten";
    new_entry.seq := next_transmit_seq;
    new_entry.first := tail_line;
    new_entry.size := queue_size[0];
    index[tail] := new_entry;
    index_valid[tail] := true;
    index_sent[tail] := false;
    if lines_to_come = 0 then
      write_slot := tail;
      write_part := 0;
    end;
    lines_to_come := lines_to_come + queue_size[0];
    tail := next_slot(tail);
    tail_line := pointer_add(tail_line, queue_size[0]);
    next_transmit_seq := seq_add(next_transmit_seq, 1);
    for k: 0..INPUT_QUEUE-1 do
      if k + 1 < queue_fill then
        queue_size[k] := queue_size[k + 1];
      end;
    end;
    queue_fill := queue_fill - 1;
    undefine queue_size[queue_fill];
  end;

  -- Transmit input: reserve an entry and the lines at the sop
  if offer > 0 then
    assert entries_free > 0 & lines_free >= offer "sop without room";
    entries_free := entries_free - 1;
    lines_free := lines_free - offer;
    queue_size[queue_fill] := offer;
    queue_fill := queue_fill + 1;
  end;

  replay_running := running_next;
  replay_request := request_next;
  first_wait := first_wait_next;
  ready_next := offer = 0 & queue_fill < INPUT_QUEUE & entries_free >= 1 & lines_free >= MAX_TLP_LINES;
  if NO_SOP_DURING_REPLAY then
    ready_next := ready_next & !(replay_request | first_wait | replay_running);
  end;
  tx_ready := ready_next;
end;
end;

startstate "link up"
begin
  undefine index;
  for k: slot_t do
    index_valid[k] := false;
    index_sent[k] := false;
    replay_owed[k] := false;
  end;
  head := 0;
  tail := 0;
  tail_line := 0;
  purge_active := false;
  keep_seq := 0;
  purged_lines := 0;
  purged_entry := false;
  lines_free := LINES;
  entries_free := INDEX_DEPTH;
  tx_ready := false;
  undefine queue_size;
  queue_fill := 0;
  next_transmit_seq := 0;
  write_slot := 0;
  write_part := 0;
  lines_to_come := 0;
  undefine ram;
  ram_write_valid := false;
  undefine ram_write_address;
  undefine ram_write_data;
  write_line := 0;
  skid_valid := false;
  undefine skid_data;
  read_slot := 0;
  read_line := 0;
  read_position := 0;
  undefine fetch;
  fetch.valid := false;
  undefine arrive;
  arrive.valid := false;
  undefine buffer;
  buffer_fill := 0;
  undefine output;
  output.valid := false;
  inflight := 0;
  open_tlp := false;
  replay_request := false;
  replay_running := false;
  first_wait := false;
  outstanding := false;
  timer_expired := false;
  replay_num := 0;
  partner_acked := SEQ_MOD - 1;
  newest_sent := SEQ_MOD - 1;
  next_fresh_seq := 0;
  framer_in_tlp := false;
  undefine framer_tag;
  framer_replay := false;
  replays_without_progress := 0;
end;

-- Properties

invariant "space counts never exceed the buffer"
  lines_free <= LINES & entries_free <= INDEX_DEPTH;

liveness "every entry acknowledged and the pipeline empty"
  forall k: slot_t do !index_valid[k] end & queue_fill = 0 & !output.valid & !fetch.valid & !arrive.valid;

cover "a new TLP can be accepted"
  tx_ready;

cover "write held for a read of its bank"
  skid_valid;

cover "replay with the index full"
  replay_running & forall k: slot_t do index_valid[k] & index_sent[k] end;

cover "purge while a replay runs"
  replay_running & purge_active;

cover "replay waits for an open TLP"
  replay_request & open_tlp;

cover "TLP written during a replay"
  replay_running & lines_to_come > 0;

cover "retrain on the fourth replay"
  replays_without_progress = REPLAY_NUM_MOD - 1 & replay_request;
