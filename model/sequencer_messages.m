-- ============================================================================
-- sequencer_messages.m
-- Command sequencer ordering rules, message model
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  MODULUS     : 8;    -- CmdSN arithmetic, half range 4
  HALF        : 4;
  SLOTS       : 4;    -- parked-slot range of each session, k = 2
  LANE_DEPTH  : 1;

type
  serial_t  : 0..MODULUS-1;
  session_t : scalarset(2);
  lane_t    : scalarset(2);
  slot_t    : 0..SLOTS-1;
  epoch_t   : 0..1;   -- 0 for the session that is open now

  -- ORDERED takes the window, REJECTED failed its data digest,
  -- UNNUMBERED is a SNACK or Login request
  kind_t : enum { ORDERED, REJECTED, IMMEDIATE, UNNUMBERED };

  command_t : record
    session : session_t;
    cmdsn   : serial_t;
    kind    : kind_t;
    epoch   : epoch_t;
  end;

  lane_queue_t : record
    count : 0..LANE_DEPTH;
    entry : array [0..LANE_DEPTH-1] of command_t;
  end;

  parked_t : record
    valid   : boolean;
    command : command_t;
  end;

  outcome_t : enum { ACCEPT, PARK, DROP, PASS };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- lanes
  lane          : array [lane_t] of lane_queue_t;

  -- session table and parked store
  exp_cmdsn     : array [session_t] of serial_t;
  max_cmdsn     : array [session_t] of serial_t;
  parked        : array [session_t] of array [slot_t] of parked_t;
  drain_pending : array [session_t] of boolean;

  -- host view
  host_next     : array [session_t] of serial_t;

-- ----------------------------------------------------------------------------
-- Serial arithmetic
-- ----------------------------------------------------------------------------

function plus(a : serial_t; b : 0..MODULUS) : serial_t;
begin
  return (a + b) % MODULUS;
end;

function minus(a : serial_t; b : serial_t) : serial_t;
begin
  return (a + MODULUS - b) % MODULUS;
end;

-- MaxCmdSN that gives a window of this many commands
function window_end(s : session_t; width : 0..SLOTS) : serial_t;
begin
  return (exp_cmdsn[s] + width + MODULUS - 1) % MODULUS;
end;

function slot_of(cmdsn : serial_t) : slot_t;
begin
  return cmdsn % SLOTS;
end;

-- ----------------------------------------------------------------------------
-- Window decision
-- ----------------------------------------------------------------------------

function decide(s : session_t; cmdsn : serial_t; kind : kind_t) : outcome_t;
var
  distance : serial_t;
  width    : serial_t;
  taken    : boolean;
begin
  if kind != ORDERED then
    return PASS;
  end;

  distance := minus(cmdsn, exp_cmdsn[s]);
  width    := minus(max_cmdsn[s], exp_cmdsn[s]);
  taken    := parked[s][slot_of(cmdsn)].valid;

  if width < HALF & distance = 0 & !taken then
    return ACCEPT;
  end;

  if width < HALF & distance > 0 & distance <= width & distance < SLOTS & !taken then
    return PARK;
  end;

  return DROP;
end;

-- ----------------------------------------------------------------------------
-- Host checks
-- ----------------------------------------------------------------------------

procedure deliver(c : command_t);
var
  s : session_t;
begin
  s := c.session;
  if c.kind = ORDERED then
    assert c.epoch = 0 "data: command of a former session delivered";
    assert c.cmdsn = host_next[s] "order: ordered command out of sequence";
    assert minus(max_cmdsn[s], c.cmdsn) < HALF "window: command beyond MaxCmdSN";
    host_next[s] := plus(host_next[s], 1);
  end;
end;

-- ExpCmdSN has just advanced: queue a drain when its slot is parked
procedure look_ahead(s : session_t);
begin
  if parked[s][slot_of(exp_cmdsn[s])].valid then
    drain_pending[s] := true;
  end;
end;

procedure enqueue(l : lane_t; c : command_t);
begin
  lane[l].entry[lane[l].count] := c;
  lane[l].count := lane[l].count + 1;
end;

function lane_holds(l : lane_t; s : session_t) : boolean;
begin
  for i : 0..LANE_DEPTH-1 do
    if i < lane[l].count then
      if lane[l].entry[i].session = s then
        return true;
      end;
    end;
  end;
  return false;
end;

-- ----------------------------------------------------------------------------
-- Sequencer
-- ----------------------------------------------------------------------------

procedure sequence(c : command_t);
var
  s       : session_t;
  outcome : outcome_t;
begin
  s       := c.session;
  outcome := decide(s, c.cmdsn, c.kind);

  switch outcome
  case ACCEPT:
    deliver(c);
    exp_cmdsn[s] := plus(exp_cmdsn[s], 1);
    look_ahead(s);
  case PARK:
    parked[s][slot_of(c.cmdsn)].valid   := true;
    parked[s][slot_of(c.cmdsn)].command := c;
  case PASS:
    deliver(c);
  case DROP:
  end;
end;

-- ----------------------------------------------------------------------------
-- Initiators
-- ----------------------------------------------------------------------------

-- An initiator may send, resend or duplicate any CmdSN from one below the
-- host's next expected CmdSN to two above it, in any order and over either
-- lane. This covers new commands, retries, duplicates and commands beyond
-- MaxCmdSN, so no initiator state is kept.
ruleset s : session_t; l : lane_t; offset : 0..SLOTS-1 do
  rule "initiator sends a command"
    lane[l].count < LANE_DEPTH
  ==>
  var
    c : command_t;
  begin
    c.session := s;
    c.cmdsn   := minus(plus(host_next[s], offset), 1);
    c.kind    := ORDERED;
    c.epoch   := 0;
    enqueue(l, c);
  end;
end;

-- ----------------------------------------------------------------------------
-- Lanes
-- ----------------------------------------------------------------------------

ruleset l : lane_t do
  rule "lane lost"
    lane[l].count > 0
  ==>
  begin
    lane[l].count := 0;
    undefine lane[l].entry;
  end;
end;

-- ----------------------------------------------------------------------------
-- Lane heads and drains
-- ----------------------------------------------------------------------------

ruleset l : lane_t do
  rule "sequencer takes a command"
    lane[l].count > 0
  ==>
  var
    c : command_t;
  begin
    c := lane[l].entry[0];
    for i : 0..LANE_DEPTH-1 do
      if i + 1 < lane[l].count then
        lane[l].entry[i] := lane[l].entry[i+1];
      end;
    end;
    lane[l].count := lane[l].count - 1;
    undefine lane[l].entry[lane[l].count];
    sequence(c);
  end;
end;

ruleset s : session_t do
  rule "sequencer drains a parked command"
    drain_pending[s]
  ==>
  var
    slot : slot_t;
    c    : command_t;
  begin
    slot := slot_of(exp_cmdsn[s]);
    assert parked[s][slot].valid "unexpected message: drain of an empty slot";

    -- the hardware drops and counts a mismatched entry; no trace may reach it
    c := parked[s][slot].command;
    assert c.session = s & c.cmdsn = exp_cmdsn[s] "ownership: drained entry of another session or CmdSN";

    deliver(c);
    parked[s][slot].valid := false;
    undefine parked[s][slot].command;
    exp_cmdsn[s] := plus(exp_cmdsn[s], 1);
    drain_pending[s] := false;
    look_ahead(s);
  end;
end;

-- ----------------------------------------------------------------------------
-- Configuration
-- ----------------------------------------------------------------------------

-- Firmware moves MaxCmdSN forward only, and never opens more than the
-- slot range; a width of 0 closes the window (MaxCmdSN = ExpCmdSN - 1).
ruleset s : session_t; width : 1..SLOTS do
  rule "firmware writes MaxCmdSN"
    minus(window_end(s, width), max_cmdsn[s]) < HALF &
    window_end(s, width) != max_cmdsn[s]
  ==>
  begin
    max_cmdsn[s] := window_end(s, width);
  end;
end;

-- Reinstatement follows the loss of every lane that carried the session.
-- The control-word write clears the session's slot range.
ruleset s : session_t; start : serial_t do
  rule "firmware reinstates a session"
    !drain_pending[s] & forall l : lane_t do !lane_holds(l, s) end
  ==>
  begin
    for i : slot_t do
      parked[s][i].valid := false;
      undefine parked[s][i].command;
    end;
    exp_cmdsn[s]  := start;
    max_cmdsn[s]  := plus(start, SLOTS - 1);
    host_next[s]  := start;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "sessions open at ExpCmdSN 6"
begin
  for s : session_t do
    exp_cmdsn[s]     := 6;
    max_cmdsn[s]     := plus(6, SLOTS - 1);
    host_next[s]     := 6;
    drain_pending[s] := false;
    for i : slot_t do
      parked[s][i].valid := false;
      undefine parked[s][i].command;
    end;
  end;
  for l : lane_t do
    lane[l].count := 0;
    undefine lane[l].entry;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "ownership: a parked slot holds its own session's command"
  forall s : session_t do forall i : slot_t do
    parked[s][i].valid ->
      ( parked[s][i].command.session = s &
        slot_of(parked[s][i].command.cmdsn) = i &
        minus(parked[s][i].command.cmdsn, exp_cmdsn[s]) < SLOTS )
  end end;

-- Commands that take no window decision change no state, so they are
-- checked in every state rather than sent through a lane.
invariant "order: SNACK, Login, immediate and rejected commands pass the window"
  forall s : session_t do forall offset : 0..SLOTS-1 do
    -- the CmdSN field of a SNACK is reserved and zero
    decide(s, 0, UNNUMBERED) = PASS &
    decide(s, exp_cmdsn[s], IMMEDIATE) = PASS &
    decide(s, minus(plus(exp_cmdsn[s], offset), 1), REJECTED) = PASS
  end end;

invariant "ordering: the session table and the host agree on ExpCmdSN"
  forall s : session_t do exp_cmdsn[s] = host_next[s] end;

invariant "deadlock: a parked command at ExpCmdSN always has its drain queued"
  forall s : session_t do
    parked[s][slot_of(exp_cmdsn[s])].valid -> drain_pending[s]
  end;

invariant "deadlock: every parked command lies in an open window, so its gap can fill"
  forall s : session_t do forall i : slot_t do
    parked[s][i].valid ->
      ( minus(max_cmdsn[s], exp_cmdsn[s]) < HALF &
        minus(parked[s][i].command.cmdsn, exp_cmdsn[s]) <= minus(max_cmdsn[s], exp_cmdsn[s]) )
  end end;
