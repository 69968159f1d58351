const
  SEQ_END: 4;                           -- stream bytes 0 to SEQ_END-1
  SEGMENT_MAX: 2;
  WINDOW: 3;
  RING: 2;
  RANGE_SLOTS: 2;
  PAGE_SIZE: 2;                         -- anonymous page, in sequence units
  PAGE_QUEUE: 2;
  PAGES: 2;
  REGIONS: 2;
  BUFFER_MAX: 2;
  RECORD_QUEUE: 6;
  SEGMENTS: 3;                          -- segments the sender offers in one run
  POSTS: 1;                             -- buffer posts the application makes in one run
  CLOSES: 0;

  -- A nonzero FAULT selects a rule that is known to fail: 1 pops ahead of the command's own
  -- pieces, 2 edge updates without a result record, 3 completion waiting for room in the update
  -- queue, 4 post floor from the last descriptor alone, 5 pending flag kept when no range
  -- straddles the edge, 6 CLOSE ahead of the segment and post queued before it, 7 admission
  -- that counts no room for the EDGE record.
  FAULT: 0;

type
  seq_t: 0..SEQ_END;
  byte_t: 0..SEQ_END-1;
  data_t: 0..2*SEQ_END-1;               -- epoch*SEQ_END + sequence number of the byte
  epoch_t: 0..1;
  length_t: 0..BUFFER_MAX;
  offset_t: 0..BUFFER_MAX-1;
  count_t: 0..RING;
  queue_t: 0..RECORD_QUEUE;
  region_t: scalarset(REGIONS);
  page_t: scalarset(PAGES);

  kind_t: enum {PIECE, EDGE, POP, REFUSE, CLOSE, RELEASE};
  write_t: enum {WAITING, SENT, ACKED};

  record_t: record
    kind: kind_t;
    seq: seq_t;                         -- piece first byte, edge, or buffer start
    len: length_t;
    anon: boolean;
    region: region_t;
    page: page_t;
    offset: offset_t;                   -- byte offset in the region or page
    write: write_t;
    aborted: boolean;
    advanced: boolean;
    from_update: boolean;
    has_range: boolean;
    range_start: seq_t;
    range_end: seq_t;
  end;

  descriptor_t: record
    start: seq_t;
    len: length_t;
    region: region_t;
  end;

  state_t: record
    open: boolean;
    rcv_nxt: seq_t;
    anon_off: seq_t;
    count: count_t;
    ring: array [0..RING-1] of descriptor_t;
  end;

  range_t: record
    start: seq_t;
    finish: seq_t;
  end;

  region_use_t: enum {R_APP, R_POSTED, R_RING, R_POPPED, R_REFUSED, R_RETURNING};
  page_use_t: enum {P_APP, P_POSTED, P_QUEUED, P_USED, P_REFUSED, P_RETURNING};
  phase_t: enum {RUNNING, CLOSE_QUEUED, CLOSE_RUNNING, CLOSED, OPEN_QUEUED};

var
  -- SENDER, APPLICATION AND SOFTWARE
  segments_left: 0..SEGMENTS;
  posts_left: 0..POSTS;
  closes_left: 0..1;
  phase: phase_t;
  epoch: epoch_t;

  -- SEGMENT AND POST INPUTS
  segment_valid: boolean;
  segment_start: seq_t;
  segment_end: seq_t;
  segment_epoch: epoch_t;
  segment_older: boolean;               -- queued before the pending CLOSE

  post_valid: boolean;
  post_anon: boolean;
  post_region: region_t;
  post_page: page_t;
  post_start: seq_t;
  post_len: length_t;
  post_older: boolean;

  -- LOOKUP
  state: state_t;
  page_queue: array [0..PAGE_QUEUE-1] of page_t;
  page_count: 0..PAGE_QUEUE;

  -- RECORD QUEUE AND WRITE ENGINE
  records: array [0..RECORD_QUEUE-1] of record_t;
  record_count: queue_t;

  -- EDGE UPDATE QUEUE
  update_valid: boolean;
  update_phantom: boolean;              -- update of another connection
  update_edge: seq_t;
  update_epoch: epoch_t;

  -- COMPLETION
  ranges: array [0..RANGE_SLOTS-1] of range_t;
  pending: boolean;
  outstanding: boolean;
  cpl_valid: boolean;
  cpl_anon: boolean;
  cpl_region: region_t;
  cpl_page: page_t;

  -- HOST MEMORY AND OWNERSHIP
  region_use: array [region_t] of region_use_t;
  region_start: array [region_t] of seq_t;
  region_len: array [region_t] of length_t;
  region_epoch: array [region_t] of epoch_t;
  region_memory: array [region_t] of array [offset_t] of data_t;
  page_use: array [page_t] of page_use_t;
  page_memory: array [page_t] of array [0..PAGE_SIZE-1] of data_t;

  -- STREAM OBSERVERS
  placed: array [byte_t] of boolean;
  written: array [byte_t] of boolean;
  done_end: seq_t;
  reported_edge: seq_t;

-- QUEUE HELPERS

function room(needed: queue_t): boolean;
begin
  return RECORD_QUEUE - record_count >= needed;
end;

procedure push(entry: record_t);
begin
  assert record_count < RECORD_QUEUE "record queue overflow after admission";
  records[record_count] := entry;
  record_count := record_count + 1;
end;

procedure pop_head();
begin
  for i: 0..RECORD_QUEUE-2 do
    if i + 1 < record_count then
      records[i] := records[i + 1];
    end;
  end;
  record_count := record_count - 1;
  undefine records[record_count];
end;

procedure push_simple(kind: kind_t);
var entry: record_t;
begin
  undefine entry;
  entry.kind := kind;
  push(entry);
end;

function data_of(b: byte_t): data_t;
begin
  return epoch * SEQ_END + b;
end;

-- LOOKUP PIPELINE, ONE COMMAND AT A TIME

function command_waiting(): boolean;
begin
  return phase = OPEN_QUEUED
       | (phase = CLOSE_QUEUED
          & (FAULT = 6 | (!(segment_valid & segment_older) & !(post_valid & post_older))));
end;

function edge_record(): queue_t;
begin
  if FAULT = 7 then
    return 0;
  end;
  return 1;
end;

function can_command(): boolean;
begin
  return command_waiting() & room(RING + 1);
end;

function can_update(): boolean;
begin
  return !command_waiting() & update_valid & room(edge_record() + RING);
end;

function can_post(): boolean;
begin
  return !command_waiting() & !update_valid & post_valid & room(1);
end;

function can_segment(): boolean;
begin
  return !command_waiting() & !update_valid & segment_valid
       & room(SEGMENT_MAX + edge_record() + RING);
end;

procedure pop_buffers(aborted: boolean);
var entry: record_t;
begin
  while state.count > 0
      & (aborted | state.ring[0].start + state.ring[0].len <= state.rcv_nxt) do
    undefine entry;
    entry.kind := POP;
    entry.seq := state.ring[0].start;
    entry.len := state.ring[0].len;
    entry.region := state.ring[0].region;
    entry.aborted := aborted;
    assert region_use[entry.region] = R_RING "popped buffer not in the ring";
    region_use[entry.region] := R_POPPED;
    push(entry);
    for i: 0..RING-2 do
      if i + 1 < state.count then
        state.ring[i] := state.ring[i + 1];
      end;
    end;
    state.count := state.count - 1;
    undefine state.ring[state.count];
  end;
end;

function anon_offset(old_end: seq_t; new_end: seq_t): seq_t;
var result: seq_t;
begin
  result := 0;
  if old_end > state.rcv_nxt then
    result := old_end - state.rcv_nxt;
  end;
  if new_end > state.rcv_nxt & new_end - state.rcv_nxt > result then
    result := new_end - state.rcv_nxt;
  end;
  return result;
end;

function buffer_slot(b: byte_t): count_t;
var slot: count_t;
begin
  slot := RING;
  for d: 0..RING-1 do
    if d < state.count then
      if state.ring[d].start <= b & b < state.ring[d].start + state.ring[d].len then
        slot := d;
      end;
    end;
  end;
  return slot;
end;

procedure look_up_segment();
var
  first: seq_t;
  last: seq_t;
  old_rcv: seq_t;
  old_anon_end: seq_t;
  new_anon_end: seq_t;
  slot: count_t;
  pieces: 0..SEGMENT_MAX;
  piece: array [0..SEGMENT_MAX-1] of record_t;
  piece_slot: array [0..SEGMENT_MAX-1] of count_t;
  pages_needed: 0..SEGMENT_MAX;
  edge_entry: record_t;
begin
  first := segment_start;
  last := segment_end;
  segment_valid := false;
  undefine segment_start;
  undefine segment_end;
  undefine segment_older;

  -- drops
  if !state.open then
    undefine segment_epoch;
    push_simple(RELEASE);
    return;
  end;
  assert segment_epoch = epoch "segment of a closed stream looked up on the reopened connection";
  undefine segment_epoch;
  if last <= state.rcv_nxt then
    push_simple(RELEASE);
    return;
  end;
  if first < state.rcv_nxt then
    first := state.rcv_nxt;
  end;
  if last - state.rcv_nxt > WINDOW then
    push_simple(RELEASE);
    return;
  end;

  -- cut at buffer and page edges
  undefine piece;
  pieces := 0;
  pages_needed := 0;
  for b: byte_t do
    if first <= b & b < last then
      slot := buffer_slot(b);
      if pieces = 0 then
        piece_slot[0] := slot;
        piece[0].seq := b;
        piece[0].len := 0;
        pieces := 1;
      elsif slot != piece_slot[pieces - 1] | (slot = RING & b % PAGE_SIZE = 0) then
        piece_slot[pieces] := slot;
        piece[pieces].seq := b;
        piece[pieces].len := 0;
        pieces := pieces + 1;
      end;
      piece[pieces - 1].len := piece[pieces - 1].len + 1;
      if slot = RING & (piece[pieces - 1].len = 1) then
        pages_needed := pages_needed + 1;
      end;
    end;
  end;

  -- reserve pages before the state write
  if pages_needed > page_count then
    push_simple(RELEASE);
    return;
  end;

  old_rcv := state.rcv_nxt;
  old_anon_end := state.rcv_nxt + state.anon_off;
  new_anon_end := 0;
  for p: 0..SEGMENT_MAX-1 do
    if p < pieces then
      piece[p].kind := PIECE;
      piece[p].write := WAITING;
      if piece_slot[p] = RING then
        piece[p].anon := true;
        piece[p].page := page_queue[0];
        piece[p].offset := piece[p].seq % PAGE_SIZE;
        page_use[page_queue[0]] := P_USED;
        for q: 0..PAGE_QUEUE-1 do
          if q + 1 < page_count then
            page_queue[q] := page_queue[q + 1];
          end;
        end;
        page_count := page_count - 1;
        undefine page_queue[page_count];
        new_anon_end := piece[p].seq + piece[p].len;
      else
        piece[p].anon := false;
        piece[p].region := state.ring[piece_slot[p]].region;
        piece[p].offset := piece[p].seq - state.ring[piece_slot[p]].start;
      end;
      for b: byte_t do
        if piece[p].seq <= b & b < piece[p].seq + piece[p].len then
          placed[b] := true;
        end;
      end;
    end;
  end;

  -- state write
  if first = state.rcv_nxt then
    state.rcv_nxt := last;
  end;
  state.anon_off := anon_offset(old_anon_end, new_anon_end);

  undefine edge_entry;
  edge_entry.kind := EDGE;
  edge_entry.seq := state.rcv_nxt;
  edge_entry.advanced := state.rcv_nxt != old_rcv;
  edge_entry.from_update := false;
  edge_entry.has_range := first != old_rcv;
  if first != old_rcv then
    edge_entry.range_start := first;
    edge_entry.range_end := last;
  end;

  -- records in lookup order
  if FAULT = 1 then
    pop_buffers(false);
  end;
  for p: 0..SEGMENT_MAX-1 do
    if p < pieces then
      push(piece[p]);
    end;
  end;
  push(edge_entry);
  if FAULT != 1 then
    pop_buffers(false);
  end;
end;

procedure look_up_update();
var
  old_anon_end: seq_t;
  entry: record_t;
begin
  update_valid := false;
  if update_phantom then
    undefine update_phantom;
    undefine update_edge;
    return;
  end;
  undefine update_phantom;
  if !state.open then
    undefine update_edge;
    undefine update_epoch;
    return;
  end;

  undefine entry;
  entry.kind := EDGE;
  entry.from_update := true;
  entry.has_range := false;
  entry.advanced := false;
  assert update_epoch = epoch "edge update of a closed stream reached the reopened connection";
  if update_edge > state.rcv_nxt & update_edge - state.rcv_nxt <= WINDOW then
    for b: byte_t do
      if state.rcv_nxt <= b & b < update_edge then
        assert written[b] "edge update passes a byte that was never written";
      end;
    end;
    old_anon_end := state.rcv_nxt + state.anon_off;
    state.rcv_nxt := update_edge;
    state.anon_off := anon_offset(old_anon_end, 0);
    entry.advanced := true;
  end;
  entry.seq := state.rcv_nxt;
  undefine update_edge;
  undefine update_epoch;
  if FAULT != 2 then
    push(entry);
  end;
  pop_buffers(false);
end;

function post_floor(): seq_t;
var floor: seq_t;
begin
  floor := state.rcv_nxt + state.anon_off;
  if state.count > 0 then
    if FAULT = 4 | state.ring[state.count - 1].start + state.ring[state.count - 1].len > floor then
      floor := state.ring[state.count - 1].start + state.ring[state.count - 1].len;
    end;
  end;
  return floor;
end;

procedure look_up_post();
var entry: record_t;
begin
  post_valid := false;
  undefine entry;
  entry.kind := REFUSE;
  if post_anon then
    if page_count < PAGE_QUEUE then
      page_queue[page_count] := post_page;
      page_count := page_count + 1;
      page_use[post_page] := P_QUEUED;
    else
      entry.anon := true;
      entry.page := post_page;
      page_use[post_page] := P_REFUSED;
      push(entry);
    end;
  elsif state.open & state.count < RING & post_len >= 1 & post_start >= post_floor() then
    state.ring[state.count].start := post_start;
    state.ring[state.count].len := post_len;
    state.ring[state.count].region := post_region;
    state.count := state.count + 1;
    region_use[post_region] := R_RING;
  else
    entry.anon := false;
    entry.region := post_region;
    entry.seq := post_start;
    entry.len := post_len;
    region_use[post_region] := R_REFUSED;
    push(entry);
  end;
  undefine post_anon;
  undefine post_region;
  undefine post_page;
  undefine post_start;
  undefine post_len;
  undefine post_older;
end;

procedure look_up_command();
begin
  if phase = CLOSE_QUEUED then
    if state.open then
      pop_buffers(true);
    end;
    undefine state;
    state.open := false;
    push_simple(CLOSE);
    phase := CLOSE_RUNNING;
  else
    assert !state.open "open of an open connection";
    state.open := true;
    state.rcv_nxt := 0;
    state.anon_off := 0;
    state.count := 0;
    epoch := 1 - epoch;
    for b: byte_t do
      placed[b] := false;
      written[b] := false;
    end;
    done_end := 0;
    reported_edge := 0;
    phase := RUNNING;
  end;
end;

rule "lookup command" can_command() ==>
begin
  look_up_command();
end;

rule "lookup edge update" can_update() ==>
begin
  look_up_update();
end;

rule "lookup post" can_post() ==>
begin
  look_up_post();
end;

rule "lookup segment" can_segment() ==>
begin
  look_up_segment();
end;

-- WRITE ENGINE, ONE AXI ID

function next_write(): queue_t;
var found: queue_t;
begin
  found := RECORD_QUEUE;
  for i: 0..RECORD_QUEUE-1 do
    if found = RECORD_QUEUE & i < record_count then
      if records[i].kind = PIECE then
        if records[i].write = WAITING then
          found := i;
        end;
      end;
    end;
  end;
  return found;
end;

function oldest_sent(): queue_t;
var found: queue_t;
begin
  found := RECORD_QUEUE;
  for i: 0..RECORD_QUEUE-1 do
    if found = RECORD_QUEUE & i < record_count then
      if records[i].kind = PIECE then
        if records[i].write = SENT then
          found := i;
        end;
      end;
    end;
  end;
  return found;
end;

rule "axi write" next_write() < RECORD_QUEUE ==>
var i: queue_t;
begin
  i := next_write();
  alias piece: records[i] do
    if piece.anon then
      assert page_use[piece.page] = P_USED "write to a page the engine does not hold";
      for k: 0..SEGMENT_MAX-1 do
        if k < piece.len then
          page_memory[piece.page][piece.offset + k] := data_of(piece.seq + k);
        end;
      end;
    else
      assert region_use[piece.region] = R_RING | region_use[piece.region] = R_POPPED
        "write to a buffer after its completion";
      for k: 0..SEGMENT_MAX-1 do
        if k < piece.len then
          assert piece.offset + k < BUFFER_MAX "write past the buffer";
          region_memory[piece.region][piece.offset + k] := data_of(piece.seq + k);
        end;
      end;
    end;
    piece.write := SENT;
  end;
end;

rule "axi response" oldest_sent() < RECORD_QUEUE ==>
var i: queue_t;
begin
  i := oldest_sent();
  alias piece: records[i] do
    for b: byte_t do
      if piece.seq <= b & b < piece.seq + piece.len then
        written[b] := true;
      end;
    end;
    piece.write := ACKED;
  end;
end;

-- COMPLETION

procedure insert_range(start: seq_t; finish: seq_t);
var
  low: seq_t;
  high: seq_t;
  merged: boolean;
  free: 0..RANGE_SLOTS;
begin
  low := start;
  high := finish;
  merged := false;
  free := RANGE_SLOTS;
  for r: 0..RANGE_SLOTS-1 do
    if !isundefined(ranges[r].start) then
      if ranges[r].start <= high & low <= ranges[r].finish then
        if ranges[r].start < low then
          low := ranges[r].start;
        end;
        if ranges[r].finish > high then
          high := ranges[r].finish;
        end;
        undefine ranges[r];
        merged := true;
      end;
    end;
  end;
  for r: 0..RANGE_SLOTS-1 do
    if free = RANGE_SLOTS & isundefined(ranges[r].start) then
      free := r;
    end;
  end;
  if free < RANGE_SLOTS then
    ranges[free].start := low;
    ranges[free].finish := high;
  else
    -- dropped range, its bytes come back with the retransmission
    assert !merged "merged range lost its slot";
    for b: byte_t do
      if low <= b & b < high then
        placed[b] := false;
      end;
    end;
  end;
end;

function straddling_end(edge: seq_t): seq_t;
var result: seq_t;
begin
  result := 0;
  for r: 0..RANGE_SLOTS-1 do
    if !isundefined(ranges[r].start) then
      if ranges[r].start <= edge & edge < ranges[r].finish then
        result := ranges[r].finish;
      end;
    end;
  end;
  return result;
end;

function lowest_end(): seq_t;
var
  result: seq_t;
  low: seq_t;
begin
  result := 0;
  low := SEQ_END;
  for r: 0..RANGE_SLOTS-1 do
    if !isundefined(ranges[r].start) then
      if ranges[r].start <= low then
        low := ranges[r].start;
        result := ranges[r].finish;
      end;
    end;
  end;
  return result;
end;

procedure post_update(finish: seq_t);
begin
  if !update_valid then
    update_valid := true;
    update_phantom := false;
    update_edge := finish;
    update_epoch := epoch;
    outstanding := true;
  else
    pending := true;
  end;
end;

procedure complete_edge(entry: record_t);
var finish: seq_t;
begin
  if entry.from_update then
    assert FAULT = 2 | outstanding "edge update result without an update";
    assert !pending "edge update result while an update is pending";
    outstanding := false;
  end;
  if entry.has_range then
    insert_range(entry.range_start, entry.range_end);
  end;
  for r: 0..RANGE_SLOTS-1 do
    if !isundefined(ranges[r].start) then
      if ranges[r].finish <= entry.seq then
        undefine ranges[r];
      end;
    end;
  end;

  finish := straddling_end(entry.seq);
  if finish = 0 then
    if FAULT != 5 then
      pending := false;
    end;
  elsif FAULT = 2 then
    if !update_valid then
      post_update(finish);
      outstanding := false;
      for r: 0..RANGE_SLOTS-1 do
        if !isundefined(ranges[r].start) then
          if ranges[r].finish = finish then
            undefine ranges[r];
          end;
        end;
      end;
    end;
  elsif !outstanding & !pending then
    post_update(finish);
  end;

  if entry.advanced then
    for b: byte_t do
      if b < entry.seq then
        assert written[b] "edge reported before its bytes were written";
      end;
    end;
    assert entry.seq >= reported_edge "edge report moved back";
    reported_edge := entry.seq;
  end;
end;

function needs_port(): boolean;
begin
  return records[0].kind = POP | records[0].kind = REFUSE
       | (records[0].kind = PIECE & records[0].anon);
end;

function head_ready(): boolean;
begin
  if record_count = 0 then
    return false;
  end;
  if records[0].kind = PIECE then
    if records[0].write != ACKED then
      return false;
    end;
  end;
  if needs_port() & cpl_valid then
    return false;
  end;
  if FAULT = 3 & records[0].kind = EDGE then
    if update_valid & !outstanding & straddling_end(records[0].seq) != 0 then
      return false;
    end;
  end;
  return true;
end;

procedure complete_pop(entry: record_t);
begin
  assert region_use[entry.region] = R_POPPED "completion of a buffer that was not popped";
  assert region_start[entry.region] = entry.seq & region_len[entry.region] = entry.len
    "completion does not match the posted buffer";
  for i: 1..RECORD_QUEUE-1 do
    if i < record_count then
      if records[i].kind = PIECE then
        if !records[i].anon then
          assert records[i].region != entry.region "buffer completed with a write still to come";
        end;
      end;
    end;
  end;
  if !entry.aborted then
    assert region_epoch[entry.region] = epoch "buffer of a closed stream completed as done";
    for k: offset_t do
      if k < entry.len then
        assert !isundefined(region_memory[entry.region][k]) "buffer completed with a byte unwritten";
        assert region_memory[entry.region][k] = data_of(entry.seq + k) "buffer byte holds the wrong data";
      end;
    end;
    assert entry.seq >= done_end "buffers completed out of stream order";
    done_end := entry.seq + entry.len;
  end;
  region_use[entry.region] := R_RETURNING;
  cpl_valid := true;
  cpl_anon := false;
  cpl_region := entry.region;
end;

procedure complete_anon(entry: record_t);
begin
  assert page_use[entry.page] = P_USED "completion of a page that was not in use";
  for k: 0..SEGMENT_MAX-1 do
    if k < entry.len then
      assert !isundefined(page_memory[entry.page][entry.offset + k]) "page completed with a byte unwritten";
      assert page_memory[entry.page][entry.offset + k] = data_of(entry.seq + k) "page byte holds the wrong data";
    end;
  end;
  page_use[entry.page] := P_RETURNING;
  cpl_valid := true;
  cpl_anon := true;
  cpl_page := entry.page;
end;

procedure complete_refuse(entry: record_t);
begin
  cpl_valid := true;
  cpl_anon := entry.anon;
  if entry.anon then
    assert page_use[entry.page] = P_REFUSED "refusal of a page that was not posted";
    page_use[entry.page] := P_RETURNING;
    cpl_page := entry.page;
  else
    assert region_use[entry.region] = R_REFUSED "refusal of a buffer that was not posted";
    region_use[entry.region] := R_RETURNING;
    cpl_region := entry.region;
  end;
end;

procedure complete_close();
begin
  assert phase = CLOSE_RUNNING "close record without a close";
  undefine ranges;
  pending := false;
  outstanding := false;
  if update_valid & !update_phantom then
    update_valid := false;
    undefine update_phantom;
    undefine update_edge;
    undefine update_epoch;
  end;
  phase := CLOSED;
end;

rule "completion" head_ready() ==>
var entry: record_t;
begin
  entry := records[0];
  pop_head();
  switch entry.kind
    case PIECE:
      if entry.anon then
        complete_anon(entry);
      end;
    case EDGE:
      complete_edge(entry);
    case POP:
      complete_pop(entry);
    case REFUSE:
      complete_refuse(entry);
    case CLOSE:
      complete_close();
    case RELEASE:
  end;
end;

rule "pending update scan" pending & !update_valid ==>
begin
  pending := false;
  post_update(lowest_end());
end;

-- APPLICATION AND SENDER

rule "application takes completion" cpl_valid ==>
begin
  if cpl_anon then
    page_use[cpl_page] := P_APP;
    undefine page_memory[cpl_page];
  else
    region_use[cpl_region] := R_APP;
    undefine region_start[cpl_region];
    undefine region_len[cpl_region];
    undefine region_epoch[cpl_region];
    undefine region_memory[cpl_region];
  end;
  cpl_valid := false;
  undefine cpl_anon;
  undefine cpl_region;
  undefine cpl_page;
end;

ruleset r: region_t; start: byte_t; len: 1..BUFFER_MAX do
  rule "post buffer"
    phase = RUNNING & posts_left > 0 & !post_valid & region_use[r] = R_APP & start + len <= SEQ_END
  ==>
  begin
    posts_left := posts_left - 1;
    post_valid := true;
    post_anon := false;
    post_region := r;
    post_start := start;
    post_len := len;
    post_older := false;
    region_use[r] := R_POSTED;
    region_start[r] := start;
    region_len[r] := len;
    region_epoch[r] := epoch;
  end;
end;

ruleset p: page_t do
  rule "post page" phase = RUNNING & !post_valid & page_use[p] = P_APP ==>
  begin
    post_valid := true;
    post_anon := true;
    post_page := p;
    post_older := false;
    page_use[p] := P_POSTED;
  end;
end;

ruleset start: byte_t; len: 1..SEGMENT_MAX do
  rule "send segment"
    phase = RUNNING & segments_left > 0 & !segment_valid & start + len <= SEQ_END
  ==>
  begin
    segments_left := segments_left - 1;
    segment_valid := true;
    segment_start := start;
    segment_end := start + len;
    segment_epoch := epoch;
    segment_older := false;
  end;
end;

rule "other connection update" FAULT != 2 & !update_valid ==>
begin
  update_valid := true;
  update_phantom := true;
end;

rule "close" phase = RUNNING & closes_left > 0 ==>
begin
  closes_left := 0;
  phase := CLOSE_QUEUED;
  if segment_valid then
    segment_older := true;
  end;
  if post_valid then
    post_older := true;
  end;
end;

rule "open" phase = CLOSED ==>
begin
  phase := OPEN_QUEUED;
end;

-- START, PROPERTIES

startstate
begin
  undefine segment_start;
  undefine segment_end;
  undefine segment_epoch;
  undefine segment_older;
  undefine post_anon;
  undefine post_region;
  undefine post_page;
  undefine post_start;
  undefine post_len;
  undefine post_older;
  undefine state;
  undefine page_queue;
  undefine records;
  undefine update_phantom;
  undefine update_edge;
  undefine update_epoch;
  undefine ranges;
  undefine cpl_anon;
  undefine cpl_region;
  undefine cpl_page;
  undefine region_start;
  undefine region_len;
  undefine region_epoch;
  undefine region_memory;
  undefine page_memory;

  segments_left := SEGMENTS;
  posts_left := POSTS;
  closes_left := CLOSES;
  phase := RUNNING;
  epoch := 0;
  segment_valid := false;
  post_valid := false;
  state.open := true;
  state.rcv_nxt := 0;
  state.anon_off := 0;
  state.count := 0;
  page_count := 0;
  record_count := 0;
  update_valid := false;
  pending := false;
  outstanding := false;
  cpl_valid := false;
  for r: region_t do
    region_use[r] := R_APP;
  end;
  for p: page_t do
    page_use[p] := P_APP;
  end;
  for b: byte_t do
    placed[b] := false;
    written[b] := false;
  end;
  done_end := 0;
  reported_edge := 0;
end;

function quiescent(): boolean;
begin
  return !can_command() & !can_update() & !can_post() & !can_segment()
       & next_write() = RECORD_QUEUE & oldest_sent() = RECORD_QUEUE
       & !head_ready() & !(pending & !update_valid) & !cpl_valid;
end;

function progress_made(): boolean;
begin
  if !state.open then
    return true;
  end;
  return state.rcv_nxt = SEQ_END | !placed[state.rcv_nxt];
end;

invariant "placed bytes reach completion" quiescent() -> progress_made();

liveness "drains" quiescent() & progress_made();
