const
  ASSOCIATIONS: 2;
  PN_LAST: 2;

  -- false lets reg_rst_n end before clk_1g has seen reg_req low
  REG_RESET_HELD: true;

type
  assoc_t: 0..ASSOCIATIONS - 1;
  pn_t: 0..PN_LAST;
  used_t: -1..PN_LAST;
  op_t: enum { PERMIT, ENABLE, DISABLE, PN_WRITE, PN_READ };

  message_t: record
    op: op_t;
    index: assoc_t;
    value: pn_t;
    current: boolean;
  end;

  answer_t: record
    refused: boolean;
    value: pn_t;
    current: boolean;
  end;

  host_state_t: enum { H_IDLE, H_WAIT };
  reg_state_t: enum { R_IDLE, R_REQUEST, R_WRITE, R_RELEASE };
  core_state_t: enum { C_IDLE, C_BUSY, C_DRAIN, C_ACK };

  lookup_t: record
    valid: boolean;
    index: assoc_t;
    value: pn_t;
  end;

var
  host_state: host_state_t;
  host_request: message_t;
  host_synced: boolean;

  reg_in_reset: boolean;
  reg_state: reg_state_t;
  reg_req: boolean;
  reg_message: message_t;
  reg_abandoned: boolean;
  ack_seen: boolean;
  core_down_caught: boolean;
  core_down_seen: boolean;

  core_in_reset: boolean;
  core_state: core_state_t;
  core_armed: boolean;
  core_abandoned: boolean;
  core_message: message_t;
  core_answer: answer_t;
  req_seen: boolean;

  enabled: array [assoc_t] of boolean;
  pn: array [assoc_t] of pn_t;
  lookup: lookup_t;

  last_used: array [assoc_t] of used_t;
  key_pending: array [assoc_t] of boolean;
  data_unsafe: boolean;
  quiet: boolean;

function core_ack(): boolean;
begin
  return core_state = C_ACK;
end;

procedure answer_host(refused: boolean; value: pn_t; current: boolean; refused_by_reset: boolean);
begin
  assert host_state = H_WAIT "answer without a request";
  assert current "answer belongs to an earlier request";
  if !refused & host_request.op = PN_READ then
    assert !isundefined(value) "read data lost";
  endif;
  host_state := H_IDLE;
  undefine host_request;
  host_synced := !refused_by_reset;
end;

procedure core_capture();
begin
  assert !data_unsafe "core captures data that changed under a seen request";
  core_message := reg_message;
  core_state := C_BUSY;
  core_abandoned := false;
end;

procedure core_sees_request(level: boolean);
begin
  req_seen := level;
  if !level then
    data_unsafe := false;
  endif;
  if core_in_reset then
    return;
  endif;
  if !level then
    core_armed := true;
    if core_state = C_BUSY | core_state = C_DRAIN then
      core_abandoned := true;
    elsif core_state = C_ACK then
      core_state := C_IDLE;
      undefine core_answer;
      undefine core_message;
    endif;
  else
    assert core_state != C_ACK "request raised while acknowledge high";
    assert !((core_state = C_BUSY | core_state = C_DRAIN) & !core_abandoned) "request raised during a transfer";
    if core_state = C_IDLE & core_armed then
      core_capture();
    endif;
  endif;
end;

procedure core_finish();
begin
  if core_abandoned then
    core_state := C_IDLE;
    core_abandoned := false;
    undefine core_answer;
    undefine core_message;
    if req_seen & core_armed then
      core_capture();
    endif;
  else
    core_state := C_ACK;
  endif;
end;

procedure reg_sees_acknowledge(level: boolean);
begin
  ack_seen := level;
  if reg_in_reset then
    return;
  endif;
  if level then
    assert reg_state != R_RELEASE | reg_abandoned "acknowledge raised after request dropped";
    assert reg_state != R_WRITE "acknowledge raised during key write";
    assert reg_state != R_IDLE "acknowledge raised while idle";
    if reg_state = R_REQUEST then
      assert core_answer.current "stale answer";
      reg_req := false;
      if reg_message.op = PERMIT & !core_answer.refused then
        reg_state := R_WRITE;
      else
        answer_host(core_answer.refused, core_answer.value, core_answer.current, false);
        reg_state := R_RELEASE;
      endif;
    endif;
  else
    assert reg_state != R_REQUEST "acknowledge dropped before request";
    if reg_state = R_RELEASE & !core_down_seen then
      reg_state := R_IDLE;
      reg_abandoned := false;
      undefine reg_message;
    endif;
  endif;
end;

procedure reg_abandons_transfer();
begin
  reg_req := false;
  reg_abandoned := true;
  key_pending[reg_message.index] := false;
  answer_host(true, 0, reg_message.current, true);
  reg_state := R_RELEASE;
end;

startstate "power up"
begin
  host_state := H_IDLE;
  undefine host_request;
  host_synced := true;

  reg_in_reset := false;
  reg_state := R_IDLE;
  reg_req := false;
  undefine reg_message;
  reg_abandoned := false;
  ack_seen := false;
  core_down_caught := false;
  core_down_seen := false;

  core_in_reset := false;
  core_state := C_IDLE;
  core_armed := true;
  core_abandoned := false;
  undefine core_message;
  undefine core_answer;
  req_seen := false;

  for i: assoc_t do
    enabled[i] := false;
    pn[i] := 0;
    last_used[i] := -1;
    key_pending[i] := false;
  end;
  lookup.valid := false;
  undefine lookup.index;
  undefine lookup.value;
  data_unsafe := false;
  quiet := false;
end;

-- host requests

ruleset o: op_t; i: assoc_t; v: pn_t do
  rule "host request"
    host_state = H_IDLE & !reg_in_reset
    & (o = PN_WRITE | v = 0)
    & (o != PN_WRITE | (host_synced & v > last_used[i] & !enabled[i]))
  ==>
  begin
    host_request.op := o;
    host_request.index := i;
    if o = PN_WRITE then
      host_request.value := v;
    else
      undefine host_request.value;
    endif;
    host_request.current := true;
    if !isundefined(reg_message.current) then
      reg_message.current := false;
    endif;
    if !isundefined(core_message.current) then
      core_message.current := false;
    endif;
    if !isundefined(core_answer.current) then
      core_answer.current := false;
    endif;
    host_state := H_WAIT;
  end;
end;

-- register side on clk_reg

rule "reg start transfer"
  !reg_in_reset & reg_state = R_IDLE & host_state = H_WAIT & !core_down_seen & !ack_seen
==>
begin
  if req_seen then
    data_unsafe := true;
  endif;
  reg_message := host_request;
  reg_req := true;
  reg_state := R_REQUEST;
end;

rule "reg refuses while core in reset"
  !reg_in_reset & reg_state = R_IDLE & host_state = H_WAIT & core_down_seen
==>
begin
  answer_host(true, 0, true, true);
end;

rule "reg leaves release after core reset"
  !reg_in_reset & reg_state = R_RELEASE & !ack_seen & !core_down_seen
==>
begin
  reg_state := R_IDLE;
  reg_abandoned := false;
  undefine reg_message;
end;

rule "reg writes key word"
  !reg_in_reset & reg_state = R_WRITE
==>
begin
  assert !enabled[reg_message.index] "key write to an enabled association";
  assert !(lookup.valid & lookup.index = reg_message.index) "key write under a lookup";
  assert key_pending[reg_message.index] "key write without a permit";
  key_pending[reg_message.index] := false;
  last_used[reg_message.index] := -1;
  answer_host(false, 0, reg_message.current, false);
  reg_state := R_RELEASE;
end;

-- level synchronizers

rule "sync reg_req into clk_1g"
  req_seen != reg_req
==>
begin
  core_sees_request(reg_req);
end;

rule "sync acknowledge into clk_reg"
  ack_seen != core_ack()
==>
begin
  reg_sees_acknowledge(core_ack());
end;

rule "clk_reg view catches core reset"
  core_down_caught
==>
begin
  core_down_caught := false;
  core_down_seen := true;
  if !reg_in_reset & reg_state = R_REQUEST then
    reg_abandons_transfer();
  endif;
end;

-- The view stays low for at least two clk_reg cycles after it catches a reset, and clk_1g samples reg_req many times in that time.
rule "clk_reg view releases core reset"
  core_down_seen & !core_down_caught & !core_in_reset & req_seen = reg_req
==>
begin
  core_down_seen := false;
end;

-- core side on clk_1g

rule "core executes"
  !core_in_reset & core_state = C_BUSY
==>
var
  i: assoc_t;
begin
  i := core_message.index;
  core_answer.current := core_message.current;
  core_answer.refused := false;
  undefine core_answer.value;
  switch core_message.op
  case PERMIT:
    if enabled[i] then
      core_answer.refused := true;
    elsif !core_abandoned & !reg_in_reset & reg_state = R_REQUEST & core_message.current then
      key_pending[i] := true;
    endif;
  case ENABLE:
    if enabled[i] then
      core_answer.refused := true;
    else
      assert !key_pending[i] "enable during a permitted key write";
      enabled[i] := true;
    endif;
  case DISABLE:
    enabled[i] := false;
  case PN_WRITE:
    if enabled[i] then
      core_answer.refused := true;
    else
      assert !(lookup.valid & lookup.index = i) "packet-number write under a lookup";
      pn[i] := core_message.value;
    endif;
  case PN_READ:
    core_answer.value := pn[i];
  endswitch;
  if core_message.op = DISABLE then
    core_state := C_DRAIN;
  else
    core_finish();
  endif;
end;

rule "core disable drained"
  !core_in_reset & core_state = C_DRAIN
  & !(lookup.valid & lookup.index = core_message.index)
==>
begin
  core_finish();
end;

-- one lookup stream

ruleset i: assoc_t do
  rule "lookup reads association"
    !core_in_reset & !lookup.valid
  ==>
  begin
    if enabled[i] then
      assert !key_pending[i] "lookup of an association under key write";
      if pn[i] != PN_LAST then
        lookup.valid := true;
        lookup.index := i;
        lookup.value := pn[i];
      endif;
    endif;
  end;
end;

rule "lookup writes next packet number"
  !core_in_reset & lookup.valid
==>
var
  i: assoc_t;
begin
  i := lookup.index;
  assert lookup.value > last_used[i] "packet number reused under one key";
  last_used[i] := lookup.value;
  pn[i] := lookup.value + 1;
  lookup.valid := false;
  undefine lookup.index;
  undefine lookup.value;
end;

-- resets

rule "reg_rst_n asserted"
  !quiet & !reg_in_reset
==>
begin
  reg_in_reset := true;
  reg_req := false;
  reg_state := R_IDLE;
  reg_abandoned := false;
  host_state := H_IDLE;
  undefine host_request;
  host_synced := false;
  for i: assoc_t do
    key_pending[i] := false;
  end;
end;

rule "reg_rst_n released"
  reg_in_reset & (!REG_RESET_HELD | !req_seen)
==>
begin
  reg_in_reset := false;
  if !req_seen then
    undefine reg_message;
  endif;
  for i: assoc_t do
    key_pending[i] := false;
  end;
end;

rule "core_rst_n asserted"
  !quiet & !core_in_reset
==>
begin
  core_in_reset := true;
  core_down_caught := true;
  core_state := C_IDLE;
  core_abandoned := false;
  undefine core_message;
  undefine core_answer;
  for i: assoc_t do
    enabled[i] := false;
  end;
  lookup.valid := false;
  undefine lookup.index;
  undefine lookup.value;
end;

rule "core_rst_n released"
  core_in_reset
==>
begin
  core_in_reset := false;
  core_armed := !req_seen;
end;

rule "resets stop"
  !quiet
==>
begin
  quiet := true;
end;

-- properties

invariant "core idle with a request pending"
  !(!core_in_reset & core_state = C_IDLE & core_armed & req_seen);

invariant "permitted key write on an enabled association"
  forall i: assoc_t do !(key_pending[i] & enabled[i]) end;

liveness "every request answered once resets stop"
  quiet & host_state = H_IDLE & reg_state = R_IDLE & core_state = C_IDLE;
