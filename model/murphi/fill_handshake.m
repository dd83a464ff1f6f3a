-- Fill handshake

const
  PARTITIONS: 2;
  CONTEXTS: 2;
  MESHLET_WORDS: 2;
  OUTSTANDING: 2;
  BUFFER_WORDS: 3;
  -- Input register and skid inside the partition
  INPUT_WORDS: 2;

type
  partition_t: 0..PARTITIONS - 1;
  context_t: 0..CONTEXTS - 1;
  free_t: 0..CONTEXTS;
  sequence_t: 0..2 * PARTITIONS - 1;
  word_index_t: 0..MESHLET_WORDS - 1;
  size_t: 1..MESHLET_WORDS;
  partition_mask_t: 0..(1 << PARTITIONS) - 1;
  context_state_t: enum { FREE, FILLING, FULL };

  word_t: record
    sequence: sequence_t;
    index: word_index_t;
    last: boolean;
    empty: boolean;
  end;

  read_t: record
    sequence: sequence_t;
    size: size_t;
    returned: word_index_t;
    empty: boolean;
  end;

  context_entry_t: record
    state: context_state_t;
    sequence: sequence_t;
    empty: boolean;
  end;

var
  -- Distributor
  free: array [partition_t] of free_t;
  next_sequence: sequence_t;
  reads: array [0..OUTSTANDING - 1] of read_t;
  read_count: 0..OUTSTANDING;
  buffer: array [partition_t] of array [0..BUFFER_WORDS - 1] of word_t;
  buffer_count: array [partition_t] of 0..BUFFER_WORDS;
  fill_valid: array [partition_t] of boolean;
  fill_word: array [partition_t] of word_t;

  -- Partitions
  input: array [partition_t] of array [0..INPUT_WORDS - 1] of word_t;
  input_count: array [partition_t] of 0..INPUT_WORDS;
  fill_ready: array [partition_t] of boolean;
  contexts: array [partition_t] of array [context_t] of context_entry_t;
  fill_context: array [partition_t] of context_t;
  retire_context: array [partition_t] of context_t;
  fill_release: array [partition_t] of boolean;

  -- Checker
  expect_sequence: array [partition_t] of sequence_t;
  expect_index: array [partition_t] of word_index_t;
  live: array [partition_t] of free_t;

function has_bit(mask: partition_mask_t; p: partition_t): boolean;
begin
  return ((mask >> p) & 1) = 1;
end;

function next_context(c: context_t): context_t;
begin
  return (c + 1) % CONTEXTS;
end;

function rotation(s: sequence_t): partition_t;
begin
  return s % PARTITIONS;
end;

-- Meshlets of a partition that have a context or a first word in its input
function occupied(p: partition_t): 0..CONTEXTS + INPUT_WORDS;
var total: 0..CONTEXTS + INPUT_WORDS;
begin
  total := 0;
  for c: context_t do
    if contexts[p][c].state != FREE then
      total := total + 1;
    endif;
  endfor;
  for i: 0..INPUT_WORDS - 1 do
    if i < input_count[p] then
      if input[p][i].index = 0 then
        total := total + 1;
      endif;
    endif;
  endfor;
  return total;
end;

function idle(): boolean;
begin
  if read_count != 0 then
    return false;
  endif;
  for p: partition_t do
    if free[p] != CONTEXTS | buffer_count[p] != 0 | fill_valid[p] | input_count[p] != 0 | fill_release[p] then
      return false;
    endif;
    for c: context_t do
      if contexts[p][c].state != FREE then
        return false;
      endif;
    endfor;
  endfor;
  return true;
end;

-- The retiring context can finish only when it is full and holds work.
function may_finish(p: partition_t): boolean;
begin
  return contexts[p][retire_context[p]].state = FULL & !contexts[p][retire_context[p]].empty;
end;

procedure push_input(p: partition_t; w: word_t);
begin
  assert input_count[p] < INPUT_WORDS "fill word arrives while the skid is full";
  input[p][input_count[p]] := w;
  input_count[p] := input_count[p] + 1;
end;

procedure pop_input(p: partition_t);
begin
  for i: 0..INPUT_WORDS - 2 do
    input[p][i] := input[p][i + 1];
  endfor;
  undefine input[p][INPUT_WORDS - 1];
  input_count[p] := input_count[p] - 1;
end;

procedure pop_buffer(p: partition_t);
begin
  for i: 0..BUFFER_WORDS - 2 do
    buffer[p][i] := buffer[p][i + 1];
  endfor;
  undefine buffer[p][BUFFER_WORDS - 1];
  buffer_count[p] := buffer_count[p] - 1;
end;

procedure pop_read();
begin
  for i: 0..OUTSTANDING - 2 do
    reads[i] := reads[i + 1];
  endfor;
  undefine reads[OUTSTANDING - 1];
  read_count := read_count - 1;
end;

startstate "reset"
begin
  undefine reads;
  read_count := 0;
  next_sequence := 0;
  undefine buffer;
  undefine fill_word;
  undefine input;
  undefine contexts;
  for p: partition_t do
    free[p] := CONTEXTS;
    buffer_count[p] := 0;
    fill_valid[p] := false;
    input_count[p] := 0;
    fill_ready[p] := true;
    for c: context_t do
      contexts[p][c].state := FREE;
    endfor;
    fill_context[p] := 0;
    retire_context[p] := 0;
    fill_release[p] := false;
    expect_sequence[p] := p;
    expect_index[p] := 0;
    live[p] := 0;
  endfor;
end;

-- One core clock cycle. The choices are the size of a meshlet that the walker offers (0 for none)
-- and whether it has nothing to send, whether the read channel returns a beat, which
-- partitions lose their index-buffer port to the compactor, and which retiring contexts finish.
ruleset offer: 0..MESHLET_WORDS; empty: boolean; beat: boolean; blocked: partition_mask_t; finish: partition_mask_t do
rule "cycle"
  (offer > 0 | !empty)
  & (read_count > 0 | !beat)
  & forall p: partition_t do
      (input_count[p] > 0 | !has_bit(blocked, p)) & (may_finish(p) | !has_bit(finish, p))
    endforall
==>
var
  sent: array [partition_t] of boolean;
  head: read_t;
  destination: partition_t;
  turn: partition_t;
  reserve: boolean;
  accept: boolean;
  w: word_t;
  c: context_t;
  next_release: array [partition_t] of boolean;
  before: array [partition_t] of array [context_t] of context_entry_t;
begin
  before := contexts;
  for p: partition_t do
    sent[p] := fill_valid[p] & fill_ready[p];
  endfor;
  if beat then
    head := reads[0];
    destination := rotation(head.sequence);
    accept := buffer_count[destination] < BUFFER_WORDS;
  else
    accept := false;
  endif;
  turn := rotation(next_sequence);
  reserve := offer > 0 & free[turn] > 0 & read_count < OUTSTANDING;

  -- Retire the oldest full context, at most one a cycle
  for p: partition_t do
    c := retire_context[p];
    next_release[p] := false;
    if before[p][c].state = FULL & (before[p][c].empty | has_bit(finish, p)) then
      undefine contexts[p][c];
      contexts[p][c].state := FREE;
      retire_context[p] := next_context(c);
      next_release[p] := true;
      live[p] := live[p] - 1;
    endif;
  endfor;

  -- Write the oldest input word into its context
  for p: partition_t do
    if input_count[p] > 0 & !has_bit(blocked, p) then
      w := input[p][0];
      c := fill_context[p];
      if w.index = 0 then
        assert before[p][c].state = FREE "fill word for a context that is not free";
        contexts[p][c].state := FILLING;
        contexts[p][c].sequence := w.sequence;
        contexts[p][c].empty := w.empty;
      else
        assert before[p][c].state = FILLING & before[p][c].sequence = w.sequence "fill word for the wrong context";
      endif;
      if w.last then
        contexts[p][c].state := FULL;
        fill_context[p] := next_context(c);
      endif;
      pop_input(p);
    endif;
  endfor;

  -- Take the word on each fill link
  for p: partition_t do
    if sent[p] then
      w := fill_word[p];
      assert rotation(w.sequence) = p "fill word on the wrong partition";
      assert w.sequence = expect_sequence[p] & w.index = expect_index[p] "fill word lost, repeated or out of order";
      if w.index = 0 then
        assert occupied(p) < CONTEXTS "fill word reaches a partition without a reserved context";
      endif;
      if w.last then
        expect_sequence[p] := (w.sequence + PARTITIONS) % (2 * PARTITIONS);
        expect_index[p] := 0;
      else
        expect_index[p] := w.index + 1;
      endif;
      push_input(p, w);
    endif;
  endfor;

  -- Register fill_ready from the occupancy at the end of this cycle
  for p: partition_t do
    fill_ready[p] := input_count[p] < INPUT_WORDS;
  endfor;

  -- Load each fill register from its buffer
  for p: partition_t do
    if sent[p] | !fill_valid[p] then
      if buffer_count[p] > 0 then
        fill_valid[p] := true;
        fill_word[p] := buffer[p][0];
        pop_buffer(p);
      else
        fill_valid[p] := false;
        undefine fill_word[p];
      endif;
    endif;
  endfor;

  -- Route a returned beat to its partition, in order
  if accept then
    w.sequence := head.sequence;
    w.index := head.returned;
    w.last := head.returned + 1 = head.size;
    w.empty := head.empty;
    buffer[destination][buffer_count[destination]] := w;
    buffer_count[destination] := buffer_count[destination] + 1;
    if w.last then
      pop_read();
    else
      reads[0].returned := head.returned + 1;
    endif;
  endif;

  -- Count release pulses
  for p: partition_t do
    if fill_release[p] then
      assert free[p] < CONTEXTS "release pulse while every context is free";
      free[p] := free[p] + 1;
    endif;
  endfor;
  -- Reserve a context in the partition whose turn it is, then read the meshlet
  if reserve then
    free[turn] := free[turn] - 1;
    live[turn] := live[turn] + 1;
    reads[read_count].sequence := next_sequence;
    reads[read_count].size := offer;
    reads[read_count].returned := 0;
    reads[read_count].empty := empty;
    read_count := read_count + 1;
    next_sequence := (next_sequence + 1) % (2 * PARTITIONS);
  endif;

  -- Register the release pulses
  for p: partition_t do
    fill_release[p] := next_release[p];
  endfor;
end;
endruleset;

invariant "free count, release pulse and live meshlets add up to CONTEXTS"
  forall p: partition_t do
    free[p] + (fill_release[p] ? 1 : 0) + live[p] = CONTEXTS
  endforall;

liveness "the block can always drain to idle"
  idle();
