-- Access pipeline, cycle by cycle

const
  REQ_DEPTH : 2;
  RET_DEPTH : 2;
  SKID_DEPTH : 3;
  -- cycles without a stall before an acceptance for which the exact latency must hold
  QUIET_CYCLES : REQ_DEPTH;
  READS_MAX : 15;
  STUCK_MAX : 8;

type
  -- W0 and W1 are words 0 and 1 of bank 0, W2 is word 0 of bank 1
  word_t : 0..2;
  kind_t : enum {
    PRIVATE_READ,    -- lane 0 to W0, lane 1 to W2, one pass
    PRIVATE_WRITE,   -- lane 0 to W0, lane 1 to W2, one pass
    VECTOR_READ_2,   -- lane 0 to W0, lane 1 to W1, two passes
    VECTOR_WRITE_2,  -- both lanes to W1, two passes, lane 1 wins
    VECTOR_READ_M,   -- both lanes to W1, merged in one pass
    READ_MASKED      -- mask zero, one empty pass
  };
  input_t : enum { NONE, PR, PW, VR2, VW2, VRM, RZ };
  pass_t : record
    valid : boolean;
    kind : kind_t;
    index : 0..1;
    value : boolean;
    watched : boolean;
  end;
  slot_t : record
    valid : boolean;
    last : boolean;
    watched : boolean;
    lane0 : boolean;
    lane1 : boolean;
  end;
  count_t : 0..REQ_DEPTH;

var
  -- command register
  held : pass_t;

  -- scheduler
  hold_top : boolean;
  queue_count : count_t;

  -- forward register
  forward : pass_t;

  -- quad pipeline
  quad_in : pass_t;
  hold_quad : boolean;
  request_queue : array [0..REQ_DEPTH - 1] of pass_t;
  request_count : count_t;
  bank_out : slot_t;
  capture : slot_t;
  return_queue : array [0..RET_DEPTH - 1] of slot_t;
  return_count : 0..RET_DEPTH;
  quad_out : slot_t;
  memory : array [word_t] of boolean;

  -- top return port
  assembly : slot_t;
  read_return : slot_t;
  skid : array [0..SKID_DEPTH - 1] of slot_t;
  skid_count : 0..SKID_DEPTH;

  -- checker
  reference : array [word_t] of boolean;
  reads_open : 0..READS_MAX;
  watch_active : boolean;
  watch_ahead : 0..READS_MAX;
  watch_expect0 : boolean;
  watch_expect1 : boolean;
  watch_timed : boolean;
  watch_age : 0..15;
  watch_passes : 1..2;
  quiet : 0..QUIET_CYCLES;
  stuck : 0..STUCK_MAX;

function passes(k : kind_t) : 1..2;
begin
  if k = VECTOR_READ_2 | k = VECTOR_WRITE_2 then
    return 2;
  endif;
  return 1;
end;

function is_read(k : kind_t) : boolean;
begin
  return k != PRIVATE_WRITE & k != VECTOR_WRITE_2;
end;

function kind_of(i : input_t) : kind_t;
begin
  switch i
    case PR: return PRIVATE_READ;
    case PW: return PRIVATE_WRITE;
    case VR2: return VECTOR_READ_2;
    case VW2: return VECTOR_WRITE_2;
    case VRM: return VECTOR_READ_M;
  else
    return READ_MASKED;
  endswitch;
end;

procedure clear_pass(var p : pass_t);
begin
  undefine p;
  p.valid := false;
end;

procedure clear_slot(var s : slot_t);
begin
  undefine s;
  s.valid := false;
end;

-- Step the request queue occupancy by one cycle
function next_count(count : count_t; arrival : boolean; held_quad : boolean) : 0..REQ_DEPTH + 1;
begin
  if held_quad then
    return count + (arrival ? 1 : 0);
  elsif count > 0 then
    return count - 1 + (arrival ? 1 : 0);
  else
    return 0;
  endif;
end;

-- Apply the writes of a pass and read its lanes
procedure access_bank(p : pass_t; var out : slot_t);
begin
  clear_slot(out);
  if !p.valid then
    return;
  endif;
  switch p.kind
    case PRIVATE_WRITE:
      memory[0] := p.value;
      memory[2] := p.value;
    case VECTOR_WRITE_2:
      -- lane 0 writes the complement in pass 0, lane 1 the value in pass 1
      memory[1] := (p.index = 0) ? !p.value : p.value;
  else
    out.valid := true;
    out.last := p.index = passes(p.kind) - 1;
    out.watched := p.watched;
    if p.watched then
      switch p.kind
        case PRIVATE_READ:
          out.lane0 := memory[0];
          out.lane1 := memory[2];
        case VECTOR_READ_2:
          out.lane0 := (p.index = 0) ? memory[0] : false;
          out.lane1 := (p.index = 1) ? memory[1] : false;
        case VECTOR_READ_M:
          out.lane0 := memory[1];
          out.lane1 := memory[1];
      else
        out.lane0 := false;
        out.lane1 := false;
      endswitch;
    endif;
  endswitch;
end;

startstate
begin
  clear_pass(held);
  hold_top := false;
  queue_count := 0;
  clear_pass(forward);
  clear_pass(quad_in);
  hold_quad := false;
  for i : 0..REQ_DEPTH - 1 do
    clear_pass(request_queue[i]);
  endfor;
  request_count := 0;
  clear_slot(bank_out);
  clear_slot(capture);
  for i : 0..RET_DEPTH - 1 do
    clear_slot(return_queue[i]);
  endfor;
  return_count := 0;
  clear_slot(quad_out);
  clear_slot(assembly);
  clear_slot(read_return);
  for i : 0..SKID_DEPTH - 1 do
    clear_slot(skid[i]);
  endfor;
  skid_count := 0;
  for w : word_t do
    memory[w] := false;
    reference[w] := false;
  endfor;
  reads_open := 0;
  watch_active := false;
  undefine watch_ahead;
  undefine watch_expect0;
  undefine watch_expect1;
  watch_timed := false;
  undefine watch_age;
  undefine watch_passes;
  quiet := QUIET_CYCLES;
  stuck := 0;
end;

ruleset command : input_t; watch : boolean; rd_ready : boolean do
rule "clock edge"
  !watch | (command != NONE & !watch_active & is_read(kind_of(command)))
==>
var
  occupancy_next : 0..REQ_DEPTH + 1;
  occupancy_arrival : 0..REQ_DEPTH + 1;
  may_issue : boolean;
  last_pass : boolean;
  cmd_ready : boolean;
  issue : pass_t;
  bank_in : pass_t;
  bank_slot : slot_t;
  to_quad_out : slot_t;
  arrival : slot_t;
  complete : slot_t;
  stall : boolean;
  taken : boolean;
  moved : boolean;
  kind : kind_t;
begin
  -- predict the occupancy met by this cycle's pass, assuming a hold then
  occupancy_next := next_count(queue_count, quad_in.valid, hold_quad);
  occupancy_arrival := next_count(occupancy_next, forward.valid, hold_top);
  may_issue := held.valid & occupancy_arrival < REQ_DEPTH & (hold_top | occupancy_arrival = 0);
  last_pass := held.valid & held.index = passes(held.kind) - 1;
  cmd_ready := !held.valid | (may_issue & last_pass);
  stall := read_return.valid & !rd_ready;
  taken := read_return.valid & rd_ready;

  -- issue one pass
  clear_pass(issue);
  if may_issue then
    issue := held;
  endif;

  -- take the queue head or bypass, nothing while held
  clear_pass(bank_in);
  if hold_quad then
    if quad_in.valid then
      assert request_count < REQ_DEPTH "request queue overflow";
      request_queue[request_count] := quad_in;
      request_count := request_count + 1;
    endif;
  elsif request_count > 0 then
    bank_in := request_queue[0];
    for i : 0..REQ_DEPTH - 1 do
      if i < REQ_DEPTH - 1 then
        request_queue[i] := request_queue[i + 1];
      endif;
    endfor;
    clear_pass(request_queue[REQ_DEPTH - 1]);
    request_count := request_count - 1;
    if quad_in.valid then
      request_queue[request_count] := quad_in;
      request_count := request_count + 1;
    endif;
  else
    bank_in := quad_in;
  endif;

  -- give the return queue head or bypass, nothing while held
  clear_slot(to_quad_out);
  if hold_quad then
    if capture.valid then
      assert return_count < RET_DEPTH "return queue overflow";
      return_queue[return_count] := capture;
      return_count := return_count + 1;
    endif;
  elsif return_count > 0 then
    to_quad_out := return_queue[0];
    for i : 0..RET_DEPTH - 1 do
      if i < RET_DEPTH - 1 then
        return_queue[i] := return_queue[i + 1];
      endif;
    endfor;
    clear_slot(return_queue[RET_DEPTH - 1]);
    return_count := return_count - 1;
    if capture.valid then
      return_queue[return_count] := capture;
      return_count := return_count + 1;
    endif;
  else
    to_quad_out := capture;
  endif;

  -- assemble the arriving pass
  arrival := quad_out;
  clear_slot(complete);
  if arrival.valid then
    if arrival.last then
      complete := arrival;
      if assembly.valid & arrival.watched then
        complete.lane0 := assembly.lane0 | arrival.lane0;
        complete.lane1 := assembly.lane1 | arrival.lane1;
      endif;
      clear_slot(assembly);
    else
      assembly := arrival;
    endif;
  endif;

  -- move the read return register and skid
  if taken then
    clear_slot(read_return);
  endif;
  if !read_return.valid & skid_count > 0 then
    read_return := skid[0];
    for i : 0..SKID_DEPTH - 1 do
      if i < SKID_DEPTH - 1 then
        skid[i] := skid[i + 1];
      endif;
    endfor;
    clear_slot(skid[SKID_DEPTH - 1]);
    skid_count := skid_count - 1;
    -- check order and data on entry
    if read_return.watched then
      assert watch_ahead = 0 "return out of order";
      assert read_return.lane0 = watch_expect0 & read_return.lane1 = watch_expect1 "read data";
      assert !watch_timed "exact latency missed";
      watch_active := false;
      undefine watch_ahead;
      undefine watch_expect0;
      undefine watch_expect1;
      watch_timed := false;
      undefine watch_age;
      undefine watch_passes;
    elsif watch_active then
      assert watch_ahead > 0 "watched return skipped";
      watch_ahead := watch_ahead - 1;
    endif;
    undefine read_return.lane0;
    undefine read_return.lane1;
    assert reads_open > 0 "return without a read";
    reads_open := reads_open - 1;
  endif;
  if complete.valid then
    if !read_return.valid then
      read_return := complete;
      if read_return.watched then
        assert watch_ahead = 0 "return out of order";
        assert read_return.lane0 = watch_expect0 & read_return.lane1 = watch_expect1 "read data";
        if watch_timed then
          assert watch_age + 1 = 6 + watch_passes - 1 "exact latency missed";
        endif;
        watch_active := false;
        undefine watch_ahead;
        undefine watch_expect0;
        undefine watch_expect1;
        watch_timed := false;
        undefine watch_age;
        undefine watch_passes;
      elsif watch_active then
        assert watch_ahead > 0 "watched return skipped";
        watch_ahead := watch_ahead - 1;
      endif;
      undefine read_return.lane0;
      undefine read_return.lane1;
      assert reads_open > 0 "return without a read";
      reads_open := reads_open - 1;
    else
      assert skid_count < SKID_DEPTH "skid overflow";
      skid[skid_count] := complete;
      skid_count := skid_count + 1;
    endif;
  endif;

  -- access the banks and capture
  capture := bank_out;
  access_bank(bank_in, bank_slot);
  bank_out := bank_slot;
  quad_out := to_quad_out;

  -- shift the pass registers
  quad_in := forward;
  forward := issue;

  -- update the scheduler's count
  queue_count := occupancy_next;

  -- register the hold
  hold_quad := hold_top;
  hold_top := stall;

  -- advance the command register
  moved := may_issue | taken | bank_in.valid | arrival.valid;
  if may_issue then
    if last_pass then
      clear_pass(held);
    else
      held.index := held.index + 1;
    endif;
  endif;

  -- count quiet cycles and the watched latency
  if stall then
    quiet := 0;
  elsif quiet < QUIET_CYCLES then
    quiet := quiet + 1;
  endif;
  if watch_active & watch_timed then
    if stall then
      watch_timed := false;
      undefine watch_age;
    else
      watch_age := watch_age + 1;
      assert watch_age <= 6 + watch_passes - 1 "exact latency missed";
    endif;
  endif;

  -- accept a command
  if command != NONE & cmd_ready then
    kind := kind_of(command);
    held.valid := true;
    held.kind := kind;
    held.index := 0;
    held.watched := watch;
    undefine held.value;
    switch kind
      case PRIVATE_WRITE:
        held.value := !reference[0];
        reference[0] := held.value;
        reference[2] := held.value;
      case VECTOR_WRITE_2:
        held.value := !reference[1];
        reference[1] := held.value;
    endswitch;
    if is_read(kind) then
      if watch then
        watch_active := true;
        watch_ahead := reads_open;
        watch_passes := passes(kind);
        watch_timed := quiet >= QUIET_CYCLES;
        watch_age := 0;
        if !watch_timed then
          undefine watch_age;
        endif;
        switch kind
          case PRIVATE_READ:
            watch_expect0 := reference[0];
            watch_expect1 := reference[2];
          case VECTOR_READ_2:
            watch_expect0 := reference[0];
            watch_expect1 := reference[1];
          case VECTOR_READ_M:
            watch_expect0 := reference[1];
            watch_expect1 := reference[1];
        else
          watch_expect0 := false;
          watch_expect1 := false;
        endswitch;
      endif;
      assert reads_open < READS_MAX "too many reads open";
      reads_open := reads_open + 1;
    endif;
  endif;

  -- flag no progress with rd_ready high and work open
  if rd_ready & !moved & (held.valid | reads_open > 0 | forward.valid | quad_in.valid | request_count > 0) then
    assert stuck < STUCK_MAX "deadlock";
    stuck := stuck + 1;
  else
    stuck := 0;
  endif;
end;
endruleset;

invariant "count matches the request queues"
  queue_count = request_count;

invariant "watched read outstanding"
  watch_active -> reads_open > 0;
