const
  BURSTS     : 2;
  SLOTS      : 3;   -- requests of R's channel accepted and not yet retired
  MAX_RESETS : 1;
  GARBAGE    : 2;   -- content of S before its first copy write

  -- 0 checks the design, each other value puts in one fault
  SEED : 0;

type
  Burst   : 0..BURSTS-1;
  Copied  : 0..BURSTS;
  Value   : 0..GARBAGE;
  Written : 0..1;
  Index   : 0..SLOTS-1;
  Count   : 0..SLOTS;
  Resets  : 0..MAX_RESETS;

  Op       : enum { READ, WRITE, ACTIVATE, PRECHARGE };
  Row      : enum { ROW_R, ROW_S };
  Stage    : enum { QUEUED, GRANTED, SENT };
  MigState : enum { IDLE, COPY, COPIED, DRAIN, DONE };
  Phase    : enum { HOLDING, READING, WRITING };
  Config   : enum { NO_CONFIG, MIGRATE, COMMIT };
  BusCmd   : enum { NO_CMD, COPY_READ, COPY_WRITE };
  BusResp  : enum { NO_RESP, READ_DATA, COMPLETION };

  Request : record
    op        : Op;
    burst     : Burst;      -- READ and WRITE
    value     : Written;    -- WRITE
    stage     : Stage;
    row       : Row;        -- from the grant on
    mirror    : boolean;    -- WRITE, from the grant on
    executed  : boolean;    -- READ and WRITE, once sent
    orphan    : boolean;    -- sent before a reset
  end;

var
  -- R's channel, one port
  req      : array [Index] of Request;   -- oldest first, entries from used on undefined
  used     : Count;
  row_open : boolean;                    -- decoder view of R
  act_row  : Row;                        -- where the open ACTIVATE went

  -- host on port 0
  config           : Config;
  commit_accepted  : boolean;
  resets           : Resets;

  -- remap bank
  mapped    : boolean;                   -- table holds R to S
  bank_open : boolean;                   -- open bit of R's channel and DRAM bank
  mig       : MigState;
  copied    : Copied;
  phase     : Phase;

  -- migration bus, one command and one answer in flight
  bus_cmd        : BusCmd;
  bus_cmd_burst  : Burst;
  bus_cmd_value  : Value;
  bus_resp       : BusResp;
  bus_resp_burst : Burst;
  bus_resp_value : Value;

  -- DRAM and the decoder's idea of it
  mem     : array [Row] of array [Burst] of Value;
  logical : array [Burst] of Written;    -- last retired WRITE


-- FUNCTIONS

function active() : boolean;
begin
  return mig = COPY | mig = COPIED | mig = DRAIN;
end;

function held(r : Request) : boolean;
begin
  if SEED = 1 then
    return false;
  end;
  if mig = COPY & r.op = WRITE & r.burst = copied then
    return true;
  end;
  if mig = DRAIN & r.op = ACTIVATE then
    return true;
  end;
  return false;
end;

-- An ACTIVATE leaves the bank at its xreq, and the open bit stands for it.
function in_bank(r : Request) : boolean;
begin
  return !r.orphan & (r.stage = GRANTED | (r.stage = SENT & r.op != ACTIVATE));
end;

function write_in_bank(b : Burst) : boolean;
begin
  for i : Index do
    if i < used then
      if in_bank(req[i]) & req[i].op = WRITE & req[i].burst = b then
        return true;
      end;
    end;
  end;
  return false;
end;

function any_in_bank() : boolean;
begin
  for i : Index do
    if i < used then
      if in_bank(req[i]) then
        return true;
      end;
    end;
  end;
  return false;
end;

function outstanding(b : Burst; writes_only : boolean) : boolean;
begin
  for i : Index do
    if i < used then
      if (req[i].op = WRITE | (!writes_only & req[i].op = READ)) & req[i].burst = b then
        return true;
      end;
    end;
  end;
  return false;
end;

function orphans() : boolean;
begin
  for i : Index do
    if i < used then
      if req[i].orphan then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure remove(n : Index);
begin
  for i : Index do
    if i >= n & i + 1 < used then
      req[i] := req[i + 1];
    end;
  end;
  undefine req[used - 1];
  used := used - 1;
end;

procedure accept(op : Op; b : Burst; v : Written);
begin
  undefine req[used];
  req[used].op := op;
  if op = READ | op = WRITE then
    req[used].burst := b;
  end;
  if op = WRITE then
    req[used].value := v;
  end;
  req[used].stage := QUEUED;
  req[used].orphan := false;
  used := used + 1;
end;


-- DECODER OF R'S CHANNEL

rule "accept ACTIVATE"
  used < SLOTS & !row_open
==>
begin
  accept(ACTIVATE, 0, 0);
  row_open := true;
end;

rule "accept PRECHARGE"
  used < SLOTS & row_open
==>
begin
  accept(PRECHARGE, 0, 0);
  row_open := false;
end;

-- The decoder keeps at most one access to a burst in flight when one of them is
-- a WRITE, so the last retired WRITE is well defined.
ruleset b : Burst do
  rule "accept READ"
    used < SLOTS & row_open & !outstanding(b, true)
  ==>
  begin
    accept(READ, b, 0);
  end;

  ruleset v : Written do
    rule "accept WRITE"
      used < SLOTS & row_open & !outstanding(b, false)
    ==>
    begin
      accept(WRITE, b, v);
    end;
  end;
end;

-- The retire of an ACTIVATE only frees the decoder's tag, the bank ignores it.
ruleset i : Index do
  rule "retire"
    i < used & req[i].stage = SENT
    & ((req[i].op != READ & req[i].op != WRITE) | req[i].executed)
  ==>
  begin
    if req[i].op = WRITE then
      logical[req[i].burst] := req[i].value;
    end;
    remove(i);
  end;
end;


-- HOST ON PORT 0

rule "accept MIGRATE"
  config = NO_CONFIG & mig = IDLE & !mapped
  & bus_cmd = NO_CMD & bus_resp = NO_RESP
  & (!orphans() | SEED = 4)
==>
begin
  config := MIGRATE;
end;

rule "accept COMMIT"
  config = NO_CONFIG & !commit_accepted
  & (mig = COPIED | (mig = COPY & SEED = 5))
==>
begin
  config := COMMIT;
  commit_accepted := true;
end;


-- REMAP BANK

rule "grant CONFIG"
  config != NO_CONFIG
==>
begin
  if config = MIGRATE then
    if !active() & !mapped then
      mig := COPY;
      copied := 0;
      phase := HOLDING;
    end;
  else
    if mig = COPIED then
      mapped := true;
      mig := DRAIN;
      if SEED = 2 then
        mig := DONE;
      end;
    else
      commit_accepted := false;
    end;
  end;
  config := NO_CONFIG;
end;

-- A held request waits at the head of its port and blocks the ones behind it.
ruleset i : Index do
  rule "grant request"
    i < used & req[i].stage = QUEUED & !held(req[i])
    & (i = 0 | req[i - 1].stage != QUEUED | SEED = 7)
  ==>
  var
    r : Request;
  begin
    r := req[i];
    r.stage := GRANTED;
    r.row := ROW_R;
    if active() then
      if r.op = WRITE then
        r.mirror := mig != COPY | r.burst < copied;
      end;
    elsif mapped then
      r.row := ROW_S;
    end;
    if r.op = WRITE & isundefined(r.mirror) then
      r.mirror := false;
    end;

    -- ownership
    assert (r.row = ROW_S) = (mapped & !active()) "S used for R before DONE, or R after it";

    -- every access of an activation goes to the row it opened
    if r.op = ACTIVATE then
      act_row := r.row;
    else
      assert !isundefined(act_row) & r.row = act_row "access to a row other than the open one";
    end;

    -- open-row map
    if r.op = ACTIVATE then
      bank_open := true;
    elsif r.op = PRECHARGE then
      bank_open := false;
    end;

    req[i] := r;
  end;
end;

ruleset i : Index do
  rule "xreq"
    i < used & req[i].stage = GRANTED
    & forall j : Index do j < i -> req[j].stage != GRANTED end
  ==>
  begin
    for j : Index do
      if j < i then
        assert req[j].stage = SENT "xreq out of order";
      end;
    end;
    req[i].stage := SENT;
    if req[i].op = READ | req[i].op = WRITE then
      req[i].executed := false;
    end;
  end;
end;

rule "drain done"
  mig = DRAIN & !any_in_bank() & (!bank_open | SEED = 3) & (SEED != 8 | used = 0)
==>
begin
  -- Requests behind a held ACTIVATE belong to the next activation and may wait.
  for i : Index do
    if i < used then
      assert req[i].orphan | req[i].op = ACTIVATE
             | exists j : Index do j < i & req[j].op = ACTIVATE & req[j].stage = QUEUED end
             "DONE with a request of the open row still waiting at its port";
    end;
  end;
  mig := DONE;
end;


-- COPY OF ONE BURST

rule "send copy read"
  mig = COPY & phase = HOLDING & bus_cmd = NO_CMD
  & (!write_in_bank(copied) | SEED = 6)
==>
begin
  bus_cmd := COPY_READ;
  bus_cmd_burst := copied;
  phase := READING;
end;

rule "receive read data"
  bus_resp = READ_DATA
==>
begin
  if mig = COPY & phase = READING & bus_resp_burst = copied & bus_cmd = NO_CMD then
    bus_cmd := COPY_WRITE;
    bus_cmd_burst := copied;
    bus_cmd_value := bus_resp_value;
    phase := WRITING;
  else
    assert !active() "read data not expected";
  end;
  bus_resp := NO_RESP;
  undefine bus_resp_burst;
  undefine bus_resp_value;
end;

rule "receive completion"
  bus_resp = COMPLETION
==>
begin
  if mig = COPY & phase = WRITING & bus_resp_burst = copied then
    copied := copied + 1;
    if copied = BURSTS then
      mig := COPIED;
      undefine phase;
    else
      phase := HOLDING;
    end;
  else
    assert !active() "completion not expected";
  end;
  bus_resp := NO_RESP;
  undefine bus_resp_burst;
end;


-- CHANNEL DATA PATH

rule "serve copy read"
  bus_cmd = COPY_READ & bus_resp = NO_RESP
==>
begin
  bus_resp := READ_DATA;
  bus_resp_burst := bus_cmd_burst;
  bus_resp_value := mem[ROW_R][bus_cmd_burst];
  bus_cmd := NO_CMD;
  undefine bus_cmd_burst;
end;

rule "serve copy write"
  bus_cmd = COPY_WRITE & bus_resp = NO_RESP
==>
begin
  mem[ROW_S][bus_cmd_burst] := bus_cmd_value;
  bus_resp := COMPLETION;
  bus_resp_burst := bus_cmd_burst;
  bus_cmd := NO_CMD;
  undefine bus_cmd_burst;
  undefine bus_cmd_value;
end;

-- Any time between its xreq and its retire.
ruleset i : Index do
  rule "execute"
    i < used & req[i].stage = SENT
    & (req[i].op = READ | req[i].op = WRITE) & !req[i].executed
  ==>
  var
    b : Burst;
  begin
    b := req[i].burst;
    if req[i].op = READ then
      assert mem[req[i].row][b] = logical[b] "READ returned a stale value";
    else
      mem[req[i].row][b] := req[i].value;
      if req[i].mirror then
        mem[ROW_S][b] := req[i].value;
      end;
    end;
    req[i].executed := true;
  end;
end;


-- RESET

-- In-flight requests are lost, sent ones stay with the data path and are still
-- retired by the decoder, which closes its rows. The host reloads the table.
rule "reset"
  resets < MAX_RESETS
==>
var
  kept : array [Index] of Request;
  count : Count;
begin
  undefine kept;
  count := 0;
  for i : Index do
    if i < used then
      if req[i].stage = SENT then
        kept[count] := req[i];
        kept[count].orphan := true;
        count := count + 1;
      end;
    end;
  end;
  req := kept;
  used := count;
  row_open := false;
  undefine act_row;

  config := NO_CONFIG;
  mapped := mapped | commit_accepted;
  bank_open := false;
  commit_accepted := false;
  mig := IDLE;
  undefine copied;
  undefine phase;
  resets := resets + 1;
end;


startstate
begin
  undefine req;
  used := 0;
  row_open := false;
  undefine act_row;
  config := NO_CONFIG;
  commit_accepted := false;
  resets := 0;
  mapped := false;
  bank_open := false;
  mig := IDLE;
  undefine copied;
  undefine phase;
  bus_cmd := NO_CMD;
  undefine bus_cmd_burst;
  undefine bus_cmd_value;
  bus_resp := NO_RESP;
  undefine bus_resp_burst;
  undefine bus_resp_value;
  for b : Burst do
    mem[ROW_R][b] := 0;
    mem[ROW_S][b] := GARBAGE;
    logical[b] := 0;
  end;
end;


-- PROPERTIES

invariant "S holds the copied bursts"
  mig = COPY -> forall b : Burst do b < copied -> mem[ROW_S][b] = mem[ROW_R][b] end;

liveness "migration ends"
  !active();

liveness "traffic drains"
  used = 0;
