const
  LINES: 3;
  BYTES: 2;
  REGS: 2;
  ENTRIES: 2;
  SLOTS: 4;
  STORES: 3;
  SHORT_IDLE: 1;
  LONG_IDLE: 3;
  DEPTH: 6;
  PLACES: 3;

type
  address_t: 0..LINES-1;
  byte_t: 0..BYTES-1;
  offset_t: 0..BYTES-1;
  regs_t: 1..REGS;
  slot_t: 0..SLOTS-1;
  index_t: 1..STORES;
  version_t: 0..STORES;
  stage_t: 0..DEPTH-1;
  enables_t: array [byte_t] of boolean;
  data_t: array [byte_t] of version_t;

  program_t: record
    fence: boolean;
    line0: address_t;
    offset: offset_t;
    regs: regs_t;
    masked: boolean;
  end;

  beat_kind_t: enum { no_beat, mask_beat, write_beat, fence_beat };

  beat_t: record
    kind: beat_kind_t;
    store: index_t;
    address: address_t;
    be: enables_t;
  end;

  -- idle counts the cycles between the last write and this one, so a line written in
  -- cycle w closes in cycle w + close_idle, and CLOSE_IDLE 0 behaves as 1
  entry_t: record
    tag: address_t;
    valid_bytes: enables_t;
    slot: slot_t;
    idle: 0..LONG_IDLE-1;
    fence_pending: boolean;
  end;

  slot_state_t: enum { slot_free, slot_open, slot_closed };

  push_t: record
    valid: boolean;
    slot: slot_t;
    address: address_t;
  end;

  queued_t: record
    slot: slot_t;
    address: address_t;
    just_pushed: boolean;
  end;

  write_t: record
    valid: boolean;
    slot: slot_t;
    alloc: boolean;
    store: index_t;
    be: enables_t;
  end;

  line_t: record
    valid: boolean;
    address: address_t;
    be: enables_t;
    data: data_t;
  end;

var
  close_idle: SHORT_IDLE..LONG_IDLE;
  program: array [index_t] of program_t;
  committed: 0..STORES;
  ended: boolean;

  seq_entry: 1..STORES+1;
  seq_pos: 0..REGS+1;
  pipe: array [stage_t] of beat_t;

  window: array [1..ENTRIES] of entry_t;
  window_count: 0..ENTRIES;

  slot_state: array [slot_t] of slot_state_t;
  slot_be: array [slot_t] of enables_t;
  slot_data: array [slot_t] of data_t;
  lw: write_t;

  fifo: array [1..SLOTS] of queued_t;
  fifo_count: 0..SLOTS;
  read_data: line_t;
  output: line_t;
  skid: array [1..PLACES-1] of line_t;
  skid_count: 0..PLACES-1;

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

procedure clear_beat(var beat: beat_t);
begin
  beat.kind := no_beat;
  undefine beat.store;
  undefine beat.address;
  undefine beat.be;
end;

procedure make_write(var beat: beat_t; j: index_t; i: 0..REGS);
begin
  beat.kind := write_beat;
  beat.store := j;
  beat.address := program[j].line0 + i;
  for b: byte_t do
    beat.be[b] := enabled(program[j], i, b);
  end;
end;

procedure retire_store(j: index_t);
begin
  undefine program[j].line0;
  undefine program[j].offset;
  undefine program[j].regs;
  undefine program[j].masked;
end;

-- drain port: byte values are store numbers, so program order is read from the data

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

-- CB: window compare, merge or allocate, closes

procedure window_stage(var push_a: push_t; var push_b: push_t; var next_lw: write_t);
var
  beat: beat_t;
  hit: 0..ENTRIES;
  close_a: 0..ENTRIES;
  victim: 0..ENTRIES;
  later: boolean;
  merged: enables_t;
  slot: slot_t;
  found: boolean;
  keep: boolean;
  written: entry_t;
  kept: array [1..ENTRIES] of entry_t;
  kept_count: 0..ENTRIES;
begin
  beat := pipe[DEPTH-1];
  push_a.valid := false;
  push_b.valid := false;
  undefine next_lw;
  next_lw.valid := false;
  undefine written;
  keep := false;

  hit := 0;
  if beat.kind = write_beat then
    if !empty(beat.be) then
      for i: 1..ENTRIES do
        if i <= window_count then
          if window[i].tag = beat.address then
            hit := i;
          end;
        end;
      end;
    end;
  end;

  -- port A, least recently written first
  close_a := 0;
  for i: 1..ENTRIES do
    if i <= window_count & close_a = 0 & i != hit then
      if window[i].fence_pending | window[i].idle = close_idle-1 then
        close_a := i;
      end;
    end;
  end;
  if close_a != 0 then
    push_a.valid := true;
    push_a.slot := window[close_a].slot;
    push_a.address := window[close_a].tag;
  end;

  -- merge or allocate
  victim := 0;
  if beat.kind = write_beat then
    if !empty(beat.be) then
      later := false;
      for k: index_t do
        if k > beat.store & k <= committed then
          if !program[k].fence then
            later := true;
          end;
        end;
      end;
      next_lw.valid := true;
      next_lw.store := beat.store;
      next_lw.be := beat.be;
      if hit != 0 then
        assert !window[hit].fence_pending "write into a line closed by a fence";
        assert slot_state[window[hit].slot] = slot_open "merge into a slot that is not open";
        for b: byte_t do
          merged[b] := window[hit].valid_bytes[b] | beat.be[b];
        end;
        next_lw.slot := window[hit].slot;
        next_lw.alloc := false;
        if full(merged) | !later then
          push_b.valid := true;
          push_b.slot := window[hit].slot;
          push_b.address := beat.address;
          cover "idle close beside a full merge" push_a.valid & full(merged);
        else
          keep := true;
          written := window[hit];
          written.valid_bytes := merged;
        end;
      else
        found := false;
        for s: slot_t do
          if !found & slot_state[s] = slot_free then
            slot := s;
            found := true;
          end;
        end;
        assert found "no free slot for a new line";
        slot_state[slot] := slot_open;
        next_lw.slot := slot;
        next_lw.alloc := true;
        if full(beat.be) | !later then
          push_b.valid := true;
          push_b.slot := slot;
          push_b.address := beat.address;
          cover "idle close beside a full new line" push_a.valid & full(beat.be);
        else
          keep := true;
          written.tag := beat.address;
          written.valid_bytes := beat.be;
          written.slot := slot;
          written.fence_pending := false;
          -- the entry that port A closes in this cycle takes the new line, because
          -- port A and the eviction would otherwise push the same entry twice
          if window_count = ENTRIES then
            if close_a = 0 then
              victim := 1;
              push_b.valid := true;
              push_b.slot := window[victim].slot;
              push_b.address := window[victim].tag;
            else
              cover "new line takes the entry that port A closes" true;
            end;
          end;
        end;
      end;
    end;
  end;

  -- entries in write order, the written one last
  kept_count := 0;
  undefine kept;
  for i: 1..ENTRIES do
    if i <= window_count & i != hit & i != close_a & i != victim then
      kept_count := kept_count + 1;
      kept[kept_count] := window[i];
      if kept[kept_count].idle < close_idle-1 then
        kept[kept_count].idle := kept[kept_count].idle + 1;
      end;
    end;
  end;
  if keep then
    written.idle := 0;
    kept_count := kept_count + 1;
    kept[kept_count] := written;
  end;
  if beat.kind = fence_beat then
    cover "fence with every entry open" kept_count = ENTRIES;
    for i: 1..ENTRIES do
      if i <= kept_count then
        kept[i].fence_pending := true;
      end;
    end;
  end;
  window := kept;
  window_count := kept_count;
end;

procedure push(p: push_t);
begin
  assert slot_state[p.slot] = slot_open "close of a slot that is not open";
  slot_state[p.slot] := slot_closed;
  for i: 1..SLOTS do
    if i <= fifo_count then
      cover "second version of a line queued behind the first" fifo[i].address = p.address;
    end;
  end;
  assert fifo_count < SLOTS "drain queue overflow";
  fifo_count := fifo_count + 1;
  fifo[fifo_count].slot := p.slot;
  fifo[fifo_count].address := p.address;
  fifo[fifo_count].just_pushed := true;
end;

-- DR: oldest closed line, no earlier than two cycles after its push

procedure drain_read(places_used: 0..PLACES; var next_read: line_t);
var slot: slot_t;
begin
  undefine next_read;
  next_read.valid := false;
  if fifo_count > 0 then
    if !fifo[1].just_pushed & places_used < PLACES then
      slot := fifo[1].slot;
      assert slot_state[slot] = slot_closed "read of a slot that is not closed";
      assert !(lw.valid & lw.slot = slot) "read and write of one slot in one cycle";
      next_read.valid := true;
      next_read.address := fifo[1].address;
      next_read.be := slot_be[slot];
      for b: byte_t do
        if slot_be[slot][b] then
          next_read.data[b] := slot_data[slot][b];
        end;
      end;
      slot_state[slot] := slot_free;
      undefine slot_be[slot];
      undefine slot_data[slot];
      for i: 1..SLOTS-1 do
        if i < fifo_count then
          fifo[i] := fifo[i+1];
        end;
      end;
      undefine fifo[fifo_count];
      fifo_count := fifo_count - 1;
    end;
  end;
  for i: 1..SLOTS do
    if i <= fifo_count then
      fifo[i].just_pushed := false;
    end;
  end;
end;

-- LW: line macros written from the write register

procedure line_write();
begin
  if lw.valid then
    assert slot_state[lw.slot] != slot_free "write to a free slot";
    for b: byte_t do
      if lw.alloc then
        slot_be[lw.slot][b] := lw.be[b];
      elsif lw.be[b] then
        slot_be[lw.slot][b] := true;
      end;
      if lw.be[b] then
        slot_data[lw.slot][b] := lw.store;
      end;
    end;
  end;
end;

-- DO: output register and two-line skid

procedure drain_output(ready: boolean);
var handshake: boolean;
begin
  handshake := output.valid & ready;
  if handshake then
    deliver(output);
  end;
  if !output.valid | handshake then
    if skid_count > 0 then
      output := skid[1];
      if skid_count > 1 then
        skid[1] := skid[2];
      end;
      undefine skid[skid_count];
      skid_count := skid_count - 1;
      if read_data.valid then
        skid_count := skid_count + 1;
        skid[skid_count] := read_data;
      end;
    else
      output := read_data;
    end;
  elsif read_data.valid then
    assert skid_count < PLACES-1 "skid overflow";
    skid_count := skid_count + 1;
    skid[skid_count] := read_data;
  end;
  if !output.valid then
    undefine output;
    output.valid := false;
  end;
end;

-- VQ: one beat a cycle, held by the fence and by the slot credits

procedure sequence(free_count: 0..SLOTS; fence_busy: boolean);
var
  in_flight: 0..DEPTH;
  stall: boolean;
  next_beat: beat_t;
  j: index_t;
  pos: 0..REGS+1;
  flush: boolean;
begin
  in_flight := 0;
  stall := fence_busy;
  for k: stage_t do
    if pipe[k].kind = write_beat then
      in_flight := in_flight + 1;
    end;
    if pipe[k].kind = fence_beat then
      stall := true;
    end;
  end;
  clear_beat(next_beat);
  if seq_entry <= committed & stall then
    cover "store waits behind a fence" !program[seq_entry].fence;
  end;
  if seq_entry <= committed & !stall then
    j := seq_entry;
    pos := seq_pos;
    if pos = 0 & !program[j].fence & !program[j].masked then
      pos := 1;
    end;
    if program[j].fence then
      next_beat.kind := fence_beat;
      seq_entry := seq_entry + 1;
    elsif pos = 0 then
      next_beat.kind := mask_beat;
      seq_pos := 1;
    elsif free_count <= in_flight then
      cover "line write waits for a slot" true;
    else
      make_write(next_beat, j, pos - 1);
      flush := pos > program[j].regs;
      if !flush then
        seq_pos := pos + 1;
      end;
      if flush | (pos = program[j].regs & program[j].offset = 0) then
        retire_store(j);
        seq_entry := seq_entry + 1;
        seq_pos := 0;
        -- the flush rides on the next mask read only if that store is already committed
        if flush & j < STORES then
          if j + 1 <= committed then
            if !program[j+1].fence & program[j+1].masked then
              cover "flush rides on a mask read" true;
              seq_pos := 1;
            end;
          end;
        end;
      end;
    end;
  end;
  for k: stage_t do
    if k < DEPTH-1 then
      pipe[DEPTH-1-k] := pipe[DEPTH-2-k];
    end;
  end;
  pipe[0] := next_beat;
end;

-- one core_clk cycle, stages ordered so that no read sees a write of the same edge

procedure clock(ready: boolean);
var
  free_count: 0..SLOTS;
  fence_busy: boolean;
  places_used: 0..PLACES;
  push_a: push_t;
  push_b: push_t;
  next_lw: write_t;
  next_read: line_t;
begin
  free_count := 0;
  for s: slot_t do
    if slot_state[s] = slot_free then
      free_count := free_count + 1;
    end;
  end;
  fence_busy := false;
  for i: 1..ENTRIES do
    if i <= window_count then
      if window[i].fence_pending then
        fence_busy := true;
      end;
    end;
  end;
  places_used := skid_count;
  if read_data.valid then
    places_used := places_used + 1;
  end;
  if output.valid then
    places_used := places_used + 1;
  end;

  window_stage(push_a, push_b, next_lw);
  drain_read(places_used, next_read);
  line_write();
  lw := next_lw;
  if push_a.valid then
    push(push_a);
  end;
  if push_b.valid then
    push(push_b);
  end;
  drain_output(ready);
  read_data := next_read;
  sequence(free_count, fence_busy);
end;

-- commit port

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

procedure commit_fence(last: boolean);
begin
  committed := committed + 1;
  program[committed].fence := true;
  ended := last | committed = STORES;
end;

function quiet(): boolean;
begin
  if seq_entry <= committed | window_count > 0 | fifo_count > 0 then
    return false;
  end;
  for k: stage_t do
    if pipe[k].kind != no_beat then
      return false;
    end;
  end;
  return !lw.valid & !read_data.valid & !output.valid & skid_count = 0;
end;

-- CLOSE_IDLE at a short and a long setting

ruleset long: boolean do
  startstate
  begin
    close_idle := long ? LONG_IDLE : SHORT_IDLE;
    undefine program;
    committed := 0;
    ended := false;
    seq_entry := 1;
    seq_pos := 0;
    for k: stage_t do
      clear_beat(pipe[k]);
    end;
    undefine window;
    window_count := 0;
    for s: slot_t do
      slot_state[s] := slot_free;
    end;
    undefine slot_be;
    undefine slot_data;
    undefine lw;
    lw.valid := false;
    undefine fifo;
    fifo_count := 0;
    undefine read_data;
    read_data.valid := false;
    undefine output;
    output.valid := false;
    undefine skid;
    skid_count := 0;
    for a: address_t do
      for b: byte_t do
        memory[a][b] := 0;
        expected[a][b] := 0;
      end;
    end;
  end;
end;

-- one cycle per rule, with drn_ready and the commit beat chosen freely; last ends the stream

ruleset ready: boolean do
  rule "cycle"
    true
  ==>
    clock(ready);
  end;

  ruleset line0: address_t; offset: offset_t; regs: regs_t; masked: boolean; last: boolean do
    rule "cycle with a store"
      !ended & line0 + regs + (offset = 0 ? 0 : 1) <= LINES
    ==>
      clock(ready);
      commit_store(line0, offset, regs, masked, last);
    end;
  end;

  ruleset last: boolean do
    rule "cycle with a fence"
      !ended
    ==>
      clock(ready);
      commit_fence(last);
    end;
  end;
end;

invariant "lines held fit the output register and skid"
  skid_count + (read_data.valid ? 1 : 0) + (output.valid ? 1 : 0) <= PLACES;

invariant "memory equals program order when quiet"
  quiet() -> forall a: address_t do forall b: byte_t do memory[a][b] = expected[a][b] end end;

-- a stream can end at any commit, and drn_ready matters only while drn_valid is high, so
-- reaching drn_valid or an empty block from every state of an ended stream means that every
-- line drains when drn_ready is high infinitely often
liveness "every line drains"
  !ended | quiet() | output.valid;
