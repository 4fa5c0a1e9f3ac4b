const
  BURSTS      : 2;
  QUEUE_DEPTH : 2;
  OUTSTANDING : 3;   -- outstanding requests of the traffic port
  HOLD_SETTLE : 4;

  -- 0 checks the design, each other value puts in one fault
  SEED : 0;

type
  Burst  : 0..BURSTS-1;
  Copied : 0..BURSTS;
  Settle : 0..HOLD_SETTLE;
  Fill   : 0..QUEUE_DEPTH;
  Load   : 0..OUTSTANDING;
  Entry  : 0..OUTSTANDING-1;

  -- port 1 carries R's channel and a row O of the same set, port 0 the host
  Kind : enum { NONE, WRITE_R0, WRITE_R1, ACTIVATE_R, PRECHARGE_R, READ_O,
                TABLE_WRITE, MIGRATE, COMMIT };
  MigState : enum { IDLE, COPY, COPIED, DRAIN, DONE };
  Phase    : enum { CHECK, READING, WRITING };
  Row      : enum { ROW_R, ROW_S };

  Slot : record
    kind        : Kind;
    expect      : boolean;   -- table bit in force at the grant (R's or O's entry)
    must_mirror : boolean;   -- WRITE granted after its burst was copied
    word        : boolean;   -- table bit read at S4
  end;

  Queue   : array [0..QUEUE_DEPTH-1] of Slot;
  Tracker : array [Entry] of Slot;

  HoldKey : record
    valid         : boolean;
    activate_only : boolean;
    burst         : Burst;   -- WRITEs of R to this burst
  end;

var
  -- ports
  s0_host    : Slot;
  s0_traffic : Slot;
  q_host     : Slot;         -- the host waits for each CONFIG, so one entry
  q_traffic  : Queue;
  q_fill     : Fill;
  held       : boolean;      -- S1 hold compare of the traffic head, registered
  top_hold   : HoldKey;      -- copy of the bank's hold register in the top
  second     : boolean;      -- second slot of a table write

  -- bank
  s2, s3, s4, s5, s6 : Slot;
  tracker : Tracker;
  t_fill  : Load;
  bank_open : boolean;       -- open bit of R's channel and DRAM bank
  hold    : HoldKey;
  settle  : Settle;
  mig     : MigState;
  copied  : Copied;
  phase   : Phase;
  map_r   : boolean;         -- table entry R to S
  map_o   : boolean;         -- table entry of O, flipped by TABLE_WRITE

  -- decoder and host
  row_open  : boolean;
  act_row   : Row;
  arch_r    : boolean;       -- table contents in grant order
  arch_o    : boolean;
  host_step : 0..2;          -- MIGRATE sent, COMMIT sent
  tw_sent   : boolean;
  quiet     : boolean;   -- environment only helps the migration finish


-- FUNCTIONS

function is_r(k : Kind) : boolean;
begin
  return k = WRITE_R0 | k = WRITE_R1 | k = ACTIVATE_R | k = PRECHARGE_R;
end;

function is_traffic(k : Kind) : boolean;
begin
  return is_r(k) | k = READ_O;
end;

function write_kind(b : Burst) : Kind;
begin
  if b = 0 then return WRITE_R0; end;
  return WRITE_R1;
end;

function burst_of(k : Kind) : Burst;
begin
  if k = WRITE_R1 then return 1; end;
  return 0;
end;

function matches(h : HoldKey; k : Kind) : boolean;
begin
  if !h.valid then return false; end;
  if h.activate_only then return k = ACTIVATE_R; end;
  return k = write_kind(h.burst);
end;

function is_config(k : Kind) : boolean;
begin
  return k = TABLE_WRITE | k = MIGRATE | k = COMMIT;
end;

function activate_hold() : HoldKey;
var h : HoldKey;
begin
  undefine h;
  h.valid := true;
  h.activate_only := true;
  return h;
end;

function same_hold(a, b : HoldKey) : boolean;
begin
  if a.valid != b.valid then return false; end;
  if !a.valid then return true; end;
  if a.activate_only != b.activate_only then return false; end;
  return a.activate_only | a.burst = b.burst;
end;

function empty_slot() : Slot;
var s : Slot;
begin
  undefine s;
  s.kind := NONE;
  return s;
end;

function no_hold() : HoldKey;
var h : HoldKey;
begin
  undefine h;
  h.valid := false;
  return h;
end;

function write_hold(b : Burst) : HoldKey;
var h : HoldKey;
begin
  h.valid := true;
  h.activate_only := false;
  h.burst := b;
  return h;
end;

-- what the bank can see: S3 to S6 and the tracker
function bank_has(k : Kind; any_r : boolean) : boolean;
begin
  if (any_r & (is_r(s3.kind) | is_r(s4.kind) | is_r(s5.kind) | is_r(s6.kind)))
     | (!any_r & (s3.kind = k | s4.kind = k | s5.kind = k | s6.kind = k)) then
    return true;
  end;
  for i : Entry do
    if i < t_fill then
      if (any_r & is_r(tracker[i].kind)) | (!any_r & tracker[i].kind = k) then
        return true;
      end;
    end;
  end;
  return false;
end;

function traffic_load() : Load;
var n : 0..OUTSTANDING + 8;
begin
  n := t_fill + q_fill;
  if s0_traffic.kind != NONE then n := n + 1; end;
  if is_traffic(s2.kind) then n := n + 1; end;
  if is_traffic(s3.kind) then n := n + 1; end;
  if is_traffic(s4.kind) then n := n + 1; end;
  if is_traffic(s5.kind) then n := n + 1; end;
  if is_traffic(s6.kind) then n := n + 1; end;
  assert n <= OUTSTANDING "traffic over its limit";
  return n;
end;

function config_busy() : boolean;
begin
  return s0_host.kind != NONE | q_host.kind != NONE
       | is_config(s2.kind) | is_config(s3.kind) | is_config(s4.kind)
       | is_config(s5.kind) | is_config(s6.kind);
end;

-- traffic input 0 is none
function traffic_input(i : 0..5) : Kind;
begin
  switch i
    case 1: return WRITE_R0;
    case 2: return WRITE_R1;
    case 3: return ACTIVATE_R;
    case 4: return PRECHARGE_R;
    case 5: return READ_O;
  else
    return NONE;
  end;
end;

function host_input(i : 0..3) : Kind;
begin
  switch i
    case 1: return TABLE_WRITE;
    case 2: return MIGRATE;
    case 3: return COMMIT;
  else
    return NONE;
  end;
end;

function traffic_legal(k : Kind) : boolean;
begin
  if k = NONE then return true; end;
  if traffic_load() >= OUTSTANDING then return false; end;
  if k = ACTIVATE_R then return !row_open; end;
  if k = READ_O then return true; end;
  return row_open;
end;

function host_legal(k : Kind) : boolean;
begin
  if k = NONE then return true; end;
  if config_busy() then return false; end;
  switch k
    case TABLE_WRITE: return !tw_sent;
    case MIGRATE:     return host_step = 0;
    case COMMIT:      return host_step = 1 & mig = COPIED;
  else
    return false;
  end;
end;

-- req_ready: S0 is free after this edge
function traffic_ready(popped : boolean) : boolean;
begin
  return s0_traffic.kind = NONE | q_fill < QUEUE_DEPTH | popped;
end;


-- ONE CLOCK EDGE
-- Every register takes its next value from the values before the edge.

procedure clock(t_in : 0..5; h_in : 0..3; grant : 0..2; retire : 0..OUTSTANDING; answer : boolean);
var
  old_mig     : MigState;
  old_copied  : Copied;
  old_settle  : Settle;
  old_head    : Kind;
  copy_clear  : boolean;
  drain_clear : boolean;
  granted     : Slot;
  next_hold   : HoldKey;
  next_s4     : Slot;
  head        : Kind;
  row         : Row;
  mirror      : boolean;
begin
  old_mig := mig;
  if !isundefined(copied) then old_copied := copied; end;
  old_settle := settle;
  old_head := NONE;
  if q_fill > 0 then old_head := q_traffic[0].kind; end;
  copy_clear := mig = COPY & !bank_has(write_kind(copied), false);
  drain_clear := !bank_has(NONE, true) & (!bank_open | SEED = 10);
  next_hold := hold;

  -- S4: table read issued from S3, before this edge's table write
  next_s4 := s3;
  if is_r(s3.kind) | s3.kind = COMMIT then
    next_s4.word := map_r;
  elsif s3.kind = READ_O | s3.kind = TABLE_WRITE then
    next_s4.word := map_o;
  end;

  -- retire, sampled at this edge
  if retire < OUTSTANDING then
    for i : Entry do
      if i >= retire & i + 1 < t_fill then
        tracker[i] := tracker[i + 1];
      end;
    end;
    tracker[t_fill - 1] := empty_slot();
    t_fill := t_fill - 1;
  end;

  -- S6 into the tracker, every kind but ACTIVATE
  if is_traffic(s6.kind) & s6.kind != ACTIVATE_R then
    tracker[t_fill] := empty_slot();
    tracker[t_fill].kind := s6.kind;
    t_fill := t_fill + 1;
  end;

  -- open-row map at S6
  if s5.kind = ACTIVATE_R then
    bank_open := true;
  elsif s5.kind = PRECHARGE_R & SEED != 5 & SEED != 9 then
    bank_open := false;
  end;

  -- S5: translation with the migration register before this edge
  if is_r(s4.kind) then
    if old_mig = COPY | old_mig = COPIED | old_mig = DRAIN then
      row := ROW_R;
      mirror := old_mig != COPY | burst_of(s4.kind) < old_copied;
    else
      if s4.word then row := ROW_S; else row := ROW_R; end;
      mirror := false;
    end;

    assert s4.word = s4.expect "lookup of R out of slot order with COMMIT";
    assert row = ROW_R | old_mig = DONE "R translated to S before DONE";
    if s4.kind = WRITE_R0 | s4.kind = WRITE_R1 then
      assert mirror | !s4.must_mirror "WRITE after the copy of its burst not mirrored";
    end;
    if s4.kind = ACTIVATE_R then
      act_row := row;
    else
      assert !isundefined(act_row) & row = act_row "access to a row other than the open one";
    end;
  end;
  if s4.kind = READ_O then
    assert s4.word = s4.expect "lookup of O out of slot order with TABLE_WRITE";
  end;

  -- S5: CONFIG commands, the merged table write going into the free slot
  if s4.kind = TABLE_WRITE then
    map_o := !s4.word;
  end;
  if s4.kind = MIGRATE & old_mig = IDLE then
    mig := COPY;
    copied := 0;
    phase := CHECK;
    next_hold := write_hold(0);
  end;
  if s4.kind = COMMIT & old_mig = COPIED then
    map_r := true;
    mig := DRAIN;
    next_hold := activate_hold();
    if SEED = 4 then
      mig := DONE;
      next_hold := no_hold();
    end;
  end;

  -- copy of one burst
  if old_mig = COPY & old_settle = 0 then
    if phase = CHECK & (copy_clear | SEED = 6) then
      phase := READING;
    elsif phase = READING & answer then
      phase := WRITING;
    elsif phase = WRITING & answer then
      copied := copied + 1;
      if copied = BURSTS then
        mig := COPIED;
        undefine phase;
        next_hold := no_hold();
      else
        phase := CHECK;
        next_hold := write_hold(copied);
      end;
    end;
  end;

  -- end of the drain
  if SEED = 8 & (q_fill > 0 | s0_traffic.kind != NONE) then
    drain_clear := false;
  end;
  if old_mig = DRAIN & old_settle = 0 & drain_clear then
    assert !is_r(s2.kind) "DONE with a request to R in S2";
    for i : 0..QUEUE_DEPTH-1 do
      if i < q_fill then
        assert !is_r(q_traffic[i].kind) | q_traffic[i].kind = ACTIVATE_R
               | exists j : 0..QUEUE_DEPTH-1 do j < i & q_traffic[j].kind = ACTIVATE_R end
               "DONE with a request of the open row still waiting at its port";
      end;
    end;
    assert !is_r(s0_traffic.kind) | s0_traffic.kind = ACTIVATE_R
           | exists j : 0..QUEUE_DEPTH-1 do j < q_fill & q_traffic[j].kind = ACTIVATE_R end
           "DONE with a request of the open row still waiting at its port";
    mig := DONE;
    next_hold := no_hold();
  end;

  -- arbiter, from the heads and hold compare before this edge
  granted := empty_slot();
  if grant = 1 then
    granted := q_host;
    q_host := empty_slot();
  elsif grant = 2 then
    granted := q_traffic[0];
    for i : 0..QUEUE_DEPTH-2 do
      q_traffic[i] := q_traffic[i + 1];
    end;
    q_traffic[QUEUE_DEPTH - 1] := empty_slot();
    q_fill := q_fill - 1;
  end;
  if granted.kind = PRECHARGE_R & SEED = 9 then
    bank_open := false;
  end;
  if is_r(granted.kind) | granted.kind = COMMIT then
    granted.expect := arch_r;
  elsif granted.kind = READ_O | granted.kind = TABLE_WRITE then
    granted.expect := arch_o;
  end;
  if granted.kind = WRITE_R0 | granted.kind = WRITE_R1 then
    granted.must_mirror := old_mig = COPIED | old_mig = DRAIN
                           | (old_mig = COPY & burst_of(granted.kind) < old_copied);
  end;
  if granted.kind = TABLE_WRITE then arch_o := !arch_o; end;
  if granted.kind = COMMIT then arch_r := true; end;
  second := (granted.kind = TABLE_WRITE | granted.kind = COMMIT) & SEED != 2;

  -- pipeline advance, S5 and S6 keep only the kind
  s6 := s5;
  s5 := s4;
  undefine s5.expect;
  undefine s5.must_mirror;
  undefine s5.word;
  s4 := next_s4;
  s3 := s2;
  s2 := granted;

  -- S0 into S1, then accept
  if s0_host.kind != NONE & q_host.kind = NONE then
    q_host := s0_host;
    s0_host := empty_slot();
  end;
  if s0_traffic.kind != NONE & q_fill < QUEUE_DEPTH then
    q_traffic[q_fill] := s0_traffic;
    q_fill := q_fill + 1;
    s0_traffic := empty_slot();
  end;
  if host_input(h_in) != NONE then
    s0_host := empty_slot();
    s0_host.kind := host_input(h_in);
    switch s0_host.kind
      case TABLE_WRITE: tw_sent := true;
      case MIGRATE:     host_step := 1;
      case COMMIT:      host_step := 2;
    end;
  end;
  if traffic_input(t_in) != NONE then
    s0_traffic := empty_slot();
    s0_traffic.kind := traffic_input(t_in);
    switch s0_traffic.kind
      case ACTIVATE_R:
        row_open := true;
      case PRECHARGE_R:
        row_open := false;
        if SEED = 5 then
          bank_open := false;
        end;
    end;
  end;

  -- S1 hold compare of the head after this edge against the top's copy
  head := NONE;
  if q_fill > 0 then head := q_traffic[0].kind; end;
  if SEED = 1 then
    held := false;
  elsif SEED = 7 then
    held := matches(top_hold, old_head);
  else
    held := matches(top_hold, head);
  end;

  -- hold keys
  top_hold := hold;
  if !same_hold(next_hold, hold) then
    if SEED = 3 then
      settle := 0;
    else
      settle := HOLD_SETTLE;
    end;
  elsif settle > 0 then
    settle := settle - 1;
  end;
  hold := next_hold;
end;

function grant_legal(grant : 0..2) : boolean;
begin
  return (grant != 1 | (q_host.kind != NONE & !second))
       & (grant != 2 | (q_fill > 0 & !held & !second));
end;

function waiting_answer() : boolean;
begin
  return mig = COPY & (phase = READING | phase = WRITING);
end;

function target() : boolean;
begin
  return !(mig = COPY | mig = COPIED | mig = DRAIN) & traffic_load() = 0;
end;

ruleset t_in : 0..5; h_in : 0..3; grant : 0..2; retire : 0..OUTSTANDING; answer : boolean do
  rule "edge"
    !quiet
    & (!answer | waiting_answer())
    & grant_legal(grant)
    & (retire = OUTSTANDING | retire < t_fill)
    & (h_in = 0 | host_legal(host_input(h_in)))
    & (t_in = 0 | (traffic_ready(grant = 2) & traffic_legal(traffic_input(t_in))))
  ==>
  begin
    clock(t_in, h_in, grant, retire, answer);
  end;
end;

-- From here on the decoder only closes its row and retires, the host only
-- commits, and the arbiter and data path never wait. A state that this does not
-- move is a deadlock, and every counter in it only moves one way, so it cannot
-- loop either.
rule "go quiet"
  !quiet
==>
begin
  quiet := true;
end;

rule "quiet edge"
  quiet & !target()
==>
var
  t_in   : 0..5;
  h_in   : 0..3;
  grant  : 0..2;
  retire : 0..OUTSTANDING;
begin
  grant := 0;
  if grant_legal(1) then
    grant := 1;
  elsif grant_legal(2) then
    grant := 2;
  end;
  h_in := 0;
  if host_step = 1 & host_legal(COMMIT) then
    h_in := 3;
  end;
  t_in := 0;
  if row_open & traffic_ready(grant = 2) & traffic_legal(PRECHARGE_R) then
    t_in := 4;
  end;
  retire := OUTSTANDING;
  if t_fill > 0 then
    retire := 0;
  end;
  clock(t_in, h_in, grant, retire, waiting_answer());
end;

rule "leave quiet"
  quiet & target()
==>
begin
  quiet := false;
end;


startstate
begin
  s0_host := empty_slot();
  s0_traffic := empty_slot();
  q_host := empty_slot();
  for i : 0..QUEUE_DEPTH-1 do q_traffic[i] := empty_slot(); end;
  q_fill := 0;
  held := false;
  top_hold := no_hold();
  second := false;
  s2 := empty_slot(); s3 := empty_slot(); s4 := empty_slot();
  s5 := empty_slot(); s6 := empty_slot();
  for i : Entry do tracker[i] := empty_slot(); end;
  t_fill := 0;
  bank_open := false;
  hold := no_hold();
  settle := 0;
  mig := IDLE;
  undefine copied;
  undefine phase;
  map_r := false;
  map_o := false;
  row_open := false;
  undefine act_row;
  arch_r := false;
  arch_o := false;
  host_step := 0;
  tw_sent := false;
  quiet := false;
end;


-- PROPERTIES

invariant "no WRITE to the burst in copy granted or outstanding"
  (mig = COPY & (phase = READING | phase = WRITING))
  -> !(s2.kind = write_kind(copied) | bank_has(write_kind(copied), false));
