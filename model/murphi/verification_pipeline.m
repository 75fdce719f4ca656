-- one rule is one clock edge, and its parameters are the inputs of that cycle
const
  WORDS: 2;
  BYTES: 2;
  QUEUE_DEPTH: 4;
  HOLD_DEPTH: 3;
  DRAIN_SLOTS: 2;
  ACCEPTED: 2;
  FAULTS: 2;
  INSTRUCTIONS: 4;
  LATENCY: 1;
  QUIET_LIMIT: 12;

type
  word_t: 0..WORDS-1;
  byte_t: 0..BYTES-1;
  bit_t: 0..1;
  pattern_t: 0..3;
  pointer_t: 0..2*QUEUE_DEPTH-1;
  entry_t: 0..HOLD_DEPTH-1;
  hold_count_t: 0..HOLD_DEPTH;
  slot_t: 0..DRAIN_SLOTS-1;
  slot_count_t: 0..DRAIN_SLOTS;
  kind_t: enum { ALU, LOAD, STORE };

  instruction_t: record
    kind: kind_t;
    word: word_t;
    enables: pattern_t;
    data: pattern_t;
  end;

  stage_t: record
    valid: boolean;
    instruction: instruction_t;
    queue_pointer: pointer_t;
    hold_tail: entry_t;
    fired: boolean;
    verified: boolean;
    agreed: boolean;
    lookup: boolean;
    hit: boolean;
    cache_word: pattern_t;
    forward: boolean;
    forward_bytes: pattern_t;
    wait_drain: boolean;
    result: pattern_t;
  end;

  queue_entry_t: record
    instruction: instruction_t;
    hold_tail: entry_t;
  end;

  repeat_t: record
    valid: boolean;
    agree: boolean;
    queue_pointer: pointer_t;
    hold_tail: entry_t;
    instruction: instruction_t;
  end;

  row_t: record
    data: pattern_t;
    enables: pattern_t;
  end;

  item_t: record
    word: word_t;
    data: pattern_t;
    enables: pattern_t;
  end;

var
  -- pipeline registers: X, then M1, M2, M3, M4 and W
  x: stage_t;
  m1: stage_t;
  m2: stage_t;
  m3: stage_t;
  m4: stage_t;
  w: stage_t;
  refetch: boolean;
  refetch_instruction: instruction_t;

  -- re-execution queue and repeat unit
  queue: array [0..QUEUE_DEPTH-1] of queue_entry_t;
  queue_head: pointer_t;
  queue_tail: pointer_t;
  computed: repeat_t;
  outcome: repeat_t;

  -- commit control
  halted: boolean;
  replay_armed: boolean;
  wait_miss: boolean;
  wait_drain: boolean;
  faults_left: 0..FAULTS;

  -- hold buffer
  addresses: array [entry_t] of word_t;
  enables: array [entry_t] of pattern_t;
  rows: array [entry_t] of row_t;
  hold_head: entry_t;
  hold_tail: entry_t;
  hold_count: hold_count_t;
  drain_pointer: entry_t;
  ready_count: hold_count_t;
  rewinding: boolean;
  rewind_target: entry_t;
  just_freed: boolean;
  previous_head: entry_t;
  match_bytes: array [entry_t] of pattern_t;
  below_tail: array [entry_t] of boolean;
  match_pending: boolean;
  macro_out: row_t;
  row: row_t;
  read_first: boolean;
  read_second: boolean;
  address_first: word_t;
  address_second: word_t;
  checked_valid: boolean;
  checked: item_t;
  drain_queue: array [slot_t] of item_t;
  drain_count: slot_count_t;

  -- data cache, seen from its seams
  accepted: array [0..ACCEPTED-1] of item_t;
  accepted_count: 0..ACCEPTED;
  drain_done: boolean;
  write_wait: 0..LATENCY;
  miss_pending: boolean;
  miss_age: 0..LATENCY;
  cache: array [word_t] of pattern_t;
  committed: array [entry_t] of item_t;
  committed_count: hold_count_t;

  -- reference memory, written at commit
  reference: array [word_t] of pattern_t;
  marked: boolean;
  issued: 0..INSTRUCTIONS;

  -- cycles with work in flight and no issue, commit or cache write
  quiet: 0..QUIET_LIMIT;

function bit_of(value: pattern_t; b: byte_t): bit_t;
begin
  if b = 0 then
    return value % 2;
  endif;
  return value / 2;
end;

function bits_and(a: pattern_t; b: pattern_t): pattern_t;
begin
  return (bit_of(a, 0) * bit_of(b, 0)) + 2 * (bit_of(a, 1) * bit_of(b, 1));
end;

function bits_or(a: pattern_t; b: pattern_t): pattern_t;
begin
  return a + b - bits_and(a, b);
end;

-- bytes of new where enabled, of old elsewhere
function merge(old: pattern_t; new: pattern_t; select: pattern_t): pattern_t;
begin
  return bits_and(new, select) + bits_and(old, 3 - select);
end;

function flag(b: boolean): 0..1;
begin
  if b then
    return 1;
  endif;
  return 0;
end;

function queue_next(p: pointer_t): pointer_t;
begin
  return (p + 1) % (2 * QUEUE_DEPTH);
end;

function queue_used(): pointer_t;
begin
  return (queue_tail + 2 * QUEUE_DEPTH - queue_head) % (2 * QUEUE_DEPTH);
end;

function hold_next(e: entry_t): entry_t;
begin
  return (e + 1) % HOLD_DEPTH;
end;

function hold_distance(first: entry_t; last: entry_t): hold_count_t;
begin
  return (last + HOLD_DEPTH - first) % HOLD_DEPTH;
end;

function occupied(e: entry_t): boolean;
begin
  if hold_head <= hold_tail then
    return e >= hold_head & e < hold_tail;
  else
    return e >= hold_head | e < hold_tail;
  endif;
end;

function is_memory(s: stage_t): boolean;
begin
  return s.valid & s.instruction.kind != ALU;
end;

function same_instruction(a: instruction_t; b: instruction_t): boolean;
begin
  return a.kind = b.kind & a.word = b.word & a.enables = b.enables & a.data = b.data;
end;

procedure empty_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

-- repeat progress follows the instruction through M2 to W
procedure progress(var s: stage_t; fire: boolean; agree_valid: boolean);
begin
  if s.valid & s.instruction.kind != ALU then
    if fire & s.queue_pointer = queue_head then
      s.fired := true;
    endif;
    if agree_valid & s.queue_pointer = outcome.queue_pointer then
      s.verified := true;
      if same_instruction(s.instruction, outcome.instruction) then
        s.agreed := true;
      endif;
    endif;
  endif;
end;

startstate "reset"
begin
  empty_stage(x);
  empty_stage(m1);
  empty_stage(m2);
  empty_stage(m3);
  empty_stage(m4);
  empty_stage(w);
  refetch := false;
  undefine refetch_instruction;
  undefine queue;
  queue_head := 0;
  queue_tail := 0;
  undefine computed;
  computed.valid := false;
  undefine outcome;
  outcome.valid := false;
  halted := false;
  replay_armed := false;
  wait_miss := false;
  wait_drain := false;
  faults_left := FAULTS;
  for e: entry_t do
    addresses[e] := 0;
    enables[e] := 0;
    match_bytes[e] := 0;
    below_tail[e] := false;
  endfor;
  undefine rows;
  hold_head := 0;
  hold_tail := 0;
  hold_count := 0;
  drain_pointer := 0;
  ready_count := 0;
  rewinding := false;
  rewind_target := 0;
  just_freed := false;
  previous_head := 0;
  match_pending := false;
  undefine macro_out;
  undefine row;
  read_first := false;
  read_second := false;
  address_first := 0;
  address_second := 0;
  checked_valid := false;
  undefine checked;
  undefine drain_queue;
  drain_count := 0;
  undefine accepted;
  accepted_count := 0;
  drain_done := false;
  miss_pending := false;
  for v: word_t do
    cache[v] := 0;
    reference[v] := 0;
  endfor;
  undefine committed;
  committed_count := 0;
  marked := false;
  issued := 0;
  write_wait := 0;
  miss_age := 0;
  quiet := 0;
end;

-- fetch offers one instruction or none, a repeat may disagree, and the data cache may
-- answer a lookup with a miss, wait up to LATENCY cycles to write a drain and end a miss
ruleset fetch: 0..8; fault: boolean; hit: boolean; write: boolean; fill_done: boolean do
rule "clock"
  (!fault | faults_left > 0 & queue_head != queue_tail & !x.valid)
  & (hit | m1.valid & m1.lookup)
  & (write = (accepted_count > 0) | accepted_count > 0 & write_wait < LATENCY)
  & (fill_done = miss_pending | miss_pending & miss_age < LATENCY)
  & (fetch = 0 | !halted)
  & (!refetch | fetch = 1 | halted)
  & (fetch = 0 | refetch | issued < INSTRUCTIONS)
  & (fetch < 7 | !marked)
==>
var
  offered: instruction_t;
  mismatch: boolean;
  w_memory: boolean;
  w_verified: boolean;
  located: array [2..5] of boolean;
  trigger: array [2..5] of boolean;
  point: 0..5;
  replay: boolean;
  retry: boolean;
  retry_miss: boolean;
  cache_used: pattern_t;
  alarm_halt: boolean;
  stop: boolean;
  flush: boolean;
  kill: array [1..4] of boolean;
  hold_rewind: boolean;
  rewind_tail: entry_t;
  flush_instruction: instruction_t;
  flush_pointer: pointer_t;
  commit: boolean;
  store_commit: boolean;
  pending: boolean;
  free_cycle: boolean;
  fire: boolean;
  agree_valid: boolean;
  waiting: array [1..3] of boolean;
  waiting_count: 0..3;
  repeat_needs_cycle: boolean;
  withhold: boolean;
  issue: boolean;
  writers: array [entry_t] of boolean;
  any_bytes: pattern_t;
  youngest: entry_t;
  youngest_found: boolean;
  newer_found: boolean;
  forward: boolean;
  wait_for_drain: boolean;
  store_write: boolean;
  drain_read: boolean;
  allocate: boolean;
  allocate_valid: boolean;
  queue_write: boolean;
  freed: 0..1;
  push: boolean;
  pop: boolean;
  next_m2: stage_t;
  next_m3: stage_t;
  next_m4: stage_t;
  next_w: stage_t;
  held_data: pattern_t;
  selected: pattern_t;
begin
  -- the instruction on offer
  undefine offered;
  if refetch then
    offered := refetch_instruction;
  elsif fetch != 0 then
    offered.kind := STORE;
    offered.word := 0;
    offered.enables := 3;
    offered.data := 0;
    switch fetch
      case 1:
        offered.kind := ALU;
        offered.enables := 0;
      case 2:
        offered.kind := LOAD;
        offered.enables := 2;
      case 3:
        offered.kind := LOAD;
      case 4:
        offered.enables := 1;
      case 6:
        offered.word := 1;
      case 7:
        offered.enables := 1;
        offered.data := 1;
      case 8:
        offered.data := 3;
    endswitch;
  endif;

  -- commit control
  mismatch := outcome.valid & !outcome.agree;
  w_memory := is_memory(w);
  w_verified := w_memory & (w.verified | outcome.valid & outcome.agree & outcome.queue_pointer = w.queue_pointer);
  located[2] := mismatch & is_memory(m2) & m2.queue_pointer = outcome.queue_pointer;
  located[3] := mismatch & is_memory(m3) & m3.queue_pointer = outcome.queue_pointer;
  located[4] := mismatch & is_memory(m4) & m4.queue_pointer = outcome.queue_pointer;
  located[5] := mismatch & is_memory(w) & w.queue_pointer = outcome.queue_pointer;

  cache_used := 0;
  retry := false;
  retry_miss := false;
  if m4.valid & m4.lookup then
    if m4.forward then
      cache_used := bits_and(m4.instruction.enables, 3 - m4.forward_bytes);
    else
      cache_used := m4.instruction.enables;
    endif;
    retry_miss := cache_used != 0 & !m4.hit;
    retry := m4.wait_drain | retry_miss;
  endif;

  for s: 2..5 do
    trigger[s] := located[s];
  endfor;
  trigger[4] := located[4] | retry;
  trigger[5] := located[5] | w_memory & !w_verified;
  if w_memory & !w_verified & !located[5] then
    error "an access reached W without its repeat outcome";
  endif;

  point := 0;
  for s: 2..5 do
    if trigger[s] then
      point := s;
    endif;
  endfor;
  replay := point != 0 & located[point];

  alarm_halt := replay & replay_armed;
  stop := halted | alarm_halt;
  flush := !stop & point != 0;

  if replay then
    flush_instruction := outcome.instruction;
    flush_pointer := outcome.queue_pointer;
    rewind_tail := outcome.hold_tail;
  elsif point = 4 then
    flush_instruction := m4.instruction;
    flush_pointer := m4.queue_pointer;
    rewind_tail := m4.hold_tail;
  elsif point = 5 then
    flush_instruction := w.instruction;
    flush_pointer := w.queue_pointer;
    rewind_tail := w.hold_tail;
  else
    undefine flush_instruction;
    undefine flush_pointer;
    rewind_tail := 0;
  endif;
  hold_rewind := flush | alarm_halt & !halted;

  for s: 1..4 do
    kill[s] := stop | point != 0 & s <= point;
  endfor;

  commit := !halted & w.valid & (!w_memory | w_verified);
  store_commit := commit & w.instruction.kind = STORE;

  -- checks at commit
  if commit & w_memory & !w.agreed & !(outcome.valid & outcome.agree & outcome.queue_pointer = w.queue_pointer
     & same_instruction(outcome.instruction, w.instruction)) then
    error "commit past an access whose own repeat has not agreed";
  endif;
  if commit & w.instruction.kind = LOAD then
    if bits_and(w.result, w.instruction.enables) != bits_and(reference[w.instruction.word], w.instruction.enables) then
      error "load data differs from the reference";
    endif;
  endif;
  if store_commit then
    if !occupied(w.hold_tail)
       | hold_distance(hold_head, w.hold_tail) != hold_distance(hold_head, drain_pointer) + ready_count then
      error "commit of a store whose entry is not held";
    endif;
  endif;

  -- repeat unit
  pending := queue_head != queue_tail;
  free_cycle := pending & !x.valid & !halted;
  fire := free_cycle & !flush;
  agree_valid := outcome.valid & outcome.agree;

  -- issue withholds a cycle for a repeat that must fire by M3
  waiting[1] := is_memory(m2) & !m2.fired;
  waiting[2] := is_memory(m3) & !m3.fired;
  waiting[3] := is_memory(m4) & !m4.fired;
  waiting_count := 0;
  for s: 1..3 do
    if waiting[s] then
      waiting_count := waiting_count + 1;
    endif;
  endfor;
  repeat_needs_cycle := waiting_count > 0 & !free_cycle | waiting_count > 1;
  withhold := wait_miss | wait_drain | repeat_needs_cycle;

  issue := fetch != 0;
  issue := issue & !halted & !withhold & !stop & !flush;
  if issue & offered.kind != ALU & queue_used() >= QUEUE_DEPTH - 2 then
    issue := false;
  endif;
  -- stores in X and M1 have no entry yet, and one entry stays free, so equal pointers mean empty
  if issue & offered.kind = STORE
     & hold_count + flag(x.valid & x.instruction.kind = STORE) + flag(m1.valid & m1.instruction.kind = STORE)
       >= HOLD_DEPTH - 1 then
    issue := false;
  endif;

  -- youngest older writer from the registered match bits
  any_bytes := 0;
  youngest_found := false;
  newer_found := false;
  youngest := 0;
  for e: entry_t do
    writers[e] := match_bytes[e] != 0;
    any_bytes := bits_or(any_bytes, match_bytes[e]);
  endfor;
  for e: entry_t do
    if writers[e] & !below_tail[e] & !newer_found then
      youngest := e;
      youngest_found := true;
    endif;
  endfor;
  for e: entry_t do
    if writers[e] & below_tail[e] then
      youngest := e;
      youngest_found := true;
      newer_found := true;
    endif;
  endfor;
  forward := match_pending & any_bytes != 0 & any_bytes = match_bytes[youngest];
  wait_for_drain := match_pending & any_bytes != match_bytes[youngest];

  -- macro port: first execution write, load read, drain read
  store_write := m2.valid & m2.instruction.kind = STORE;
  drain_read := !store_write & !match_pending & ready_count != 0
                & drain_count + flag(read_first) + flag(read_second) + flag(checked_valid) < DRAIN_SLOTS;
  -- a load matched in the cycle of a drain_done reads that entry one cycle after it was freed
  if match_pending & !store_write & youngest_found then
    if !occupied(youngest) & !(just_freed & youngest = previous_head) then
      error "a load reads a freed hold entry";
    endif;
  endif;
  if drain_read & !occupied(drain_pointer) then
    error "drain of an entry that is not committed";
  endif;

  -- M4 result
  held_data := 0;
  if m4.valid & m4.lookup & !retry then
    -- a load that takes every byte from the held store completes on a miss, and the cache word is unused
    if m4.hit then
      selected := m4.cache_word;
    else
      selected := 0;
    endif;
    if m4.forward then
      held_data := row.data;
      selected := merge(selected, held_data, m4.forward_bytes);
    endif;
  endif;

  -- next pipeline registers, oldest first
  next_w := m4;
  progress(next_w, fire, agree_valid);
  next_w.valid := m4.valid & !kill[4];
  if next_w.valid & m4.lookup then
    if retry then
      error "a retried load left M4";
    endif;
    next_w.result := selected;
  endif;
  if !next_w.valid then
    empty_stage(next_w);
  endif;

  next_m4 := m3;
  progress(next_m4, fire, agree_valid);
  next_m4.valid := m3.valid & !kill[3];
  if !next_m4.valid then
    empty_stage(next_m4);
  endif;

  next_m3 := m2;
  progress(next_m3, fire, agree_valid);
  next_m3.valid := m2.valid & !kill[2];
  if next_m3.valid & m2.lookup then
    next_m3.forward := forward;
    next_m3.forward_bytes := match_bytes[youngest];
    next_m3.wait_drain := wait_for_drain;
  endif;
  if !next_m3.valid then
    empty_stage(next_m3);
  endif;

  next_m2 := m1;
  next_m2.valid := m1.valid & !kill[1];
  next_m2.queue_pointer := queue_tail;
  next_m2.hold_tail := hold_tail;
  if next_m2.valid & m1.lookup then
    next_m2.hit := hit & !miss_pending;
    if next_m2.hit then
      next_m2.cache_word := cache[m1.instruction.word];
    endif;
  endif;
  if !next_m2.valid then
    empty_stage(next_m2);
  endif;

  -- queue record and hold entry in M1
  queue_write := is_memory(m1) & !kill[1];
  allocate_valid := m1.valid & m1.instruction.kind = STORE;
  allocate := allocate_valid & !kill[1];

  -- data cache: a lookup that finds no line starts a miss, and loads see a miss until it ends
  if m1.valid & m1.lookup & !(hit & !miss_pending) & !kill[1] then
    miss_pending := true;
  endif;
  if fill_done then
    miss_pending := false;
  endif;

  -- commit, replay and retry state
  if alarm_halt & !halted then
    halted := true;
  endif;
  if flush & replay then
    replay_armed := true;
  elsif outcome.valid & outcome.agree then
    replay_armed := false;
  endif;
  if flush & !replay & point = 4 then
    wait_miss := retry_miss;
    wait_drain := m4.wait_drain;
  else
    if !miss_pending then
      wait_miss := false;
    endif;
    if hold_count = 0 then
      wait_drain := false;
    endif;
  endif;
  if store_commit then
    reference[w.instruction.word] := merge(reference[w.instruction.word], w.instruction.data, w.instruction.enables);
    committed[committed_count].word := w.instruction.word;
    committed[committed_count].data := w.instruction.data;
    committed[committed_count].enables := w.instruction.enables;
    committed_count := committed_count + 1;
  endif;

  -- repeat stages
  outcome.valid := computed.valid & !flush;
  if outcome.valid then
    outcome.agree := computed.agree;
    outcome.queue_pointer := computed.queue_pointer;
    outcome.hold_tail := computed.hold_tail;
    outcome.instruction := computed.instruction;
  else
    undefine outcome;
    outcome.valid := false;
  endif;
  computed.valid := fire;
  if fire then
    computed.agree := !fault;
    if fault then
      faults_left := faults_left - 1;
    endif;
    computed.queue_pointer := queue_head;
    computed.hold_tail := queue[queue_head % QUEUE_DEPTH].hold_tail;
    computed.instruction := queue[queue_head % QUEUE_DEPTH].instruction;
  else
    undefine computed;
    computed.valid := false;
  endif;

  -- queue pointers
  if is_memory(m1) then
    queue[queue_tail % QUEUE_DEPTH].instruction := m1.instruction;
    queue[queue_tail % QUEUE_DEPTH].hold_tail := hold_tail;
  endif;
  if flush then
    queue_head := flush_pointer;
    queue_tail := flush_pointer;
  else
    if fire then
      queue_head := queue_next(queue_head);
    endif;
    if queue_write then
      queue_tail := queue_next(queue_tail);
    endif;
  endif;
  for i: 0..QUEUE_DEPTH-1 do
    if (i + QUEUE_DEPTH - queue_head % QUEUE_DEPTH) % QUEUE_DEPTH >= queue_used() then
      undefine queue[i];
    endif;
  endfor;

  -- drain read pipeline and port queue
  push := checked_valid;
  pop := drain_count > 0 & accepted_count < ACCEPTED;
  if pop then
    if accepted_count >= ACCEPTED then
      error "drain accepted without room";
    endif;
    accepted[accepted_count] := drain_queue[0];
    accepted_count := accepted_count + 1;
    for i: slot_t do
      if i + 1 < drain_count then
        drain_queue[i] := drain_queue[i + 1];
      endif;
    endfor;
    drain_count := drain_count - 1;
    undefine drain_queue[drain_count];
  endif;
  if push then
    if drain_count >= DRAIN_SLOTS then
      error "drain queue overflow";
    endif;
    drain_queue[drain_count] := checked;
    drain_count := drain_count + 1;
  endif;
  checked_valid := read_second;
  if read_second then
    checked.word := address_second;
    checked.data := row.data;
    checked.enables := row.enables;
  else
    undefine checked;
  endif;
  read_second := read_first;
  address_second := address_first;
  read_first := drain_read;
  if drain_read then
    address_first := addresses[drain_pointer];
  else
    address_first := 0;
  endif;

  -- hold buffer macro and match
  if store_write then
    rows[m2.hold_tail].data := m2.instruction.data;
    rows[m2.hold_tail].enables := m2.instruction.enables;
  endif;
  row := macro_out;
  if match_pending & !store_write then
    macro_out := rows[youngest];
  elsif drain_read then
    macro_out := rows[drain_pointer];
  else
    undefine macro_out;
  endif;
  for e: entry_t do
    if m1.valid & m1.lookup & occupied(e) & addresses[e] = m1.instruction.word then
      match_bytes[e] := bits_and(enables[e], m1.instruction.enables);
    else
      match_bytes[e] := 0;
    endif;
    below_tail[e] := m1.valid & m1.lookup & e < hold_tail;
  endfor;
  match_pending := m1.valid & m1.lookup;

  -- data cache write and drain_done, one cycle later
  freed := flag(drain_done);
  drain_done := write;
  if write then
    alias item: accepted[0] do
    if committed_count = 0 | item.word != committed[0].word | item.data != committed[0].data
       | item.enables != committed[0].enables then
      error "stores reach the cache out of order";
    endif;
    for i: entry_t do
      if i + 1 < committed_count then
        committed[i] := committed[i + 1];
      endif;
    endfor;
    committed_count := committed_count - 1;
    undefine committed[committed_count];
    cache[item.word] := merge(cache[item.word], item.data, item.enables);
    endalias;
    for i: 0..ACCEPTED-1 do
      if i + 1 < accepted_count then
        accepted[i] := accepted[i + 1];
      endif;
    endfor;
    accepted_count := accepted_count - 1;
    undefine accepted[accepted_count];
  endif;

  -- entry flops of the tail, which a store being killed may still write
  if allocate_valid then
    addresses[hold_tail] := m1.instruction.word;
    enables[hold_tail] := m1.instruction.enables;
  endif;

  -- hold pointers, where a rewind lands a cycle after the flush
  just_freed := freed = 1;
  if just_freed then
    previous_head := hold_head;
  else
    previous_head := 0;
  endif;
  if freed = 1 then
    hold_head := hold_next(hold_head);
  endif;
  if rewinding then
    if allocate then
      error "allocation in the rewind cycle";
    endif;
    hold_count := hold_count - hold_distance(rewind_target, hold_tail) - freed;
    hold_tail := rewind_target;
  elsif allocate then
    hold_tail := hold_next(hold_tail);
    hold_count := hold_count + 1 - freed;
  else
    hold_count := hold_count - freed;
  endif;
  if drain_read then
    drain_pointer := hold_next(drain_pointer);
  endif;
  if store_commit & !drain_read then
    ready_count := ready_count + 1;
  elsif drain_read & !store_commit then
    ready_count := ready_count - 1;
  endif;
  rewinding := hold_rewind;
  rewind_target := rewind_tail;

  -- free entries and queue slots keep nothing that is read again
  for e: entry_t do
    if !occupied(e) then
      addresses[e] := 0;
      enables[e] := 0;
      if !(just_freed & previous_head = e) then
        undefine rows[e];
      endif;
    endif;
  endfor;

  -- pipeline advance
  w := next_w;
  m4 := next_m4;
  m3 := next_m3;
  m2 := next_m2;
  if x.valid & !(stop | flush) then
    m1 := x;
    m1.lookup := x.instruction.kind = LOAD;
  else
    empty_stage(m1);
  endif;
  empty_stage(x);
  if issue then
    x.valid := true;
    x.instruction := offered;
    x.fired := false;
    x.verified := false;
    x.agreed := false;
    if !refetch then
      issued := issued + 1;
      if offered.data != 0 then
        marked := true;
      endif;
    endif;
    refetch := false;
    undefine refetch_instruction;
  endif;
  if flush then
    refetch := true;
    refetch_instruction := flush_instruction;
  endif;

  -- bounded cache latency, and no work may sit without progress
  if accepted_count > 0 & !write then
    write_wait := write_wait + 1;
  else
    write_wait := 0;
  endif;
  if miss_pending then
    miss_age := miss_age + 1;
  else
    miss_age := 0;
  endif;
  if issue | commit | write
     | !(x.valid | m1.valid | m2.valid | m3.valid | m4.valid | w.valid | refetch | ready_count > 0 | drain_count > 0
         | accepted_count > 0 | read_first | read_second | checked_valid) then
    quiet := 0;
  elsif quiet = QUIET_LIMIT then
    error "no progress";
  else
    quiet := quiet + 1;
  endif;
end;
end;

invariant "hold count matches the pointers, and one entry stays free"
  hold_count < HOLD_DEPTH & hold_count = hold_distance(hold_head, hold_tail);

invariant "committed entries are held"
  ready_count <= hold_count;

invariant "queue within its depth"
  queue_used() <= QUEUE_DEPTH;
