-- Command crossing between pclk and clk, with both resets

-- 0 is the design. 1 resets each end by its own reset only and has no
-- up handshake. 2 also clears the core-busy flag on presetn.
const VARIANT: 0;

-- reset assertions per trace, and command ids (0 is the reset value)
const MAX_RESETS: 4;
const IDS: 3;

type
  id_t: 0..IDS;
  stage_t: 0..2;
  count_t: 0..MAX_RESETS;
  pin_t: enum { CORE_PIN, APB_PIN };
  domain_t: enum { PCLK, CLK, NO_DOMAIN };
  access_t: enum { IDLE, WAIT };

var
  -- reset pins and their synchronizers, 2 means released
  pin_low: array [pin_t] of boolean;
  sync_pclk: array [pin_t] of stage_t;
  sync_clk: array [pin_t] of stage_t;
  resets_used: count_t;

  -- an assertion reaches the second domain a little later, which may
  -- take one more edge before it is cleared
  skew_domain: domain_t;
  skew_pin: pin_t;
  skew_edge_taken: boolean;

  -- APB slave
  access: access_t;
  access_id: id_t;
  next_id: id_t;

  -- pclk end of the crossing
  req_toggle: boolean;
  req_payload: id_t;
  req_pending: boolean;
  ack_meta: boolean;
  ack_sync: boolean;
  ack_seen: boolean;
  up_meta: boolean;
  up_sync: boolean;
  resp_valid: boolean;
  resp_id: id_t;

  -- clk end of the crossing
  req_meta: boolean;
  req_sync: boolean;
  req_seen: boolean;
  cmd_valid: boolean;
  cmd_id: id_t;
  owner: boolean;
  ack_toggle: boolean;
  result_id: id_t;
  clk_up: boolean;

  -- reset by the core reset only, so that presetn alone keeps track of
  -- a command that the core is still deciding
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


-- reset conditions of each part
function pclk_end_reset(): boolean;
begin
  if VARIANT = 1 then
    return sync_pclk[APB_PIN] < 2;
  end;
  return sync_pclk[APB_PIN] < 2 | sync_pclk[CORE_PIN] < 2;
end;

function clk_end_reset(): boolean;
begin
  if VARIANT = 1 then
    return sync_clk[CORE_PIN] < 2;
  end;
  return sync_clk[APB_PIN] < 2 | sync_clk[CORE_PIN] < 2;
end;

function core_reset(): boolean;
begin
  return sync_clk[CORE_PIN] < 2;
end;

function apb_reset(): boolean;
begin
  return sync_pclk[APB_PIN] < 2;
end;

function busy_flag_reset(): boolean;
begin
  if VARIANT = 2 then
    return clk_end_reset();
  end;
  return core_reset();
end;

-- what the APB slave sees as "core up"
function core_up(): boolean;
begin
  if VARIANT = 1 then
    return !pclk_end_reset();
  end;
  return up_sync;
end;


-- asynchronous clears, held while each reset is asserted. The held
-- payload and result are datapath registers without a reset, so that a
-- reset of one end never changes data that the other end may sample.
procedure apply_resets();
begin
  if apb_reset() then
    access := IDLE;
    undefine access_id;
  end;

  if pclk_end_reset() then
    req_toggle := false;
    req_pending := false;
    ack_meta := false;
    ack_sync := false;
    ack_seen := false;
    up_meta := false;
    up_sync := false;
    resp_valid := false;
    undefine resp_id;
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
  end;

  if busy_flag_reset() then
    core_busy := false;
  end;

  if core_reset() then
    cmd_valid := false;
    undefine cmd_id;
    deciding := false;
    undefine decide_id;
    done := false;
    undefine done_id;
  end;
end;

procedure clear_domain(pin: pin_t; domain: domain_t);
begin
  if domain = PCLK then
    sync_pclk[pin] := 0;
  else
    sync_clk[pin] := 0;
  end;
  if access = WAIT then
    reset_during_access := true;
  end;
  apply_resets();

  -- once the clk end is cleared, only a command already on its way to
  -- the core may still be executed
  if clk_end_reset() then
    for id: id_t do
      if !cmd_valid | id != cmd_id then
        legit[id] := false;
      end;
    end;
  end;
end;

function edge_allowed(domain: domain_t): boolean;
begin
  return skew_domain != domain | !skew_edge_taken;
end;

procedure note_edge(domain: domain_t);
begin
  if skew_domain = domain then
    skew_edge_taken := true;
  end;
end;


startstate "power-up in reset"
begin
  for pin: pin_t do
    pin_low[pin] := true;
    sync_pclk[pin] := 0;
    sync_clk[pin] := 0;
  end;
  resets_used := 0;
  skew_domain := NO_DOMAIN;
  undefine skew_pin;
  skew_edge_taken := false;
  next_id := 1;
  for id: id_t do
    legit[id] := false;
  end;
  reset_during_access := false;
  core_busy := false;
  undefine req_payload;
  undefine result_id;
  apply_resets();
end;


-- reset pins
ruleset pin: pin_t; first: domain_t do
  rule "reset asserted"
    !pin_low[pin] & first != NO_DOMAIN & skew_domain = NO_DOMAIN & resets_used < MAX_RESETS
  ==>
  begin
    pin_low[pin] := true;
    resets_used := resets_used + 1;
    skew_pin := pin;
    skew_edge_taken := false;
    if first = PCLK then
      skew_domain := CLK;
    else
      skew_domain := PCLK;
    end;
    clear_domain(pin, first);
  end;
end;

rule "reset reaches the second domain"
  skew_domain != NO_DOMAIN
==>
begin
  clear_domain(skew_pin, skew_domain);
  skew_domain := NO_DOMAIN;
  undefine skew_pin;
  skew_edge_taken := false;
end;

ruleset pin: pin_t do
  rule "reset released"
    pin_low[pin] & skew_domain = NO_DOMAIN
  ==>
  begin
    pin_low[pin] := false;
  end;
end;


-- pclk edge, with or without a new APB access
ruleset start: boolean do
  rule "pclk edge"
    edge_allowed(PCLK) & (start -> access = IDLE)
  ==>
  var
    was_reset: boolean;
    up: boolean;
    old_resp_valid: boolean;
    old_ack_sync: boolean;
    old_pending: boolean;
  begin
    note_edge(PCLK);
    was_reset := pclk_end_reset();
    up := core_up();
    old_resp_valid := resp_valid;
    old_ack_sync := ack_sync;
    old_pending := req_pending;

    -- APB slave
    if !apb_reset() then
      if access = WAIT then
        if old_resp_valid then
          assert resp_id = access_id "answer of another command";
          access := IDLE;
          undefine access_id;
        elsif !up then
          assert reset_during_access "error answer without a reset";
          access := IDLE;
          undefine access_id;
        end;
      else
        assert !old_resp_valid "answer without an access";
        if start & up & !old_pending then
          access := WAIT;
          access_id := next_id;
          reset_during_access := false;
          req_payload := next_id;
          req_toggle := !req_toggle;
          req_pending := true;
          assert !legit[next_id] "command id reused too early";
          legit[next_id] := true;
          next_id := next_id % IDS + 1;
        end;
      end;
    end;

    -- pclk end of the crossing
    if !was_reset then
      resp_valid := false;
      undefine resp_id;
      if old_ack_sync != ack_seen then
        assert old_pending "acknowledge without a request";
        ack_seen := old_ack_sync;
        req_pending := false;
        undefine req_payload;
        resp_valid := true;
        resp_id := result_id;
        undefine result_id;
      end;
      ack_sync := ack_meta;
      ack_meta := ack_toggle;
      up_sync := up_meta;
      up_meta := clk_up;
    end;

    -- reset synchronizers
    for pin: pin_t do
      if !pin_low[pin] & sync_pclk[pin] < 2 then
        sync_pclk[pin] := sync_pclk[pin] + 1;
      end;
    end;
    apply_resets();
  end;
end;


-- clk edge, the core answering its command now or later
ruleset answer: boolean do
  rule "clk edge"
    edge_allowed(CLK) & (answer -> deciding)
  ==>
  var
    was_reset: boolean;
    old_done: boolean;
    old_done_id: id_t;
    old_busy: boolean;
    issue: boolean;
  begin
    note_edge(CLK);
    was_reset := clk_end_reset();
    old_done := done;
    if old_done then
      old_done_id := done_id;
    end;
    old_busy := core_busy;

    -- core registers
    if !core_reset() then
      done := false;
      undefine done_id;
      if cmd_valid then
        assert !deciding "command while the core decides another";
        assert legit[cmd_id] "command that APB did not send, or sent before a reset";
        legit[cmd_id] := false;
        deciding := true;
        decide_id := cmd_id;
      elsif answer then
        deciding := false;
        done := true;
        done_id := decide_id;
        undefine decide_id;
      end;
    end;

    -- clk end of the crossing
    issue := false;
    if !was_reset then
      if old_done & owner then
        owner := false;
        result_id := old_done_id;
        ack_toggle := !ack_toggle;
      end;
      if req_sync != req_seen then
        assert !owner "request while the last one is open";
        if !old_busy then
          req_seen := req_sync;
          owner := true;
          issue := true;
        end;
      end;
      req_sync := req_meta;
      req_meta := req_toggle;
      clk_up := true;
    end;

    -- command pulse and busy flag, on the core side of the clk end
    if !core_reset() then
      cmd_valid := issue;
      if issue then
        cmd_id := req_payload;
      else
        undefine cmd_id;
      end;
    end;
    if !busy_flag_reset() then
      if old_done then
        assert old_busy "answer without a command";
        core_busy := false;
      end;
      if issue then
        core_busy := true;
      end;
    end;

    -- reset synchronizers
    for pin: pin_t do
      if !pin_low[pin] & sync_clk[pin] < 2 then
        sync_clk[pin] := sync_clk[pin] + 1;
      end;
    end;
    apply_resets();
  end;
end;


liveness "every APB access ends" access = IDLE;
liveness "the crossing comes up" core_up();
cover "an access answered" resp_valid & access = WAIT;
cover "a stale answer discarded" done & !owner & !clk_end_reset();
