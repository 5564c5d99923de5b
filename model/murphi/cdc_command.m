-- Command crossing between pclk and clk, with both resets

-- 0 is the design. 1 resets each end by its own reset only and has no
-- up handshake. 2 also clears the core-busy flag on presetn. 3 brings each
-- port into the other domain through two rising-edge flops.
const VARIANT: 0;

-- reset assertions per trace, and command ids (0 is the reset value)
const MAX_RESETS: 4;
const IDS: 3;

type
  id_t: 0..IDS;
  count_t: 0..MAX_RESETS;
  age_t: 0..3;
  pin_t: enum { CORE_PIN, APB_PIN };
  domain_t: enum { PCLK, CLK };
  access_t: enum { IDLE, WAIT };

var
  -- reset ports and their synchronizers, true means released
  pin_low: array [pin_t] of boolean;
  home_meta_n: array [pin_t] of boolean;
  sync_n: array [domain_t] of array [pin_t] of boolean;
  resets_used: count_t;

  -- rising edges of the other domain since each port last changed
  pin_age: array [pin_t] of age_t;

  -- APB slave
  access: access_t;
  access_id: id_t;
  next_id: id_t;
  req_valid: boolean;

  -- pclk end of the crossing
  req_toggle: boolean;
  req_payload: id_t;
  req_pending: boolean;
  ack_meta: boolean;
  ack_sync: boolean;
  ack_seen: boolean;
  up_meta: boolean;
  up_sync: boolean;

  -- clk end of the crossing
  req_meta: boolean;
  req_sync: boolean;
  req_seen: boolean;
  owner: boolean;
  ack_toggle: boolean;
  result_id: id_t;
  clk_up: boolean;
  cmd_valid: boolean;
  cmd_id: id_t;

  -- The core here may take any number of edges to answer, so the clk end
  -- waits for it on this flag. The core sets it when it takes a command, and
  -- its answer or the core reset clears it. The RTL core answers in two
  -- edges and has no such flag.
  core_busy: boolean;

  -- core registers
  deciding: boolean;
  decide_id: id_t;
  done: boolean;
  done_id: id_t;

  -- ghost state for the checks
  -- commands that the core may still execute
  legit: array [id_t] of boolean;
  reset_during_access: boolean;
  pulse_cut: boolean;


-- each port's own domain, where it asserts at once
function home(pin: pin_t): domain_t;
begin
  if pin = CORE_PIN then
    return CLK;
  end;
  return PCLK;
end;

function away(pin: pin_t): domain_t;
begin
  if pin = CORE_PIN then
    return PCLK;
  end;
  return CLK;
end;

-- Rising edges of the other domain, counted from a port's change, at which
-- the change can first show at that domain's synchronizer output. The port
-- reaches the falling-edge flop within 9.259 ns, less than half a pclk
-- period, so into pclk the change shows at the first or second edge. Into
-- clk the falling edge that catches it can be a period later, which gives a
-- third. Variant 3's rising-edge first flop catches the port at the first
-- or second edge and passes it on one edge later.
function first_edge(pin: pin_t): age_t;
begin
  if VARIANT = 3 then
    return 2;
  end;
  return 1;
end;

function last_edge(pin: pin_t): age_t;
begin
  if VARIANT = 3 | pin = CORE_PIN then
    return first_edge(pin) + 1;
  end;
  return 3;
end;

-- reset conditions of each part
function core_reset(): boolean;
begin
  return !sync_n[CLK][CORE_PIN];
end;

function apb_reset(): boolean;
begin
  return !sync_n[PCLK][APB_PIN];
end;

function pclk_end_reset(): boolean;
begin
  if VARIANT = 1 then
    return apb_reset();
  end;
  return apb_reset() | !sync_n[PCLK][CORE_PIN];
end;

function clk_end_reset(): boolean;
begin
  if VARIANT = 1 then
    return core_reset();
  end;
  return core_reset() | !sync_n[CLK][APB_PIN];
end;

function busy_flag_reset(): boolean;
begin
  if VARIANT = 2 then
    return clk_end_reset();
  end;
  return core_reset();
end;

function reset_under_way(): boolean;
begin
  for pin: pin_t do
    if pin_low[pin] | !sync_n[PCLK][pin] | !sync_n[CLK][pin] then
      return true;
    end;
  end;
  return false;
end;

-- what the APB slave sees as "core up"
function core_up(): boolean;
begin
  if VARIANT = 1 then
    return !pclk_end_reset();
  end;
  return up_sync;
end;

-- p_resp_valid, combinational as in the RTL
function answer_ready(): boolean;
begin
  return !pclk_end_reset() & req_pending & ack_sync != ack_seen;
end;

-- a port change that has not yet shown in the other domain
function in_flight(pin: pin_t): boolean;
begin
  return sync_n[away(pin)][pin] = pin_low[pin];
end;

-- whether the port entering this domain may show its change at this edge or later
function arrival_open(domain: domain_t): boolean;
begin
  for pin: pin_t do
    if away(pin) = domain & in_flight(pin) then
      return pin_age[pin] + 1 >= first_edge(pin) & pin_age[pin] + 1 < last_edge(pin);
    end;
  end;
  return false;
end;


-- Asynchronous clears, held while each reset is asserted. The held
-- payload and result are datapath registers without a reset, so that a
-- reset of one end never changes data that the other end may sample.
procedure apply_resets();
begin
  if apb_reset() then
    access := IDLE;
    undefine access_id;
    req_valid := false;
  end;

  if pclk_end_reset() then
    req_toggle := false;
    req_pending := false;
    ack_meta := false;
    ack_sync := false;
    ack_seen := false;
    up_meta := false;
    up_sync := false;
    if VARIANT = 1 then
      req_payload := 0;
    end;
  end;

  if clk_end_reset() then
    req_meta := false;
    req_sync := false;
    req_seen := false;
    owner := false;
    ack_toggle := false;
    clk_up := false;
    cmd_valid := false;
    undefine cmd_id;
  end;

  if busy_flag_reset() then
    core_busy := false;
  end;

  if core_reset() then
    deciding := false;
    undefine decide_id;
    done := false;
    undefine done_id;
  end;
end;

-- ghost state, updated after every step
procedure note_resets();
begin
  if access = WAIT & reset_under_way() then
    reset_during_access := true;
  end;

  -- while the clk end is held, no command still in the crossing may run
  if clk_end_reset() then
    for id: id_t do
      legit[id] := false;
    end;
  end;
end;

-- Synchronizers at a rising edge of one domain. A port clears its home
-- domain at once and is released there after two edges. Into the other
-- domain its change shows between first_edge and last_edge.
procedure step_synchronizers(domain: domain_t; arrive: boolean);
begin
  for pin: pin_t do
    if home(pin) = domain then
      if !pin_low[pin] then
        sync_n[domain][pin] := home_meta_n[pin];
        home_meta_n[pin] := true;
      end;
    else
      if pin_age[pin] < 3 then
        pin_age[pin] := pin_age[pin] + 1;
      end;
      if pin_age[pin] >= last_edge(pin) | (arrive & pin_age[pin] >= first_edge(pin)) then
        sync_n[domain][pin] := !pin_low[pin];
      end;
    end;
  end;
end;


-- Both ports are low at power-up. The synchronizers into the other
-- domain have no reset and start at any value.
ruleset core_in_pclk: boolean; apb_in_clk: boolean do
  startstate "power-up in reset"
  begin
    for pin: pin_t do
      pin_low[pin] := true;
      pin_age[pin] := 0;
      home_meta_n[pin] := false;
      sync_n[home(pin)][pin] := false;
    end;
    sync_n[PCLK][CORE_PIN] := core_in_pclk;
    sync_n[CLK][APB_PIN] := apb_in_clk;
    resets_used := 0;
    next_id := 1;
    for id: id_t do
      legit[id] := false;
    end;
    reset_during_access := false;
    pulse_cut := false;
    core_busy := false;
    undefine req_payload;
    undefine result_id;
    apply_resets();
  end;
end;


-- Reset ports. A port rises once it has cleared both domains, and falls
-- again once the other domain has seen it rise.
ruleset pin: pin_t do
  rule "reset asserted"
    !pin_low[pin] & sync_n[away(pin)][pin] & resets_used < MAX_RESETS
  ==>
  begin
    pin_low[pin] := true;
    pin_age[pin] := 0;
    resets_used := resets_used + 1;
    home_meta_n[pin] := false;
    sync_n[home(pin)][pin] := false;
    apply_resets();
    note_resets();
  end;

  rule "reset released"
    pin_low[pin] & !sync_n[PCLK][pin] & !sync_n[CLK][pin]
  ==>
  begin
    pin_low[pin] := false;
    pin_age[pin] := 0;
  end;
end;


-- pclk edge, with or without a new APB access, rst_n showing now or later
ruleset start: boolean; arrive: boolean do
  rule "pclk edge"
    (start -> access = IDLE) & (arrive -> arrival_open(PCLK))
  ==>
  var
    was_reset: boolean;
    up: boolean;
    answer: boolean;
    old_req_valid: boolean;
    old_access_id: id_t;
    old_ack_sync: boolean;
    old_pending: boolean;
    stray: boolean;
  begin
    was_reset := pclk_end_reset();
    up := core_up();
    answer := answer_ready();
    old_req_valid := req_valid;
    if old_req_valid then
      old_access_id := access_id;
    end;
    old_ack_sync := ack_sync;
    old_pending := req_pending;
    pulse_cut := false;

    -- APB slave
    if !apb_reset() then
      req_valid := false;
      if access = WAIT then
        if answer then
          assert result_id = access_id "answer of another command";
          access := IDLE;
          undefine access_id;
        elsif !up then
          assert reset_during_access "error answer without a reset";
          access := IDLE;
          undefine access_id;
        end;
      elsif start & up & !old_pending then
        assert !legit[next_id] "command id reused too early";
        access := WAIT;
        access_id := next_id;
        reset_during_access := false;
        req_valid := true;
        next_id := next_id % IDS + 1;
      end;
    end;

    -- pclk end of the crossing
    stray := false;
    if !was_reset then
      stray := old_ack_sync != ack_seen & !old_pending;
      ack_seen := old_ack_sync;
      if old_req_valid & up & !old_pending then
        req_payload := old_access_id;
        req_toggle := !req_toggle;
        req_pending := true;
        legit[old_access_id] := true;
      elsif answer then
        req_pending := false;
      end;
      ack_sync := ack_meta;
      ack_meta := ack_toggle;
      up_sync := up_meta;
      up_meta := clk_up;
    end;

    -- The RTL ignores a stray toggle change, which is harmless only when
    -- a reset clears this end right after the edge.
    step_synchronizers(PCLK, arrive);
    assert !stray | pclk_end_reset() "acknowledge without a request";
    apply_resets();
    note_resets();
  end;
end;


-- clk edge, the core answering its command now or later, presetn showing
-- now or later
ruleset answer: boolean; arrive: boolean do
  rule "clk edge"
    (answer -> deciding) & (arrive -> arrival_open(CLK))
  ==>
  var
    was_reset: boolean;
    old_done: boolean;
    old_done_id: id_t;
    old_busy: boolean;
    old_owner: boolean;
    old_cmd_valid: boolean;
    old_cmd_id: id_t;
    take: boolean;
    stray: boolean;
  begin
    was_reset := clk_end_reset();
    old_done := done;
    if old_done then
      old_done_id := done_id;
    end;
    old_busy := core_busy;
    old_owner := owner;
    old_cmd_valid := cmd_valid;
    if old_cmd_valid then
      old_cmd_id := cmd_id;
    end;
    pulse_cut := false;

    -- core registers
    if !core_reset() then
      done := false;
      undefine done_id;
      if old_cmd_valid then
        assert !deciding "command while the core decides another";
        assert legit[old_cmd_id] "command that APB did not send, or sent before a reset";
        legit[old_cmd_id] := false;
        deciding := true;
        decide_id := old_cmd_id;
      elsif answer then
        deciding := false;
        done := true;
        done_id := decide_id;
        undefine decide_id;
      end;
    end;

    -- clk end of the crossing
    take := false;
    stray := false;
    if !was_reset then
      cmd_valid := false;
      undefine cmd_id;
      if req_sync != req_seen then
        stray := old_owner;
        take := !old_owner & !old_busy;
      end;
      if take then
        req_seen := req_sync;
        owner := true;
        cmd_valid := true;
        cmd_id := req_payload;
      elsif old_owner & old_done then
        owner := false;
        result_id := old_done_id;
        ack_toggle := !ack_toggle;
      end;
      req_sync := req_meta;
      req_meta := req_toggle;
      clk_up := true;
    end;

    -- busy flag, set while the core holds a command
    if !busy_flag_reset() then
      if old_done then
        assert old_busy "answer without a command";
        core_busy := false;
      end;
      if old_cmd_valid & !core_reset() then
        core_busy := true;
      end;
    end;

    -- A request taken here reaches the core only if no reset clears this
    -- end right after the edge.
    step_synchronizers(CLK, arrive);
    assert !stray | clk_end_reset() "request while the last one is open";
    apply_resets();
    note_resets();
    if take & clk_end_reset() then
      pulse_cut := true;
    end;
  end;
end;


liveness "every APB access ends" access = IDLE;
liveness "the crossing comes up" core_up();
cover "an access answered" answer_ready() & access = WAIT;
cover "a stale answer discarded" done & !owner & !clk_end_reset();
cover "a request cut with its pulse" pulse_cut;
