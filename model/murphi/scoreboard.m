-- -----------------------------------------------------------------------------
-- scoreboard.m : drain protocol between scoreboard, walker and slices
-- -----------------------------------------------------------------------------

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------
const
  PORTS         : 2;
  WORDS         : 2;
  SLICES        : 2;
  STEPS         : 3;
  MAX_BATCHES   : 2;
  STAGE_ENTRIES : 3;
  EVENT_DEPTH   : 8;
  MAX_COUNT     : WORDS * MAX_BATCHES * STEPS;

type
  port_t    : scalarset(PORTS);
  word_t    : 0..WORDS-1;
  slice_t   : 0..SLICES-1;
  step_t    : 1..STEPS;
  drains_t  : 0..STEPS;
  batches_t : 1..MAX_BATCHES;
  copies_t  : 0..MAX_BATCHES;
  counter_t : 0..MAX_COUNT;
  entry_t   : 0..STAGE_ENTRIES-1;
  fill_t    : 0..STAGE_ENTRIES;
  event_n_t : 0..EVENT_DEPTH;

  -- Copies of each step's contributions held by a word, a return or a flit
  value_t : array [step_t] of copies_t;

  beat_t : record
    valid : boolean;
    word  : word_t;
    step  : step_t;
  end;

  request_t : record
    valid : boolean;
    word  : word_t;
  end;

  event_kind_t : enum { COMMIT_NOTICE, DRAIN_RETURN };

  -- Commit notices and returns reach the drain engine in grant order, because
  -- every slice has the same fixed latency.
  event_t : record
    kind  : event_kind_t;
    word  : word_t;
    slice : slice_t;
    data  : value_t;
  end;

  entry_state_t : enum { FREE, RESERVED, FILLED };

  stage_entry_t : record
    state : entry_state_t;
    word  : word_t;
    step  : step_t;
    data  : value_t;
  end;

  reserve_fifo_t : record
    count   : fill_t;
    entries : array [entry_t] of entry_t;
  end;

var
  -- Configuration
  batches     : batches_t;
  two_slices  : boolean;

  -- Sources and slices
  offered     : array [word_t] of array [step_t] of copies_t;
  written     : array [word_t] of array [step_t] of copies_t;
  port        : array [port_t] of beat_t;
  memory      : array [word_t] of value_t;
  request_out : array [slice_t] of request_t;
  drain_req   : array [slice_t] of request_t;
  events      : array [0..EVENT_DEPTH-1] of event_t;
  event_count : event_n_t;

  -- Scoreboard and walker
  counter     : counter_t;
  draining    : boolean;
  overrun     : boolean;
  unreliable  : array [step_t] of boolean;
  drains      : drains_t;
  walking     : boolean;
  next_word   : word_t;
  outstanding : fill_t;

  -- Staging buffer and flit output
  stage       : array [entry_t] of stage_entry_t;
  reserve     : array [slice_t] of reserve_fifo_t;
  alloc_ptr   : entry_t;
  read_ptr    : entry_t;
  out_word    : word_t;

  -- Receiver record
  emitted     : array [word_t] of array [step_t] of copies_t;
  misstep     : boolean;

-- -----------------------------------------------------------------------------
-- Functions
-- -----------------------------------------------------------------------------
function slice_of(word : word_t) : slice_t;
begin
  if two_slices then
    return word;
  endif;
  return 0;
end;

function target() : counter_t;
begin
  return WORDS * batches;
end;

function step_written(step : step_t) : boolean;
begin
  return forall word : word_t do written[word][step] = batches endforall;
end;

function exact_value(data : value_t; step : step_t) : boolean;
begin
  return forall other : step_t do
    (other = step -> data[other] = batches) & (other != step -> data[other] = 0)
  endforall;
end;

procedure clear_value(var data : value_t);
begin
  for step : step_t do
    data[step] := 0;
  endfor;
end;

procedure push_event(kind : event_kind_t; word : word_t);
begin
  assert event_count < EVENT_DEPTH "event channel full";
  events[event_count].kind := kind;
  events[event_count].word := word;
  events[event_count].slice := slice_of(word);
  if kind = DRAIN_RETURN then
    events[event_count].data := memory[word];
  endif;
  event_count := event_count + 1;
end;

procedure pop_event();
begin
  for index := 0 to EVENT_DEPTH-2 do
    if index + 1 < event_count then
      events[index] := events[index+1];
    else
      undefine events[index];
    endif;
  endfor;
  undefine events[EVENT_DEPTH-1];
  event_count := event_count - 1;
end;

-- -----------------------------------------------------------------------------
-- Start states, one per microbatch count and slice layout
-- -----------------------------------------------------------------------------
ruleset start_batches : batches_t; start_layout : boolean do
  startstate "configure bucket"
  begin
    batches := start_batches;
    two_slices := start_layout;

    for word : word_t do
      clear_value(memory[word]);
      for step : step_t do
        offered[word][step] := 0;
        written[word][step] := 0;
        emitted[word][step] := 0;
      endfor;
    endfor;

    for p : port_t do
      undefine port[p];
      port[p].valid := false;
    endfor;

    for slice : slice_t do
      undefine request_out[slice];
      request_out[slice].valid := false;
      undefine drain_req[slice];
      drain_req[slice].valid := false;
      undefine reserve[slice];
      reserve[slice].count := 0;
    endfor;

    undefine events;
    event_count := 0;

    counter := 0;
    draining := false;
    overrun := false;
    for step : step_t do
      unreliable[step] := false;
    endfor;
    drains := 0;
    walking := false;
    undefine next_word;
    outstanding := 0;

    for entry : entry_t do
      undefine stage[entry];
      stage[entry].state := FREE;
    endfor;
    alloc_ptr := 0;
    read_ptr := 0;
    out_word := 0;
    misstep := false;
  end;
end;

-- -----------------------------------------------------------------------------
-- Sources
-- -----------------------------------------------------------------------------
-- A source offers a beat of step s only after every beat of step s-1 to the
-- bucket has been written, which the 10-cycle write bound lets it time.
ruleset p : port_t; word : word_t; step : step_t do
  rule "port takes beat"
    !port[p].valid
    & offered[word][step] < batches
    & (step = 1 | step_written(step - 1))
  ==>
  begin
    offered[word][step] := offered[word][step] + 1;
    port[p].valid := true;
    port[p].word := word;
    port[p].step := step;
  end;
end;

-- -----------------------------------------------------------------------------
-- Slice operations, each in grant order
-- -----------------------------------------------------------------------------
ruleset p : port_t do
  rule "slice accumulates port beat"
    port[p].valid & event_count < EVENT_DEPTH
  ==>
  var
    word : word_t;
    step : step_t;
  begin
    word := port[p].word;
    step := port[p].step;
    memory[word][step] := memory[word][step] + 1;
    written[word][step] := written[word][step] + 1;
    push_event(COMMIT_NOTICE, word);
    undefine port[p];
    port[p].valid := false;
  end;
end;

ruleset slice : slice_t do
  rule "slice reads and clears word"
    drain_req[slice].valid & event_count < EVENT_DEPTH
  ==>
  var
    word : word_t;
  begin
    word := drain_req[slice].word;
    push_event(DRAIN_RETURN, word);
    clear_value(memory[word]);
    undefine drain_req[slice];
    drain_req[slice].valid := false;
  end;

  rule "request channel loads DR"
    request_out[slice].valid & !drain_req[slice].valid
  ==>
  begin
    drain_req[slice] := request_out[slice];
    undefine request_out[slice];
    request_out[slice].valid := false;
  end;
end;

-- -----------------------------------------------------------------------------
-- Scoreboard
-- -----------------------------------------------------------------------------
rule "drain engine takes event"
  event_count > 0
==>
var
  slice : slice_t;
  entry : entry_t;
  first : step_t;
  last  : 0..MAX_COUNT;
begin
  switch events[0].kind
  case COMMIT_NOTICE:
    counter := counter + 1;

    -- An overrun notice's value leaves with the drain in progress or pending, or
    -- with the next one, and its count is taken by the drain that reaches it in
    -- the counter. Every drain from the first of these to the last is unreliable.
    if draining | counter > target() then
      overrun := true;
      if draining then
        first := drains;
      else
        first := drains + 1;
      endif;
      last := drains + (counter + target() - 1) / target();
      if last < first + 1 then
        last := first + 1;
      endif;
      for step : step_t do
        if step >= first & step <= last then
          unreliable[step] := true;
        endif;
      endfor;
    endif;

  case DRAIN_RETURN:
    slice := events[0].slice;
    if reserve[slice].count = 0 then
      error "return from a slice with no reserved staging entry";
    endif;
    entry := reserve[slice].entries[0];
    if stage[entry].state != RESERVED then
      error "return for a staging entry that is not reserved";
    endif;
    if stage[entry].word != events[0].word then
      error "return written to the entry of another word";
    endif;
    stage[entry].state := FILLED;
    stage[entry].data := events[0].data;

    for index := 0 to STAGE_ENTRIES-2 do
      if index + 1 < reserve[slice].count then
        reserve[slice].entries[index] := reserve[slice].entries[index+1];
      else
        undefine reserve[slice].entries[index];
      endif;
    endfor;
    undefine reserve[slice].entries[STAGE_ENTRIES-1];
    reserve[slice].count := reserve[slice].count - 1;

    -- The drain ends with the last of its returns, which with two slices need
    -- not be the return of the bucket's last word.
    outstanding := outstanding - 1;
    if outstanding = 0 & !walking then
      draining := false;
    endif;
  endswitch;
  pop_event();
end;

-- -----------------------------------------------------------------------------
-- Walker
-- -----------------------------------------------------------------------------
rule "walker takes pending bucket"
  !walking & !draining & counter >= target()
==>
begin
  assert outstanding = 0 "bucket taken again while its last drain has returns outstanding";
  counter := counter - target();
  draining := true;
  drains := drains + 1;
  walking := true;
  next_word := 0;
end;

rule "walker issues read-and-clear"
  walking
  & stage[alloc_ptr].state = FREE
  & !request_out[slice_of(next_word)].valid
==>
var
  slice : slice_t;
begin
  slice := slice_of(next_word);
  stage[alloc_ptr].state := RESERVED;
  stage[alloc_ptr].word := next_word;
  stage[alloc_ptr].step := drains;
  reserve[slice].entries[reserve[slice].count] := alloc_ptr;
  reserve[slice].count := reserve[slice].count + 1;
  alloc_ptr := (alloc_ptr + 1) % STAGE_ENTRIES;
  outstanding := outstanding + 1;

  request_out[slice].valid := true;
  request_out[slice].word := next_word;

  if next_word = WORDS-1 then
    walking := false;
    undefine next_word;
  else
    next_word := next_word + 1;
  endif;
end;

-- -----------------------------------------------------------------------------
-- Flit output
-- -----------------------------------------------------------------------------
rule "flit leaves"
  stage[read_ptr].state = FILLED
==>
var
  step : step_t;
begin
  step := stage[read_ptr].step;
  assert stage[read_ptr].word = out_word "flits of a bucket out of address order";

  for other : step_t do
    assert emitted[out_word][other] + stage[read_ptr].data[other] <= batches
      "contribution drained twice";
    emitted[out_word][other] := emitted[out_word][other] + stage[read_ptr].data[other];
  endfor;

  if !exact_value(stage[read_ptr].data, step) then
    misstep := true;
    assert unreliable[step] "flit holds another step's contributions without overrun";
  endif;

  undefine stage[read_ptr];
  stage[read_ptr].state := FREE;
  read_ptr := (read_ptr + 1) % STAGE_ENTRIES;

  if out_word = WORDS-1 then
    out_word := 0;
  else
    out_word := out_word + 1;
  endif;
end;

-- -----------------------------------------------------------------------------
-- End of the run
-- -----------------------------------------------------------------------------
-- Every other state without an enabled rule is reported as a deadlock.
rule "all steps drained"
  forall word : word_t do
    forall step : step_t do written[word][step] = batches endforall
  endforall
  & event_count = 0
  & !walking
  & !draining
  & counter < target()
  & forall entry : entry_t do stage[entry].state = FREE endforall
==>
begin
  for word : word_t do
    for step : step_t do
      assert emitted[word][step] = batches "contribution never drained";
    endfor;
  endfor;
  assert drains = STEPS "drain count differs from step count";
end;

-- -----------------------------------------------------------------------------
-- Cover points
-- -----------------------------------------------------------------------------
cover "overrun flagged"
  overrun;

cover "flit holds another step's contributions"
  misstep;

cover "overrun with every flit exact"
  overrun & !misstep & drains = STEPS & !draining
  & forall entry : entry_t do stage[entry].state = FREE endforall;

cover "later word returns first"
  two_slices & event_count > 0
  & events[0].kind = DRAIN_RETURN & events[0].word = WORDS-1 & reserve[0].count > 0;
