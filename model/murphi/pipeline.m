-- -----------------------------------------------------------------------------
-- pipeline.m : crossbar arbiter and slice pipeline, cycle by cycle
-- -----------------------------------------------------------------------------

-- -----------------------------------------------------------------------------
-- Sizes and bounds
-- -----------------------------------------------------------------------------
const
  PORTS       : 3;
  WORDS       : 2;
  TAKE_WAIT   : 4;
  HOLD_WAIT   : 16;

  -- Input codes, one digit of base WORDS+1 per port
  OFFER_CODES : (WORDS+1) * (WORDS+1) * (WORDS+1);

  -- Cycle in P by which a beat is granted, for this port count. It is checked
  -- on the tracked beat, which can be any beat because marking it changes no
  -- control state.
  GRANT_BOUND : 6;
  WRITE_BOUND : GRANT_BOUND + 2;

  -- Cycle in DR by which every drain request is granted
  DRAIN_BOUND : 24;

  -- Four ports need a fourth factor in OFFER_CODES, GRANT_BOUND 8 and
  -- DRAIN_BOUND 26. That run takes longer than make model allows.

type
  port_t     : 0..PORTS-1;
  port_sel_t : 0..PORTS;
  word_t     : 0..WORDS-1;
  offer_t    : 0..WORDS;
  wait_t     : 0..DRAIN_BOUND-1;
  write_age_t: 1..WRITE_BOUND;
  copies_t   : 0..1;
  op_t       : enum { ACCUMULATE, READ_CLEAR };

  -- Where the one tracked contribution is
  mark_t     : enum { UNUSED, IN_PORT, IN_X, IN_A, IN_MEMORY, IN_DRAIN, CLEARING };

  port_reg_t : record
    valid  : boolean;
    word   : word_t;
    fresh  : boolean;
    marked : boolean;
  end;

  drain_reg_t : record
    valid : boolean;
    word  : word_t;
    wait  : wait_t;
  end;

  x_stage_t : record
    valid  : boolean;
    op     : op_t;
    word   : word_t;
    beat   : copies_t;
    rdata  : copies_t;
    expect : boolean;
  end;

  a_stage_t : record
    valid : boolean;
    op    : op_t;
    word  : word_t;
    value : copies_t;
  end;

  s_stage_t : record
    valid : boolean;
    word  : word_t;
    value : copies_t;
  end;

  last_acc_t : record
    valid : boolean;
    word  : word_t;
  end;

var
  port_reg  : array [port_t] of port_reg_t;
  drain_reg : drain_reg_t;

  -- Ports holding a beat, oldest first, with PORTS in the empty places
  age_order : array [port_t] of port_sel_t;

  last_acc  : last_acc_t;
  x_stage   : x_stage_t;
  a_stage   : a_stage_t;
  s_stage   : s_stage_t;
  memory    : array [word_t] of copies_t;
  mark      : mark_t;
  mark_word : word_t;
  mark_age  : write_age_t;

  -- Arbiter outputs of the current cycle
  arb_grant : port_sel_t;
  arb_drain : boolean;
  arb_hold  : boolean;

-- -----------------------------------------------------------------------------
-- Arbiter (stage G), from registered state only
-- -----------------------------------------------------------------------------
function barred(word : word_t) : boolean;
begin
  return last_acc.valid & last_acc.word = word;
end;

-- Rule 1: the oldest beat that is not barred
function port_candidate() : port_sel_t;
begin
  for k : port_t do
    if age_order[k] < PORTS then
      if !barred(port_reg[age_order[k]].word) then
        return age_order[k];
      endif;
    endif;
  endfor;
  return PORTS;
end;

function all_waiting_new() : boolean;
begin
  return forall q : port_t do port_reg[q].valid -> port_reg[q].fresh endforall;
end;

function drain_granted() : boolean;
begin
  return drain_reg.valid
       & !barred(drain_reg.word)
       & (port_candidate() = PORTS | (drain_reg.wait >= TAKE_WAIT & all_waiting_new()));
end;

-- The hold is the registered form of DR_wait >= 16 for the DR's next state,
-- so it is high exactly in the cycles in which the waiting DR reads 16 or more.
function drain_hold() : boolean;
begin
  return drain_reg.valid & drain_reg.wait >= HOLD_WAIT;
end;

-- The arbiter outputs are a function of the registered state, so keeping them
-- with the state adds no states and spares the input guards from recomputing them.
procedure arbitrate();
begin
  arb_drain := drain_granted();
  if arb_drain then
    arb_grant := PORTS;
  else
    arb_grant := port_candidate();
  endif;
  arb_hold := drain_hold();
end;

-- -----------------------------------------------------------------------------
-- Inputs: one offer per port, coded in base WORDS+1 (0 is no beat)
-- -----------------------------------------------------------------------------
function port_offer(code : 0..OFFER_CODES-1; q : port_t) : offer_t;
var
  rest : 0..OFFER_CODES-1;
begin
  rest := code;
  for k : port_t do
    if k < q then
      rest := rest / (WORDS+1);
    endif;
  endfor;
  return rest % (WORDS+1);
end;

function offers_ready(code : 0..OFFER_CODES-1) : boolean;
var
  rest  : 0..OFFER_CODES-1;
begin
  rest := code;
  for q : port_t do
    if rest % (WORDS+1) > 0 & (arb_hold | (port_reg[q].valid & arb_grant != q)) then
      return false;
    endif;
    rest := rest / (WORDS+1);
  endfor;
  return true;
end;

function no_tracked_copy() : boolean;
begin
  return (forall word : word_t do memory[word] = 0 endforall)
       & (!x_stage.valid | x_stage.rdata = 0)
       & (!a_stage.valid | a_stage.value = 0)
       & (!s_stage.valid | s_stage.value = 0);
end;

-- -----------------------------------------------------------------------------
-- Reset state, after the memory clear
-- -----------------------------------------------------------------------------
startstate "core open"
begin
  for q : port_t do
    undefine port_reg[q];
    port_reg[q].valid := false;
  endfor;
  undefine drain_reg;
  drain_reg.valid := false;
  for k : port_t do
    age_order[k] := PORTS;
  endfor;
  undefine last_acc;
  last_acc.valid := false;
  undefine x_stage;
  x_stage.valid := false;
  undefine a_stage;
  a_stage.valid := false;
  undefine s_stage;
  s_stage.valid := false;
  for word : word_t do
    memory[word] := 0;
  endfor;
  mark := UNUSED;
  undefine mark_word;
  undefine mark_age;
  arbitrate();
end;

-- -----------------------------------------------------------------------------
-- One core clock cycle
-- -----------------------------------------------------------------------------
-- The beat offered at port mark_port (PORTS for none) carries the tracked
-- contribution. Offers to a port that is not ready are left out, because they
-- give the same next state as no offer.
ruleset offer_code : 0..OFFER_CODES-1; drain_offer : offer_t; mark_port : port_sel_t do
  rule "clock edge"
    (drain_offer > 0 -> !drain_reg.valid)
    & (mark_port < PORTS -> (mark = UNUSED & port_offer(offer_code, mark_port) > 0))
    & offers_ready(offer_code)
  ==>
  var
    grant      : port_sel_t;
    drain      : boolean;
    hold       : boolean;
    new_order  : array [port_t] of port_sel_t;
    fill       : 0..PORTS;
    operand    : copies_t;
    new_x      : x_stage_t;
    new_a      : a_stage_t;
    new_mark   : mark_t;
    offer      : offer_t;
  begin
    drain := arb_drain;
    grant := arb_grant;
    hold := arb_hold;
    new_mark := mark;

    -- Stage X: operand select
    undefine new_a;
    new_a.valid := false;
    if x_stage.valid then
      if a_stage.valid & a_stage.word = x_stage.word then
        assert a_stage.op = READ_CLEAR "operation on a word in the cycle after its accumulate";
        operand := 0;
      elsif s_stage.valid & s_stage.word = x_stage.word then
        operand := s_stage.value;
      else
        operand := x_stage.rdata;
      endif;

      new_a.valid := true;
      new_a.op := x_stage.op;
      new_a.word := x_stage.word;
      if x_stage.op = ACCUMULATE then
        assert operand + x_stage.beat <= 1 "contribution added twice";
        new_a.value := operand + x_stage.beat;
      else
        new_a.value := 0;
        if x_stage.expect then
          assert operand = 1 "drain return lost the contribution";
          new_mark := CLEARING;
        else
          assert operand = 0 "contribution returned by a drain granted before it or twice";
        endif;
      endif;
    endif;

    -- Stage G: grant and memory read, which returns the value before this edge's write
    undefine new_x;
    new_x.valid := false;
    if drain then
      new_x.valid := true;
      new_x.op := READ_CLEAR;
      new_x.word := drain_reg.word;
      new_x.rdata := memory[drain_reg.word];
      new_x.expect := (mark = IN_X | mark = IN_A | mark = IN_MEMORY) & mark_word = drain_reg.word;
    elsif grant < PORTS then
      new_x.valid := true;
      new_x.op := ACCUMULATE;
      new_x.word := port_reg[grant].word;
      new_x.rdata := memory[port_reg[grant].word];
      new_x.beat := port_reg[grant].marked ? 1 : 0;
    endif;

    -- Tracked contribution
    switch mark
    case IN_PORT:
      if grant < PORTS & port_reg[grant].marked then
        new_mark := IN_X;
        mark_word := port_reg[grant].word;
      elsif mark_age = GRANT_BOUND then
        error "beat not granted within the bound";
      endif;
    case IN_X:
      new_mark := IN_A;
    case IN_A:
      assert mark_age <= WRITE_BOUND "beat written later than the bound";
      new_mark := IN_MEMORY;
    else
    endswitch;
    if drain & new_x.expect then
      new_mark := IN_DRAIN;
    endif;

    -- Stage A: memory write at the end of the cycle, and S
    if a_stage.valid then
      memory[a_stage.word] := a_stage.value;
      s_stage.valid := true;
      s_stage.word := a_stage.word;
      s_stage.value := a_stage.value;
    else
      undefine s_stage;
      s_stage.valid := false;
    endif;
    a_stage := new_a;
    x_stage := new_x;

    -- Arbiter state
    if grant < PORTS then
      last_acc.valid := true;
      last_acc.word := port_reg[grant].word;
    else
      undefine last_acc;
      last_acc.valid := false;
    endif;

    -- Port registers
    for q : port_t do
      offer := port_offer(offer_code, q);
      if port_reg[q].valid & grant != q then
        port_reg[q].fresh := false;
      elsif !hold & offer > 0 then
        port_reg[q].valid := true;
        port_reg[q].word := offer - 1;
        port_reg[q].fresh := true;
        port_reg[q].marked := mark_port = q;
        if mark_port = q then
          new_mark := IN_PORT;
        endif;
      else
        undefine port_reg[q];
        port_reg[q].valid := false;
      endif;
    endfor;

    -- Age order: waiting beats keep their places, new beats follow in port order
    for k : port_t do
      new_order[k] := PORTS;
    endfor;
    fill := 0;
    for k : port_t do
      if age_order[k] < PORTS & age_order[k] != grant then
        new_order[fill] := age_order[k];
        fill := fill + 1;
      endif;
    endfor;
    for q : port_t do
      if port_reg[q].valid & port_reg[q].fresh then
        new_order[fill] := q;
        fill := fill + 1;
      endif;
    endfor;
    age_order := new_order;

    -- Drain request register
    if drain_reg.valid & drain then
      undefine drain_reg;
      drain_reg.valid := false;
    elsif drain_reg.valid then
      if drain_reg.wait = DRAIN_BOUND-1 then
        error "drain request not granted within the bound";
      endif;
      drain_reg.wait := drain_reg.wait + 1;
    elsif drain_offer > 0 then
      drain_reg.valid := true;
      drain_reg.word := drain_offer - 1;
      drain_reg.wait := 0;
    endif;

    -- Tracked contribution age, counted in cycles after acceptance
    if new_mark = IN_PORT & mark = UNUSED then
      mark_age := 1;
    elsif new_mark = IN_PORT | new_mark = IN_X | new_mark = IN_A then
      mark_age := mark_age + 1;
    else
      undefine mark_age;
    endif;
    mark := new_mark;
    if mark = CLEARING & no_tracked_copy() then
      mark := UNUSED;
    endif;
    if !(mark = IN_X | mark = IN_A | mark = IN_MEMORY) then
      undefine mark_word;
    endif;

    arbitrate();
  end;
end;

-- -----------------------------------------------------------------------------
-- Cover points
-- -----------------------------------------------------------------------------
cover "younger beat granted past a barred older one"
  arb_grant < PORTS & arb_grant != age_order[0];

cover "drain takes a port grant"
  arb_drain & port_candidate() < PORTS;

cover "drain hold active"
  arb_hold;

cover "operand forwarded from S"
  x_stage.valid & s_stage.valid & s_stage.word = x_stage.word
  & !(a_stage.valid & a_stage.word = x_stage.word);

cover "operand forwarded from a drain in A"
  x_stage.valid & a_stage.valid & a_stage.word = x_stage.word;

cover "tracked contribution drained"
  mark = CLEARING;

-- Each bound is reached, so the bounds above are exact for this port count
cover "beat granted in the last cycle of the bound"
  mark = IN_PORT & mark_age = GRANT_BOUND;

cover "drain request granted in the last cycle of the bound"
  drain_reg.valid & drain_reg.wait = DRAIN_BOUND-1;

-- -----------------------------------------------------------------------------
-- Invariants
-- -----------------------------------------------------------------------------
invariant "age order holds exactly the waiting beats"
  forall q : port_t do
    port_reg[q].valid = exists k : port_t do age_order[k] = q endexists
  endforall;
