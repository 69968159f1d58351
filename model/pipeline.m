const
  CONNECTIONS: 2;
  SEQ_END: 4;
  SEGMENT_MAX: 2;
  BUFFER_MAX: 2;
  WINDOW: 3;
  RING: 4;                              -- two descriptors a word, as in the 128-bit macros
  WORDS: 2;
  COMMANDS: 4;
  FAULT: 0;                             -- 1 bypasses rcv_nxt alone, 2 bypasses no descriptor word

type
  conn_t: scalarset(CONNECTIONS);
  seq_t: 0..SEQ_END;
  slot_t: 0..RING-1;
  count_t: 0..RING;
  word_t: 0..WORDS-1;
  word_select_t: 0..WORDS;              -- WORDS when no word is written
  length_t: 1..BUFFER_MAX;

  descriptor_t: record
    start: seq_t;
    len: length_t;
  end;

  word_data_t: array [0..1] of descriptor_t;

  state_t: record
    open: boolean;
    rcv_nxt: seq_t;
    anon_off: seq_t;
    head: slot_t;
    count: count_t;
  end;

  table_t: record
    state: state_t;
    words: array [word_t] of word_data_t;
  end;

  kind_t: enum {SEGMENT, POST, UPDATE, CLOSE, OPEN};

  command_t: record
    kind: kind_t;
    conn: conn_t;
    first: seq_t;                       -- segment or buffer start, or update edge
    last: seq_t;                        -- segment or buffer end
  end;

  stage_t: record
    valid: boolean;
    command: command_t;
    data: table_t;                      -- read data after the bypass
    write_state: state_t;
    write_word: word_select_t;
    write_data: word_data_t;
  end;

var
  odd: boolean;
  commands_left: 0..COMMANDS;
  state_table: array [conn_t] of state_t;
  descriptor_table: array [conn_t] of array [word_t] of word_data_t;
  front: stage_t;                       -- cycles 0 and 1 of a command
  back: stage_t;                        -- cycles 2 and 3
  reference: array [conn_t] of table_t;

-- LOOKUP FUNCTION, SHARED BY THE PIPELINE AND THE REFERENCE

function slot_of(t: table_t; i: count_t): slot_t;
begin
  return (t.state.head + i) % RING;
end;

function live(t: table_t; s: slot_t): boolean;
begin
  return (s + RING - t.state.head) % RING < t.state.count;
end;

procedure drop_idle(var t: table_t);
begin
  for s: slot_t do
    if !live(t, s) then
      undefine t.words[s / 2][s % 2];
    end;
  end;
end;

function covered(t: table_t; b: seq_t): boolean;
var s: slot_t;
begin
  for i: 0..RING-1 do
    if i < t.state.count then
      s := slot_of(t, i);
      if t.words[s / 2][s % 2].start <= b
         & b < t.words[s / 2][s % 2].start + t.words[s / 2][s % 2].len then
        return true;
      end;
    end;
  end;
  return false;
end;

function anon_offset(t: table_t; old_end: seq_t; new_end: seq_t): seq_t;
var result: seq_t;
begin
  result := 0;
  if old_end > t.state.rcv_nxt then
    result := old_end - t.state.rcv_nxt;
  end;
  if new_end > t.state.rcv_nxt & new_end - t.state.rcv_nxt > result then
    result := new_end - t.state.rcv_nxt;
  end;
  return result;
end;

procedure pop_passed(var t: table_t);
begin
  while t.state.count > 0 & t.words[t.state.head / 2][t.state.head % 2].start
                            + t.words[t.state.head / 2][t.state.head % 2].len <= t.state.rcv_nxt do
    t.state.head := (t.state.head + 1) % RING;
    t.state.count := t.state.count - 1;
  end;
end;

procedure apply(var t: table_t; c: command_t; var written: word_select_t);
var
  first: seq_t;
  old_end: seq_t;
  new_end: seq_t;
  floor: seq_t;
  tail: slot_t;
begin
  written := WORDS;
  switch c.kind
    case SEGMENT:
      if t.state.open & c.last > t.state.rcv_nxt & c.last - t.state.rcv_nxt <= WINDOW then
        first := c.first;
        if first < t.state.rcv_nxt then
          first := t.state.rcv_nxt;
        end;
        old_end := t.state.rcv_nxt + t.state.anon_off;
        new_end := 0;
        for b: seq_t do
          if first <= b & b < c.last & !covered(t, b) then
            new_end := b + 1;
          end;
        end;
        if first = t.state.rcv_nxt then
          t.state.rcv_nxt := c.last;
        end;
        t.state.anon_off := anon_offset(t, old_end, new_end);
        pop_passed(t);
      end;

    case UPDATE:
      if t.state.open & c.first > t.state.rcv_nxt & c.first - t.state.rcv_nxt <= WINDOW then
        old_end := t.state.rcv_nxt + t.state.anon_off;
        t.state.rcv_nxt := c.first;
        t.state.anon_off := anon_offset(t, old_end, 0);
        pop_passed(t);
      end;

    case POST:
      floor := t.state.rcv_nxt + t.state.anon_off;
      if t.state.count > 0 then
        tail := slot_of(t, t.state.count - 1);
        if t.words[tail / 2][tail % 2].start + t.words[tail / 2][tail % 2].len > floor then
          floor := t.words[tail / 2][tail % 2].start + t.words[tail / 2][tail % 2].len;
        end;
      end;
      if t.state.open & t.state.count < RING & c.first >= floor then
        tail := slot_of(t, t.state.count);
        t.words[tail / 2][tail % 2].start := c.first;
        t.words[tail / 2][tail % 2].len := c.last - c.first;
        t.state.count := t.state.count + 1;
        written := tail / 2;
      end;

    case CLOSE:
      t.state.open := false;
      t.state.rcv_nxt := 0;
      t.state.anon_off := 0;
      t.state.head := 0;
      t.state.count := 0;

    case OPEN:
      if !t.state.open then
        t.state.open := true;
        t.state.rcv_nxt := 0;
        t.state.anon_off := 0;
        t.state.head := 0;
        t.state.count := 0;
      end;
  end;
  drop_idle(t);
end;

-- CHECKS AGAINST THE SEQUENTIAL ORDER

function same_view(a: table_t; b: table_t): boolean;
var s: slot_t;
begin
  if a.state != b.state then
    return false;
  end;
  for i: 0..RING-1 do
    if i < b.state.count then
      s := slot_of(b, i);
      if isundefined(a.words[s / 2][s % 2].start) then
        return false;
      end;
      if a.words[s / 2][s % 2].start != b.words[s / 2][s % 2].start
         | a.words[s / 2][s % 2].len != b.words[s / 2][s % 2].len then
        return false;
      end;
    end;
  end;
  return true;
end;

function table_of(c: conn_t): table_t;
var t: table_t;
begin
  t.state := state_table[c];
  t.words := descriptor_table[c];
  return t;
end;

-- CYCLES

procedure copy_word(var target: word_data_t; source: word_data_t);
begin
  for h: 0..1 do
    if isundefined(source[h].start) then
      undefine target[h];
    else
      target[h] := source[h];
    end;
  end;
end;

procedure even_cycle();
var
  written: word_select_t;
  t: table_t;
begin
  -- command ahead leaves after its write
  undefine back;
  back.valid := false;

  -- classify and form the write, cycle 2
  if front.valid then
    back := front;
    assert same_view(back.data, reference[back.command.conn])
      "command reads a state that differs from the sequential order";
    t := back.data;
    apply(t, back.command, written);
    back.write_state := t.state;
    back.write_word := written;
    if written < WORDS then
      copy_word(back.write_data, t.words[written]);
    end;
  end;
  undefine front;
  front.valid := false;
  odd := true;
end;

procedure read_macros(c: command_t);
begin
  front.valid := true;
  front.command := c;
  front.data := table_of(c.conn);
end;

rule "odd cycle" odd ==>
var
  written: word_select_t;
  t: table_t;
begin
  -- write of the command ahead, cycle 3
  if back.valid then
    alias c: back.command.conn do
      state_table[c] := back.write_state;
      if back.write_word < WORDS then
        copy_word(descriptor_table[c][back.write_word], back.write_data);
      end;
      -- stale descriptors are undefined to keep the state count down
      t := table_of(c);
      drop_idle(t);
      descriptor_table[c] := t.words;

      apply(reference[c], back.command, written);
      assert same_view(table_of(c), reference[c])
        "state after the command differs from the sequential order";

      -- bypass into the next command, its cycle 1
      if front.valid then
        if front.command.conn = c then
          if FAULT = 1 then
            front.data.state.rcv_nxt := back.write_state.rcv_nxt;
          else
            front.data.state := back.write_state;
          end;
          if FAULT != 2 & back.write_word < WORDS then
            copy_word(front.data.words[back.write_word], back.write_data);
          end;
        end;
      end;
    end;
  end;
  odd := false;
end;

rule "even cycle, no command" !odd ==>
begin
  even_cycle();
end;

ruleset c: conn_t; first: 0..SEQ_END-1; len: 1..SEGMENT_MAX do
  rule "even cycle, segment" !odd & commands_left > 0 & first + len <= SEQ_END ==>
  var command: command_t;
  begin
    even_cycle();
    commands_left := commands_left - 1;
    command.kind := SEGMENT;
    command.conn := c;
    command.first := first;
    command.last := first + len;
    read_macros(command);
  end;

  rule "even cycle, post" !odd & commands_left > 0 & first + len <= SEQ_END ==>
  var command: command_t;
  begin
    even_cycle();
    commands_left := commands_left - 1;
    command.kind := POST;
    command.conn := c;
    command.first := first;
    command.last := first + len;
    read_macros(command);
  end;
end;

ruleset c: conn_t; edge: 1..SEQ_END do
  rule "even cycle, edge update" !odd & commands_left > 0 ==>
  var command: command_t;
  begin
    even_cycle();
    commands_left := commands_left - 1;
    command.kind := UPDATE;
    command.conn := c;
    command.first := edge;
    undefine command.last;
    read_macros(command);
  end;
end;

ruleset c: conn_t; kind: kind_t do
  rule "even cycle, close or open" !odd & commands_left > 0 & (kind = CLOSE | kind = OPEN) ==>
  var command: command_t;
  begin
    even_cycle();
    commands_left := commands_left - 1;
    command.kind := kind;
    command.conn := c;
    undefine command.first;
    undefine command.last;
    read_macros(command);
  end;
end;

-- START

ruleset head: slot_t do
  startstate
  begin
    odd := false;
    commands_left := COMMANDS;
    undefine descriptor_table;
    undefine reference;
    for c: conn_t do
      state_table[c].open := true;
      state_table[c].rcv_nxt := 0;
      state_table[c].anon_off := 0;
      state_table[c].head := head;
      state_table[c].count := 0;
      reference[c].state := state_table[c];
    end;
    undefine front;
    front.valid := false;
    undefine back;
    back.valid := false;
  end;
end;
