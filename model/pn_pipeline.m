const
  ASSOCIATIONS: 2;
  PN_LAST: 3;
  LOOKUP_SPACING: 4;
  SLOT_WAIT_LIMIT: 1;
  DRAIN_LIMIT: 4;

type
  assoc_t: 0..ASSOCIATIONS - 1;
  pick_t: 0..ASSOCIATIONS;
  pn_t: 0..PN_LAST;
  used_t: -1..PN_LAST;
  since_t: 1..LOOKUP_SPACING;
  command_t: enum { NO_COMMAND, PERMIT, ENABLE, DISABLE, PN_READ, PN_WRITE };
  engine_t: enum { E_IDLE, E_READ_SLOT, E_READ_DATA, E_WRITE_SLOT, E_DRAIN, E_DONE };

  stage_t: record
    valid: boolean;
    index: assoc_t;
    value: pn_t;
  end;

var
  enabled: array [assoc_t] of boolean;
  pn: array [assoc_t] of pn_t;
  ram_out: pn_t;

  since: since_t;
  control_stage: stage_t;
  read_stage: stage_t;
  data_stage: stage_t;
  write_stage: stage_t;

  engine: engine_t;
  engine_index: assoc_t;
  engine_value: pn_t;
  engine_refused: boolean;
  engine_wait: 0..DRAIN_LIMIT + 1;

  last_used: array [assoc_t] of used_t;
  key_pending: array [assoc_t] of boolean;
  expected_read: pn_t;

procedure clear_stage(var stage: stage_t);
begin
  stage.valid := false;
  undefine stage.index;
  undefine stage.value;
end;

procedure move_stage(var target: stage_t; source: stage_t);
begin
  if source.valid then
    target.valid := true;
    target.index := source.index;
    if isundefined(source.value) then
      undefine target.value;
    else
      target.value := source.value;
    endif;
  else
    clear_stage(target);
  endif;
end;

function holds(stage: stage_t; i: assoc_t): boolean;
begin
  return stage.valid & stage.index = i;
end;

function in_flight(i: assoc_t): boolean;
begin
  return holds(read_stage, i) | holds(data_stage, i) | holds(write_stage, i);
end;

startstate "power up"
begin
  for i: assoc_t do
    enabled[i] := false;
    pn[i] := 0;
    last_used[i] := -1;
    key_pending[i] := false;
  end;
  undefine ram_out;
  since := LOOKUP_SPACING;
  clear_stage(control_stage);
  clear_stage(read_stage);
  clear_stage(data_stage);
  clear_stage(write_stage);
  engine := E_IDLE;
  undefine engine_index;
  undefine engine_value;
  undefine engine_refused;
  engine_wait := 0;
  undefine expected_read;
end;

-- One rule is one clk_1g cycle. lk = ASSOCIATIONS means no lookup this cycle.
ruleset lk: pick_t; c: command_t; ci: assoc_t; cv: pn_t do
  rule "clock"
    (lk = ASSOCIATIONS | since = LOOKUP_SPACING)
    & (c = NO_COMMAND | engine = E_IDLE)
    & (c != NO_COMMAND | (ci = 0 & cv = 0))
    & (c = PN_WRITE | cv = 0)
    & (c != PN_WRITE | (!enabled[ci] & cv > last_used[ci]))
  ==>
  var
    ram_read: boolean;
    ram_write: boolean;
    engine_access: boolean;
    next_ram_valid: boolean;
    next_ram_out: pn_t;
    next_enabled: array [assoc_t] of boolean;
    next_control: stage_t;
    next_read: stage_t;
    next_data: stage_t;
    next_write: stage_t;
    i: assoc_t;
  begin
    next_enabled := enabled;
    next_ram_valid := false;
    clear_stage(next_control);
    clear_stage(next_read);
    clear_stage(next_data);
    clear_stage(next_write);

    -- packet-number memory port
    ram_read := read_stage.valid;
    ram_write := write_stage.valid;
    engine_access := !ram_read & !ram_write & (engine = E_READ_SLOT | engine = E_WRITE_SLOT);
    assert !(ram_read & ram_write) "lookup read meets lookup write";

    if ram_read then
      next_ram_valid := true;
      next_ram_out := pn[read_stage.index];
    endif;

    -- take data
    if data_stage.valid then
      assert !isundefined(ram_out) "lookup data lost";
      assert ram_out = pn[data_stage.index] "lookup took a stale packet number";
      if ram_out != PN_LAST then
        next_write.valid := true;
        next_write.index := data_stage.index;
        next_write.value := ram_out + 1;
      endif;
    endif;

    -- write next packet number
    if ram_write then
      i := write_stage.index;
      assert write_stage.value - 1 > last_used[i] "packet number reused under one key";
      last_used[i] := write_stage.value - 1;
      pn[i] := write_stage.value;
    endif;

    -- control flops and association macros
    if control_stage.valid then
      i := control_stage.index;
      if enabled[i] then
        assert !key_pending[i] "lookup reads a macro under key write";
        next_read.valid := true;
        next_read.index := i;
      endif;
    endif;

    if read_stage.valid then
      next_data.valid := true;
      next_data.index := read_stage.index;
    endif;

    -- register-side engine
    switch engine
    case E_READ_SLOT:
      engine_wait := engine_wait + 1;
      if engine_access then
        next_ram_valid := true;
        next_ram_out := pn[engine_index];
        expected_read := pn[engine_index];
        engine := E_READ_DATA;
      endif;
    case E_READ_DATA:
      assert ram_out = expected_read "register read data lost";
      engine_value := ram_out;
      undefine expected_read;
      engine := E_DONE;
    case E_WRITE_SLOT:
      engine_wait := engine_wait + 1;
      if engine_access then
        assert !enabled[engine_index] "packet-number write to an enabled association";
        assert !in_flight(engine_index) "packet-number write under a lookup";
        pn[engine_index] := engine_value;
        engine := E_DONE;
      endif;
    case E_DRAIN:
      engine_wait := engine_wait + 1;
      if !in_flight(engine_index) then
        engine := E_DONE;
      endif;
    case E_DONE:
      engine := E_IDLE;
      engine_wait := 0;
      undefine engine_index;
      undefine engine_value;
      undefine engine_refused;
    endswitch;
    assert engine_wait <= DRAIN_LIMIT "register access waits too long";
    if engine = E_READ_SLOT | engine = E_WRITE_SLOT then
      assert engine_wait <= SLOT_WAIT_LIMIT "no free memory cycle";
    endif;

    -- new command
    if c != NO_COMMAND then
      for j: assoc_t do
        key_pending[j] := false;
      end;
      engine_index := ci;
      engine_refused := false;
      engine_wait := 0;
      switch c
      case PERMIT:
        if enabled[ci] then
          engine_refused := true;
        else
          key_pending[ci] := true;
        endif;
        engine := E_DONE;
      case ENABLE:
        if enabled[ci] then
          engine_refused := true;
        else
          next_enabled[ci] := true;
        endif;
        engine := E_DONE;
      case DISABLE:
        next_enabled[ci] := false;
        engine := E_DRAIN;
      case PN_READ:
        engine := E_READ_SLOT;
      case PN_WRITE:
        if enabled[ci] then
          engine_refused := true;
          engine := E_DONE;
        else
          engine_value := cv;
          engine := E_WRITE_SLOT;
        endif;
      endswitch;
    endif;

    -- new lookup
    if lk != ASSOCIATIONS then
      next_control.valid := true;
      next_control.index := lk;
      since := 1;
    elsif since < LOOKUP_SPACING then
      since := since + 1;
    endif;

    enabled := next_enabled;
    if next_ram_valid then
      ram_out := next_ram_out;
    else
      undefine ram_out;
    endif;
    move_stage(control_stage, next_control);
    move_stage(read_stage, next_read);
    move_stage(data_stage, next_data);
    move_stage(write_stage, next_write);
  end;
end;
