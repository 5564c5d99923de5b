-- Issue window under a stream without end: how long the oldest entry waits, with ECO 1's pass limit

-- passes of the oldest entry before younger entries on its banks are held back, 0 for the base rule
const PASSED_LIMIT: 4;

-- edges the oldest entry may wait, as derived in the specification (Protocol models, Wait of the oldest entry)
const WAIT_BOUND: 49;

-- edges in a row at which ingress can hold a port of one bank, by writing word 0 again after dropped slices
const INGRESS_RUN: 6;

-- true holds back younger entries only by the banks they read, the mask that design review item E5 corrected
const MASK_READS_ONLY: false;

const WINDOW: 3;
-- The oldest entry's bank, with two ports and three symbols, so that a younger op can write it while the
-- oldest entry reads or writes the other two. A fourth symbol lies in another bank and is only read,
-- which never fills that bank, so its ports are left out.
const SYMBOLS: 3;
const PORTS: 2;
const LANES: 2;

type
  sym_t: scalarset(SYMBOLS);
  slot_t: 0..WINDOW-1;
  count_t: 0..WINDOW;
  lane_t: 0..LANES-1;
  kind_t: enum { XOR, COPY };
  -- groups issued one to four edges back
  age_t: 1..4;

  -- src is undefined where the source is the symbol of the other bank
  entry_t: record
    kind: kind_t;
    dst: sym_t;
    other_src: boolean;
    src: sym_t;
  end;

var
  -- window, oldest first
  window: array [slot_t] of entry_t;
  fill: count_t;

  -- write-backs of each group in flight
  writes: array [age_t] of 0..LANES;

  -- ports held by ingress and egress at the next edge, the edges in a row ingress has held one, and the
  -- edges before egress reaches the bank again
  ingress: boolean;
  ingress_run: 0..INGRESS_RUN;
  egress: boolean;
  egress_away: 0..4;

  -- ECO 1 counter, and the edges the oldest entry has waited so far
  passed: 0..PASSED_LIMIT;
  wait: 0..WAIT_BOUND + 1;


function window_reads(i: slot_t; s: sym_t): boolean;
begin
  if window[i].kind = XOR & window[i].dst = s then
    return true;
  end;
  if window[i].other_src then
    return false;
  end;
  return window[i].src = s;
end;

function uses_bank(i: slot_t): boolean;
begin
  return !MASK_READS_ONLY | window[i].kind = XOR | !window[i].other_src;
end;

function ready(i: slot_t): boolean;
begin
  for j: slot_t do
    if j < i then
      if window_reads(i, window[j].dst) | window_reads(j, window[i].dst) | window[j].dst = window[i].dst then
        return false;
      end;
    end;
  end;
  if PASSED_LIMIT > 0 & i > 0 & passed = PASSED_LIMIT then
    if (uses_bank(i) & uses_bank(0)) | (window[i].other_src & window[0].other_src) then
      return false;
    end;
  end;
  return true;
end;

function stream_ports(): 0..2;
var
  n: 0..2;
begin
  n := 0;
  if ingress then
    n := n + 1;
  end;
  if egress then
    n := n + 1;
  end;
  return n;
end;

-- ports that entries i and k (k = i for one op) take at their read edge, a word read by both once
function group_reads(i: slot_t; k: slot_t): 0..4;
var
  n: 0..4;
begin
  n := 0;
  for s: sym_t do
    if window_reads(i, s) | window_reads(k, s) then
      n := n + 1;
    end;
  end;
  return n;
end;

function group_fits(i: slot_t; k: slot_t): boolean;
begin
  return writes[4] + stream_ports() + group_reads(i, k) <= PORTS;
end;

function drained(): boolean;
begin
  if fill != 0 then
    return false;
  end;
  for age: age_t do
    if writes[age] != 0 then
      return false;
    end;
  end;
  return true;
end;

-- One clock edge. Fetch brings in the op given or none. Ingress and egress ask for a port of the bank at
-- the next edge and get it where the write-backs due there leave one.
procedure edge(fetching: boolean; op: entry_t; ingress_ask: boolean; egress_ask: boolean);
var
  ready_mask: array [slot_t] of boolean;
  pick: array [lane_t] of slot_t;
  picked: 0..2;
  kept: count_t;
begin
  -- pipeline advance
  writes[4] := writes[3];
  writes[3] := writes[2];
  writes[2] := writes[1];

  -- ingress and egress slots at the next edge
  if ingress_ask & writes[4] < PORTS then
    if ingress then
      ingress_run := ingress_run + 1;
    else
      ingress_run := 1;
    end;
    ingress := true;
  else
    ingress := false;
    ingress_run := 0;
  end;
  if egress_away > 0 then
    egress_away := egress_away - 1;
  end;
  egress := egress_ask & writes[4] + (ingress ? 1 : 0) < PORTS;
  if egress then
    egress_away := 4;
  end;

  -- picker: oldest ready pair that fits, else oldest ready op that fits
  for i: slot_t do
    ready_mask[i] := false;
    if i < fill then
      ready_mask[i] := ready(i);
    end;
  end;
  picked := 0;
  for i: slot_t do
    for k: slot_t do
      if picked = 0 & i < k & k < fill then
        if ready_mask[i] & ready_mask[k] & group_fits(i, k) then
          pick[0] := i;
          pick[1] := k;
          picked := 2;
        end;
      end;
    end;
  end;
  for i: slot_t do
    if picked = 0 & i < fill then
      if ready_mask[i] & group_fits(i, i) then
        pick[0] := i;
        pick[1] := i;
        picked := 1;
      end;
    end;
  end;
  if picked >= 1 then
    assert writes[4] + stream_ports() + group_reads(pick[0], pick[1]) <= PORTS "bank port used twice in an edge";
  end;
  writes[1] := picked;

  -- wait of the oldest entry, and the pass counter
  if fill > 0 then
    if picked >= 1 & pick[0] = 0 then
      wait := 0;
    elsif wait <= WAIT_BOUND then
      wait := wait + 1;
    end;
  end;
  if PASSED_LIMIT > 0 & picked >= 1 then
    if pick[0] = 0 then
      passed := 0;
    elsif passed < PASSED_LIMIT then
      passed := passed + 1;
    end;
  end;

  -- window update, the fetched op joins behind the remaining ones
  kept := 0;
  for i: slot_t do
    if i < fill & !((picked >= 1 & pick[0] = i) | (picked = 2 & pick[1] = i)) then
      window[kept] := window[i];
      kept := kept + 1;
    end;
  end;
  fill := kept;
  for i: slot_t do
    if i >= fill then
      undefine window[i];
    end;
  end;
  if fetching then
    window[fill] := op;
    fill := fill + 1;
  end;
end;

-- At most one stream asks at an edge, and neither asks at the edge after the other's grant, because the
-- slot control never runs both while the window holds an op. Ingress holds the bank at most INGRESS_RUN
-- edges in a row. Egress steps to the next of the four banks with every read, so it comes back to the
-- bank four edges later at the earliest.
function asks_allowed(ingress_ask: boolean; egress_ask: boolean): boolean;
begin
  if ingress_ask & (egress_ask | egress) then
    return false;
  end;
  if egress_ask & ingress then
    return false;
  end;
  if ingress_ask & ingress & ingress_run >= INGRESS_RUN then
    return false;
  end;
  if egress_ask & egress_away > 1 then
    return false;
  end;
  return true;
end;


startstate "empty window"
begin
  fill := 0;
  for i: slot_t do
    undefine window[i];
  end;
  for age: age_t do
    writes[age] := 0;
  end;
  ingress := false;
  ingress_run := 0;
  egress := false;
  egress_away := 0;
  passed := 0;
  wait := 0;
end;


ruleset kind: kind_t; dst: sym_t; src: sym_t; ingress_ask: boolean; egress_ask: boolean do
  rule "clk edge, one op fetched"
    fill < WINDOW & dst != src & asks_allowed(ingress_ask, egress_ask)
  ==>
  var
    op: entry_t;
  begin
    op.kind := kind;
    op.dst := dst;
    op.other_src := false;
    op.src := src;
    edge(true, op, ingress_ask, egress_ask);
  end;
end;

ruleset kind: kind_t; dst: sym_t; ingress_ask: boolean; egress_ask: boolean do
  rule "clk edge, one op from the other bank fetched"
    fill < WINDOW & asks_allowed(ingress_ask, egress_ask)
  ==>
  var
    op: entry_t;
  begin
    op.kind := kind;
    op.dst := dst;
    op.other_src := true;
    undefine op.src;
    edge(true, op, ingress_ask, egress_ask);
  end;
end;

ruleset ingress_ask: boolean; egress_ask: boolean do
  rule "clk edge, nothing fetched"
    asks_allowed(ingress_ask, egress_ask)
  ==>
  var
    op: entry_t;
  begin
    undefine op;
    edge(false, op, ingress_ask, egress_ask);
  end;
end;


invariant "the oldest entry waits at most WAIT_BOUND edges" wait <= WAIT_BOUND;

liveness "the window drains" drained();

cover "pass limit reached" passed = PASSED_LIMIT;
cover "oldest entry waits" wait >= 4;
cover "ingress holds the bank for its longest run" ingress_run = INGRESS_RUN;
