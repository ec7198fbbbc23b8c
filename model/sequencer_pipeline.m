-- ============================================================================
-- sequencer_pipeline.m
-- Command sequencer pipeline, cycle model
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  MODULUS     : 4;
  HALF        : 2;
  SLOTS       : 2;       -- parked-slot range of each session, k = 1
  FIFO_DEPTH  : 8;
  READY_DROPS : false;   -- dma_command_ready held high unless set
  QUEUE_DEPTH : 2;       -- one drain trigger per session at most

type
  serial_t  : 0..MODULUS-1;
  session_t : 0..1;   -- session 1 sends commands only
  slot_t    : 0..SLOTS-1;
  credit_t  : 0..FIFO_DEPTH;

  kind_t : enum { BUBBLE, COMMAND, DRAIN, SET_MAX, SET_CONTROL };

  outcome_t : enum { ACCEPT, PARK, DROP, DRAINED, WRITE };

  -- arbiter input for one cycle; STEP is the CmdSN distance from the
  -- sequential ExpCmdSN at issue
  choice_t : enum { IDLE, STEP_0, STEP_1, MAX_OPEN, CONTROL };

  word_t : record
    session : session_t;
    cmdsn   : serial_t;
  end;

  -- A, S and R stages; S and R also carry the session words read at S
  stage_t : record
    kind        : kind_t;
    session     : session_t;
    cmdsn       : serial_t;   -- the configuration value for SET_ kinds
    exp_cmdsn   : serial_t;
    max_cmdsn   : serial_t;
    word        : word_t;     -- parked word of a drain, read at S
    expect      : outcome_t;  -- sequential reference
    expect_exp  : serial_t;
    expect_word : word_t;
  end;

  -- D register
  result_t : record
    kind      : kind_t;
    session   : session_t;
    outcome   : outcome_t;
    slot      : slot_t;
    word      : word_t;
    exp_cmdsn : serial_t;
    max_cmdsn : serial_t;
  end;

  -- ages 2 and 3 keep only what forwarding needs
  age_t : record
    valid     : boolean;
    session   : session_t;
    exp_cmdsn : serial_t;
    max_cmdsn : serial_t;
  end;

  trigger_t : record
    session : session_t;
    cmdsn   : serial_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- session SRAMs, valid map and parked store
  sram_exp     : array [session_t] of serial_t;
  sram_max     : array [session_t] of serial_t;
  valid_map    : array [session_t] of array [slot_t] of boolean;
  store        : array [session_t] of array [slot_t] of word_t;

  -- pipeline
  stage_a      : stage_t;
  stage_s      : stage_t;
  stage_r      : stage_t;
  stage_d      : result_t;
  age_2        : age_t;
  age_3        : age_t;

  -- drain triggers, head first
  queue_count  : 0..QUEUE_DEPTH;
  queue        : array [0..QUEUE_DEPTH-1] of trigger_t;

  -- output FIFO and credit loop
  transport    : boolean;
  fifo_count   : 0..FIFO_DEPTH;
  popped       : boolean;
  popped_late  : boolean;
  returned     : boolean;
  credit       : credit_t;

  -- sequential reference
  ref_exp      : array [session_t] of serial_t;
  ref_max      : array [session_t] of serial_t;
  ref_valid    : array [session_t] of array [slot_t] of boolean;
  ref_store    : array [session_t] of array [slot_t] of word_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function plus(a : serial_t; b : 0..MODULUS) : serial_t;
begin
  return (a + b) % MODULUS;
end;

function minus(a : serial_t; b : serial_t) : serial_t;
begin
  return (a + MODULUS - b) % MODULUS;
end;

function slot_of(cmdsn : serial_t) : slot_t;
begin
  return cmdsn % SLOTS;
end;

function sends(kind : kind_t) : boolean;
begin
  return kind = COMMAND | kind = DRAIN;
end;

function lane_slot(kind : kind_t) : boolean;
begin
  return kind = COMMAND | kind = SET_MAX | kind = SET_CONTROL;
end;

function window(exp_cmdsn : serial_t; max_cmdsn : serial_t; cmdsn : serial_t; taken : boolean) : outcome_t;
var
  distance : serial_t;
  width    : serial_t;
begin
  distance := minus(cmdsn, exp_cmdsn);
  width    := minus(max_cmdsn, exp_cmdsn);
  if width < HALF & distance = 0 & !taken then
    return ACCEPT;
  end;
  if width < HALF & distance > 0 & distance <= width & distance < SLOTS & !taken then
    return PARK;
  end;
  return DROP;
end;

-- valid bit as seen before the D register's write lands
function valid_seen(s : session_t; slot : slot_t) : boolean;
begin
  if stage_d.kind != BUBBLE then
    if stage_d.session = s then
      if stage_d.kind = SET_CONTROL then
        return false;
      end;
      if stage_d.outcome = PARK | stage_d.outcome = DRAINED then
        if stage_d.slot = slot then
          return stage_d.outcome = PARK;
        end;
      end;
    end;
  end;
  return valid_map[s][slot];
end;

function drain_in_flight(x : stage_t; s : session_t; slot : slot_t) : boolean;
begin
  if x.kind != DRAIN then
    return false;
  end;
  return x.session = s & slot_of(x.cmdsn) = slot;
end;

function same_session(x : age_t; s : session_t) : boolean;
begin
  if !x.valid then
    return false;
  end;
  return x.session = s;
end;

-- slots between A and D that hold a credit
function in_flight() : 0..4;
var
  count : 0..4;
begin
  count := 0;
  if sends(stage_a.kind) then
    count := count + 1;
  end;
  if sends(stage_s.kind) then
    count := count + 1;
  end;
  if sends(stage_r.kind) then
    count := count + 1;
  end;
  if sends(stage_d.kind) then
    count := count + 1;
  end;
  return count;
end;

-- ----------------------------------------------------------------------------
-- Sequential reference, applied at issue
-- ----------------------------------------------------------------------------

procedure reference(var x : stage_t);
var
  s    : session_t;
  slot : slot_t;
begin
  s := x.session;
  slot := slot_of(x.cmdsn);
  undefine x.expect_word;

  switch x.kind
  case COMMAND:
    x.expect := window(ref_exp[s], ref_max[s], x.cmdsn, ref_valid[s][slot]);
    if x.expect = ACCEPT then
      ref_exp[s] := plus(ref_exp[s], 1);
    elsif x.expect = PARK then
      ref_valid[s][slot] := true;
      ref_store[s][slot].session := s;
      ref_store[s][slot].cmdsn := x.cmdsn;
    end;
  case DRAIN:
    assert ref_valid[s][slot] & x.cmdsn = ref_exp[s] "unexpected message: drain slot issued for a CmdSN that is not due";
    x.expect := DRAINED;
    x.expect_word := ref_store[s][slot];
    ref_valid[s][slot] := false;
    undefine ref_store[s][slot];
    ref_exp[s] := plus(ref_exp[s], 1);
  case SET_MAX:
    x.expect := WRITE;
    ref_max[s] := x.cmdsn;
  case SET_CONTROL:
    x.expect := WRITE;
    for i : slot_t do
      ref_valid[s][i] := false;
      undefine ref_store[s][i];
    end;
  end;

  x.expect_exp := ref_exp[s];
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------

ruleset s : session_t; choice : choice_t; ready : boolean do
  rule "clock"
    -- session 1 gets commands only, to keep the run under five minutes
    (ready | READY_DROPS) & (s = 0 | choice = STEP_0 | choice = STEP_1)
  ==>
  var
    issue        : stage_t;
    next_s       : stage_t;
    next_d       : result_t;
    exp_f        : serial_t;
    max_f        : serial_t;
    head         : trigger_t;
    available    : 0..FIFO_DEPTH+2;
    look         : boolean;
    pop          : boolean;
    slot         : slot_t;
    trigger      : boolean;
    chain_ends   : boolean;
  begin
    undefine issue;
    undefine next_d;
    issue.kind := BUBBLE;
    next_d.kind := BUBBLE;
    trigger := false;
    chain_ends := false;

    -- credits
    available := credit;
    if popped_late then
      available := available + 1;
    end;
    if returned then
      available := available + 1;
    end;

    -- drain engine, then arbiter
    if queue_count > 0 then
      head := queue[0];

      -- Wait until A, S and R hold no command or configuration slot of any
      -- session. The look-ahead is then exact, and no park is written on
      -- the edge at which the drain reads the parked store.
      if !lane_slot(stage_a.kind) & !lane_slot(stage_s.kind) & !lane_slot(stage_r.kind) then
        slot := slot_of(head.cmdsn);

        -- A drain in flight has not cleared its slot yet, which matters once
        -- a chain runs past the end of the slot range.
        look := valid_seen(head.session, slot) &
                !drain_in_flight(stage_a, head.session, slot) &
                !drain_in_flight(stage_s, head.session, slot) &
                !drain_in_flight(stage_r, head.session, slot);
        if !look then
          chain_ends := true;
        elsif available > 0 then
          issue.kind    := DRAIN;
          issue.session := head.session;
          issue.cmdsn   := head.cmdsn;
        end;
      end;
    else
      issue.session := s;
      switch choice
      case STEP_0:
        issue.kind  := COMMAND;
        issue.cmdsn := ref_exp[s];
      case STEP_1:
        issue.kind  := COMMAND;
        issue.cmdsn := plus(ref_exp[s], 1);
      case MAX_OPEN:
        issue.kind  := SET_MAX;
        issue.cmdsn := plus(ref_exp[s], SLOTS - 1);
      case CONTROL:
        issue.kind  := SET_CONTROL;
        issue.cmdsn := 0;
      end;
      if issue.kind = BUBBLE | (sends(issue.kind) & available = 0) then
        undefine issue;
        issue.kind := BUBBLE;
      end;
    end;

    if issue.kind != BUBBLE then
      reference(issue);
    end;

    -- D: window decision with forwarding, newest match last
    if stage_r.kind != BUBBLE then
      exp_f := stage_r.exp_cmdsn;
      max_f := stage_r.max_cmdsn;
      if same_session(age_3, stage_r.session) then
        exp_f := age_3.exp_cmdsn;
        max_f := age_3.max_cmdsn;
      end;
      if same_session(age_2, stage_r.session) then
        exp_f := age_2.exp_cmdsn;
        max_f := age_2.max_cmdsn;
      end;
      if stage_d.kind != BUBBLE then
        if stage_d.session = stage_r.session then
          exp_f := stage_d.exp_cmdsn;
          max_f := stage_d.max_cmdsn;
        end;
      end;

      next_d.kind    := stage_r.kind;
      next_d.session := stage_r.session;
      slot := slot_of(stage_r.cmdsn);

      switch stage_r.kind
      case COMMAND:
        next_d.outcome := window(exp_f, max_f, stage_r.cmdsn, valid_seen(stage_r.session, slot));
        if next_d.outcome = ACCEPT then
          exp_f := plus(exp_f, 1);
          trigger := valid_seen(stage_r.session, slot_of(exp_f));
        elsif next_d.outcome = PARK then
          next_d.slot := slot;
          next_d.word.session := stage_r.session;
          next_d.word.cmdsn := stage_r.cmdsn;
        end;
      case DRAIN:
        assert valid_seen(stage_r.session, slot) & stage_r.cmdsn = exp_f "unexpected message: drain reached D out of turn";
        assert stage_r.word = stage_r.expect_word "data: drained word differs from the one parked";
        next_d.outcome := DRAINED;
        next_d.slot := slot;
        exp_f := plus(exp_f, 1);
      case SET_MAX:
        next_d.outcome := WRITE;
        max_f := stage_r.cmdsn;
      case SET_CONTROL:
        next_d.outcome := WRITE;
      end;

      assert next_d.outcome = stage_r.expect & exp_f = stage_r.expect_exp "order: decision differs from the sequential reference";
      next_d.exp_cmdsn := exp_f;
      next_d.max_cmdsn := max_f;
    end;

    -- S: session SRAM and parked store sampled from A, before this edge's writes
    next_s := stage_a;
    if stage_a.kind != BUBBLE then
      next_s.exp_cmdsn := sram_exp[stage_a.session];
      next_s.max_cmdsn := sram_max[stage_a.session];
    end;
    if stage_a.kind = DRAIN then
      assert stage_d.kind != COMMAND | stage_d.outcome != PARK "ownership: park write and drain read on one edge of the parked store";
      next_s.word := store[stage_a.session][slot_of(stage_a.cmdsn)];
    end;

    -- W: write-back, valid map and park write from the D register
    if stage_d.kind != BUBBLE then
      sram_exp[stage_d.session] := stage_d.exp_cmdsn;
      sram_max[stage_d.session] := stage_d.max_cmdsn;
      switch stage_d.outcome
      case PARK:
        valid_map[stage_d.session][stage_d.slot] := true;
        store[stage_d.session][stage_d.slot] := stage_d.word;
      case DRAINED:
        valid_map[stage_d.session][stage_d.slot] := false;
        undefine store[stage_d.session][stage_d.slot];
      else
        if stage_d.kind = SET_CONTROL then
          for i : slot_t do
            valid_map[stage_d.session][i] := false;
            undefine store[stage_d.session][i];
          end;
        end;
      end;
    end;

    -- output FIFO; a word written here is visible from the next edge
    pop := ready & fifo_count > 0;
    assert fifo_count - (pop ? 1 : 0) + (transport ? 1 : 0) <= FIFO_DEPTH "credit: output FIFO overflow";
    fifo_count := fifo_count - (pop ? 1 : 0) + (transport ? 1 : 0);

    -- credit loop: pop to arbiter over two registers, drop or park over one
    credit := available - (sends(issue.kind) ? 1 : 0);
    popped_late := popped;
    popped := pop;
    returned := false;
    transport := false;
    if stage_d.kind != BUBBLE then
      returned := stage_d.kind = COMMAND & stage_d.outcome != ACCEPT;
      transport := stage_d.outcome = ACCEPT | stage_d.outcome = DRAINED;
    end;

    -- drain queue
    if chain_ends then
      for i : 0..QUEUE_DEPTH-2 do
        queue[i] := queue[i+1];
      end;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
    elsif issue.kind = DRAIN then
      queue[0].cmdsn := plus(queue[0].cmdsn, 1);
    end;
    if trigger then
      assert queue_count < QUEUE_DEPTH "credit: drain trigger queue overflow";
      queue[queue_count].session := stage_r.session;
      queue[queue_count].cmdsn := exp_f;
      queue_count := queue_count + 1;
    end;

    -- advance
    age_3 := age_2;
    undefine age_2;
    age_2.valid := stage_d.kind != BUBBLE;
    if age_2.valid then
      age_2.session   := stage_d.session;
      age_2.exp_cmdsn := stage_d.exp_cmdsn;
      age_2.max_cmdsn := stage_d.max_cmdsn;
    end;
    stage_d := next_d;
    stage_r := stage_s;
    stage_s := next_s;
    stage_a := issue;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "idle after the reset sweep"
begin
  for s : session_t do
    sram_exp[s] := 2;
    sram_max[s] := plus(2, SLOTS - 1);
    ref_exp[s]  := 2;
    ref_max[s]  := plus(2, SLOTS - 1);
    for i : slot_t do
      valid_map[s][i] := false;
      ref_valid[s][i] := false;
      undefine store[s][i];
      undefine ref_store[s][i];
    end;
  end;
  undefine stage_a;
  undefine stage_s;
  undefine stage_r;
  undefine stage_d;
  undefine age_2;
  undefine age_3;
  age_2.valid := false;
  age_3.valid := false;
  stage_a.kind := BUBBLE;
  stage_s.kind := BUBBLE;
  stage_r.kind := BUBBLE;
  stage_d.kind := BUBBLE;
  queue_count  := 0;
  undefine queue;
  transport    := false;
  fifo_count   := 0;
  popped       := false;
  popped_late  := false;
  returned     := false;
  credit       := FIFO_DEPTH;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "deadlock: no parked command at ExpCmdSN is left without a drain"
  (stage_a.kind = BUBBLE & stage_s.kind = BUBBLE & stage_r.kind = BUBBLE &
   stage_d.kind = BUBBLE & queue_count = 0) ->
  forall s : session_t do !ref_valid[s][slot_of(ref_exp[s])] end;

invariant "credit: with dma_command_ready high the arbiter never waits for a credit"
  READY_DROPS | credit + (popped_late ? 1 : 0) + (returned ? 1 : 0) > 0;

-- every credit is held by exactly one place in the loop
invariant "credit: credits and FIFO entries add up to the FIFO depth"
  credit + (popped ? 1 : 0) + (popped_late ? 1 : 0) + (returned ? 1 : 0) +
  (transport ? 1 : 0) + fifo_count + in_flight() = FIFO_DEPTH;
