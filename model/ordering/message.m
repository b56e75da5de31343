const
  LINES: 3;
  BYTES: 2;
  REGS: 2;
  ENTRIES: 2;
  SLOTS: 3;
  STORES: 3;
  PIPE: 2;
  LANE: 3;

type
  address_t: 0..LINES-1;
  byte_t: 0..BYTES-1;
  offset_t: 0..BYTES-1;
  regs_t: 1..REGS;
  slot_t: 0..SLOTS-1;
  index_t: 1..STORES;
  version_t: 0..STORES;
  enables_t: array [byte_t] of boolean;
  data_t: array [byte_t] of version_t;

  program_t: record
    fence: boolean;
    line0: address_t;
    offset: offset_t;
    regs: regs_t;
    masked: boolean;
  end;

  beat_kind_t: enum { write_beat, fence_beat };

  beat_t: record
    kind: beat_kind_t;
    store: index_t;
    address: address_t;
    be: enables_t;
  end;

  entry_state_t: enum { entry_open, entry_fence_pending };

  entry_t: record
    state: entry_state_t;
    tag: address_t;
    valid_bytes: enables_t;
    slot: slot_t;
  end;

  cause_t: enum { close_full, close_no_later, close_evict, close_idle, close_fence };

  store_message_kind_t: enum { line_write, line_close };

  store_message_t: record
    kind: store_message_kind_t;
    slot: slot_t;
    alloc: boolean;
    store: index_t;
    be: enables_t;
    address: address_t;
    cause: cause_t;
  end;

  slot_state_t: enum { slot_free, slot_open, slot_closed };

  queued_t: record
    slot: slot_t;
    address: address_t;
  end;

  line_t: record
    address: address_t;
    be: enables_t;
    data: data_t;
  end;

var
  program: array [index_t] of program_t;
  committed: 0..STORES;
  ended: boolean;

  seq_entry: 1..STORES+1;
  seq_pos: 0..REGS+1;
  credits: 0..SLOTS;
  fence_wait: boolean;

  pipe: array [1..PIPE] of beat_t;
  pipe_count: 0..PIPE;

  window: array [1..ENTRIES] of entry_t;
  window_count: 0..ENTRIES;
  slot_used: array [slot_t] of boolean;
  fence_open: boolean;

  lane: array [1..LANE] of store_message_t;
  lane_count: 0..LANE;

  slot_state: array [slot_t] of slot_state_t;
  slot_be: array [slot_t] of enables_t;
  slot_data: array [slot_t] of data_t;

  fifo: array [1..SLOTS] of queued_t;
  fifo_count: 0..SLOTS;

  output: line_t;
  output_valid: boolean;

  memory: array [address_t] of data_t;
  expected: array [address_t] of data_t;

-- store shape

function line_count(p: program_t): 1..REGS+1;
begin
  if p.offset = 0 then
    return p.regs;
  end;
  return p.regs + 1;
end;

function enabled(p: program_t; i: 0..REGS; b: byte_t): boolean;
var j: -BYTES..(REGS+1)*BYTES;
begin
  j := i * BYTES + b - p.offset;
  return j >= 0 & j < p.regs * BYTES & !(p.masked & j = 0);
end;

function epoch(v: version_t): 0..STORES;
var count: 0..STORES;
begin
  count := 0;
  for j: index_t do
    if j < v & program[j].fence then
      count := count + 1;
    end;
  end;
  return count;
end;

function full(be: enables_t): boolean;
begin
  for b: byte_t do
    if !be[b] then
      return false;
    end;
  end;
  return true;
end;

function empty(be: enables_t): boolean;
begin
  for b: byte_t do
    if be[b] then
      return false;
    end;
  end;
  return true;
end;

function later(j: index_t): boolean;
begin
  for k: index_t do
    if k > j & k <= committed then
      if !program[k].fence then
        return true;
      end;
    end;
  end;
  return false;
end;

-- writes and closes share one ordered lane into the line store, so a close reaches the drain
-- only after the writes sent before it, as the two-cycle read rule gives in the pipeline

procedure send_write(slot: slot_t; alloc: boolean; store: index_t; be: enables_t);
begin
  assert lane_count < LANE "line store lane overflow";
  lane_count := lane_count + 1;
  undefine lane[lane_count];
  lane[lane_count].kind := line_write;
  lane[lane_count].slot := slot;
  lane[lane_count].alloc := alloc;
  lane[lane_count].store := store;
  lane[lane_count].be := be;
end;

procedure send_close(slot: slot_t; address: address_t; cause: cause_t);
begin
  assert lane_count < LANE "line store lane overflow";
  lane_count := lane_count + 1;
  undefine lane[lane_count];
  lane[lane_count].kind := line_close;
  lane[lane_count].slot := slot;
  lane[lane_count].address := address;
  lane[lane_count].cause := cause;
end;

procedure remove_entry(i: 1..ENTRIES);
begin
  for k: 1..ENTRIES-1 do
    if k >= i & k < window_count then
      window[k] := window[k+1];
    end;
  end;
  undefine window[window_count];
  window_count := window_count - 1;
end;

procedure append_entry(e: entry_t);
begin
  window_count := window_count + 1;
  window[window_count] := e;
end;

-- a fence completes once every entry it marked has closed

procedure check_fence();
begin
  if fence_open then
    for i: 1..ENTRIES do
      if i <= window_count then
        if window[i].state = entry_fence_pending then
          return;
        end;
      end;
    end;
    fence_open := false;
    assert fence_wait "fence done without a fence";
    fence_wait := false;
  end;
end;

-- L1D: byte values are store numbers, so program order is read from the data

procedure deliver(l: line_t);
var newest: version_t; oldest: version_t; line_epoch: 0..STORES; seen: version_t;
begin
  assert !empty(l.be) "line without enables";
  newest := 0;
  oldest := STORES;
  for b: byte_t do
    if l.be[b] then
      if l.data[b] > newest then newest := l.data[b]; end;
      if l.data[b] < oldest then oldest := l.data[b]; end;
    end;
  end;
  seen := 0;
  for a: address_t do
    for b: byte_t do
      if memory[a][b] > seen then seen := memory[a][b]; end;
    end;
  end;
  line_epoch := epoch(newest);
  assert epoch(oldest) = line_epoch "line mixes stores from both sides of a fence";
  assert line_epoch >= epoch(seen) "line drained ahead of a line from before a fence";
  for b: byte_t do
    assert oldest > memory[l.address][b] "two versions of a line drained out of order";
  end;
  for b: byte_t do
    if l.be[b] then
      memory[l.address][b] := l.data[b];
    end;
  end;
end;

procedure commit_store(line0: address_t; offset: offset_t; regs: regs_t; masked: boolean; last: boolean);
begin
  committed := committed + 1;
  program[committed].fence := false;
  program[committed].line0 := line0;
  program[committed].offset := offset;
  program[committed].regs := regs;
  program[committed].masked := masked;
  for i: 0..REGS do
    for b: byte_t do
      if i < line_count(program[committed]) then
        if enabled(program[committed], i, b) then
          expected[line0 + i][b] := committed;
        end;
      end;
    end;
  end;
  ended := last | committed = STORES;
end;

function quiet(): boolean;
begin
  return seq_entry > committed & pipe_count = 0 & window_count = 0 & lane_count = 0
       & fifo_count = 0 & !output_valid;
end;

startstate
begin
  undefine program;
  committed := 0;
  ended := false;
  seq_entry := 1;
  seq_pos := 0;
  credits := SLOTS;
  fence_wait := false;
  undefine pipe;
  pipe_count := 0;
  undefine window;
  window_count := 0;
  for s: slot_t do
    slot_used[s] := false;
    slot_state[s] := slot_free;
  end;
  fence_open := false;
  undefine lane;
  lane_count := 0;
  undefine slot_be;
  undefine slot_data;
  undefine fifo;
  fifo_count := 0;
  undefine output;
  output_valid := false;
  for a: address_t do
    for b: byte_t do
      memory[a][b] := 0;
      expected[a][b] := 0;
    end;
  end;
end;

-- commit port

ruleset line0: address_t; offset: offset_t; regs: regs_t; masked: boolean; last: boolean do
  rule "commit a store"
    !ended & line0 + regs + (offset = 0 ? 0 : 1) <= LINES
  ==>
    commit_store(line0, offset, regs, masked, last);
  end;
end;

ruleset last: boolean do
  rule "commit a fence"
    !ended
  ==>
    committed := committed + 1;
    program[committed].fence := true;
    ended := last | committed = STORES;
  end;
end;

-- sequencer: one beat into the pipeline

function needs_credit(): boolean;
begin
  return !program[seq_entry].fence & !(seq_pos = 0 & program[seq_entry].masked);
end;

rule "issue a beat"
  seq_entry <= committed & pipe_count < PIPE & !fence_wait & (credits > 0 | !needs_credit())
==>
var j: index_t; pos: 0..REGS+1; flush: boolean;
begin
  j := seq_entry;
  pos := seq_pos;
  if !program[j].fence & pos = 0 & !program[j].masked then
    pos := 1;
  end;
  if program[j].fence then
    pipe_count := pipe_count + 1;
    undefine pipe[pipe_count];
    pipe[pipe_count].kind := fence_beat;
    fence_wait := true;
    seq_entry := seq_entry + 1;
  elsif pos = 0 then
    seq_pos := 1;
  else
    credits := credits - 1;
    pipe_count := pipe_count + 1;
    pipe[pipe_count].kind := write_beat;
    pipe[pipe_count].store := j;
    pipe[pipe_count].address := program[j].line0 + pos - 1;
    for b: byte_t do
      pipe[pipe_count].be[b] := enabled(program[j], pos - 1, b);
    end;
    flush := pos > program[j].regs;
    if !flush then
      seq_pos := pos + 1;
    end;
    if flush | (pos = program[j].regs & program[j].offset = 0) then
      undefine program[j].line0;
      undefine program[j].offset;
      undefine program[j].regs;
      undefine program[j].masked;
      seq_entry := seq_entry + 1;
      seq_pos := 0;
      if flush & j < STORES then
        if j + 1 <= committed then
          if !program[j+1].fence & program[j+1].masked then
            seq_pos := 1;
          end;
        end;
      end;
    end;
  end;
end;

-- window: one beat from the pipeline

rule "window takes a beat"
  pipe_count > 0 & lane_count <= LANE - 2
==>
var beat: beat_t; hit: 0..ENTRIES; slot: slot_t; found: boolean; e: entry_t;
begin
  beat := pipe[1];
  for k: 1..PIPE-1 do
    if k < pipe_count then
      pipe[k] := pipe[k+1];
    end;
  end;
  undefine pipe[pipe_count];
  pipe_count := pipe_count - 1;

  if beat.kind = fence_beat then
    cover "fence with every entry open" window_count = ENTRIES;
    for i: 1..ENTRIES do
      if i <= window_count then
        window[i].state := entry_fence_pending;
      end;
    end;
    fence_open := true;
    check_fence();
  elsif empty(beat.be) then
    credits := credits + 1;
  else
    hit := 0;
    for i: 1..ENTRIES do
      if i <= window_count then
        if window[i].tag = beat.address then
          hit := i;
        end;
      end;
    end;
    if hit != 0 then
      assert window[hit].state = entry_open "write into a line closed by a fence";
      credits := credits + 1;
      e := window[hit];
      remove_entry(hit);
      for b: byte_t do
        e.valid_bytes[b] := e.valid_bytes[b] | beat.be[b];
      end;
      send_write(e.slot, false, beat.store, beat.be);
      if full(e.valid_bytes) then
        send_close(e.slot, e.tag, close_full);
      elsif !later(beat.store) then
        send_close(e.slot, e.tag, close_no_later);
      else
        append_entry(e);
      end;
    else
      found := false;
      for s: slot_t do
        if !found & !slot_used[s] then
          slot := s;
          found := true;
        end;
      end;
      assert found "no free slot for a new line";
      slot_used[slot] := true;
      send_write(slot, true, beat.store, beat.be);
      if full(beat.be) then
        send_close(slot, beat.address, close_full);
      elsif !later(beat.store) then
        send_close(slot, beat.address, close_no_later);
      else
        if window_count = ENTRIES then
          send_close(window[1].slot, window[1].tag, close_evict);
          remove_entry(1);
        end;
        e.state := entry_open;
        e.tag := beat.address;
        e.valid_bytes := beat.be;
        e.slot := slot;
        append_entry(e);
      end;
    end;
  end;
end;

-- window: idle close of any open line, fence close oldest first

ruleset i: 1..ENTRIES do
  rule "idle close"
    i <= window_count & !fence_open & lane_count < LANE
  ==>
    assert window[i].state = entry_open "idle close of a fence-pending line";
    send_close(window[i].slot, window[i].tag, close_idle);
    remove_entry(i);
  end;
end;

rule "fence close"
  fence_open & window_count > 0 & lane_count < LANE
==>
  assert window[1].state = entry_fence_pending "fence close of a line written after the fence";
  send_close(window[1].slot, window[1].tag, close_fence);
  remove_entry(1);
  check_fence();
end;

-- line store: writes and closes in the order the window sent them

rule "line store takes a message"
  lane_count > 0
==>
var m: store_message_t;
begin
  m := lane[1];
  for k: 1..LANE-1 do
    if k < lane_count then
      lane[k] := lane[k+1];
    end;
  end;
  undefine lane[lane_count];
  lane_count := lane_count - 1;

  if m.kind = line_write then
    if m.alloc then
      assert slot_state[m.slot] = slot_free "allocating write to a slot in use";
      slot_state[m.slot] := slot_open;
      slot_be[m.slot] := m.be;
    else
      assert slot_state[m.slot] = slot_open "merging write to a slot that is not open";
      for b: byte_t do
        if m.be[b] then
          slot_be[m.slot][b] := true;
        end;
      end;
    end;
    for b: byte_t do
      if m.be[b] then
        slot_data[m.slot][b] := m.store;
      end;
    end;
  else
    cover "close on full" m.cause = close_full;
    cover "close with no later store" m.cause = close_no_later;
    cover "close on eviction" m.cause = close_evict;
    cover "close on idle" m.cause = close_idle;
    cover "close on fence" m.cause = close_fence;
    assert slot_state[m.slot] = slot_open "close of a slot that is not open";
    slot_state[m.slot] := slot_closed;
    assert fifo_count < SLOTS "drain queue overflow";
    fifo_count := fifo_count + 1;
    fifo[fifo_count].slot := m.slot;
    fifo[fifo_count].address := m.address;
  end;
end;

-- drain: read the oldest closed line into a free place

rule "drain read"
  fifo_count > 0 & !output_valid
==>
var s: slot_t; address: address_t;
begin
  s := fifo[1].slot;
  address := fifo[1].address;
  for k: 1..SLOTS-1 do
    if k < fifo_count then
      fifo[k] := fifo[k+1];
    end;
  end;
  undefine fifo[fifo_count];
  fifo_count := fifo_count - 1;

  assert slot_state[s] = slot_closed "read of a slot that is not closed";
  output_valid := true;
  undefine output;
  output.address := address;
  output.be := slot_be[s];
  for b: byte_t do
    if slot_be[s][b] then
      output.data[b] := slot_data[s][b];
    end;
  end;
  slot_state[s] := slot_free;
  undefine slot_be[s];
  undefine slot_data[s];

  -- the slot returns to the free map at its read
  assert slot_used[s] "free of a slot that is not in use";
  slot_used[s] := false;
  credits := credits + 1;
end;

-- L1D: accepts the offered line when ready

rule "L1D accepts a line"
  output_valid
==>
  deliver(output);
  undefine output;
  output_valid := false;
end;

cover "line write waits for a credit"
  seq_entry <= committed & credits = 0 & needs_credit();

cover "store waits behind a fence"
  seq_entry <= committed & fence_wait & !program[seq_entry].fence;

invariant "memory equals program order when quiet"
  quiet() -> forall a: address_t do forall b: byte_t do memory[a][b] = expected[a][b] end end;

-- once a stream has ended, every state can still reach an offered line or an empty block
liveness "every line drains"
  !ended | quiet() | output_valid;
