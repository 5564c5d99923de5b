-- Replay window and pipeline, one rule per clock edge

-- true makes an entry ready on read-after-write alone, a known fault
const O2_FAULT: false;

const WINDOW: 3;
const SYMBOLS: 3;
const BANKS: 2;
const PORTS: 2;
const LANES: 2;
-- op codes: kind, destination and source, with source != destination
const OPS: 2 * SYMBOLS * (SYMBOLS - 1);
const NO_OP: OPS;

-- true lets ingress and egress take a slot without looking at the
-- write-backs due, a known fault
const O5_FAULT: false;

-- forwarding sources, 3 for EX, WB and WB+1
const FORWARD_DEPTH: 3;

-- ops in the schedule of one slice
const STREAM: 4;

type
  sym_t: 0..SYMBOLS-1;
  bank_t: 0..BANKS-1;
  lane_t: 0..LANES-1;
  slot_t: 0..WINDOW-1;
  count_t: 0..WINDOW;
  ports_t: 0..PORTS;
  code_t: 0..OPS;
  kind_t: enum { XOR, COPY };
  -- a port request from ingress or egress, BANKS meaning none
  request_t: 0..BANKS;
  -- distance back to the issue group, 1 issued at the last edge
  age_t: 1..4;

  entry_t: record
    kind: kind_t;
    dst: sym_t;
    src: sym_t;
    expect: boolean;
  end;

  -- after its read edge an op keeps only what it writes
  result_t: record
    valid: boolean;
    dst: sym_t;
    value: boolean;
  end;

var
  -- window, oldest first
  window: array [slot_t] of entry_t;
  fill: count_t;

  -- issue group of the last edge, reading at the next one
  issued: array [lane_t] of entry_t;
  issued_valid: array [lane_t] of boolean;

  -- in-flight table, results of groups issued 2 to 4 edges back
  flight: array [2..4] of array [lane_t] of result_t;

  -- ingress and egress slots granted for the next edge
  granted: array [bank_t] of ports_t;

  -- ops of the slice still to be fetched
  remaining: 0..STREAM;

  -- symbol words, and the same symbols under in-order execution
  memory: array [sym_t] of boolean;
  in_order: array [sym_t] of boolean;


function bank_of(s: sym_t): bank_t;
begin
  return s % BANKS;
end;

function window_reads(i: slot_t; s: sym_t): boolean;
begin
  return window[i].src = s | (window[i].kind = XOR & window[i].dst = s);
end;

function issued_reads(l: lane_t; s: sym_t): boolean;
begin
  return issued_valid[l] & (issued[l].src = s | (issued[l].kind = XOR & issued[l].dst = s));
end;

-- an older entry j blocks a younger entry i
function blocks(j: slot_t; i: slot_t): boolean;
begin
  if O2_FAULT then
    return window_reads(i, window[j].dst);
  end;
  return window_reads(i, window[j].dst) | window_reads(j, window[i].dst) | window[j].dst = window[i].dst;
end;

function ready(i: slot_t): boolean;
begin
  for j: slot_t do
    if j < i then
      if blocks(j, i) then
        return false;
      end;
    end;
  end;
  return true;
end;

function writes_due(age: age_t; b: bank_t): ports_t;
var
  n: ports_t;
begin
  n := 0;
  for l: lane_t do
    if flight[age][l].valid then
      if bank_of(flight[age][l].dst) = b then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- window entries i and k (k = i for one op) fit the ports left at
-- their read edge, sharing a word that both read
function group_fits(i: slot_t; k: slot_t): boolean;
var
  n: 0..PORTS + LANES;
begin
  for b: bank_t do
    n := writes_due(4, b) + granted[b];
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

-- operand value at the read edge: forwarded from the nearest in-flight
-- result (EX, WB, WB+1), else the word read from the bank
procedure operand(s: sym_t; var value: boolean);
var
  found: boolean;
begin
  found := false;
  for age: 2..4 do
    for l: lane_t do
      if !found & age <= FORWARD_DEPTH + 1 & flight[age][l].valid then
        if flight[age][l].dst = s then
          value := flight[age][l].value;
          found := true;
        end;
      end;
    end;
  end;

  -- a bank port does not resolve a read and a write of one word
  if !found then
    value := memory[s];
    for l: lane_t do
      if flight[4][l].valid then
        if flight[4][l].dst = s then
          undefine value;
        end;
      end;
    end;
  end;
end;

procedure append(code: code_t);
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
  if e.kind = XOR then
    e.expect := in_order[e.dst] != in_order[e.src];
  else
    e.expect := in_order[e.src];
  end;
  in_order[e.dst] := e.expect;
  window[fill] := e;
  fill := fill + 1;
end;

function drained(): boolean;
begin
  if fill != 0 then
    return false;
  end;
  for l: lane_t do
    if issued_valid[l] then
      return false;
    end;
    for age: 2..4 do
      if flight[age][l].valid then
        return false;
      end;
    end;
  end;
  return true;
end;


ruleset start_value: 0..7 do
  startstate "symbols hold any values"
  begin
    for s: sym_t do
      memory[s] := ((start_value >> s) & 1) = 1;
      in_order[s] := memory[s];
    end;
    fill := 0;
    remaining := STREAM;
    for i: slot_t do
      undefine window[i];
    end;
    for l: lane_t do
      issued_valid[l] := false;
      undefine issued[l];
      for age: 2..4 do
        flight[age][l].valid := false;
        undefine flight[age][l].dst;
        undefine flight[age][l].value;
      end;
    end;
    for b: bank_t do
      granted[b] := 0;
    end;
  end;
end;


-- fetch brings in one op, or none (NO_OP)
ruleset fetch_code: code_t; steal: request_t do
  rule "clk edge"
    fetch_code = NO_OP | (fill < WINDOW & remaining > 0)
  ==>
  var
    used: 0..LANES * 2;
    ready_mask: array [slot_t] of boolean;
    value_dst: boolean;
    value_src: boolean;
    result: boolean;
    read_group: array [lane_t] of result_t;
    pick: array [lane_t] of slot_t;
    picked: 0..2;
    kept: count_t;
  begin
    -- ports at this edge: the last group's reads, the oldest group's
    -- write-back and the ingress and egress slots reserved for it
    for b: bank_t do
      used := 0;
      for s: sym_t do
        if bank_of(s) = b & (issued_reads(0, s) | issued_reads(1, s)) then
          used := used + 1;
        end;
      end;
      assert used + writes_due(4, b) + granted[b] <= PORTS "bank port used twice in an edge";
    end;

    -- read edge of the last group, checked against in-order execution
    for l: lane_t do
      read_group[l].valid := issued_valid[l];
      if issued_valid[l] then
        operand(issued[l].src, value_src);
        if issued[l].kind = XOR then
          operand(issued[l].dst, value_dst);
          result := value_dst != value_src;
        else
          result := value_src;
        end;
        assert result = issued[l].expect "result differs from in-order execution";
        read_group[l].dst := issued[l].dst;
        read_group[l].value := result;
      else
        undefine read_group[l].dst;
        undefine read_group[l].value;
      end;
    end;

    -- write-back of the oldest group
    for l: lane_t do
      if flight[4][l].valid then
        memory[flight[4][l].dst] := flight[4][l].value;
      end;
    end;

    -- pipeline advance
    flight[4] := flight[3];
    flight[3] := flight[2];
    flight[2] := read_group;

    -- an ingress write or egress read takes a slot at the next edge
    -- where the write-backs due there leave one free, and the picker
    -- gets the rest
    for b: bank_t do
      granted[b] := 0;
    end;
    if steal < BANKS then
      if O5_FAULT | writes_due(4, steal) < PORTS then
        granted[steal] := 1;
      end;
    end;

    -- picker: oldest ready pair that fits, else oldest ready op that fits
    for i: slot_t do
      ready_mask[i] := i < fill;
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

    for l: lane_t do
      issued_valid[l] := l < picked;
      if l < picked then
        issued[l] := window[pick[l]];
      else
        undefine issued[l];
      end;
    end;

    -- window update, fetched ops join behind the remaining ones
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
      append(fetch_code);
      remaining := remaining - 1;
    end;
  end;
end;


-- the next slice replays a schedule on the words the last one left
rule "next slice"
  drained() & remaining = 0
==>
begin
  remaining := STREAM;
end;


invariant "drained window matches in-order execution"
  drained() -> forall s: sym_t do memory[s] = in_order[s] end;

liveness "the window drains" drained();

cover "a pair issued" issued_valid[1];
cover "forward from WB+1" exists l: lane_t do flight[4][l].valid & issued_valid[0] & flight[4][l].dst = issued[0].src end;
