-- words 0 and 1 and the conflicting word 2 are three lines of one two-way set
const
  WORDS: 3;
  BYTES: 2;
  WINDOW: 2;
  HOLD: 2;
  DRAINS: 2;
  FAULTS: 2;
  OPERATIONS: 4;
  RETRIES: 8;

type
  word_t: 0..WORDS-1;
  byte_t: 0..BYTES-1;
  bit_t: 0..1;
  way_t: 0..1;
  slot_t: 0..WINDOW-1;
  count_t: 0..WINDOW;
  entry_t: 0..HOLD-1;
  hold_count_t: 0..HOLD;
  drain_t: 0..DRAINS;
  drain_count_t: 0..DRAINS+1;
  enables_t: array [byte_t] of boolean;
  value_t: array [byte_t] of bit_t;

  operation_t: record
    is_store: boolean;
    word: word_t;
    enables: enables_t;
    data: value_t;
    phase: enum { WAITING, EXECUTED, AGREED };
    entry: entry_t;
  end;

  held_t: record
    state: enum { FREE, HELD, READY, SENT };
    word: word_t;
    enables: enables_t;
    data: value_t;
  end;

  -- a drain accepted by the data cache, from lookup to the macro write, or a corrected old word
  drain_entry_t: record
    stage: enum { ACCEPTED, MERGED, REPAIR };
    word: word_t;
    enables: enables_t;
    data: value_t;
    way: way_t;
    merged: value_t;
  end;

  line_t: record
    valid: boolean;
    dirty: boolean;
    word: word_t;
    data: value_t;
    tag_upset: boolean;
    word_upset: boolean;
    flipped: byte_t;
  end;

  tag_copy_t: record
    valid: boolean;
    word: word_t;
  end;

  message_t: record
    kind: enum { NONE, WRITE_ACK, FILL_DATA };
    word: word_t;
    data: value_t;
  end;

var
  -- pipeline, oldest first
  operations: array [slot_t] of operation_t;
  operation_count: count_t;
  wait_miss: boolean;
  wait_drain: boolean;
  replay_armed: boolean;
  faults_left: 0..FAULTS;
  halted: boolean;

  -- data independence: one store in a run writes ones, every other store writes zeros
  marked: boolean;
  issued: 0..OPERATIONS;
  retries: 0..RETRIES;

  -- hold buffer
  held: array [entry_t] of held_t;
  hold_count: hold_count_t;

  -- data cache
  drains: array [drain_t] of drain_entry_t;
  drain_count: drain_count_t;
  done_pending: drain_count_t;
  lines: array [way_t] of line_t;
  buffered: boolean;
  buffer: array [way_t] of tag_copy_t;
  next_victim: way_t;
  fill_state: enum { IDLE, QUIET, WRITE_BACK_WAIT, FILL_WAIT };
  fill_word: word_t;
  bus: message_t;

  -- external memory and the reference, which changes at commit
  memory: array [word_t] of value_t;
  reference: array [word_t] of value_t;

function bit_of(x: 0..3; b: byte_t): bit_t;
begin
  if b = 0 then
    return x % 2;
  endif;
  return x / 2;
end;

function next_entry(e: entry_t): entry_t;
begin
  return (e + 1) % HOLD;
end;

function previous_entry(e: entry_t): entry_t;
begin
  return (e + HOLD - 1) % HOLD;
end;

function cache_way(w: word_t): 0..2;
begin
  for v: way_t do
    if lines[v].valid & lines[v].word = w then
      return v;
    endif;
  endfor;
  return 2;
end;

-- raw compare, or the corrected entries while the buffer holds the set
function lookup_way(w: word_t): 0..2;
begin
  for v: way_t do
    if buffered then
      if buffer[v].valid & buffer[v].word = w then
        return v;
      endif;
    elsif lines[v].valid & !lines[v].tag_upset & lines[v].word = w then
      return v;
    endif;
  endfor;
  return 2;
end;

function tag_replay(): boolean;
begin
  return !buffered & (lines[0].tag_upset | lines[1].tag_upset);
end;

procedure capture_tags();
begin
  buffered := true;
  for v: way_t do
    buffer[v].valid := lines[v].valid;
    if lines[v].valid then
      buffer[v].word := lines[v].word;
    else
      undefine buffer[v].word;
    endif;
  endfor;
end;

-- a tag half is encoded from the writer's own address, so its upset is gone
procedure tag_write(v: way_t);
begin
  buffered := false;
  undefine buffer;
  lines[v].tag_upset := false;
end;

procedure clear_line(v: way_t);
begin
  undefine lines[v];
  lines[v].valid := false;
  lines[v].tag_upset := false;
  lines[v].word_upset := false;
end;

function raw_word(v: way_t): value_t;
var
  value: value_t;
begin
  value := lines[v].data;
  if lines[v].word_upset then
    value[lines[v].flipped] := 1 - value[lines[v].flipped];
  endif;
  return value;
end;

function partial(d: drain_t): boolean;
begin
  return exists b: byte_t do !drains[d].enables[b] endexists;
end;

-- a partial drain that would read its old word from the macro
function reads_old_word(d: drain_t): boolean;
var
  v: 0..2;
begin
  v := lookup_way(drains[d].word);
  if tag_replay() | v = 2 | !partial(d) then
    return false;
  endif;
  for i: drain_t do
    if i < d & drains[i].word = drains[d].word then
      return false;
    endif;
  endfor;
  return true;
end;

-- the corrected word takes a place in the write path that a drain would otherwise hold
function word_upset_allowed(d: drain_t): boolean;
begin
  if faults_left != FAULTS | drain_count > DRAINS | !reads_old_word(d) then
    return false;
  endif;
  return !lines[lookup_way(drains[d].word)].word_upset;
end;

-- a correctable tag error in the entry that a load would hit, which then matches no word
function tag_upset_allowed(store: boolean; w: word_t; upset: boolean): boolean;
begin
  return !upset | !store & fill_state = IDLE & faults_left = FAULTS & cache_way(w) != 2
    & !lines[cache_way(w)].tag_upset;
end;

procedure apply_tag_upset(w: word_t; upset: boolean);
begin
  if upset then
    lines[cache_way(w)].tag_upset := true;
    faults_left := 0;
  endif;
end;

-- the word as the memory system will deliver it once every committed store has drained
function visible(w: word_t; b0: byte_t): bit_t;
var
  value: value_t;
  e: entry_t;
begin
  if cache_way(w) != 2 then
    value := lines[cache_way(w)].data;
  else
    value := memory[w];
  endif;
  for d: drain_t do
    if d < drain_count & drains[d].word = w then
      for b: byte_t do
        if drains[d].stage != ACCEPTED then
          value[b] := drains[d].merged[b];
        elsif drains[d].enables[b] then
          value[b] := drains[d].data[b];
        endif;
      endfor;
    endif;
  endfor;
  e := 0;
  for i: entry_t do
    if i < hold_count & held[e].state = READY & held[e].word = w then
      for b: byte_t do
        if held[e].enables[b] then
          value[b] := held[e].data[b];
        endif;
      endfor;
    endif;
    e := next_entry(e);
  endfor;
  return value[b0];
end;

function drains_busy(): boolean;
begin
  for d: drain_t do
    if d < drain_count & drains[d].stage != ACCEPTED then
      return true;
    endif;
  endfor;
  return false;
end;

procedure clear_operation(s: slot_t);
begin
  undefine operations[s];
end;

procedure free_entry(e: entry_t);
begin
  undefine held[e];
  held[e].state := FREE;
end;

-- give back the hold entries of operations from slot s onward, youngest first
procedure rewind_from(s: slot_t);
var
  i: 0..WINDOW;
begin
  for k: slot_t do
    if k < operation_count then
      i := operation_count - 1 - k;
    else
      i := 0;
    endif;
    if k < operation_count & i >= s & operations[i].is_store & operations[i].phase != WAITING then
      if hold_count - 1 != operations[i].entry then
        error "rewind: entry order";
      endif;
      if held[operations[i].entry].state != HELD then
        error "rewind: entry committed or free";
      endif;
      free_entry(operations[i].entry);
      hold_count := hold_count - 1;
    endif;
  endfor;
end;

-- flush every operation younger than s, and send s back to issue
procedure flush_after(s: slot_t);
begin
  rewind_from(s);
  for i: slot_t do
    if i > s & i < operation_count then
      clear_operation(i);
    endif;
  endfor;
  operation_count := s + 1;
  operations[s].phase := WAITING;
  undefine operations[s].entry;
  if !operations[s].is_store then
    undefine operations[s].data;
  endif;
end;

procedure start_fill(w: word_t);
begin
  fill_state := QUIET;
  fill_word := w;
end;

-- first execution: a store takes the hold tail, a load looks up the cache and the held stores together
procedure execute(s: slot_t);
var
  writers: 0..HOLD;
  youngest: entry_t;
  found: boolean;
  covered: boolean;
  needs_cache: boolean;
  v: 0..2;
  e: entry_t;
begin
  alias o: operations[s] do
  if o.is_store then
    o.entry := hold_count;
    held[hold_count].state := HELD;
    held[hold_count].word := o.word;
    held[hold_count].enables := o.enables;
    held[hold_count].data := o.data;
    hold_count := hold_count + 1;
    o.phase := EXECUTED;
  else
    -- youngest entry with any byte in common
    found := false;
    youngest := 0;
    e := 0;
    for i: entry_t do
      if i < hold_count & held[e].word = o.word then
        for b: byte_t do
          if held[e].enables[b] & o.enables[b] then
            found := true;
            youngest := e;
          endif;
        endfor;
      endif;
      e := next_entry(e);
    endfor;

    -- one writer forwards, two or more wait for the drain
    covered := true;
    needs_cache := false;
    e := 0;
    for i: entry_t do
      if i < hold_count & held[e].word = o.word then
        for b: byte_t do
          if held[e].enables[b] & o.enables[b] & !held[youngest].enables[b] then
            covered := false;
          endif;
        endfor;
      endif;
      e := next_entry(e);
    endfor;
    for b: byte_t do
      if o.enables[b] then
        if !found then
          needs_cache := true;
        elsif !held[youngest].enables[b] then
          needs_cache := true;
        endif;
      endif;
    endfor;

    v := lookup_way(o.word);
    if tag_replay() & fill_state = IDLE | !covered | needs_cache & (fill_state != IDLE | v = 2) then
      if retries = RETRIES then
        error "a load is retried without end";
      endif;
      retries := retries + 1;
    endif;
    if tag_replay() & fill_state = IDLE then
      capture_tags();
      flush_after(s);
    elsif !covered then
      wait_drain := true;
      flush_after(s);
    elsif needs_cache & (fill_state != IDLE | v = 2) then
      if fill_state = IDLE then
        start_fill(o.word);
      endif;
      wait_miss := true;
      flush_after(s);
    else
      for b: byte_t do
        if o.enables[b] then
          if found & held[youngest].enables[b] then
            o.data[b] := held[youngest].data[b];
          else
            o.data[b] := lines[v].data[b];
          endif;
        else
          o.data[b] := 0;
        endif;
      endfor;
      o.phase := EXECUTED;
    endif;
  endif;
  endalias;
end;

startstate "reset"
begin
  undefine operations;
  operation_count := 0;
  wait_miss := false;
  wait_drain := false;
  replay_armed := false;
  faults_left := FAULTS;
  halted := false;
  marked := false;
  for e: entry_t do
    free_entry(e);
  endfor;
  hold_count := 0;
  undefine drains;
  drain_count := 0;
  done_pending := 0;
  for v: way_t do
    clear_line(v);
  endfor;
  buffered := false;
  undefine buffer;
  next_victim := 0;
  issued := 0;
  retries := 0;
  fill_state := IDLE;
  undefine fill_word;
  undefine bus;
  bus.kind := NONE;
  for w: word_t do
    for b: byte_t do
      memory[w][b] := 0;
      reference[w][b] := 0;
    endfor;
  endfor;
end;

-- issue a new load or store, which executes at once
ruleset store: boolean; w: word_t; pattern: 1..3; mark: boolean; upset: boolean do
rule "issue"
  !halted & !wait_miss & !wait_drain & operation_count < WINDOW & issued < OPERATIONS
  & (operation_count = 0 | operations[operation_count - 1].phase != WAITING)
  & (!store | hold_count < HOLD & w != WORDS - 1 & pattern != 2)
  & (store | pattern != 1 & (w != WORDS - 1 | pattern = 3))
  & (!mark | store & !marked)
  & tag_upset_allowed(store, w, upset)
==>
var
  s: slot_t;
begin
  s := operation_count;
  operation_count := operation_count + 1;
  issued := issued + 1;
  retries := 0;
  operations[s].is_store := store;
  operations[s].word := w;
  for b: byte_t do
    operations[s].enables[b] := bit_of(pattern, b) = 1;
    if mark & bit_of(pattern, b) = 1 then
      operations[s].data[b] := 1;
    else
      operations[s].data[b] := 0;
    endif;
  endfor;
  if mark then
    marked := true;
  endif;
  operations[s].phase := WAITING;
  apply_tag_upset(w, upset);
  execute(s);
end;
end;

-- a retried or replayed instruction is fetched again
ruleset upset: boolean do
rule "reissue"
  !halted & !wait_miss & !wait_drain & operation_count > 0
  & operations[operation_count - 1].phase = WAITING
  & (!operations[operation_count - 1].is_store | hold_count < HOLD)
  & tag_upset_allowed(operations[operation_count - 1].is_store, operations[operation_count - 1].word, upset)
==>
begin
  apply_tag_upset(operations[operation_count - 1].word, upset);
  execute(operation_count - 1);
end;
end;

rule "miss resolved"
  wait_miss & fill_state = IDLE
==>
begin
  wait_miss := false;
end;

rule "older stores drained"
  wait_drain & hold_count = 0
==>
begin
  wait_drain := false;
end;

-- repeats run in queue order
ruleset s: slot_t do
ruleset agree: boolean do
rule "repeat"
  !halted & s < operation_count & operations[s].phase = EXECUTED
  & (s = 0 | operations[s - 1].phase = AGREED)
  & (agree | faults_left > 0)
==>
begin
  if agree then
    operations[s].phase := AGREED;
    replay_armed := false;
  else
    faults_left := faults_left - 1;
    if replay_armed then
      halted := true;
      rewind_from(0);
      for i: slot_t do
        clear_operation(i);
      endfor;
      operation_count := 0;
      wait_miss := false;
      wait_drain := false;
    else
      replay_armed := true;
      retries := 0;
      flush_after(s);
    endif;
  endif;
end;
end;
end;

-- commit in W, which frees nothing and makes a store drainable
rule "commit"
  !halted & operation_count > 0 & operations[0].phase = AGREED
==>
begin
  alias o: operations[0] do
  if o.is_store then
    if held[o.entry].state != HELD | o.entry != 0 & held[previous_entry(o.entry)].state = HELD then
      error "commit: hold entry out of order";
    endif;
    held[o.entry].state := READY;
    for b: byte_t do
      if o.enables[b] then
        reference[o.word][b] := o.data[b];
      endif;
    endfor;
  else
    for b: byte_t do
      if o.enables[b] & o.data[b] != reference[o.word][b] then
        error "load data differs from the reference";
      endif;
    endfor;
  endif;
  endalias;
  retries := 0;
  for i: slot_t do
    if i + 1 < operation_count then
      operations[i] := operations[i + 1];
    endif;
  endfor;
  operation_count := operation_count - 1;
  clear_operation(operation_count);
end;

-- hold buffer to data cache
rule "drain"
  drain_count < DRAINS
  & exists i: entry_t do i < hold_count & held[i].state = READY endexists
==>
var
  e: entry_t;
begin
  e := 0;
  while held[e].state = SENT do
    e := next_entry(e);
  endwhile;
  if held[e].state != READY then
    error "drain: entry not committed";
  endif;
  drains[drain_count].stage := ACCEPTED;
  drains[drain_count].word := held[e].word;
  drains[drain_count].enables := held[e].enables;
  drains[drain_count].data := held[e].data;
  drain_count := drain_count + 1;
  held[e].state := SENT;
end;

rule "drain done"
  done_pending > 0
==>
begin
  done_pending := done_pending - 1;
  if hold_count = 0 | held[0].state != SENT then
    error "drain_done without a drain";
  endif;

  -- the entries move down, so the oldest is always entry 0
  for i: entry_t do
    if i + 1 < hold_count then
      held[i] := held[i + 1];
    endif;
  endfor;
  hold_count := hold_count - 1;
  free_entry(hold_count);
  for s: slot_t do
    if s < operation_count & operations[s].is_store & operations[s].phase != WAITING then
      operations[s].entry := operations[s].entry - 1;
    endif;
  endfor;
end;

-- data cache lookup and merge, in order, where a partial word still in flight takes the youngest copy
ruleset d: drain_t; upset: boolean do
rule "drain lookup"
  d < drain_count & drains[d].stage = ACCEPTED & (d = 0 | drains[d - 1].stage != ACCEPTED)
  & fill_state = IDLE
  & (!upset | word_upset_allowed(d))
==>
var
  v: 0..2;
  forward: boolean;
  old: value_t;
  word: word_t;
  i: drain_t;
begin
  v := lookup_way(drains[d].word);
  -- the flipped bit is placed in a byte that the drain does not write, the only byte a raw merge would keep
  if upset then
    lines[v].word_upset := true;
    for b: byte_t do
      if !drains[d].enables[b] then
        lines[v].flipped := b;
      endif;
    endfor;
    faults_left := 0;
  endif;

  -- a tag replay squashes this drain and every younger one, which are still accepted here
  if tag_replay() then
    capture_tags();
  elsif v = 2 then
    start_fill(drains[d].word);
  elsif reads_old_word(d) & lines[v].word_upset then
    -- corrected word ahead of the squashed drain
    word := drains[d].word;
    for k: drain_t do
      i := DRAINS - k;
      if i > d & i <= drain_count then
        drains[i] := drains[i - 1];
      endif;
    endfor;
    undefine drains[d];
    drains[d].stage := REPAIR;
    drains[d].word := word;
    drains[d].way := v;
    drains[d].merged := lines[v].data;
    for b: byte_t do
      drains[d].enables[b] := true;
    endfor;
    drain_count := drain_count + 1;
  else
    alias n: drains[d] do
    forward := false;
    for j: drain_t do
      if j < d & drains[j].word = n.word then
        forward := true;
        old := drains[j].merged;
      endif;
    endfor;
    if !forward then
      old := raw_word(v);
    endif;
    for b: byte_t do
      if n.enables[b] then
        n.merged[b] := n.data[b];
      else
        n.merged[b] := old[b];
      endif;
    endfor;
    n.stage := MERGED;
    n.way := v;
    undefine n.data;
    for b: byte_t do
      n.enables[b] := true;
    endfor;
    endalias;
  endif;
end;
end;

-- a repair rewrites the word only, with no tag write and no drain_done
rule "drain write"
  drain_count > 0 & drains[0].stage != ACCEPTED
==>
begin
  alias n: drains[0] do
  if !lines[n.way].valid | lines[n.way].word != n.word then
    error "drain write: line gone";
  endif;
  lines[n.way].data := n.merged;
  lines[n.way].word_upset := false;
  undefine lines[n.way].flipped;
  if n.stage = MERGED then
    if !lines[n.way].dirty then
      tag_write(n.way);
      lines[n.way].dirty := true;
    endif;
    done_pending := done_pending + 1;
  endif;
  endalias;

  for i: drain_t do
    if i + 1 < drain_count then
      drains[i] := drains[i + 1];
    endif;
  endfor;
  drain_count := drain_count - 1;
  undefine drains[drain_count];
end;

-- allocation waits until no drain is past its lookup
rule "allocate"
  fill_state = QUIET & !drains_busy() & bus.kind = NONE
==>
var
  v: way_t;
begin
  if cache_way(fill_word) != 2 then
    fill_state := IDLE;
    undefine fill_word;
  else
    if !lines[0].valid then
      v := 0;
    elsif !lines[1].valid then
      v := 1;
    else
      v := next_victim;
    endif;
    next_victim := 1 - v;
    if lines[v].valid & lines[v].dirty then
      memory[lines[v].word] := lines[v].data;
      bus.kind := WRITE_ACK;
      bus.word := lines[v].word;
      fill_state := WRITE_BACK_WAIT;
    else
      bus.kind := FILL_DATA;
      bus.word := fill_word;
      bus.data := memory[fill_word];
      fill_state := FILL_WAIT;
    endif;
    clear_line(v);
  endif;
end;

rule "memory response"
  bus.kind != NONE
==>
var
  v: way_t;
begin
  if bus.kind = WRITE_ACK then
    if fill_state != WRITE_BACK_WAIT then
      error "write acknowledge not expected";
    endif;
    bus.kind := FILL_DATA;
    bus.word := fill_word;
    bus.data := memory[fill_word];
    fill_state := FILL_WAIT;
  else
    if fill_state != FILL_WAIT | bus.word != fill_word then
      error "fill data not expected";
    endif;
    if !lines[0].valid then
      v := 0;
    else
      v := 1;
    endif;
    lines[v].valid := true;
    lines[v].dirty := false;
    lines[v].word := fill_word;
    lines[v].data := bus.data;
    tag_write(v);
    fill_state := IDLE;
    undefine fill_word;
    undefine bus;
    bus.kind := NONE;
  endif;
end;

-- a run ends when its program has run and every store has drained, or after the alarm
rule "finished"
  (halted | issued = OPERATIONS & operation_count = 0)
  & hold_count = 0 & drain_count = 0 & done_pending = 0 & fill_state = IDLE & bus.kind = NONE
==>
begin
end;

-- ownership
invariant "a held store belongs to exactly one instruction"
  forall e: entry_t do
    held[e].state = HELD ->
      exists s: slot_t do
        s < operation_count & operations[s].is_store & operations[s].phase != WAITING & operations[s].entry = e
      endexists
  endforall;

invariant "an executed store owns a held entry"
  forall s: slot_t do
    s < operation_count & operations[s].is_store & operations[s].phase != WAITING
      -> held[operations[s].entry].state = HELD
  endforall;

invariant "entries stay in order: drained, committed, held"
  forall i: entry_t do
    forall j: entry_t do
      i < j & j < hold_count ->
        (held[i].state = HELD -> held[j].state = HELD)
        & (held[j].state = SENT -> held[i].state = SENT)
    endforall
  endforall;

invariant "hold count"
  forall i: entry_t do
    (i < hold_count) = (held[i].state != FREE)
  endforall;

-- data
invariant "the memory system holds every committed store"
  forall w: word_t do
    forall b: byte_t do
      visible(w, b) = reference[w][b]
    endforall
  endforall;

invariant "one copy of a line"
  !(lines[0].valid & lines[1].valid & lines[0].word = lines[1].word);

invariant "the tag buffer holds the entries of the set"
  buffered & fill_state = IDLE ->
    forall v: way_t do
      buffer[v].valid = lines[v].valid & (lines[v].valid -> buffer[v].word = lines[v].word)
    endforall;
