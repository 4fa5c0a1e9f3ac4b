const
  CREDITS     : 2;
  DRAM_BANKS  : 2;
  TAGS        : 4;   -- requests of the channel accepted and not yet retired

  -- 0 checks the design, each other value puts in one fault
  SEED : 0;

type
  DramBank : 0..DRAM_BANKS-1;
  Index    : 0..TAGS-1;
  Count    : 0..TAGS;
  Credit   : 0..CREDITS;

  Op    : enum { READ, ACTIVATE, PRECHARGE };
  Stage : enum { QUEUED, SENT };

  Request : record
    op     : Op;
    dbank  : DramBank;
    stage  : Stage;
    credit : boolean;   -- took a credit at its grant
    closed : boolean;   -- ACTIVATE whose PRECHARGE has been sent
  end;

var
  req      : array [Index] of Request;   -- oldest first, entries from used on undefined
  used     : Count;
  row_open : array [DramBank] of boolean;
  credits  : Credit;


-- FUNCTIONS

function takes_credit(op : Op) : boolean;
begin
  return op != ACTIVATE | SEED = 1;
end;

function head() : Count;
begin
  for i : Index do
    if i < used then
      if req[i].stage = QUEUED then
        return i;
      end;
    end;
  end;
  return TAGS;
end;

function held() : Credit;
var n : Count;
begin
  n := 0;
  for i : Index do
    if i < used then
      if req[i].credit then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure accept(op : Op; d : DramBank);
begin
  undefine req[used];
  req[used].op := op;
  req[used].dbank := d;
  req[used].stage := QUEUED;
  req[used].credit := false;
  req[used].closed := false;
  used := used + 1;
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


-- DECODER

ruleset d : DramBank do
  rule "accept ACTIVATE"
    used < TAGS & !row_open[d]
  ==>
  begin
    accept(ACTIVATE, d);
    row_open[d] := true;
  end;

  rule "accept READ"
    used < TAGS & row_open[d]
  ==>
  begin
    accept(READ, d);
  end;

  rule "accept PRECHARGE"
    used < TAGS & row_open[d]
  ==>
  begin
    accept(PRECHARGE, d);
    row_open[d] := false;
  end;
end;

-- The decoder holds each ACTIVATE's tag until the PRECHARGE of its row is sent,
-- the latest that both rules allow, so the two rules see the same decoder.
ruleset i : Index do
  rule "retire"
    i < used & req[i].stage = SENT & (req[i].op != ACTIVATE | req[i].closed)
  ==>
  begin
    if req[i].credit then
      credits := credits + 1;
    end;
    remove(i);
  end;
end;


-- BANK

-- Grant and xreq are one step, and a retire returns its credit at once.
rule "grant head"
  head() < TAGS
  & (!takes_credit(req[head()].op) | credits > 0)
==>
var
  n : Index;
begin
  n := head();
  if takes_credit(req[n].op) then
    credits := credits - 1;
    req[n].credit := true;
  end;
  req[n].stage := SENT;
  if req[n].op = PRECHARGE then
    for i : Index do
      if i < n & req[i].op = ACTIVATE & req[i].dbank = req[n].dbank then
        req[i].closed := true;
      end;
    end;
  end;
end;


startstate
begin
  undefine req;
  used := 0;
  for d : DramBank do
    row_open[d] := false;
  end;
  credits := CREDITS;
end;


-- PROPERTIES

invariant "every credit held by a granted request"
  credits + held() = CREDITS;
