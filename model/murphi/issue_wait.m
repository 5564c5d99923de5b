-- Issue window under a stream without end: how long the oldest entry waits, with ECO 1's pass limit

-- passes of the oldest entry before younger entries on its banks are held back, 0 for the base rule
const PASSED_LIMIT: 4;

-- edges the oldest entry may wait, as derived in the specification (Protocol models, Wait of the oldest entry)
const WAIT_BOUND: 24;

const WINDOW: 3;
const SYMBOLS: 3;
const BANKS: 2;
-- One port a bank, so that one write-back fills a bank as two do in the design. An XOR with both
-- operands in one bank never fits and is left out of the stream, and the two ops of a pair write two
-- banks.
const PORTS: 1;
const LANES: 2;
-- op codes: kind, destination and source, with source != destination
const OPS: 2 * SYMBOLS * (SYMBOLS - 1);
const NO_OP: OPS;

type
  sym_t: 0..SYMBOLS-1;
  bank_t: 0..BANKS-1;
  lane_t: 0..LANES-1;
  slot_t: 0..WINDOW-1;
  count_t: 0..WINDOW;
  ports_t: 0..PORTS;
  code_t: 0..OPS;
  kind_t: enum { XOR, COPY };
  -- a bank, or BANKS for none
  request_t: 0..BANKS;
  -- groups issued one to four edges back
  age_t: 1..4;

  entry_t: record
    kind: kind_t;
    dst: sym_t;
    src: sym_t;
  end;

var
  -- window, oldest first
  window: array [slot_t] of entry_t;
  fill: count_t;

  -- ports read at this edge by the last group, and the banks each group in flight writes
  reads: array [bank_t] of ports_t;
  writes: array [age_t] of array [lane_t] of request_t;

  -- bank of the ingress or egress slot granted for the next edge
  granted: request_t;

  -- ECO 1 counter, and the edges the oldest entry has waited so far
  passed: 0..PASSED_LIMIT;
  wait: 0..WAIT_BOUND + 1;


function bank_of(s: sym_t): bank_t;
begin
  return s % BANKS;
end;

function window_reads(i: slot_t; s: sym_t): boolean;
begin
  return window[i].src = s | (window[i].kind = XOR & window[i].dst = s);
end;

function uses_bank(i: slot_t; b: bank_t): boolean;
begin
  return bank_of(window[i].src) = b | bank_of(window[i].dst) = b;
end;

function shares_bank(i: slot_t; k: slot_t): boolean;
begin
  for b: bank_t do
    if uses_bank(i, b) & uses_bank(k, b) then
      return true;
    end;
  end;
  return false;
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
    if shares_bank(i, 0) then
      return false;
    end;
  end;
  return true;
end;

function writes_due(age: age_t; b: bank_t): 0..LANES;
var
  n: 0..LANES;
begin
  n := 0;
  for l: lane_t do
    if writes[age][l] = b then
      n := n + 1;
    end;
  end;
  return n;
end;

function grant_ports(b: bank_t): ports_t;
begin
  if granted = b then
    return 1;
  end;
  return 0;
end;

-- window entries i and k (k = i for one op) fit the ports left at their read edge, sharing a word
-- that both read
function group_fits(i: slot_t; k: slot_t): boolean;
var
  n: 0..PORTS + LANES;
begin
  if PORTS = 1 & i != k & bank_of(window[i].dst) = bank_of(window[k].dst) then
    return false;
  end;
  for b: bank_t do
    n := writes_due(4, b) + grant_ports(b);
    for s: sym_t do
      if bank_of(s) = b & (window_reads(i, s) | window_reads(k, s)) then
        if n >= PORTS then
          return false;
        end;
        n := n + 1;
      end;
    end;
  end;
  return true;
end;

function decode(code: code_t): entry_t;
var
  e: entry_t;
  rest: 0..OPS;
begin
  if code < OPS / 2 then
    e.kind := XOR;
  else
    e.kind := COPY;
  end;
  rest := code % (OPS / 2);
  e.dst := rest / (SYMBOLS - 1);
  e.src := (e.dst + 1 + rest % (SYMBOLS - 1)) % SYMBOLS;
  return e;
end;

function fits_ports(code: code_t): boolean;
var
  e: entry_t;
begin
  e := decode(code);
  return PORTS > 1 | e.kind = COPY | bank_of(e.dst) != bank_of(e.src);
end;

function drained(): boolean;
begin
  if fill != 0 then
    return false;
  end;
  for age: age_t do
    for l: lane_t do
      if writes[age][l] != BANKS then
        return false;
      end;
    end;
  end;
  return true;
end;


startstate "empty window"
begin
  fill := 0;
  for i: slot_t do
    undefine window[i];
  end;
  for b: bank_t do
    reads[b] := 0;
  end;
  for age: age_t do
    for l: lane_t do
      writes[age][l] := BANKS;
    end;
  end;
  granted := BANKS;
  passed := 0;
  wait := 0;
end;


-- Fetch brings in one op or none. Ingress and egress ask for a bank or none, and get a slot at most every
-- other edge, a quarter of the slots as in the design.
ruleset fetch_code: code_t; steal: request_t do
  rule "clk edge"
    (fetch_code = NO_OP | (fill < WINDOW & fits_ports(fetch_code))) & (steal = BANKS | granted = BANKS)
  ==>
  var
    ready_mask: array [slot_t] of boolean;
    pick: array [lane_t] of slot_t;
    picked: 0..2;
    kept: count_t;
  begin
    for b: bank_t do
      assert reads[b] + writes_due(4, b) + grant_ports(b) <= PORTS "bank port used twice in an edge";
    end;

    -- pipeline advance
    writes[4] := writes[3];
    writes[3] := writes[2];
    writes[2] := writes[1];

    -- ingress or egress slot at the next edge, where the write-backs due there leave one free
    granted := BANKS;
    if steal < BANKS then
      if writes_due(4, steal) < PORTS then
        granted := steal;
      end;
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
          picked := 1;
        end;
      end;
    end;

    -- ports the group reads at the next edge, and the banks it writes
    for b: bank_t do
      reads[b] := 0;
      for s: sym_t do
        if bank_of(s) = b then
          if (picked >= 1 & window_reads(pick[0], s)) | (picked = 2 & window_reads(pick[1], s)) then
            reads[b] := reads[b] + 1;
          end;
        end;
      end;
    end;
    for l: lane_t do
      writes[1][l] := BANKS;
      if l < picked then
        writes[1][l] := bank_of(window[pick[l]].dst);
      end;
    end;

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
    if fetch_code != NO_OP then
      window[fill] := decode(fetch_code);
      fill := fill + 1;
    end;
  end;
end;


invariant "the oldest entry waits at most WAIT_BOUND edges" wait <= WAIT_BOUND;

liveness "the window drains" drained();

cover "pass limit reached" passed = PASSED_LIMIT;
cover "oldest entry waits" wait >= 4;
