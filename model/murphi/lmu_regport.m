-- Register port handshake, as messages

const
  IDS : 3;
  RESETS : 2;

type
  id_t : 0..IDS - 1;
  master_t : enum { MASTER_IDLE, MASTER_WAIT, MASTER_DROP };
  engine_t : enum { ENGINE_IDLE, ENGINE_ACCESS, ENGINE_READ, ENGINE_WAIT, ENGINE_DONE };

var
  -- register master, in the register reset domain
  master : master_t;
  request_id : id_t;
  request_context : boolean;
  request_write : boolean;

  -- register side front end (reg_clk)
  request_level : boolean;
  hold_id : id_t;
  hold_context : boolean;
  hold_write : boolean;
  reg_ack : boolean;
  reg_pin : boolean;
  reg_side_reset : boolean;
  request_cut : boolean;

  -- core side (clk)
  request_seen : boolean;
  reg_side_ready : boolean;
  core_reg_pending : boolean;
  ack_taken : boolean;
  ack_level : boolean;
  engine : engine_t;
  engine_id : id_t;
  engine_context : boolean;
  engine_write : boolean;
  abandon : boolean;
  core_pin : boolean;
  running : boolean;
  read_hold_whole : boolean;

  -- checker
  performed : array [id_t] of 0..2;
  ack_id : id_t;
  core_resets_left : 0..RESETS;
  reg_resets_left : 0..RESETS;

procedure perform(id : id_t);
begin
  assert performed[id] = 0 "access performed twice";
  performed[id] := performed[id] + 1;
end;

procedure stop_engine();
begin
  engine := ENGINE_IDLE;
  undefine engine_id;
  undefine engine_context;
  undefine engine_write;
  abandon := false;
end;

-- end an access at its done edge
procedure finish_access();
begin
  if reg_side_ready & !abandon then
    engine := ENGINE_DONE;
  else
    stop_engine();
  endif;
end;

-- Take the acknowledge from DONE. Here abandon stands for a register reset that reached clk in DONE,
-- because the model can release reg_side_ready again before the next edge.
procedure acknowledge();
begin
  if reg_side_ready & !abandon then
    ack_taken := true;
    ack_id := engine_id;
  endif;
  stop_engine();
end;

procedure drop_acknowledge();
begin
  ack_taken := false;
  ack_level := false;
  undefine ack_id;
end;

-- A core reset in DONE restores what the access wrote, and the access is performed again after the
-- reset, so it no longer counts.
procedure reset_core();
begin
  core_resets_left := core_resets_left - 1;
  core_pin := true;
  running := false;
  if engine = ENGINE_DONE then
    performed[engine_id] := 0;
  endif;
  stop_engine();
end;

startstate
begin
  master := MASTER_IDLE;
  request_id := 0;
  request_context := false;
  request_write := false;
  request_level := false;
  undefine hold_id;
  undefine hold_context;
  undefine hold_write;
  reg_ack := false;
  reg_pin := false;
  reg_side_reset := false;
  request_cut := false;
  request_seen := false;
  reg_side_ready := true;
  core_reg_pending := false;
  ack_taken := false;
  ack_level := false;
  engine := ENGINE_IDLE;
  undefine engine_id;
  undefine engine_context;
  undefine engine_write;
  abandon := false;
  core_pin := false;
  running := true;
  read_hold_whole := false;
  for i : id_t do
    performed[i] := 0;
  endfor;
  undefine ack_id;
  core_resets_left := RESETS;
  reg_resets_left := RESETS;
end;

-- register master

ruleset context : boolean; write : boolean do
rule "master raises reg_req"
  master = MASTER_IDLE & !reg_pin & !reg_side_reset & !reg_ack
==>
begin
  request_id := (request_id + 1) % IDS;
  request_context := context;
  request_write := write;
  performed[request_id] := 0;
  master := MASTER_WAIT;
end;
endruleset;

rule "master lowers reg_req"
  master = MASTER_WAIT & reg_ack
==>
begin
  master := MASTER_DROP;
end;

rule "master sees reg_ack low"
  master = MASTER_DROP & !reg_ack
==>
begin
  master := MASTER_IDLE;
end;

-- register side front end

rule "front end takes the request"
  !reg_side_reset & master = MASTER_WAIT & !request_level & !reg_ack
==>
begin
  request_level := true;
  hold_id := request_id;
  hold_context := request_context;
  hold_write := request_write;
end;

rule "front end drops the request"
  !reg_side_reset & request_level & reg_ack & master != MASTER_WAIT
==>
begin
  request_level := false;
end;

rule "acknowledge reaches reg_clk"
  !reg_side_reset & reg_ack != ack_level
==>
begin
  if ack_level then
    assert master = MASTER_WAIT "acknowledge without a request";
    assert ack_id = request_id "request completed on an earlier access's acknowledge";
    assert request_write | read_hold_whole "read acknowledged with a mixed read_hold";
    assert performed[request_id] = 1 "acknowledge before the access";
  else
    assert master = MASTER_DROP "acknowledge dropped while the request is up";
  endif;
  reg_ack := ack_level;
end;

-- core side

rule "request reaches clk"
  request_seen != request_level
==>
begin
  if request_level then
    assert (engine = ENGINE_IDLE & !ack_taken & !ack_level) | abandon | !reg_side_ready
      | core_reg_pending "request while the engine is busy";
  else
    assert ack_level | request_cut "request dropped before the acknowledge";
    request_cut := false;
  endif;
  request_seen := request_level;
end;

-- A request level cut by the register reset is a pulse, which the synchronizer may catch or miss.
rule "synchronizer catches a cut request"
  request_cut & !request_seen & !request_level
==>
begin
  assert (engine = ENGINE_IDLE & !ack_taken & !ack_level) | abandon | !reg_side_ready
    | core_reg_pending "request while the engine is busy";
  request_seen := true;
end;

rule "synchronizer misses a cut request"
  request_cut & !request_seen & !request_level
==>
begin
  request_cut := false;
end;

-- The engine captures the held request when it starts, since the request level shows it stable.
rule "engine starts an access"
  engine = ENGINE_IDLE & running & reg_side_ready & request_seen & !ack_taken & !ack_level
==>
begin
  engine := ENGINE_ACCESS;
  engine_id := hold_id;
  engine_context := hold_context;
  engine_write := hold_write;
  read_hold_whole := false;
end;

-- pattern and identification accesses take the two cycles after the capture
rule "engine reads the pattern table"
  engine = ENGINE_ACCESS & running & !engine_context
==>
begin
  engine := ENGINE_READ;
end;

-- The table is written in the first cycle, but a core reset in the second restores it, so the
-- access counts as performed when the engine takes the answer.
rule "engine performs a pattern access"
  engine = ENGINE_READ & running
==>
begin
  perform(engine_id);
  read_hold_whole := !engine_write;
  finish_access();
end;

-- A context write leaves ACCESS only once the command register has been free.
rule "engine sends the context access"
  engine = ENGINE_ACCESS & running & engine_context
==>
begin
  engine := ENGINE_WAIT;
end;

rule "context access returns"
  engine = ENGINE_WAIT & running
==>
begin
  perform(engine_id);
  read_hold_whole := !engine_write;
  finish_access();
end;

-- ack_taken rises one edge after the done edge loads read_hold
rule "engine acknowledges"
  engine = ENGINE_DONE & running
==>
begin
  acknowledge();
end;

-- take ack_taken into ack_level one edge later
rule "acknowledge level rises"
  ack_taken & !ack_level & request_seen & reg_side_ready
==>
begin
  ack_level := true;
end;

-- clear both acknowledge flops at one edge
rule "acknowledge falls"
  (ack_taken | ack_level) & (!request_seen | !reg_side_ready)
==>
begin
  drop_acknowledge();
end;

-- core reset alone, which stops the engine and never the handshake

rule "rst_n asserted"
  !core_pin & core_resets_left > 0
==>
begin
  reset_core();
end;

-- rst_n clears the engine and the status, counter, pattern and context answers asynchronously, so a
-- reset that falls inside the done edge's window can leave read_hold a mix of two words. The reset then
-- clears DONE, and the access is performed again after it, so the edge is not counted here.
rule "rst_n falls inside the done edge"
  (engine = ENGINE_READ | engine = ENGINE_WAIT) & running & core_resets_left > 0
==>
begin
  read_hold_whole := false;
  finish_access();
  reset_core();
end;

-- A reset at the edge that ends DONE leaves ack_taken undecided. It settles within the clk cycle, before
-- ack_level samples it, so the model takes the settled value here. At 1 the access keeps its count, and
-- at 0 it is performed again after the reset.
ruleset settled : boolean do
rule "rst_n falls at the edge that ends DONE"
  engine = ENGINE_DONE & running & core_resets_left > 0
==>
begin
  if settled then
    acknowledge();
  endif;
  reset_core();
end;
endruleset;

rule "rst_n released"
  core_pin
==>
begin
  core_pin := false;
  running := true;
end;

-- register reset alone, asynchronous on the register side and synchronized on the core side

rule "reg_rst_n asserted"
  !reg_pin & reg_resets_left > 0
==>
begin
  reg_resets_left := reg_resets_left - 1;
  reg_pin := true;
  reg_side_reset := true;
  master := MASTER_IDLE;
  if request_level | request_seen then
    request_cut := true;
  endif;
  request_level := false;
  reg_ack := false;
  core_reg_pending := true;
end;

rule "reg_rst_n reaches clk"
  core_reg_pending
==>
begin
  core_reg_pending := false;
  reg_side_ready := false;
  drop_acknowledge();
  if engine != ENGINE_IDLE then
    abandon := true;
  endif;
end;

rule "reg_rst_n deasserted"
  reg_pin
==>
begin
  reg_pin := false;
end;

-- The register side leaves reset two reg_clk edges after the release, while the core side takes the
-- assertion and the dropped request level within four clk edges, so both have arrived first.
rule "register side leaves reset"
  !reg_pin & reg_side_reset & !core_reg_pending & !request_cut
==>
begin
  reg_side_reset := false;
end;

-- The core side leaves the register reset four clk edges after the release, and the request
-- synchronizer takes two, so a request level cut by the reset has reached the core by then.
rule "core side leaves register reset"
  !reg_pin & !core_reg_pending & !reg_side_ready & !request_cut
==>
begin
  reg_side_ready := true;
end;

invariant "reg_ack low in register reset"
  reg_side_reset -> !reg_ack;

invariant "no access in progress in core reset"
  !running -> engine = ENGINE_IDLE;

liveness "master returns to idle"
  master = MASTER_IDLE;
