-- Addresses and data are reduced to the kind of access and a flag that
-- marks what belongs to the master's current request. Starting a request
-- clears every flag, so stale data that reaches reg_ack is caught.

const
  -- design choices, the defaults pass
  SETTLE_EDGES: 3;
  USE_BUSY: true;
  BUSY_FROM_SYNC: false;
  KEEP_REQUEST_DATA: true;

  -- clocks and resets
  -- CORE_EDGES_PER_REG_EDGE is the fewest clk edges between two reg_clk
  -- edges, and 0 allows any ratio.
  CORE_EDGES_PER_REG_EDGE: 2;
  REG_RESET_MIN_EDGES: 1;
  CORE_RESET_MIN_EDGES: 1;
  CORE_RESET_MIN_REG_EDGES: 2;

type
  master_phase_t: enum { MASTER_IDLE, MASTER_REQUEST, MASTER_RELEASE };
  core_phase_t: enum { CORE_IDLE, CORE_BUSY, CORE_ACK };
  sync_t: array [1..2] of boolean;
  settle_t: 0..SETTLE_EDGES;
  reg_count_t: 0..REG_RESET_MIN_EDGES;
  core_count_t: 0..CORE_RESET_MIN_EDGES;
  core_reg_count_t: 0..CORE_RESET_MIN_REG_EDGES;
  gap_t: 0..CORE_EDGES_PER_REG_EDGE;

  request_t: record
    valid: boolean;
    write: boolean;
    current: boolean;
  end;

var
  -- master
  master_phase: master_phase_t;
  master_write: boolean;

  -- register side
  reg_reset: boolean;
  reg_reset_edges: reg_count_t;
  settle: settle_t;
  req: boolean;
  reg_ack: boolean;
  request: request_t;
  busy_sync: sync_t;
  ack_sync: sync_t;

  -- core side
  core_reset: boolean;
  core_reset_edges: core_count_t;
  core_reset_reg_edges: core_reg_count_t;
  req_sync: sync_t;
  core_phase: core_phase_t;
  captured: request_t;
  result_current: boolean;

  -- checker state
  written: boolean;
  accessed: boolean;
  request_stable: boolean;
  result_stable: boolean;
  core_edges_since_reg: gap_t;
  calm: boolean;
  disturbed: boolean;

function reg_ack_out(): boolean;
begin
  return reg_ack & !reg_reset;
end;

-- Busy also covers a request that the core has sampled but not yet taken,
-- because rst_n clears the access state but not the synchronizer.
function busy(): boolean;
begin
  if BUSY_FROM_SYNC then
    return core_phase != CORE_IDLE | req_sync[1] | req_sync[2];
  else
    return core_phase != CORE_IDLE;
  endif;
end;

function ack(): boolean;
begin
  return core_phase = CORE_ACK;
end;

-- Unexpected messages are errors only while no reset is being recovered
-- from. The flag drops once both sides and every synchronizer are idle.
procedure update_disturbed();
begin
  if !reg_reset & settle = 0 & !core_reset & !req & !reg_ack
     & core_phase = CORE_IDLE
     & !busy_sync[1] & !busy_sync[2] & !ack_sync[1] & !ack_sync[2]
     & !req_sync[1] & !req_sync[2] then
    disturbed := false;
  endif;
end;

procedure mark_stale(var item: request_t);
begin
  if !isundefined(item.valid) & item.valid then
    item.current := false;
  endif;
end;

procedure perform();
begin
  if captured.current then
    accessed := true;
  else
    assert !accessed "an older request performed after the current one";
  endif;

  if captured.write then
    if captured.current then
      written := true;
    endif;
  else
    result_current := captured.current;
    result_stable := false;
  endif;
end;

startstate "both sides idle"
begin
  master_phase := MASTER_IDLE;
  undefine master_write;

  reg_reset := false;
  reg_reset_edges := 0;
  settle := 0;
  req := false;
  reg_ack := false;
  request.valid := false;
  undefine request.write;
  undefine request.current;
  for stage: 1..2 do
    busy_sync[stage] := false;
    ack_sync[stage] := false;
    req_sync[stage] := false;
  endfor;

  core_reset := false;
  core_reset_edges := 0;
  core_reset_reg_edges := 0;
  core_phase := CORE_IDLE;
  undefine captured;
  result_current := false;

  written := false;
  accessed := false;
  request_stable := true;
  result_stable := true;
  core_edges_since_reg := CORE_EDGES_PER_REG_EDGE;
  calm := false;
  disturbed := false;
end;

-- reg_clk edge, register side and master
ruleset start: boolean; write: boolean do
  rule "reg_clk edge"
    core_edges_since_reg = CORE_EDGES_PER_REG_EDGE
    & (master_phase = MASTER_IDLE | (!start & !write))
    & (start | !write)
  ==>
  var
    reg_req: boolean;
    ack_out: boolean;
    ack_seen: boolean;
    busy_seen: boolean;
    ack_rising: boolean;
  begin
    reg_req := master_phase = MASTER_REQUEST;
    ack_out := reg_ack_out();
    ack_seen := ack_sync[2];
    busy_seen := busy_sync[2];
    ack_rising := ack_sync[1] & !ack_sync[2];

    -- synchronizers have no reset
    busy_sync[2] := busy_sync[1];
    busy_sync[1] := busy();
    ack_sync[2] := ack_sync[1];
    ack_sync[1] := ack();

    if reg_reset then
      if reg_reset_edges < REG_RESET_MIN_EDGES then
        reg_reset_edges := reg_reset_edges + 1;
      endif;
    elsif settle > 0 then
      settle := settle - 1;

    -- idle, start once the core side is seen idle
    elsif !req & !reg_ack then
      assert disturbed | !ack_rising "acknowledge with no request outstanding";
      if reg_req & !ack_seen & (!USE_BUSY | !busy_seen) then
        if !request.valid | !request.current then
          request_stable := false;
        endif;
        request.valid := true;
        request.write := master_write;
        request.current := true;
        req := true;
      endif;

    -- waiting, take rdata with the acknowledge
    elsif req & !reg_ack then
      if ack_seen then
        assert reg_req "acknowledge for a request the master no longer makes";
        assert request.current "acknowledge for a request of its own that is stale";
        if master_write then
          assert written "write acknowledged before it was performed";
        else
          assert result_stable "rdata taken while the core changes it";
          assert result_current "rdata from another access";
        endif;
        reg_ack := true;
      endif;

    -- acknowledged, wait for the master to drop reg_req
    else
      assert disturbed | ack_seen "acknowledge withdrawn before the request dropped";
      if !reg_req then
        req := false;
        reg_ack := false;
      endif;
    endif;

    -- master samples reg_ack as it was before the edge
    switch master_phase
    case MASTER_IDLE:
      if start then
        master_phase := MASTER_REQUEST;
        master_write := write;
        mark_stale(request);
        mark_stale(captured);
        result_current := false;
        written := false;
        accessed := false;
      endif;
    case MASTER_REQUEST:
      if ack_out then
        master_phase := MASTER_RELEASE;
      endif;
    case MASTER_RELEASE:
      if !ack_out then
        master_phase := MASTER_IDLE;
        undefine master_write;
      endif;
    endswitch;

    result_stable := true;
    core_edges_since_reg := 0;
    if core_reset & core_reset_reg_edges < CORE_RESET_MIN_REG_EDGES then
      core_reset_reg_edges := core_reset_reg_edges + 1;
    endif;
    update_disturbed();
  end;
endruleset;

-- clk edge, core side; the access may stall for any number of edges
ruleset complete: boolean do
  rule "clk edge"
    !complete | (core_phase = CORE_BUSY & !core_reset)
  ==>
  var
    req_seen: boolean;
  begin
    req_seen := req_sync[2];
    req_sync[2] := req_sync[1];
    req_sync[1] := req;

    if core_reset then
      if core_reset_edges < CORE_RESET_MIN_EDGES then
        core_reset_edges := core_reset_edges + 1;
      endif;
    else
      switch core_phase
      case CORE_IDLE:
        if req_seen then
          assert request_stable "request captured while the register side changes it";
          assert request.valid "access made from a cleared request";
          captured := request;
          core_phase := CORE_BUSY;
        endif;
      case CORE_BUSY:
        assert disturbed | req_seen "request withdrawn before the acknowledge";
        if complete then
          perform();
          core_phase := CORE_ACK;
        endif;
      case CORE_ACK:
        if !req_seen then
          core_phase := CORE_IDLE;
          undefine captured;
        endif;
      endswitch;
    endif;

    request_stable := true;
    if core_edges_since_reg < CORE_EDGES_PER_REG_EDGE then
      core_edges_since_reg := core_edges_since_reg + 1;
    endif;
    update_disturbed();
  end;
endruleset;

-- register port reset, during which the master may give up its request
ruleset abandon: boolean do
  rule "reg_rst_n asserted"
    !reg_reset & !calm & (!abandon | master_phase = MASTER_REQUEST)
  ==>
  begin
    reg_reset := true;
    reg_reset_edges := 0;
    settle := 0;
    req := false;
    reg_ack := false;
    if !KEEP_REQUEST_DATA & request.valid then
      request.valid := false;
      undefine request.write;
      undefine request.current;
      request_stable := false;
    endif;
    if abandon then
      master_phase := MASTER_IDLE;
      undefine master_write;
    endif;
    disturbed := true;
  end;
endruleset;

rule "reg_rst_n released"
  reg_reset & reg_reset_edges >= REG_RESET_MIN_EDGES
==>
begin
  reg_reset := false;
  reg_reset_edges := 0;
  settle := SETTLE_EDGES;
end;

-- core reset keeps the result registers and the req synchronizer
rule "rst_n asserted"
  !core_reset & !calm
==>
begin
  core_reset := true;
  core_reset_edges := 0;
  core_reset_reg_edges := 0;
  core_phase := CORE_IDLE;
  undefine captured;
  disturbed := true;
end;

rule "rst_n released"
  core_reset
  & core_reset_edges >= CORE_RESET_MIN_EDGES
  & core_reset_reg_edges >= CORE_RESET_MIN_REG_EDGES
==>
begin
  core_reset := false;
  core_reset_edges := 0;
  core_reset_reg_edges := 0;
end;

-- From here on no reset is asserted and no request is given up, which
-- turns the liveness check below into "every request is acknowledged".
rule "resets stop"
  !calm
==>
begin
  calm := true;
end;

invariant "reg_ack only with a request at the master"
  master_phase = MASTER_IDLE -> !reg_ack_out();

liveness "every request is acknowledged"
  calm & master_phase != MASTER_REQUEST;

cover "access held across a register port reset"
  reg_reset & busy() & master_phase = MASTER_IDLE;

cover "write performed again after a core reset"
  core_phase = CORE_BUSY & captured.write & captured.current & written;

cover "new request held off by an abandoned access"
  master_phase = MASTER_REQUEST & !reg_reset & settle = 0 & !req & busy_sync[2];

cover "acknowledge completes during a core reset"
  core_reset & reg_ack_out() & master_phase = MASTER_REQUEST;
